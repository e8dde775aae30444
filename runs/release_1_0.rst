Release 1.0
===========

The release run rebuilt everything from a clean clone of commit 7ae1510,
with build/ linked to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release``: synthesis, the flow to GDS, the views, the
layout checks, the timing models, the project checks, the testbench at
``LANES`` = 4, the sign-off command with the release bars, and then the
integration checks, the hold-fix table and the worst paths. It took
35 min 2 s.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  macros       11 of 11 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  bench        16 of 16 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 453 s
   PASS  constrained  19 of 19 items passed, 453 s
   PASS  exceptions   3 of 3 items passed, 453 s
   PASS  sdc          21 of 21 items passed, 453 s
   PASS  routing      5 of 5 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS leakage_canceller: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal those of the ``--record`` run on commit 7c993c5 (run
record Closure at the cause): setup +12.6 ps at SS, hold +9.2 ps at FF,
43,462 placed cells, clock skew 42.0 ps, IR drop 0.76%, 41.9 mW on the
workload.

Project checks
--------------

::

   model check SS: PASS, 964 arcs
   model check TT: PASS, 964 arcs
   model check FF: PASS, 964 arcs
   power-up: PASS (RTL and netlist)
   scan shift: PASS
   equivalence: OK, exit status 0 and 'Verdict: EQUIVALENT \(exit 0\)' seen, 17 s
   vt share: PASS
   layout gate: PASS (0 failures)
   pin mirror: PASS (DEF, and LEF with DEF)
   abstract check: PASS
   port budgets: PASS
   sdc replay: PASS, the constraints read without warnings
   test-handoff: 15 passed, 0 failed
   hold report self-test: PASS, 6 spoiled inputs failed as expected
   test-units: PASS, every spoiled input failed as expected

Views
-----

``make views`` in the release clone and in the clean clone that ran
``.ci/run`` on the same commit, pinned to other cores with the same thread
count, wrote the
same 14 views: the two manifests list the same sizes and checksums, and so
does the manifest of the ``--record`` run's build. The header of each
manifest names commit 7ae1510.

The lock check, whose line is left out above, is not applicable in a clone
that has no copy of the locked limits beside it. The ``--record`` run on commit 7c993c5, in the working copy, passed it
(2 of 2 items). ``.ci/run`` on commit 7ae1510 passed its 13 steps in
19 min 51 s.


Clock network
-------------

``make clock-report`` (commit 175b1da) was run after the release on the
release build's ``final.def`` and ``final.spef``, which have the same
checksums as the files that the release run signed off.
``make test-clock-report`` passed (7 spoiled inputs failed as expected).

::

   clock network: clk 610 cells, 127.8 um2, 7855.3 fF, 4.597 mW
   clock network: pclk 17 cells, 4.0 um2, 115.1 fF, 0.005 mW

.. list-table::
   :header-rows: 1

   * - clock
     - tree buffers
     - clock gates
     - pad buffers
     - register, macro and gate clock pins
     - nets ahead of gates
     - nets behind gates
   * - ``clk``
     - 455, 84.1 um2
     - 138, 41.5 um2
     - 17, 2.2 um2
     - 6669, 18, 138
     - 101, 1098.6 fF, 0.643 mW
     - 508, 6756.7 fF, 3.954 mW
   * - ``pclk``
     - 15, 3.4 um2
     - 2, 0.6 um2
     - none
     - 88, 0, 2
     - 8, 41.6 fF, 0.002 mW
     - 10, 73.6 fF, 0.003 mW

The power in this report is C V\ :sup:`2` f of the nets alone at 0.63 V,
with every net toggling in every cycle. The sign-off's clock network figure
of 2.19 mW is a different quantity. It counts the same 627 cells, every cell
whose output carries a clock, and for each one its internal power
(0.905 mW in all), its leakage (0.006 mW) and the switching of the net that
it drives (1.278 mW), at TT (0.7 V) on the workload's activity and on the
sign-off's own extraction. The tree buffers take 1.794 mW of it, the clock
gates 0.246 mW and the pad buffers 0.150 mW. The internal power of the
register clock pins is counted with the registers (sequential, 2.15 mW) and
that of the macro clock pins with the macros. The two nets driven by the
``clk`` and ``pclk`` ports are counted in no group.

The two figures meet ahead of the gates, where every net toggles in every
cycle. There the sign-off gives 0.814 mW of switching on the ``clk``
tree, and the report's 0.643 mW comes to 0.792 mW when scaled from 0.63 V to
0.7 V, less the port net, so the two extractions and pin capacitances agree
within 3%. Behind the gates the sign-off gives 0.462 mW, against 4.881 mW at
0.7 V with the gates open, so on the workload the gated clock nets switch at
about a tenth of the clock rate.

Two leaf buffers of the ``clk`` tree, ``clkbuf_leaf_32_clk`` and
``clkbuf_leaf_35_clk``, drive no load. They are already without a load in
the clock tree stage's DEF, they sit ahead of the gates and so switch in
every cycle, and the sign-off gives them 14 uW together. The cause was not
looked into.
