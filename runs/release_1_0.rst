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

