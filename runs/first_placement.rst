First placement
===============

The first placement of the real netlist, with scan flops swapped in,
16 chains stitched by location and a buffer tree on ``scan_en``, met the
678 ps clock at the slow corner under ideal clocks.

::

   scan: chain 0 has 418 flops     (16 chains of 418 or 419 flops)
   scan: scan enable level 0 has 256 buffers
   func_slow setup_wns 21.2 setup_tns 0.0

Worst paths by pipeline stage
-----------------------------

After placement repair every group met timing. The table comes from the
placement of the later ``frozen_outline`` run, on its RTL and with ideal
clocks, not from this first placement. The tightest register groups at SS
were:

=========== ============================================ ==========================================
Slack (ps)  Endpoint group                               Start
=========== ============================================ ==========================================
10.8        ``g_lane.u_lane.cq_xi_low``                  ``g_lane[3].u_lane.word[3]``
12.4        ``u_pusch_remodulator.part_ii_low``          ``u_pusch_remodulator.map_h_i[2]``
12.9        ``g_lane.u_lane.ci_xi_low``                  ``g_lane[7].u_lane.word[2]``
19.6        ``u_adder_tree.g_pair.node_i``               ``g_lane[3].u_lane.product_i[0]``
24.4        ``u_output_buffer.count``                    port ``m_clean_tready``
=========== ============================================ ==========================================

The lane multiplier's first stage (bank word times coefficient) and the
re-modulator's partial products are the nearest to the period. The path from
``m_clean_tready`` into the output buffer's count spends 305 ps of its budget
outside the block, so it is the first port path to watch.

Before the tree the fast corner shows hold misses (-14.9 ps), which the clock
tree stage repairs.
