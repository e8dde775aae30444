Third whole sign-off
====================

The third whole sign-off run (17 min 16 s at 6 cores, with ``--record``) read
the same layout as the second, with the crossings, lockup latches and
unread inputs listed, and the testbench that catches mutant 108.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS leakage_canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are written to runs/signoff.csv by the sign-off command
(``--record``), which later runs compare with.

The timing models were checked on the same final database. The first
comparison, from the functional constraints, failed on every setup and
hold arc and on the reset inputs, because the flat reference carried the
clock uncertainty, the derates and the maximum-delay bound of the reset
pins, none of which a model carries. Both the models and the flat reference
now come from characterization constraints that hold only the clocks and the
mode, with each output given a zero delay on its launching clock.

============ ================= ================= =================
Corner       Arcs              Over the limit    Worst difference
============ ================= ================= =================
SS           964               0                 4.81 ps
TT           964               0                 3.26 ps
FF           964               0                 3.43 ps
============ ================= ================= =================
