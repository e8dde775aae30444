Frozen outline and pin channels
===============================

The RTL changed after the first synthesis (37,835 cells, 6,756 registers).
The outline now stays sized from the first synthesis, and the floorplan
settings were changed to take the congestion seen at global routing.

Global routing left small hot spots at the macros' pin faces, all in the
gcells at the bottom left corner of a macro whose pins meet the core edge:

::

   comment: capacity:26 usage:27 congestion:1
   bbox = (103.1700, 0.5700) - (103.7400, 1.1400)       west face of u_kernel_0
   comment: capacity:8 usage:9 congestion:1
   bbox = (167.0100, 4.5600) - (167.5800, 5.1300)       west face of u_buffer_0_5

Changes:

- the channel in front of the kernel pins grew from 8 to 10 um, the bank
  channels shrank from 5 to 4 um to make room;
- global placement keeps cells to 50% density within 3 um of every macro's
  pin face (the limits are lifted before legalizing, since taps sit there);
- the routing capacity is derated by 10% in place of 25%.

========================== ============ ============
Figure                     Before       After
========================== ============ ============
Gcell edges over derating  3            1
Router violations          0            0
SS setup WNS (ps)          +5.2         +6.7
FF hold WNS (ps)           +11.5        +11.8
SLVT share                 10.6%        12.8%
========================== ============ ============

One gcell edge stays one track over the derated capacity, with free tracks
left in it, and the detailed route is clean. The figures after are those of
the last run, which also carries the clock gate changes of ``gated_clocks``.

The run itself ended at 46,455 cells with +6.0 ps of setup slack at SS and
+12.3 ps of hold slack at FF, which the table of runs gives. Its reports
were then overwritten by ``gated_clocks``.
