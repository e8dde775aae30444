Static IR drop and the supply feeds
===================================

The final stage estimates static IR drop on the routed grid at SS with the
macros' stated power on top of their free-running clock energy (3.97 mW a
macro), and fails above 2%. Feeds sit where the chip's M8 straps are assumed
to cross the block's M7 supply straps.

With the M7 straps starting 2.0 um into the core and an assumed chip M8
pitch of 21.6 um a rail, the run failed:

::

   ir: VDD fed at 110 points on 22 M7 straps
   ir: VDD drops 1.69% at worst
   ir: VSS fed at 88 points on 22 M7 straps
   ir: VSS drops 2.05% at worst

The worst VSS pins lay in the 6 um strip between the east-most bank macro and
the core edge, beyond the last M7 strap, and VSS had one feed row less than
VDD in the 96.4 um die height.

Fix
---

The M7 straps now start 5.4 um into the core, which puts the first and last
pair about 5 um from the core edges, and the assumed chip M8 pitch is 19.2 um
a rail (VDD at 4.8 um + 19.2 um k, VSS 9.6 um above), which gives both rails
five feed rows of 1.6 um straps.

======= ============ ============
Rail    Before       After
======= ============ ============
VDD     1.69%        1.49%
VSS     2.05%        1.46%
======= ============ ============

The estimate is the flow's own, at SS with a global activity of 0.1. Sign-off
judges IR drop on its workload at its own corner; the feed points are given
to it in the sign-off configuration.
