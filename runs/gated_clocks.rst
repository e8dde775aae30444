Clocks behind the gates
=======================

The macros' clock pins are detached before the tree is built and joined to
their gates again afterwards. On the first tree each macro then sat one
gate and a long wire behind a leaf of the register tree, and a group of
gated registers (``u_control_registers.response_data``, behind
``u_response_gate`` and a buffer that the tree builder put under the gate)
sat as far behind.

::

   cts: u_kernel_table.u_kernel_0.u_macro/clk clocked at 364.0 ps, ...
   clock check: clk 6687 pins, insertion 226.1 to 288.1 ps, mean 244.1 ps, skew 62.0 ps
   FAIL: clk skew 62.0 ps is over 60 ps, from u_align_subtract.g_stage[7].stage_payload[0]$_DFF_P_/CLK
         to u_control_registers.response_data[11]$_DFFE_PP_/CLK

The first macro clocks also had a 280 ps slew, because the macros' ``clk``
pin loads 25 fF and each wrapper instantiates ``ICGx1``.

Fix
---

``flow/leakage_canceller/cts.tcl`` now, after the tree is built:

- resizes each macro's gate to ``ICGx4`` and moves it beside the macro's
  clock pin;
- moves each gate's clock input up the tree, one level at a time, while the
  pin it clocks stays later than the registers' mean arrival (macros) or
  10 ps past it (register groups), and keeps a move only if it comes nearer;
- evens the tree out again within 40 ps of skew, by the place-and-route tool's own tree repair, leaving timing to the repair that follows.

Results on the routed layout, extracted, without derates (``make
check-clock``):

============= ===================== =====================
Corner        Before                After
============= ===================== =====================
SS            226.1 to 288.1 ps     226.8 to 272.7 ps
SS skew       62.0 ps               45.9 ps
TT skew       not run               28.0 ps
FF skew       not run               20.9 ps
============= ===================== =====================

Each macro now ends between 265 and 291 ps at SS on the placement
estimate, against a register mean of 270 ps. The skew is within the 60 ps
limit but above the 40 ps of the plan.
