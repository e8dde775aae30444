Second whole sign-off
=====================

The second whole sign-off run (15 min 54 s at 8 cores) read the layout with
port buffers and the renamed lockup net. 26 checks passed, among them slack
in both modes at SS, TT and FF, clocks, electrical, equivalence, the RTL
comparison, gate simulation, power, IR drop, DRC and LVS.

::

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_6
           fail unread_input: 24 unread inputs not listed ...: paddr[0], paddr[1], s_pusch_tdata[42], ...
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 80 crossings with no [[crossing]] entry ...
   ERROR record       ... runs/signoff.csv has no row for leakage_canceller

Fix
---

The configuration now lists the lockup latches, the unread inputs (the APB
byte-address bits below the word and the reserved PUSCH field) and the
crossings of the APB handshake: the request and acknowledge toggles and both
synchronized resets as synchronizers, and the held request and response
words as qualified by the toggles. A run of structure and crossings alone
then passed (7 of 7 items each). The record is written by the next whole run.

================================ ==========
Figure (second run)              Value
================================ ==========
Setup slack, func SS             +10.5 ps
Hold slack, func FF              +11.5 ps
Hold slack, shift FF             +11.5 ps
Setup slack, shift SS            +604 ps
Clock insertion, SS              233 ps
Clock skew, SS                   43.2 ps
Port registers from the mean     14.4 ps
Power on the workload            41.7 mW (36.4 mW macros, estimate)
Static IR drop                   1.24%
Router violations                0
Mutants caught                   96.7% and 95.0% (control)
Coverage                         99.3% lines, 98.3% branches
================================ ==========
