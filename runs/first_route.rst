First route
===========

The first run of the real netlist through detailed routing and GDS, on the
RTL of the first synthesis.

Global routing left one gcell edge one track over its derated capacity,
with free tracks there. Detailed routing ended with no violations and a
clean wiring check. The log lines are kept in tools/logs/first_route.txt.

=========== ========= ========= ========
Corner      Setup WNS Setup TNS Hold WNS
=========== ========= ========= ========
func SS     +8.9 ps   0         +35.2 ps
func FF     +151.1 ps 0         +11.8 ps
=========== ========= ========= ========

Two findings led to changes. The kernel macros abutted (the router found their
obstructions meeting), so a gap of 0.54 um now separates them. The final timing
was first read without the extracted parasitics, which the fill stage now
reads back from its own SPEF before reporting.

Hold repair adds several thousand buffers (6,177 of 46,362 cells on the
``gated_clocks`` run). Of the nets that a hold buffer drives, 2,156 end on a
scan flop's SI pin and 641 on a D pin. Most of the padding therefore sits on
the scan links between neighbouring flops on different clock leaves, which
the chains cross because they are stitched by place before the tree exists.
Stitching by clock leaf after the tree would save most of it, and that is
not done.
