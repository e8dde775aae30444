Release 1.2
===========

Release 1.2 writes the timing models with the same delay model as flat
timing, which brings every arc back within its limit, and puts spare cells
into the base layers for metal-only changes. The RTL and the locked
testbench did not change. The before column below is the release 1.1 run
(clean clone of commit 70b631e). The after column is the ``--record`` run
on commit 16ef371 in the working copy, with the lock check, whose layout the
release run rebuilt from commit 1c9ca8e (section Release run). Hold cells
come from ``make hold-report``, the clock network cells from ``make
clock-report`` and the clock check from ``make check-clock``, each on that
run's final database. Power is sign-off's, at TT on the workload, split by
instance from its instance table. Areas by kind are summed from the final
DEF by LEF size.

Before and after
----------------

========================================  ==================  ==================
figure                                    release 1.1         release 1.2
========================================  ==================  ==================
placed cells                              41,358              42,225
spare cells                               0                   736
hold cells                                957                 941
standard-cell area (um2)                  6,258.6             6,366.9
spare cells' area (um2)                   0                   104.0
clock buffers' area, tree and pads (um2)  91.8                95.4
SLVT share of cells                       11.9%               12.6%
power on the workload, all (mW)           41.97               42.36
clock network (mW)                        2.36                2.62
registers (mW)                            2.15                2.15
combinational (mW)                        1.07                1.07
spare cells (mW)                          0                   0.13
standard cells, all but macros (mW)       5.59                5.97
macros (mW)                               36.38               36.38
setup WNS, ``func``, SS (ps)              +14.7               +21.2
hold WNS, both modes, SS (ps)             +18.5               +15.4
hold WNS, both modes, TT (ps)             +9.2                +8.8
hold WNS, both modes, FF (ps)             +4.7                +3.9
setup WNS, ``shift``, SS (ps)             +599                +596
clock insertion, sign-off, SS (ps)        248                 249
clock skew, sign-off, SS (ps)             30.4                30.4
skew with the macros, clock check, SS     48.8                48.1
macros ahead of the mean, SS (ps)         18.3 to 33.2        16.1 to 36.0
macros ahead of the mean, FF (ps)         14.2 to 25.7        12.9 to 27.9
port registers from the mean (ps)         15.4                12.6
clock slew at TT, worst (ps)              32.5                36.0
``clk`` network cells (tree/gates/pads)   653 (493/138/22)    694 (530/138/26)
static IR drop, worst rail                0.81%               0.76%
timing exceptions, excepted endpoints     11, 215             11, 215
models, worst arc SS/TT/FF (ps)           6.0/4.4/3.4         0.47/0.39/0.34
========================================  ==================  ==================

Timing models
-------------

In release 1.1 four SS arcs of the stream controls lay above flat timing
by more than 5 ps. The tables below come from the layout of release 1.1,
with its model and with one written as release 1.2 writes it (``make
model-probe``). The first gives each arc at the flat run's own slews. The
second puts the model's table values beside flat timing re-run with the
clock port's slew and the data port's slew set to the index points around
those slews.

===============================  ===========  ==========  ==========  ==========  ==========
arc (SS)                         clock, data  flat        model 1.1   model 1.2   endpoint
                                 slew (ps)    (ps)        (ps)        (ps)
===============================  ===========  ==========  ==========  ==========  ==========
hold ``s_prach_tvalid`` fall     24.7, 13.5   141.27      147.25      141.18      ``bin_taken``
hold ``s_prach_tvalid`` rise     24.7, 14.8   148.59      153.73      148.49      ``bin_taken``
setup ``s_pusch_tvalid`` rise    20.4, 15.1   -25.37      -19.57      -25.28      ``mode[1]``
setup ``s_pusch_tlast`` rise     20.4, 15.0   -27.29      -21.49      -27.20      ``mode[1]``
===============================  ===========  ==========  ==========  ==========  ==========

===============================  ===========  ==========  ==========  ==========
arc (SS), index point            clock, data  flat (ps)   model 1.1   model 1.2
===============================  ===========  ==========  ==========  ==========
hold ``s_prach_tvalid`` fall     20, 10       141.00      146.99      140.92
hold ``s_prach_tvalid`` fall     40, 20       143.37      149.35      143.28
hold ``s_prach_tvalid`` rise     20, 10       148.45      153.59      148.35
hold ``s_prach_tvalid`` rise     40, 20       151.33      156.46      151.22
setup ``s_pusch_tvalid`` rise    20, 10       -26.34      -20.53      -26.24
setup ``s_pusch_tvalid`` rise    40, 20       -29.35      -23.54      -29.25
setup ``s_pusch_tlast`` rise     20, 10       -28.57      -22.76      -28.47
setup ``s_pusch_tlast`` rise     40, 20       -30.89      -25.08      -30.79
===============================  ===========  ==========  ==========  ==========

The 1.1 model stood 5.1 to 6.0 ps above flat timing at every one of the
80 probed points (clock slews 0 to 40 ps, data slews 0 to 20 ps), by the
same amount at each point of an arc. That rules out interpolation between
index points, which would vary across a cell of the table, and
characterization at another slew or load, which would shift with the
slews. The slopes along both axes matched flat timing, so the clock's
latency and any derate were the same, and no endpoint of these ports is a
clock gate. Apart from these four arcs and two falling ones at 3.2 ps,
every arc lay within 1.4 ps of flat timing, and all but a few within
0.7 ps. The six arcs lead through gates that two inputs from one source
reach. ``s_prach_tvalid``, for one, enters ``bin_taken`` through an
``OAI22x1`` whose ``A1`` and ``B2`` are both buffered copies of one
``AND2`` output.

The place-and-route tool's timer, which writes the models, has a model of
its own for gate inputs that switch together from one source, and it is on
by default. OpenSTA, which times the chip flat and which the model check
uses, times each input alone. On the ``OAI22x1`` above, the joint model gave
20.5 ps where OpenSTA gave 26.2 ps. In a session of the tool on the extracted layout
the hold path of ``s_prach_tvalid`` read 147.26 ps with the joint model,
the value in the 1.1 model, and 141.19 ps without it, against 141.27 ps in
OpenSTA. The writer follows its timer faithfully, so no 'tool:' row is
needed. The views session now turns the joint model off before it writes
a model (the hook ``time_inputs_alone``). The layout stages keep the
tool's default. On the four paths above it read the more pessimistic value,
and its effect across the flow was not measured.

The model check is back to one rule: any arc beyond 3% or 5 ps fails,
and its self-test fails on a scaled setup arc, a scaled clock-to-output
arc, a removed hold arc and a truncated model. On the 1.1 layout the old
SS model now fails it with four faults, and the new models pass with the
worst arc at 0.56 ps (SS), 0.29 ps (TT) and 0.29 ps (FF). On the release
1.2 layout the worst arcs are 0.47 ps (SS), 0.39 ps (TT) and 0.34 ps (FF),
all clock-to-output arcs, and the pending list holds no model row.

Spare cells
-----------

The specification's section Spare cells gives the plan and its reasons.
``flow/leakage_canceller/spares.tcl`` adds 23 groups after the timing-driven
global placement, two to each lane and one to each other unit of the unit
map, found from the placed cells by their instance names. Each group holds
three ``SDFHx1``, 27 gates (NAND2, NOR2, inverters, a buffer, AOI, OAI and
XOR2) and a ``TIELO`` and a ``TIEHI``, 736 cells and 104.0 um2 in all (1.66%
of the standard-cell area of release 1.1). 99.2% of the 41,489 logic cells
lie within 30 um of a group, the farthest 34.4 um away. The gates are
``dont_touch``. The flip-flops are clocked by ``clk`` and left to the tree
builder, with D, SI and SE tied low, off the chains.

The first layout with spares failed the clock check (61.8 ps of skew with
the macros at SS against 60 ps). One macro's clock pad had come 102 um from
its gate, and the routed layout clocked that macro 22 ps earlier than the
placement estimate. The tuning now keeps a pad within 60 um of its gate,
where the estimate and the routed layout agreed within 8 ps.

What the spares cost was measured against a trial layout of the same
commit with the spare flip-flops' clock pins tied low (sign-off power run
on that layout only):

==================================  ===============  ===============
figure                              clocked spares   tied clocks
==================================  ===============  ===============
power on the workload, all (mW)     42.36            41.93
clock network (mW)                  2.62             2.32
spare cells (mW)                    0.13             0.00
standard cells, all but macros      5.97             5.54
clock tree buffers (cells, um2)     548, 95.4        490, 87.9
==================================  ===============  ===============

The 69 clocked spare flip-flops thus take 0.43 mW on the workload and
7.5 um2 of tree buffers. They stay clocked, because a change can then use
one without new clock wiring, and the tree has already balanced it. With
their clocks tied, a change would join each used flip-flop to the nearest
leaf net, and the power rows would read 5.54 mW and 2.32 mW (still over
their targets of 5.2 mW and 2.19 mW).

Against the target of 6,258.6 um2 plus the spares' area, the layout holds
6,366.9 um2, which is 6,258.6 + 104.0 of spare cells + 4.3 um2. The tree
took 3.5 um2 more than in release 1.1 (7.5 um2 for the spare clocks, by the
trial above), and the rest of the logic 0.8 um2. Counting the spare cells
alone, the area is 4.3 um2 (0.07%) over. The same flow on the trial layout
gave 6,377.6 um2, so placement alone moves the figure by about 10 um2.
``repair_timing -recover_power`` on the global-route estimate, tried at
setup margins of 10 ps and 5 ps, changed no cell.

Equivalence, the scan shift simulation (6,756 chain flops, the 69 spares
parked), the structure check of sign-off (no entry for the spares) and
``make check-spares`` pass with the spares in. ``make test-spares`` shows
that check failing on a netlist with one spare input on a logic net and
on one with a spare output read by a gate.

Hold cells
----------

=======================  ======  ================================
endpoint class           cells   needed / margin / none
=======================  ======  ================================
scan SI                  100     38 / 62 / 0
functional D             70      13 / 56 / 1
stream port register D   115     97 / 17 / 1
APB port register D      17      0 / 17 / 0
bank macro address       62      40 / 19 / 3
bank macro data          445     428 / 15 / 2
bank macro other         10      7 / 3 / 0
kernel macro data        122     115 / 7 / 0
total                    941     738 / 196 / 7
=======================  ======  ================================

Worst paths
-----------

``make worst-paths`` on the final layout, mode ``func``, with the flow's own
extraction. The worst setup paths are still lane multiplies with 30 to
34 ps of adverse skew (lane 1, +17.5 ps), then a bank macro address
(+18.1 ps) and the ``m_clean_tready`` port path (+18.8 ps), which is
sign-off's worst at +21.2 ps. The worst hold ends at FF are APB port
registers and scan hops at +5.4 to +5.9 ps on that extraction. Sign-off's
worst hold end is a scan hop in align and subtract at +3.9 ps.

Release run
-----------

The release run rebuilt everything from a clean clone of commit 1c9ca8e,
placed beside the locked limits so that the lock check ran, with build/
linked to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``.
The pending list held the two power rows, which name no sign-off check.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  corners      11 of 11 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 111 s
   PASS  crossings    7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  routing      5 of 5 items passed, 286 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  constrained  19 of 19 items passed, 467 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  exceptions   3 of 3 items passed, 468 s
   PASS  sdc          21 of 21 items passed, 468 s
   PASS  macros       11 of 11 items passed, 484 s
   PASS  bench        16 of 16 items passed, 493 s
   PASS  coverage     3 of 3 items passed, 502 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 581 s
   PASS  drc          3 of 3 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 659 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS leakage_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 34 min 40 s, and the project checks printed::

   model check SS: PASS, 964 arcs
   model check TT: PASS, 964 arcs
   model check FF: PASS, 964 arcs
   spare check: 736 spare cells in 23 groups: 621 gates, 69 flops, 46 ties, 104.0 um2
   spare check: PASS, every spare input is tied and no spare output is read
   test-spares-input: OK, exit status 1 and '^spare check: FAIL spare_.*/A is on .*, driven by .*not by a spare tie' seen, 1 s
   test-spares-output: OK, exit status 1 and '^spare check: FAIL spare_.*/Y is read by ' seen, 1 s
   spare list: 41489 logic cells, 99.2% within 30 um of a group, farthest 34.4 um, 95th percentile 22.3 um
   scan description: 16 chains of 422 to 423 flops, 1 lockup latches, 69 spare flops parked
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
   clock network: clk 694 cells, 136.7 um2, 7792.1 fF, 4.560 mW
   clock report self-test: PASS, 7 spoiled inputs failed as expected
   recover test: 3 passed, 0 failed

The figures equal those of the ``--record`` run (setup +21.2 ps at SS,
hold +3.9 ps at FF, 6,366.9 um2, 42.36 mW), and the record check passed
against them. ``make views`` in that clone, in the clean clone that ran
``.ci/run`` on the same commit (other cores, the same thread count) and in
the working copy wrote the same 15 views: the three manifests list the same
sizes and checksums. ``.ci/run`` passed its 16 steps in 22 min 26 s.

Not done
--------

* Standard-cell power (5.97 mW) and clock network power (2.62 mW) miss the
  targets of release 1.1 and stay on the pending list. Without the spare
  flip-flops' clocks they would read 5.54 mW and 2.32 mW.
* The standard-cell area lies 4.3 um2 over release 1.1 plus the spare
  cells, within it when the tree buffers of the spare clocks are counted
  as the spares' (above).
* Hold at FF fell from +4.7 ps to +3.9 ps, which the target of +3 ps
  allows.
* The joint-input model stays on in the layout stages. Its effect on the
  flow's own repair against sign-off was not measured.
* The estimates were not correlated with the extraction layer by layer, and
  the lane multiplies' adverse skew was not taken on.
