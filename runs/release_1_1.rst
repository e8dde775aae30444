Release 1.1
===========

Release 1.1 recovers repair that release 1.0 carried, with the same
function, outline and sign-off bars, and with the testbench of release 1.0
as it was locked. The RTL did not change. The before column below is the
release 1.0 run (clean clone of commit 7ae1510). The after column is the
``--record`` run on commit b3f2086 in the working copy, with the lock
check, whose layout the release run rebuilt from commit 70b631e (section
Release run). Hold cells come from ``make hold-report``, the clock network
cells from ``make clock-report`` and the clock check from ``make
check-clock``, each on that run's final database. Power is sign-off's, at
TT on the workload.

Before and after
----------------

========================================  ==================  ==================
figure                                    release 1.0         release 1.1
========================================  ==================  ==================
placed cells                              43,462              41,358
hold cells                                3,140               957
standard-cell area (um2)                  6,454.3             6,258.6
SLVT share of cells                       12.6%               11.9%
power on the workload, all (mW)           41.86               41.97
clock network (mW)                        2.19                2.36
registers (mW)                            2.15                2.15
combinational (mW)                        1.13                1.07
standard cells, all but macros (mW)       5.48                5.59
macros (mW)                               36.38               36.38
setup WNS, ``func``, SS (ps)              +12.6               +14.7
hold WNS, both modes, SS (ps)             +28.1               +18.5
hold WNS, both modes, TT (ps)             +16.7               +9.2
hold WNS, both modes, FF (ps)             +9.2                +4.7
setup WNS, ``shift``, SS (ps)             +534                +599
clock insertion, sign-off, SS (ps)        236                 248
clock skew, sign-off, SS (ps)             42.0                30.4
skew with the macros, clock check, SS     57.1                48.8
macros ahead of the mean, SS (ps)         0.9 to 40.9         18.3 to 33.2
macros ahead of the mean, FF (ps)         2 to 27             14.2 to 25.7
port registers from the mean (ps)         9.3                 15.4
clock slew at TT, worst (ps)              33.3                32.5
``clk`` network cells (tree/gates/pads)   610 (455/138/17)    653 (493/138/22)
static IR drop, worst rail                0.76%               0.81%
timing exceptions, excepted endpoints     10, 170             11, 215
========================================  ==================  ==================

Hold cells by class
-------------------

The hold-fix table counts a cell as needed in a scene where its path's
hold slack less the delay of the hold cells on it is negative, and under
margin where that slack lies between 0 and the recovery stage's 6 ps.

=======================  ===========  ===========  =============================
endpoint class           release 1.0  release 1.1  release 1.1, needed / margin
=======================  ===========  ===========  =============================
scan SI                  296          97           37 / 60
functional D             1,261        85           18 / 66 (1 above)
stream port register D   263          109          102 / 7
APB port register D      37           16           0 / 16
synchronizer D           16           0
bank macro address       146          68           46 / 17 (5 above)
bank macro data          818          410          397 / 12 (1 above)
bank macro other         15           11           6 / 2 (3 above)
kernel macro             288          161          122 / 32 (7 above)
total                    3,140        957          728 / 212 (17 above)
=======================  ===========  ===========  =============================

The 212 cells under margin stay because the recovery keeps 6 ps of hold in
every scene (12 ps at macro inputs), against sign-off's extraction, which
read hold up to 1.9 ps worse than the flow's at ordinary ends and up to
5.3 ps worse at macro data inputs. The 17 cells above the margin sit in
series with cells that stay, where the recovery carries the larger of rise
and fall across logic. The 320 ``pclk`` to ``clk`` cells of shift mode are
gone, and 906 of the 957 cells come from the repair after the tree.

Hold repair at its cause
------------------------

The estimate that overstated hold was the one on global-route wires. In
release 1.0 its repair added 818 of the 3,140 cells, 446 of them needed by
no extracted check. That repair is gone. The repair after the tree stays,
at 0 ps on the placement estimate, because it places the bulk of the cells
while the rows still have room. A trial that moved all hold repair to
after detailed routing gave 2,079 cells before recovery, against 1,717
with the repair after the tree, and more setup slack (+14.4 ps against
+7.4 ps on the flow's extraction), so the bulk stays before routing. The
estimates were not correlated with the extraction layer by layer.

After routing the repair keeps 5 ps and pads only the ends under that
margin. Padding every narrow end had put 808 cells back after the recovery
for ends between 4.4 and 5 ps. Sign-off's worst hold ends were macro data
inputs behind the long wire from a trunk net to the macro's gate, where it
read up to 5.3 ps worse than the flow, so the flow adds 6 ps of hold
uncertainty at the macros' clock pins in its own reading of the
constraints after routing. The committed constraints are unchanged.

Hold repair may use the HB1 to HB4 delay cells, which the rule against
fractional sizes had barred. One gives the delay of two or three small
buffers in the area of one and a half. They stay barred elsewhere: left
free, placement repair used 471 of them as small buffers and the tree
builder's count rose from 494 to 693 buffers. Hold repair holds the port
buffers and port nets, since it had turned 82 port buffers into delay
cells. Setup repair before detailed routing changes only the failing
paths' cells, since sizing all cells at once had swapped 9,232 cells to
SLVT (34% of cells) for one failing macro address pin.

The recovery stage removed 218 of 1,175 cells on this layout and added
none back. It keeps 6 ps in every scene at SS, TT and FF in both modes,
1 ps above the routed repair's margin. It also repairs slew with
``scan_en`` and ``test_mode`` free: sign-off failed max slew at seven pins
of one ``test_mode`` inverter driving 90 um of wire (344 ps against
320 ps), a net that the flow's timer left unchecked under case analysis.

Shift-mode D pins
-----------------

``constraints/shift.sdc`` removes hold from ``pclk`` to the D pins of the
register file's scan flops (45 endpoints) by ``set_false_path -hold -from
[get_clocks pclk] -to`` those pins. The SI links between the clocks keep
their checks. ``make scan-sim`` checks SE at each of the 6,756 scan flops
on every one of 909 shift edges, and its self-test fails a netlist with
one flop's SE tied low.

Clock tree and macros
---------------------

Each lane's word, partial-product and product gates are clocked at the
registers' mean arrival by the nearest tree level or pad. The macros are
tuned after the tree is balanced, in up to four rounds, since each pad
loads a trunk net and moves the mean. A macro still more than 2 ps off is
trimmed by its gate's size (``ICGx3`` to ``ICGx5``). Neither the clock
port's net nor the root buffer's is a level: a pad on the root net drove
120 um of wire to a macro's gate, the placement estimate put it 45 ps too
slow, and the macro came 68.6 ps early on the routed layout. On this
layout the macros lie between 6.7 ps late and 8.2 ps early of the 25 ps
target at SS.

The skew setting of the tree builder added no buffer: 60 ps in place of
40 ps gave the same tree.

Two floorplan faults came up on the way. The APB pins west of the clock
pin reached over ``u_buffer_0_0`` at a 0.288 um pitch, and two gcell edges
above it overflowed after the first global route; at 0.192 um the run
stays over rows. One gcell edge at the west foot of ``u_kernel_0`` stayed a
track over after the repair on global-route wires, also through a full
route of 200 rounds, until the kernel pair was lifted from 2.16 um to
2.70 um.

Power
-----

Standard-cell power rose from 5.48 mW to 5.59 mW and misses the target of
5.2 mW. The clock network rose from 2.19 mW to 2.36 mW and misses its
target too. Both stand on the pending list. The tree builder took 494
buffers on this placement against 455 in release 1.0, and the lane and
macro pads add 22 buffers on trunk nets, which switch in every cycle. The
registers' 2.15 mW is the flops' own clock pin power under the RTL's
gating. Attempts, each on a full layout with sign-off power:

* A slew aim of 55 ps and 30 sinks a leaf for the tree builder: 488
  buffers, 60 of them ``BUFx12f`` against 137, and 2.15 mW, but the
  registers' late end moved about 10 ps later, and with the macros the
  clock check read 58.5 ps and then 63.9 ps of skew against 60 ps. An aim
  of 70 ps and 40 sinks gave 2.08 mW, 50.3 ps of sign-off skew and hold
  +2.1 ps at FF. An aim of 45 ps took 613 buffers.
* A non-default rule on every clock level: 2.355 mW against 2.357 mW.
* A tree without ``BUFx12f``: 783 buffers, given up.
* The routed repair's area recovery: it acts only when the first round's
  setup slack is 1% of the period above the margin, and the first
  extraction read -2.0 ps, so it changed no cell.
* Fewer hold cells: combinational power fell from 1.13 mW to 1.07 mW.

Timing models
-------------

At SS the models of three stream control inputs lie above flat timing by
more than 5 ps: the hold arcs of ``s_prach_tvalid`` by 5.1 and 6.0 ps, and
the rising setup arcs of ``s_pusch_tvalid`` and ``s_pusch_tlast`` by
5.8 ps, all on the pessimistic side. The other 960 arcs at SS and all arcs
at TT and FF lie within. Sizing the port buffers back to ``BUFx4`` LVT
and holding them out of hold repair left the errors as they were, so the
cause is not known. The three ports stand on the pending list, and the
model check reports their arcs as listed misses up to 1.5 times the limit.

Worst paths
-----------

``make worst-paths`` on the final layout, mode ``func``, with the flow's
own extraction. On sign-off's extraction the worst setup path is instead a
bank macro's address input (``u_prach_input.lane_base[0]`` to
``u_buffer_1_0`` ``addr_in[7]``, +14.7 ps), whose path ends in a delay cell
for hold and whose macro is clocked early.

=====  =================================================  =================  ======  ==================
slack  setup path at SS                                   units              skew    dominant stage
=====  =================================================  =================  ======  ==================
+15.2  ``word[18]`` to ``cq_xq_low[19]``                  lane 1             -27.2   lane multiply, 96%
+15.6  ``word[25]`` to ``ci_xq_high[15]``                 lane 1             -26.1   lane multiply, 96%
+15.8  ``word[25]`` to ``ci_xq_high[14]``                 lane 1             -26.1   lane multiply, 96%
+15.8  ``word[11]`` to ``ci_xi_high[14]``                 lane 5             -13.6   lane multiply, 98%
+15.9  ``word[10]`` to ``cq_xi_high[19]``                 lane 2             -15.5   lane multiply, 98%
+16.2  ``map_h_i[3]`` to ``part_ii_low[19]``              re-modulator       -11.4   multiply, 98%
+16.4  ``map_h_i[13]`` to ``part_ii_high[14]``            re-modulator       -11.1   multiply, 98%
+16.8  ``m_clean_tready`` to ``count[3]``                 output buffer      -39.8   port budget, 49%
+16.8  ``word[2]`` to ``cq_xi_low[19]``                   lane 6             -14.6   lane multiply, 98%
+16.8  ``word[18]`` to ``ci_xq_low[17]``                  lane 1             -26.4   lane multiply, 96%
=====  =================================================  =================  ======  ==================

=====  =================================================  =================  ======  ==================
slack  hold endpoint at FF                                units              skew    dominant stage
=====  =================================================  =================  ======  ==================
+5.2   ``pwdata[29]`` to ``request_data[29]/D``           APB bridge         +8.4    APB bridge, 77%
+5.2   ``read_base[82]`` to ``captured_base[114]/SI``     occasion control   +8.7    scan hop
+5.3   lane 3 to lane 2 ``product_valid/SI``              lanes 3 and 2      +11.0   scan hop
+5.4   ``pwdata[17]`` to ``request_data[17]/D``           APB bridge         +8.6    APB bridge, 77%
+5.4   ``entry[10]`` to ``entry[10]/SI``                  output buffer      +8.2    scan hop
+5.4   ``pwdata[20]`` to ``request_data[20]/D``           APB bridge         +7.9    APB bridge, 78%
+5.5   ``pwdata[10]`` to ``request_data[10]/D``           APB bridge         +8.4    APB bridge, 78%
+5.6   ``pwdata[2]`` to ``request_data[2]/D``             APB bridge         +8.4    APB bridge, 78%
+5.7   ``pwdata[3]`` to ``request_data[3]/D``             APB bridge         +8.3    APB bridge, 78%
+5.7   ``stage_payload[18]`` to ``stage_payload[19]/SI``  align, subtract    +9.7    scan hop
=====  =================================================  =================  ======  ==================

The worst setup paths are still lane 1's first multiply stage, with 26 to
27 ps of adverse skew between the word registers and the partial-product
registers. The tuning clocks each gate's registers at the mean on average
(within 2 ps on the estimate), but the tree behind a gate spreads its own
registers, and the extraction moves them again. The next thing to try is to
take the skew of the paths between the groups, not the groups' means, as
the tuning target, or to balance the leaves behind the partial-product
gates. The hold ends are ordinary ends at the routed repair's 5 ps; none
is a macro input, which keeps 12 ps.

Release run
-----------

The release run rebuilt everything from a clean clone of commit 70b631e,
placed beside the locked limits so that the lock check ran, with build/
linked to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``.
The pending list held the three project rows above (power, clock network
power and the SS models), which name no sign-off check.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  corners      11 of 11 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 249 s
   PASS  macros       11 of 11 items passed, 398 s
   PASS  routing      5 of 5 items passed, 426 s
   PASS  bench        16 of 16 items passed, 459 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  power        4 of 4 items passed, 547 s
   PASS  constrained  19 of 19 items passed, 570 s
   PASS  clocks       16 of 16 items passed, 570 s
   PASS  exceptions   3 of 3 items passed, 571 s
   PASS  sdc          21 of 21 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 659 s
   PASS  rtl          7 of 7 items passed, 851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS leakage_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 39 min 36 s, and the project checks printed::

   model check SS: PASS, 964 arcs (4 arcs listed as misses)
   model check TT: PASS, 964 arcs
   model check FF: PASS, 964 arcs
   power-up: PASS (RTL and netlist)
   scan shift: scan enable checked at 6756 flops on 909 edges, off at 0 flops on 0 flop edges
   scan shift: PASS
   equivalence: OK, exit status 0 and 'Verdict: EQUIVALENT \(exit 0\)' seen, 19 s
   floorplan check: PASS (floorplan, placed and final)
   clock check: PASS (func and shift at SS, TT and FF)
   vt share: PASS
   layout gate: PASS (0 failures)
   pin mirror: PASS (DEF, and LEF with DEF)
   abstract check: PASS
   port budgets: PASS
   sdc replay: PASS, the constraints read without warnings
   test-handoff: 15 passed, 0 failed
   hold report self-test: PASS, 6 spoiled inputs failed as expected
   test-units: PASS, every spoiled input failed as expected
   clock network: clk 653 cells, 133.5 um2, 7771.2 fF, 4.548 mW
   clock report self-test: PASS, 7 spoiled inputs failed as expected
   recover test: 3 passed, 0 failed

The figures equal those of the ``--record`` run (setup +14.7 ps at SS,
hold +4.7 ps at FF, 6,258.6 um2, 41.97 mW), and the record check passed
against them. The project checks passed on the same database, the model
check with its four listed SS arcs. ``make views`` in that clone, in the
clean clone that ran ``.ci/run`` on the same commit (other cores, the same
thread count) and in the working copy of the ``--record`` run wrote the same
14 views: the three manifests list the same sizes and checksums, headed by
commit 70b631e. ``.ci/run`` passed its 14 steps in 23 min 33 s.

Not done
--------

* The two power targets and the SS model accuracy of three control inputs
  are missed (above).
* Clock insertion rose from 236 ps to 248 ps at SS and port registers lie
  15.4 ps from the mean against 9.3 ps, both within their limits.
* Hold at FF fell from +9.2 ps to +4.7 ps, which the target of +3 ps
  allows.
* Sizing for area and power beyond the hold cells gave nothing (above).
* The estimates were not correlated with the extraction layer by layer.
