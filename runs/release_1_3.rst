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
