First synthesis
===============

The first synthesis of the complete RTL at ``LANES`` = 8 decides the lane
count and the outline.

Result
------

Synthesis gave 39,148 cells, 6,696 of them registers, and an area of
13,815.5 um2. Its own layout estimate missed the 678 ps clock by 21 ps. The
log line is kept in tools/logs/first_synthesis.txt.

The area holds the 18 macros (8,426.9 um2), so the standard cells take
5,388.6 um2 by Liberty and 5,559.9 um2 by LEF. The plan takes the lane count
that comes nearer 80,000 placed cells. ``LANES`` = 4 removes about a third of
the cells, which would give roughly 26,000, so ``LANES`` = 8 stays.

Outline
-------

The outline is sized from the LEF cell area of this netlist at 62% starting
utilization, macros included, as a 2.5:1 rectangle with 1.08 um between core
and die. ``sizing_cell_area`` in ``flow/leakage_canceller/config.tcl`` keeps
that figure, so later RTL changes leave the outline in place.

========================= ===========================
Figure                    Value
========================= ===========================
Die                       240.976 x 96.390 um
Core                      238.788 x 94.230 um
Starting utilization      62.2%
========================= ===========================

The die is smaller than the 265 x 106 um that the plan expected for 80,000
cells, because the design has half that count. The west and east halves
then hold eight bank macros each, 66.9 um of macro width in 119.4 um, so the
pin channels are narrow (see ``frozen_outline``).
