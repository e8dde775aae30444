Hold buffer recovery
====================

The release 1.0 layout carried 3,140 hold buffers, and the hold-fix table
of run record Closure at the cause found 1,589 of them needed by no
extracted check (848 only for the 10 ps repair margin, 741 for nothing).
Most came from the repair on global-route wires, whose wire estimate is
pessimistic for hold. This run adds the stage ``recover`` between routing
and the final stage (commit 83f605b) and runs it on the release routed
database, which the flow rebuilt byte for byte from this commit.

Method
------

The stage extracts the routed design and times both modes at SS, TT and
FF. For every hold buffer it reads, in each scene and for rise and fall,
the hold slack at its output and its delay from the output of its driver.
The buffers are judged from the upstream end of each chain. A buffer is
removed where every scene keeps ``recovery_hold_margin`` (3 ps) of hold
slack after its own delay and the most that was already removed on any
path into it, across logic as well as along the chain. The merged nets are
routed again, the routed repair mends any miss that is left, and the stage
stops on a hold miss, on a setup loss over 2 ps or on any router violation.

A first version followed only buffers that drive each other directly. It
removed 2,131 buffers and left hold misses of up to -23.1 ps in
``shift`` at FF, on paths from ``pclk`` to ``clk`` registers with two chains
in series, one before and one after a gate::

   hold4766 ... hold4772  ->  _44520_ (AO32x1)  ->  hold6879, hold7145, hold7374  ->  access_data[27]/D

Each chain had been judged as if the other stayed, and the repair added 67
buffers back. Carrying the removed delay through logic fixed it.

Figures
-------

The stage found 3,140 hold buffers in 2,136 chains, removed 2,036 and
rerouted 1,801 nets in 23 s. The repair added none back, and the router
reported no violation. ``make hold-report`` on the recovered layout, against
the table of the release layout:

==========================  =======  =======
endpoint class              before   after
==========================  =======  =======
scan SI                         296       81
functional D                  1,261      254
stream port register D          263       98
APB port register D              37       27
synchronizer D                   16        8
macro inputs                  1,267      636
total                         3,140    1,104
needed in a scene             1,551      887
margin only                     848      216
none                            741        1
==========================  =======  =======

The one cell under none stays because the walk carries the larger of the
rise and fall delays across logic, which is pessimistic there.

Flow slack (ps) from the stage's own timing, before and after:

=============  ==========  ==========  ==========  ==========
scene          setup       setup       hold        hold
               before      after       before      after
=============  ==========  ==========  ==========  ==========
func SS        +6.3        +5.8        +29.2       +13.8
func TT        +109.5      +109.5      +17.9       +8.9
func FF        +158.2      +158.2      +10.2       +3.3
shift SS       +527.9      +527.9      +29.2       +13.8
shift TT       +580.5      +580.5      +17.9       +8.9
shift FF       +610.2      +610.1      +10.2       +3.3
=============  ==========  ==========  ==========  ==========

``signoff run --only slack`` on the release layout and on the recovered one
(both modes give the same worst setup and hold paths, so one row serves
both):

======  ==========  ==========  ==========  ==========
corner  setup       setup       hold        hold
        release     recovered   release     recovered
======  ==========  ==========  ==========  ==========
SS      +12.6       +12.2       +28.1       +12.8
TT      +110.8      +112.4      +16.7       +8.1
FF      +159.9      +160.2      +9.2        +1.4
======  ==========  ==========  ==========  ==========

The setup rows are those of ``func``; ``shift`` keeps +534.0, +584.5 and
+612.5 ps at SS, TT and FF. The worst hold path at FF is now
``g_stage[2].stage_payload[40]`` to ``g_stage[3].stage_payload[40]/D`` in
the align and subtract unit. The worst output slack of each mode and corner
moved by 1.6 ps at most. The per-port output slacks behind the bounds in the
integration notes were not read again.

=============================  ========  ==========
figure                         release   recovered
=============================  ========  ==========
placed cells                   43,462    41,426
hold buffers                   3,140     1,104
standard-cell area (um2)       6,454.3   6,287.1
=============================  ========  ==========

Margin
------

The sign-off's extraction reads hold 1.9 ps worse than the flow's at FF,
against 1.0 ps on the release layout, so a flow margin of 3 ps left
+1.4 ps. The stage was also run with other margins on the same routed
database, with flow timing only:

=======  ===============  ======================
margin   buffers removed  flow hold at FF (ps)
=======  ===============  ======================
3 ps     2,036            +3.3
5 ps     1,805            +4.7
8 ps     1,508            +8.1
=======  ===============  ======================

At 5 ps the flow ended 0.3 ps under the margin, which is about how far the
merged wires move the delays.

Not done
--------

Only the slack group of the sign-off ran on the recovered layout. The clock
check, the models, the hand-off views, the electrical, power, IR drop, DRC
and LVS checks and CI were not run on it, and the README and release notes
still give the release 1.0 figures.
