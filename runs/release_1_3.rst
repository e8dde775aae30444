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

The first release run of commit 77124b4 failed on sign-off's equiv check
alone. The changed RTL's synthesis is now built like the operator choices
of the release 1.2 synthesis, the patch table follows from that netlist,
and the clearing-write rule of ``ERROR`` has a property proof. The before
column below is the release 1.2 run (clean clone of commit 1c9ca8e). The
77124b4 column is the first release run, and the after column is the
release run of commit df277f1 (section Release run).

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
copy of the RTL, model and bench, and synthesis builds the copy with the
frozen script, constraints and settings, like the operator choices of the
release 1.2 synthesis (section Equivalence). ``scripts/eco_patch.py``
then compares the two netlists by simulation over 8,192 patterns and by
SAT over the changed units' 957 register inputs, and finds five register inputs that changed: the two new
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
* Of base nets with the same function, the patch reads one whose driver
  has at most 8 readers per unit of drive, and the nearest of those
  (section Patch tables).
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
``INVx2``, ``INVx4``           14, 2
``AOI21x1``                    7
``NOR2x2``                     3
``OAI21x1``                    3
``NAND2x2``                    2
groups                         control_0 (10), subtract_0 (12), lane1_1 (3),
                               lane5_0 (3), lane4_0 (2), lane4_1 (2),
                               lane0_1, lane5_1 (1 each)
base cells rewired             ``_43540_`` and ``_43552_`` (OAI22, B1 and B2)
=============================  ===============================================

The three flops join chain 7 in one run after
``u_buffer_writer.bank_port[4].enable``, on their own clock leaf
(``clknet_leaf_57_clk``), with SE on the nearest scan enable net. The chain
grows from 423 to 426 flops, and ``make scan-sim`` shifted through it.

Before and after
----------------

========================================  ============  ============  ============
figure                                    release 1.2   77124b4       df277f1
========================================  ============  ============  ============
frozen: cells added, removed, resized     (none)        0, 0, 0       0, 0, 0
frozen: cells moved                       (none)        0             0
frozen: nets rerouted                     (none)        68            67
placed cells                              42,225        42,225        42,225
spare cells used (of 736)                 0             34            34
standard-cell area (um2)                  6,366.9       6,366.9       6,366.9
setup, ``func``, SS (ps)                  +21.2         +21.4         +22.1
worst new path, SS (ps)                   (none)        +46.1         +47.0
hold at FF, both modes (ps)               +3.9          +3.9          +3.9
hold at TT, SS (ps)                       +8.8, +15.4   +8.6, +15.0   +8.6, +15.0
``shift`` setup, SS (ps)                  +596          +596          +596
new scan links, ``shift`` hold at FF      (none)        +25.0         +27.2
clock insertion, sign-off, SS (ps)        249           249           249
clock skew, sign-off, SS (ps)             30.4          31.1          31.2
skew with the macros, SS (ps)             48.1          48.8          48.8
port registers from the mean (ps)         12.6          12.6          12.6
SLVT share of cells                       12.6%         12.6%         12.6%
static IR drop (estimate)                 0.76%         0.76%         0.76%
power on the workload, all (mW)           42.36         42.36         42.36
standard-cell power (mW)                  5.97          5.97          5.97
clock network power (mW)                  2.62          2.62          2.62
power of the used spares (mW)             (none)        0.006         0.006
router and deck DRC                       0, 0          0, 0          0, 0
synthesized cells (files.synth)           37,817        38,598        37,908
sign-off equiv, undecided registers       0             59            57
========================================  ============  ============  ============

The worst new path runs from ``u_control_registers.access_address[8]`` to
``response_data[1]``, through the base's read decode and the spare gates,
with +47.0 ps at SS. The new flops' worst input has +79.2 ps. The design's
worst setup path is one of the base (``u_buffer_0_6`` address bit 7, from
``u_prach_input.lane_base[0]``), and ``u_output_buffer.m_clean_tdata[13]``
of release 1.2 follows 0.3 ps behind it. The clock figures come from
sign-off's clocks check and ``make check-clock`` on the final database,
which gave 41.5 ps and 38.4 ps of skew with the macros at TT and FF. Power
is sign-off's, at TT on the workload, split by instance from its instance
table.

The synthesized netlist of the changed RTL, built like the release 1.2
choices, has 91 more cells than release 1.2's by synthesis's own count
(37,926 against 37,835), where the first build of the changed text alone
had 781 more (38,616). The final netlist is release 1.2's with the patch, so the
lanes keep their release 1.2 form.

Patch tables
------------

The first patch ORed the new bits behind the old read path of
``response_data[1]`` and ``[2]`` (an inverter and an OAI21 after the old
gate) and rebuilt the address decode from the ten ``access_address``
registers, whose added wires slowed other read paths. The flow's timer read
-13.4 ps at SS on ``response_data[1]`` and -4.3 ps on ``response_data[17]``,
and sign-off -1.9 ps on ``response_data[1]`` (run of commit b7a1868's layout,
stopped before its end). Folding the difference into the old gate's B pins
and reading the base's decode brought the flow's timer back to +16.3 ps,
against +16.8 ps on the base. That table was released in commit 77124b4.

The new files.synth netlist (section Equivalence) changed the table, since
the generator cuts the new cones where that netlist's nets meet base nets.
The first table from it read the read decode twice from the output of an
INVx1 (``_43110_``) that drives 9 loads at 300 ps of slew, and the flow's
timer read +4.7 ps on ``response_data[11]``, an old read path through that
gate. Of base nets with the same function, the generator now reads one
whose driver has at most 8 readers per unit of drive, and the nearest of
those. The final table reads the buffered copy (``rebuffer3306``, a BUFx4)
once, as the table of commit 77124b4 did, and the flow's timer reads
+15.7 ps, on a macro address path of the base.

Equivalence
-----------

Sign-off's equiv check compares the final netlist with files.synth, the
changed RTL's synthesis. Its first release run (commit 77124b4) ended after
2,250 s with 59 of 6,777 registers' next states undecided, all products of
lane 4. Synthesis draws the forms of sums and products anew on any change
of the text, and it had built lane 4's products in another form than the
base keeps. The attempts below each took one cause that the reports
showed. Every run is ``signoff run --only equiv``, at patience 3 unless the
row says otherwise, on the layout of the first patch table of the new
netlist (section Patch tables). That layout differs from the final one in
the patch alone, so its lanes are the final layout's.

Synthesis has its own means for this case: it writes the choices that shaped
each operator and builds a later text like them (the Tools page in tools/
names the commands, and tools/logs/release_1_3_choices.txt holds the log
lines quoted here). ``make eco-choices`` runs the frozen synthesis again
from a copy of the synthesis script that adds the report and holds that
run's netlist to the release 1.2 synthesized netlist by its checksum
(``eco/synth.sha256``), which it matched. The changed RTL is then built
like those choices. Synthesis reported that 127 of its 131 operators followed them.
The four that it did not follow are the products of lane 4's
coefficient I (``ci_xi_high``, ``ci_xi_low``, ``ci_xq_high`` and
``ci_xq_low``). They stand at the same four places of the choices file as
before, and their word-level form is the same, but synthesis gave them new
keys and planned them anew, for speed (34.2 and 33.0 um2 against 28.8 um2,
their outputs needed at 694.7 and 666.6 ps against 742.9 ps). Four other
phrasings of the same function gave the same four, and trial edits of
other functions moved other operators. The cones of lane 4's ``ci_xi_high`` registers hold
290 logic cells in release 1.2 and 353 in the new netlist
(``scripts/cone_size.py``, all 20 registers together).

========================================================  ========  ==============  =============
attempt                                                   followed  equiv           time
========================================================  ========  ==============  =============
changed RTL synthesized alone (release run, 77124b4)      (none)    59 undecided    2,250 s
1: built like the release 1.2 choices (the release flow)  127/131   57 undecided    1,841 s
2: as 1, with the base layout's register places           127/131   58 undecided    1,852 s
3: as 1, the four operators' old choices under new keys   131/131   57 undecided    1,860 s
4: as 1, patience 48                                      127/131   28 undecided    2,228 s
========================================================  ========  ==============  =============

Attempt 2 read the base DEF into synthesis with the registers' places (301
of 301 ports, 18 macros and 6,896 of 6,899 registers placed), since a fresh
plan rests on a rough placement. The four products were still planned for
speed. Attempt 3 gave the four new keys the release 1.2 lines of the same
places of the file, so that all 131 followed. Synthesis then built them with
the old times but a form of its own (30.7 and 31.9 um2), so the form is
bound to the key and not to the figures. Attempt 4 let the solver end
within its own conflict limit, and 28 registers stayed beyond it. Attempts
2 and 3 were trials outside the flow. Every open register in every attempt
is one of lane 4's coefficient-I products.

The item stays on the pending list as a tool row that names these attempts.
The release flow keeps attempt 1, which uses synthesis's own files as
they are written. The
project's netlist proof (``make equivalence``) proves the final netlist
equal to the changed RTL, EQUIVALENT (exit 0) in 33 s, without synthesis
hints. With the hints of the new synthesis, written by a copy built like
the same choices that gave the files.synth netlist byte for byte
(``EQUIVALENCE_HINTS=1 EQUIVALENCE_LIKE=build/flow/eco/choices/choices.txt``),
it ended with no answer (exit 2) after 11 min, so the hints still name nets
that the patched base lacks and the check keeps them off. Sign-off's rtl
check passes, with the lanes' products resting on random cycles as in
release 1.2.

First release run
-----------------

The first release run rebuilt everything from a clean clone of commit
77124b4, placed beside the locked limits, with build/ linked to an empty
folder, by ``make signoff SIGNOFF_FLAGS=--release``, in 55 min 25 s. It
passed 29 checks, frozen, lock and record among them, and ended::

   PASS  rtl          7 of 7 items passed, 1025 s
   ERROR equiv        5 of 6 items passed, 2169 s
   SIGNOFF FAIL leakage_canceller (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The equiv item read ``59 of 6777 registers' next states are undecided:
g_lane[4].u_lane.ci_xi_high[10] ...``. Every project check passed on the
same database. Its record check compared against runs/signoff.csv, of which
only the synthesized cell count had been renewed (``--only size
--record``).

Release run
-----------

The release run rebuilt everything from a clean clone of commit df277f1,
placed beside the locked limits so that the lock check ran, with build/
linked to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``, in
57 min 0 s. The record check compared against runs/signoff.csv, which a run
of every check but equiv with ``--record`` renewed on the same layout
(``release_1_3_like`` in runs/runs.rst, 28 passed). The run ends with
SIGNOFF FAIL on the equiv tool row alone::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  frozen       6 of 6 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  corners      11 of 11 items passed, 138 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  crossings    7 of 7 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  constrained  19 of 19 items passed, 348 s
   PASS  exceptions   3 of 3 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  sdc          21 of 21 items passed, 349 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  routing      5 of 5 items passed, 423 s
   PASS  power        4 of 4 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 474 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  bench        16 of 16 items passed, 675 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  rtl          7 of 7 items passed, 857 s
   ERROR equiv        5 of 6 items passed, 2245 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL leakage_canceller (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The equiv item read ``57 of 6777 registers' next states are undecided:
g_lane[4].u_lane.ci_xi_high[10] ...`` and named the pending row. Its
figures equal those of the record run. The project checks before the
sign-off printed::

   leakage_canceller.v: OK
   base.gds: OK
   base.def: OK
   base.v: OK
   eco patch: the mapped patch equals the new netlist at all 5 inputs on 8192 patterns
   eco patch: spares used: 7 AOI21x1_ASAP7_75t_L, 14 INVx2_ASAP7_75t_L, 2 INVx4_ASAP7_75t_L, 2 NAND2x2_ASAP7_75t_L, 3 NOR2x2_ASAP7_75t_L, 3 OAI21x1_ASAP7_75t_L, 3 SDFHx1_ASAP7_75t_L
   model check SS: PASS, 964 arcs
   model check TT: PASS, 964 arcs
   model check FF: PASS, 964 arcs
   spare check: PASS, every used spare is connected, and every free spare input is tied and no free spare output is read
   test-spares-input: OK, exit status 1 and '^spare check: FAIL spare_.*/A is on .*, driven by .*not by a spare tie' seen, 1 s
   test-spares-output: OK, exit status 1 and '^spare check: FAIL spare_.*/Y is read by ' seen, 1 s
   test-spares-unlisted: OK, exit status 1 and '^spare check: FAIL spare_control_0_inv_2/.* is on .*, driven by .*not by a spare tie' seen, 1 s
   scan description: 16 chains of 422 to 426 flops, 1 lockup latches, 66 spare flops parked
   power-up: PASS (RTL and netlist)
   scan shift: scan enable checked at 6759 flops on 915 edges, off at 0 flops on 0 flop edges
   scan shift: PASS
   equivalence: OK, exit status 0 and 'Verdict: EQUIVALENT \(exit 0\)' seen, 32 s
   clear rule: PASS, 13 properties of 3 ERROR bits proved in 1 s
   prove-clear-rule-selftest-0: OK, exit status 1 and '^clear rule: failed clear_rule_event_0$' seen, 1 s
   prove-clear-rule-selftest-1: OK, exit status 1 and '^clear rule: failed clear_rule_event_1$' seen, 1 s
   prove-clear-rule-selftest-2: OK, exit status 1 and '^clear rule: failed clear_rule_event_2$' seen, 1 s
   floorplan check: PASS (floorplan, placed and final)
   clock check: PASS (func and shift at SS, TT and FF)
   pin mirror: PASS
   vt share: PASS
   layout gate: PASS (0 failures)
   12 passed, 0 failed

The first line is the check that the copy of the synthesis script that
writes the choices gives the release 1.2 synthesized netlist. Synthesis of
the changed RTL again reported 127 of 131 operators followed. make stops at
a failed sign-off, so the hand-off checks after it were run in the release
clone by hand on the same report (section Hand-off checks). ``make views``
in the release clone, in the clean clone that ran ``.ci/run`` on the same
commit and in the working copy wrote the same 15 views: the three manifests
list the same sizes and checksums. ``.ci/run`` passed its 18 steps in
28 min 57 s on 8 cores beside the release run.

Hand-off checks
---------------

After the sign-off of commit df277f1, in the release clone and on its report, ``make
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
   clock network: clk 694 cells, 136.7 um2, 7795.1 fF, 4.562 mW
   clock report self-test: PASS, 7 spoiled inputs failed as expected
   recover test: 3 passed, 0 failed

The port budget check and the SDC replay find the judged layout among the
run's DEF inputs by checksum, since a run with a frozen table names its
start layout too.

Not done
--------

* Sign-off's equiv check leaves lane 4's coefficient-I products undecided
  after the four attempts of section Equivalence, and stays on the pending
  list as a tool row, so release 1.3 is not signed off by the release bars.
  The project's netlist proof and sign-off's rtl check stand in.
* Attempts 2 and 3 ran from copies of the synthesis script and of the
  choices file outside the flow, and only the figures above were kept.
* Standard-cell power (5.97 mW) and clock network power (2.62 mW) stay on
  the pending list with the figures of release 1.2. The used spares add
  0.006 mW.
* The new bits do not show a lag of two occasions that holds steady, nor a
  source that comes back already two behind. That is worked out from the
  sequencing rules and was seen once in a trial outside the testbench.
* The clearing-write rule is proved on the control register unit, with its
  clock gates opened, and not seen at the ports, where the testbench cannot
  tell it from a longer delay (test plan). The bench change alters two lines
  of the release 1.2 bench beyond added checks (test plan).
* The patch generator finds changed register inputs outside the register
  file and the occasion control by simulation only. It chooses spares by
  distance and base nets by their drivers' readers, not by timing. The proof
  of the whole netlist and the sign-off's timing cover both.
* make stops at a failed sign-off, so the hand-off checks ran by hand in
  the release clone.
