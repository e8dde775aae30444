Fourth whole sign-off
=====================

The flow scripts were changed to reach the place-and-route tool's own
commands through hooks, and the documents were tidied. The rebuilt final
DEF, netlist, GDS and SPEF were byte for byte those of the third run
(checked by MD5 sums against a clean clone's build). The fourth whole
sign-off run (16 min 2 s at 7 cores) then judged the same layout against
the record of the third.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS leakage_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the third run's (setup +10.5 ps, hold +11.5 ps, skew
43.2 ps, IR drop 1.24%, 41.7 mW, 46,909 placed cells).
