First whole sign-off
====================

The first whole sign-off run read the routed layout of the ``gated_clocks``
run (46,362 cells). Timing, clocks, DRC, LVS, routing, placement, grid,
macros, coverage and mutants passed. It failed on three causes.

::

   ERROR structure    ... Cannot add cell `\scan_lockup_6' because a signal with the same name was already created
   FAIL  parasitics   ... 1 of 50422 loaded nets have no or partial parasitics (unrouted or open?): scan_lockup_6
   FAIL  electrical   ... fail port_buffers: 128 ports meet logic with no buffer or pad between
   ERROR power        ... power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The scan step gave the lockup latch and its output net the same name, which
the netlist reader of equivalence, structure, crossings, gate simulation and
extraction refused, so five checks could not run. The flow had no port
buffers, so inputs such as ``m_clean_tready`` and ``paddr`` met logic
directly. The power workload was named without its seed.

Fix
---

The latch's net is now ``scan_lockup_out_<chain>``, placement puts a buffer
on every switching port (151 input and 102 output buffers), and the power
workload is ``test=workload,seed=1``. The supply feed points were added to the
configuration from the flow's feed files.

============================ ================ =================
Figure                       First run        Second run
============================ ================ =================
Checks failed or not run     10               3
Placed cells                 46,362           46,909
Setup slack, func SS         +10.4 ps         +10.5 ps
Hold slack, FF               +11.4 ps         +11.5 ps
Clock skew                   39.4 ps          43.2 ps
============================ ================ =================
