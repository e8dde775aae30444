Speed grade first placement
===========================

The 1720.32 MHz grade (``leakage_canceller_1720``, 581 ps at SS) was first laid out from the release 2.0 RTL
and the release 2.0 flow settings, with the level's own constraints file, at commit 34f72a4
(``make LEVEL=leakage_canceller_1720 final``, 8 threads). Scan flops, the 16 chains, the clock gates, 5% OCV
and the grade's 20 ps setup uncertainty were in from the start. The run went to GDS in 6 min 9 s.

Synthesis at 581 ps builds faster logic than at 678 ps, so the grade does not start from the release 2.0
netlist:

::

   [FLOW-040] 41935 cells, 6618 of them registers, area 14178.2; the clock of 581 ps is missed by 33 ps
   [FLOW-040] 37651 cells, 6618 of them registers, area 13684.8; the clock of 678 ps is missed by 22 ps

The second line is the 1474.56 MHz level's synthesis of the same RTL. The design review's estimate for the
grade (release 2.0 slack less 97 ps, 75 to 80 ps below zero on the wall of paths) takes the release 2.0
layout at the shorter period. The grade's own placement came out 7.3 ps short instead.

::

   place  cells 45213  vt_SL 7651 16.9%  func_slow setup_wns -7.2 setup_tns -16.3
   cts    cells 46702  vt_SL 11091 23.7%  func_slow setup_wns 3.2 setup_tns 0.0
   final  cells 46547  vt_SL 11212 24.1%  func_slow setup_wns 11.5 setup_tns 0.0

Paths by class
--------------

The tables come from ``make path-classes LEVEL=leakage_canceller_1720 PATH_STAGE=place`` (ideal clocks,
estimated wires) and ``PATH_STAGE=cts`` (the built tree, estimated wires). Each endpoint counts once, in the
first class whose rule matches its endpoint or startpoint (scripts/path_classes.py). Only endpoints within
100 ps of failing are in the report. The cell and wire columns split the data path of the class's worst
path. The SLVT column is the share of SLVT cells among the logic cells on the class's failing paths, or on
its worst path where none fails.

At placement, after the placement repair:

=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================
Class                           Ends  Worst ps  <-25  <-50  Cell % Wire % SLVT % Worst endpoint
=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================
port paths                      84    -7.3      0     0     97.1   2.9    100.0  ``u_output_buffer.count[3]`` from ``m_clean_tready``
re-modulator partial products   190   -0.6      0     0     98.9   1.1    28.6   ``u_pusch_remodulator.part_ii_middle[16]``
lane multiply, stage 5          916   -0.2      0     0     98.7   1.3    46.7   ``g_lane[2].u_lane.cq_xq_high[15]``
lane multiply, stage 6          280   +1.3      0     0     99.3   0.7    18.2   ``g_lane[3].u_lane.product_q[28]``
round-subtract-saturate         30    +16.4     0     0     96.3   3.7    46.7   ``u_align_subtract.result_data[4]``
adder tree                      221   +19.1     0     0     98.8   1.2    38.5   ``u_adder_tree.g_pair[1].node_i[28]``
register file read data         32    +22.6     0     0     88.4   11.6   91.7   ``u_control_registers.response_data[7]``
bank macro addresses            73    +24.2     0     0     95.4   4.6    50.0   ``u_buffer_1_4.u_macro/addr_in[7]`` from ``lane_base[0]``
per-bin accumulate loop         25    +61.1     0     0     97.2   2.8    25.0   ``u_align_subtract.accumulator_q[23]``
clock gate enables              12    +79.0     0     0     86.8   13.2   71.4   ``u_control_registers.base_register[11].u_gate``
=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================

After the tree and its repair:

=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================
Class                           Ends  Worst ps  <-25  <-50  Cell % Wire % SLVT % Worst endpoint
=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================
port paths                      162   +2.1      0     0     95.2   4.8    33.3   ``u_pusch_remodulator.port_valid`` from ``s_pusch_tvalid``
bank macro addresses            123   +7.8      0     0     95.1   4.9    53.8   ``u_buffer_0_4.u_macro/addr_in[7]`` from ``lane_base[0]``
lane multiply, stage 5          932   +8.9      0     0     99.5   0.5    35.7   ``g_lane[5].u_lane.cq_xi_low[14]``
lane multiply, stage 6          284   +9.9      0     0     99.0   1.0    33.3   ``g_lane[1].u_lane.product_q[25]``
re-modulator partial products   189   +10.4     0     0     99.3   0.7    52.9   ``u_pusch_remodulator.part_iq_middle[16]``
kernel macro inputs             20    +15.7     0     0     85.5   14.5   77.8   ``u_kernel_table.u_kernel_1.u_macro/addr_in[3]``
adder tree                      268   +15.8     0     0     98.3   1.7    41.7   ``u_adder_tree.g_quad[0].node_i[29]``
round-subtract-saturate         30    +16.5     0     0     95.7   4.3    85.7   ``u_align_subtract.result_data[5]``
clock gate enables              84    +17.1     0     0     91.2   8.8    50.0   ``u_buffer_writer.bank_port[13].u_bank_gate``
register file read data         32    +32.2     0     0     91.2   8.8    90.9   ``u_control_registers.response_data[5]``
per-bin accumulate loop         37    +39.8     0     0     97.8   2.2    8.3    ``u_align_subtract.accumulator_q[27]``
=============================== ===== ========= ===== ===== ====== ====== ====== ===============================================

No endpoint started at the kernel word register and ended in a lane within 100 ps of failing, so the kernel
word fan-out has no row. Its paths into the bank address add are counted with the bank macro addresses,
whose worst start is the shared ``lane_base`` register. Every class is cell delay by more than 85%. Wire is
the larger share only on the paths to the kernel macros and the register file.

Every timed port (241), worst setup slack by interface:

================= ====== ========== ========== ==================================================
Port              Dir.   Place (ps) Tree (ps)  Worst endpoint after the tree
================= ====== ========== ========== ==================================================
``s_pusch_tvalid`` in    +40.8      +2.1       ``u_pusch_remodulator.port_valid``
``s_pusch_tlast``  in    +35.5      +3.3       ``u_pusch_remodulator.mode[0]``
``s_pusch_tdata``  in    +142.7     +9.1       ``u_pusch_remodulator.port_h_i[3]``
``m_clean_tready`` in    -7.2       +9.5       ``u_output_buffer.m_clean_tdata[29]``
``s_pusch_tuser``  in    +133.6     +11.1      ``u_pusch_remodulator.port_antenna[3]``
``s_prach_tvalid`` in    +72.2      +53.4      ``u_prach_input.bin_first``
``s_prach_tlast``  in    +165.1     +70.1      ``u_prach_input.next_starts``
``s_pusch_tready`` out   +85.9      +70.2      port
``s_prach_tdata``  in    +202.4     +83.8      ``u_prach_input.bin_data[0]``
``m_clean_tdata``  out   +92.9      +99.9      port
``m_clean_tvalid`` out   +109.1     +101.4     port
``s_prach_tready`` out   +134.1     +127.1     port
================= ====== ========= ========== ==================================================

The APB ports keep more than 5.5 ns on pclk, and the resets more than 500 ps against their one-period bound.

Sign-off timing of the trial
----------------------------

``signoff run signoff/leakage_canceller_1720.toml --only timing`` on the routed trial passed all 8 checks
(SIGNOFF PARTIAL, since the other groups were not run):

::

   figures: period_ns=0.581 setup_slack_ns=0.012834 hold_slack_ns=0.0053 timed_endpoints=28822

A whole sign-off run of the same layout then passed every check of the layout, timing, power, IR drop,
equivalence and the frozen outline, pins and pin order. It failed one testbench run at the grade's clock, on
the RTL and both netlists:

::

   [apb] PUSCH_LATE against its clearing write: 141 trials, cleared up to 37 and kept from 38 cycles after the setup phase, 64 kept and 54 cleared within the write, 0 after it
   ERROR [apb] cycle 75892: PUSCH_LATE: the events did not fall on both sides of the clear within the write and after it
   [apb] SET_UNREAD against its clearing write: 141 trials, cleared up to 33 and kept from 34 cycles after the setup phase, 66 kept and 50 cleared within the write, 0 after it
   ERROR [apb] cycle 141304: SET_UNREAD: the events did not fall on both sides of the clear within the write and after it

The testbench moves each event 10 to 150 ``clk`` cycles from a ``pclk`` edge, and needs some events to land
after the clearing write has ended. ``pclk`` stays at 10 ns, so at 581 ps the write lasts 14/12 as many
``clk`` cycles as at 678 ps, where the same run passes with 20 and 18 events after the write. These two lines
are the run's only errors, and every outcome that the testbench checks is right. Coverage and mutants, which
start with this run, stopped on it too. The four items stand in signoff/pending for this level, and the
property proof of the clearing-write rule covers the rule at any clock ratio.

=========================== ====================== =================================
Figure (sign-off)           1720.32 MHz trial      1474.56 MHz, release 2.0
=========================== ====================== =================================
setup, SS, ``func``          +12.8 ps              +23.5 ps
hold, FF                     +5.3 ps               +4.7 ps
clock latency, skew          232.5 ps, 39.8 ps     234.3 ps, 46.5 ps
placed cells                 46,547                42,444
synthesized cells            41,917                37,633
IR drop                      1.14%                 0.74%
power on the workload, TT    46.54 mW              41.40 mW
clock network                2.62 mW               2.195 mW
leakage                      2.50 mW               2.42 mW
=========================== ====================== =================================

So the grade met 581 ps at SS with +12.8 ps of setup and +5.3 ps of hold on the release 2.0 RTL, with 24.1%
of the cells in SLVT against the limit of 35%. The port paths into the re-modulator and the output buffer and
the shared lane base register are the thinnest classes, which is where the design review's rows G1 and G3
point. The RTL changes of those rows were judged against these tables (run record Release 3.0).
