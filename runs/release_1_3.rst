Release 1.3
===========

Release 1.3 adds the ``ERROR`` bits ``PUSCH_LATE`` and ``SET_UNREAD`` in
metal only, on the base layers of release 1.2. The occasion tag is 2 bits
wide, so a PUSCH source that drifts outside one occasion was used for the
wrong occasion with nothing at the ports or registers to show it, and
integration needs software to see that drift. That reason lifted the RTL
freeze for this change alone (design review table, row S6). The frozen RTL,
bench and flow stay as they were, so that make rebuilds the base, and the
change is a set of patches and a scripted stage on the routed base.

The before column below is the release 1.2 run (clean clone of commit
1c9ca8e). The after column is a sign-off run on the layout of commit
88a120f in the working copy (run 13a), which later commits left as it was.

The base and the change
-----------------------

The base is the flow's last stage, now written as ``build/flow/base``. make
holds its GDS, DEF and netlist to the release 1.2 manifest before anything
is built on it::

   cd build/flow && sha256sum --check --strict eco/base.sha256
   base.gds: OK
   base.def: OK
   base.v: OK

A clean clone of commit 1c9ca8e, built on this machine, gave the same three
checksums, and so did the working copy after the stage was renamed.

``make eco-sources`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a
copy of the RTL, model and bench, and synthesis builds the copy as it built
the frozen RTL. ``scripts/eco_patch.py`` then compares the two netlists by
simulation over 8,192 patterns and by SAT over the changed units' 957
register inputs, and finds five register inputs that changed: the two new
``ERROR`` flops, the new ``set_unread`` flop of the occasion control, and
``response_data[1]`` and ``[2]``.

* The new flops' cones are cut where a base net is proven equal by SAT (12
  cut points, 8 gates of the new netlist left).
* A changed base register keeps its old input, which the new one covers:
  ``D = old | h``. The difference h is collapsed by BDD, and a base net that
  holds wherever h does (``_09464_``, the base's own read decode) takes the
  place of the 10 address registers behind it, proven by SAT.
* h enters the OAI22 that drives each old input on its B1 and B2 pins, away
  from its deepest input A2, so the old read path keeps its delay.
* The result is mapped onto the spare gates alone, each gate takes the
  nearest free spare of its kind, and each new register a spare flop on the
  ``clk`` tree.

The patch table ``eco/spare_patch.tsv`` is committed with its generator,
and make fails if the generator writes anything else.
``flow/leakage_canceller/metal_eco.tcl`` applies it to the routed base,
reroutes the touched nets incrementally and stops if any cell has changed.

=============================  ===============================================
spares used                    count
=============================  ===============================================
``SDFHx1``                     3 (``spare_control_0_flop_0`` to ``_2``)
``INVx2``, ``INVx4``           13, 3
``AOI21x1``                    7
``NOR2x2``                     3
``OAI21x1``                    3
``NAND2x2``                    2
groups                         control_0 (10), subtract_0 (12), lane1_1 (3),
                               lane4_0 (3), lane5_0 (3), lane0_1, lane4_1,
                               lane5_1 (1 each)
base cells rewired             ``_43540_`` and ``_43552_`` (OAI22, B1 and B2)
=============================  ===============================================

The three flops join chain 7 in one run after
``u_buffer_writer.bank_port[4].enable``, on their own clock leaf
(``clknet_leaf_57_clk``), with SE on the nearest scan enable net. The chain
grows from 423 to 426 flops, and ``make scan-sim`` shifted through it.

Before and after
----------------

========================================  ==================  ==================
figure                                    release 1.2         release 1.3
========================================  ==================  ==================
frozen: cells added, removed, resized     (none)              0, 0, 0
frozen: cells moved                       (none)              0
frozen: nets rerouted                     (none)              68
placed cells                              42,225              42,225
spare cells used (of 736)                 0                   34
standard-cell area (um2)                  6,366.9             6,366.9
setup, ``func``, SS (ps)                  +21.2               +21.4
worst new path, SS (ps)                   (none)              +46.1
hold at FF, both modes (ps)               +3.9                +3.9
hold at TT, SS (ps)                       +8.8, +15.4         +8.6, +15.0
``shift`` setup, SS (ps)                  +596                +596
new scan links, ``shift`` hold at FF      (none)              +25.0 to +47.0
clock insertion, sign-off, SS (ps)        249                 249
clock skew, sign-off, SS (ps)             30.4                31.1
skew with the macros, SS (ps)             48.1                48.8
port registers from the mean (ps)         12.6                12.6
SLVT share of cells                       12.6%               12.6%
static IR drop (estimate)                 0.76%               0.76%
power on the workload, all (mW)           42.36               42.36
standard-cell power (mW)                  5.97                5.97
clock network power (mW)                  2.62                2.62
power of the used spares (mW)             (none)              0.006
router and deck DRC                       0, 0                0, 0
synthesized cells (files.synth)           37,817              38,598
========================================  ==================  ==================

The worst new path runs from ``u_control_registers.access_address[8]`` to
``response_data[1]``, through the base's read decode and the spare gates,
with +46.1 ps at SS. The new flops' worst input has +86.9 ps. The design's
worst setup path is still the one of release 1.2
(``u_output_buffer.m_clean_tdata[13]``, from ``m_clean_tready``). The clock
figures come from sign-off's clocks check and ``make check-clock`` on the
final database, which gave 41.5 ps and 38.3 ps of skew with the macros at TT
and FF. Power is sign-off's, at TT on the workload, split by
instance from its instance table.

The synthesized netlist of the changed RTL has 781 more cells than the one
of release 1.2. Synthesis built the lanes' products anew for the changed
text, most of all in lane 4: the cones of its ``ci_xi_high`` registers hold
2,814 cells against 2,302 in release 1.2. Three other phrasings of the
change gave the same picture. The final netlist is release 1.2's with the
patch, so the lanes keep their release 1.2 form.

First patch
-----------

The first patch ORed the new bits behind the old read path of
``response_data[1]`` and ``[2]`` (an inverter and an OAI21 after the old
gate) and rebuilt the address decode from the ten ``access_address``
registers, whose added wires slowed other read paths. The flow's timer read
-13.4 ps at SS on ``response_data[1]`` and -4.3 ps on ``response_data[17]``,
and sign-off -1.9 ps on ``response_data[1]`` (run of commit b7a1868's layout,
stopped before its end). Folding the difference into the old gate's B pins
and reading the base's decode brought the flow's timer back to +16.3 ps,
against +16.8 ps on the base.

Equivalence
-----------

The project's netlist proof (``make equivalence``) proved the final netlist
equal to the changed RTL, EQUIVALENT (exit 0) in 33 s, without synthesis
hints: with the hints of the changed RTL's synthesis, which name nets that
the patched base lacks, it had ended with no answer (exit 2) after 677 s.
Its self-test still fails on the spoiled netlist (NOT-EQUIVALENT, exit 1,
in 7 s). Sign-off's rtl check passed, with 1,539 of 21,347 compare points
(the lanes' products) resting on random cycles, as in release 1.2.

Sign-off's equiv check compares the final netlist with the changed RTL's
synthesis. In run 13a it ended after 2,250 s with 59 of 6,777 registers'
next states undecided, all in lane 4 (``g_lane[4].u_lane.ci_xi_high[10]``
and the like), where the two netlists build the products in different
forms.

The sign-off equiv item is listed in signoff/pending as a tool row, with
the project's proof and sign-off's rtl check standing in. Raising patience
from 3 to 12 in a run of the equiv check alone gave 28 undecided registers
in 2,307 s, so more time does not settle it. Three other phrasings of the
RTL change were synthesized, and each built lane 4's products in the new
form (cones of 2,798 to 2,854 cells against 2,302), so no phrasing of the
change keeps them.

Release run
-----------

The release run rebuilt everything from a clean clone of commit 77124b4,
placed beside the locked limits so that the lock check ran, with build/
linked to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``. The
pending list held the two power rows, which name no sign-off check, and the
equiv tool row. The release bars leave nothing open, so the run ends with
SIGNOFF FAIL on that row alone::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 120 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  corners      11 of 11 items passed, 132 s
   PASS  macros       11 of 11 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  sdc          21 of 21 items passed, 334 s
   PASS  routing      5 of 5 items passed, 484 s
   PASS  bench        16 of 16 items passed, 519 s
   PASS  coverage     3 of 3 items passed, 547 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 849 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 1025 s
   ERROR equiv        5 of 6 items passed, 2169 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL leakage_canceller (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The equiv item read ``59 of 6777 registers' next states are undecided:
g_lane[4].u_lane.ci_xi_high[10] ...`` and named the pending row. The run
took 55 min 25 s, and the project checks before the sign-off printed::

   base.gds: OK
   base.def: OK
   base.v: OK
   eco patch: the mapped patch equals the new netlist at all 5 inputs on 8192 patterns
   eco patch: spares used: 7 AOI21x1_ASAP7_75t_L, 13 INVx2_ASAP7_75t_L, 3 INVx4_ASAP7_75t_L, 2 NAND2x2_ASAP7_75t_L, 3 NOR2x2_ASAP7_75t_L, 3 OAI21x1_ASAP7_75t_L, 3 SDFHx1_ASAP7_75t_L
   model check SS: PASS, 964 arcs
   model check TT: PASS, 964 arcs
   model check FF: PASS, 964 arcs
   spare check: PASS, every used spare is connected, and every free spare input is tied and no free spare output is read
   test-spares-input: OK, exit status 1 and '^spare check: FAIL spare_.*/A is on .*, driven by .*not by a spare tie' seen, 1 s
   test-spares-output: OK, exit status 1 and '^spare check: FAIL spare_.*/Y is read by ' seen, 2 s
   test-spares-unlisted: OK, exit status 1 and '^spare check: FAIL spare_subtract_0_inv_2/.* is on .*, driven by .*not by a spare tie' seen, 1 s
   scan description: 16 chains of 422 to 426 flops, 1 lockup latches, 66 spare flops parked
   power-up: PASS (RTL and netlist)
   scan shift: scan enable checked at 6759 flops on 915 edges, off at 0 flops on 0 flop edges
   scan shift: PASS
   equivalence: OK, exit status 0 and 'Verdict: EQUIVALENT \(exit 0\)' seen, 37 s
   floorplan check: PASS (floorplan, placed and final)
   clock check: PASS (func and shift at SS, TT and FF)
   pin mirror: PASS
   vt share: PASS
   layout gate: PASS (0 failures)
   lanes4: 12 passed, 0 failed

make stops at a failed sign-off, so the hand-off checks after it were run
in the release clone by hand on the same report (section Hand-off checks).
The figures equal those of run 13a, and the record check passed against
runs/signoff.csv, whose synthesized cell count was renewed by
``signoff run --only size --record`` (the other figures are those of
release 1.2, within 2%). ``make views`` in the release clone, in the clean
clone that ran ``.ci/run`` on the same commit and in the working copy wrote
the same 15 views: the three manifests list the same sizes and checksums.
``.ci/run`` passed its 16 steps in 28 min 37 s on 7 cores beside the
release run.

Hand-off checks
---------------

After the sign-off, in the release clone and on its report, ``make
check-handoff test-handoff hold-report test-hold-report worst-paths
test-units clock-report test-clock-report test-recover`` printed::

   pin mirror: PASS (DEF, and LEF with DEF)
   abstract check: PASS
   port budgets: PASS
   sdc replay: PASS, the constraints read without warnings
   test-handoff: 15 passed, 0 failed
   hold cells: 941 hold cells in 935 chains
   hold report self-test: PASS, 6 spoiled inputs failed as expected
   test-units: PASS, every spoiled input failed as expected
   clock network: clk 694 cells, 136.7 um2, 7795.0 fF, 4.562 mW
   clock report self-test: PASS, 7 spoiled inputs failed as expected
   recover test: 3 passed, 0 failed

The port budget check and the SDC replay find the judged layout among the
run's DEF inputs by checksum, since a run with a frozen table names its
start layout too.

Not done
--------

* Sign-off's equiv check leaves lane 4's products undecided and stays on
  the pending list as a tool row, so release 1.3 is not signed off by the
  release bars. Retry it with a newer sign-off command.
* Standard-cell power (5.97 mW) and clock network power (2.62 mW) stay on
  the pending list with the figures of release 1.2. The used spares add
  0.006 mW.
* The new bits do not show a lag of two occasions that holds steady, nor a
  source that comes back already two behind. That is worked out from the
  sequencing rules and was seen once in a trial outside the testbench.
* The testbench cannot see the cycle of a clearing write in which an event
  is kept (test plan, Not covered), and the bench change alters two lines of
  the release 1.2 bench beyond added checks (test plan).
* The patch generator finds changed register inputs outside the register
  file and the occasion control by simulation only, and it chooses spares
  by distance, not by timing. The proof of the whole netlist and the
  sign-off's timing cover both.
* runs/signoff.csv was renewed for the synthesized cell count only. Its
  other figures are those of release 1.2, which the release run met within
  2%.
* make stops at a failed sign-off, so the hand-off checks ran by hand in
  the release clone.
