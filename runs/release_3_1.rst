Release 3.1
===========

Release 3.1 mends the PRACH input credit, so that ``s_prach_tready`` keeps to the cadence while
``m_clean_tready`` is high, and changes the ``shift`` constraints so that every register is timed in that
mode by any timer. Both levels, ``leakage_canceller`` (1474.56 MHz, 678 ps) and ``leakage_canceller_1720``
(1720.32 MHz, 581 ps), were synthesized and laid out again from the changed RTL and constraints, with the
outline, ports, pins and pin order of release 1.2 held by sign-off's frozen check.

The PRACH input credit
----------------------

``s_prach_tready`` is registered at edge X - 1 for an acceptance at X. In release 3.0 it came from one credit,
registered at X - 2 from the bins in flight after X - 3 (at most 7), which allows for acceptances at X - 2 and X.
At full rate 8 bins are in flight after every accepting edge, so after a source gap that ended on the other
phase of the cadence the ready fell for one cycle although ``m_clean_tready`` was high. The locked testbench's
new throttle run found it on the release 3.0 RTL:

::

   ERROR [throttle] cycle 13303: s_prach_tready low 3 cycles after the last accepted bin, with m_clean_tready high for 113303 cycles

The output buffer now registers two credits from the same count, ``credit_two`` (at most 7) and
``credit_one`` (at most 8), and the input takes ``credit_two`` only in the cycle after an accepted bin, which
the count does not yet hold. No bin can be accepted at X - 1 beside one at X, so at most 9 bins are in flight
either way, which the eight entries and the output register hold. ``make prove-credit`` proves that bound and
that no result reaches a full buffer, at ``LANES`` = 8 and 4, with the datapath taken as a delay line of 13
(15) cycles, and its self-test fails on a copy that takes ``credit_one`` always (test plan, section Output
buffer credit).

=========================================== ============================ ============================
Throttle run, seed 13 (simulator, RTL)      release 3.0                  release 3.1
=========================================== ============================ ============================
``LANES`` = 8, 678 ps                       fails at cycle 13303         2,400 cycles offered, 0 low
``LANES`` = 4, 678 ps                       passes                       2,400 cycles offered, 0 low
latency, cycles a bin (workload)            15, 2.000                    15, 2.000
=========================================== ============================ ============================

The sign-off's design check takes twelve bench runs at most, and it failed on thirteen, so the throttle run
takes the place of the occasions run with seed 10, whose directed sequence the run with seed 2 keeps.

Shift constraints
-----------------

The ``shift`` constraints held ``scan_en`` at 1 by case analysis. OpenSTA passes no clock edge through an
ASAP7 clock gate whose SE is held at 1, so the flow had to free ``scan_en`` for its own hold repair, and the
hand-off replay read copies of the sequential Liberty with the clock gates' arc conditions removed. ``scan_en``
is now free in ``shift``, with a budget of 0 to 4 ns from the mean clock arrival like the scan ports, and
``test_mode`` stays held at 1. Shift and capture cycles are both timed at the tester clocks, and the register
file's hold exception from ``pclk`` rests, in capture cycles, on the request handshake. The flow, the clock
check, the hold table and the replay no longer free ``scan_en`` or copy the Liberty.

On the first layout of the changed RTL at the 1474.56 MHz level, sign-off 1.6d timed the same hold ends at FF
in ``shift`` with the old and the new constraints, besides the new ones of ``scan_en``, and gave the same
worst slacks:

================================== ======================== ========================
``shift``, sign-off slack table    ``scan_en`` held at 1    ``scan_en`` free
================================== ======================== ========================
hold ends at FF: D, SI, SE         6,702, 6,705, 0          6,702, 6,705, 6,868
slack rows                         29,208                   42,944
hold at SS, TT, FF                 +22.1, +11.6, +5.3 ps    +22.1, +11.6, +5.3 ps
setup at SS                        +605.9 ps                +605.9 ps
================================== ======================== ========================

So this version of the sign-off already timed the gated registers under the case analysis. The change makes
the delivered ``shift`` SDC time them in any timer, the integrator's included, and adds the checks of
``scan_en`` itself. With ``scan_en`` free, the crossing check also sees both resets reach their synchronizers
in ``shift``, so the reset entry of the sign-off configuration now applies to both modes.

Closure
-------

The 1474.56 MHz level passed every check on its first layout. The 1720.32 MHz level failed the clock check at
SS:

::

   clock check: clk 6636 pins, insertion 223.4 to 284.3 ps, mean 241.9 ps, skew 60.9 ps
   FAIL: clk skew 60.9 ps is over 60 ps, from u_adder_tree.g_quad[1].node_i[0]$_DFF_P_/CLK to u_buffer_writer.bank_port[8].enable$_SDFF_PP0_/CLK

The enables of bank ports 2, 8 and 10 and lane 2's ``tap_valid`` came 42 ps after the registers' mean on one
leaf buffer (``clkbuf_leaf_91_clk``), behind ``clkbuf_5_3__f_clk``, which drove that leaf buffer alone. The
tree stage's pass that takes a lone late register off its buffer does not catch a leaf with four registers.
The stage now also takes out a buffer whose one load is the leaf buffer of late registers, where that brings
them nearer the mean, and the pass runs after the macros' pads. Placed before the pads, it found no late
register at either level, while after them it took out 3 buffers at the 1720.32 MHz level and 2 at the
1474.56 MHz level (the leaves of the two synchronizers' first stages).

.. list-table::
   :header-rows: 1

   * - 1720.32 MHz level, clock at SS
     - first layout
     - with the pass
   * - insertion (registers)
     - 223.4 to 284.3 ps
     - 222.3 to 279.3 ps
   * - skew, macros included
     - 60.9 ps
     - 57.0 ps
   * - latest register
     - ``u_buffer_writer.bank_port[8].enable``
     - ``g_lane[2].u_lane.address_coefficient[18]``

The latest registers are now lane 2's ``address_coefficient`` bits, 40 ps behind their gate through a small
leaf buffer at the far end of the gate's group. Sizing such leaf buffers up was written and set aside before
a run, since the skew met its limit without it.

Sign-off of both levels
-----------------------

Each level was signed off on its final layout with ``--record``, which renewed its rows in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1720.32 MHz
     - 1474.56 MHz
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
   * - setup at SS, ``func``
     - +14.8 ps
     - +24.6 ps
   * - worst path
     - ``s_pusch_tdata[2]`` to ``u_pusch_remodulator.port_h_i[2]``
     - ``g_lane[1].u_lane.ci_xi_high[4]`` to ``product_i[27]``
   * - hold at SS, TT, FF, ``func``
     - +17.3, +10.3, +4.6 ps
     - +21.6, +11.0, +4.8 ps
   * - hold at SS, TT, FF, ``shift``
     - +17.3, +10.3, +4.6 ps
     - +21.6, +11.0, +4.8 ps
   * - ``shift`` setup at SS
     - +511.2 ps
     - +609.6 ps
   * - clock latency (registers), skew
     - 233.6 ps, 55.3 ps
     - 222.6 ps, 50.5 ps
   * - port registers from the mean, SS
     - 13.8 ps
     - 22.4 ps
   * - IR drop
     - 0.83%
     - 0.91%
   * - placed cells, synthesized
     - 47,304, 42,884
     - 42,818, 38,384

At the 1474.56 MHz level the worst hold at FF in both modes is ``pwrite`` into the bridge's ``request_write``,
and at SS and TT the scan link from ``u_buffer_writer.bank_port[2].data[18]`` to lane 2's ``product_valid``. At
the 1720.32 MHz level the worst holds are scan links, into ``u_buffer_writer.bank_port[14].enable`` at SS
and TT and into ``u_align_subtract.g_slot[0].payload[30]`` at FF. Its worst setup path is a port path, from
``s_pusch_tdata[2]`` within its budget of 340 ps.

Power
-----

Sign-off's power at TT on the workload run:

==================================== ============ ============ ==================
mW                                   1720.32 MHz  1474.56 MHz  1474.56 MHz, 3.0
==================================== ============ ============ ==================
registers (sequential)               1.87         1.74         1.77
logic (combinational)                1.27         1.07         1.11
clock network                        2.42         2.13         2.009
standard cells, the three together   5.56         4.95         4.89
leakage                              2.48         2.42         2.42
macros (estimate)                    40.80        36.38        36.38
all                                  46.35        41.33        41.27
==================================== ============ ============ ==================

The clock network of the 1474.56 MHz level stays under its target of below 2.19 mW, and its standard cells
under 5.2 mW.

Release run
-----------

After the record runs, the 1474.56 MHz level's clock report self-test failed on its own spoiled input: it moved the
first ``pclk`` leaf flop's clock connection to D in the DEF, and on the new layout that flop's data net comes
after the leaf net, so the DEF reader put D back on its data net and the check stopped on the extraction
mismatch before it saw a stray data pin. The self-test now picks a flop whose data net comes first (commit
22e430f). A first release run of the commit before it was stopped for that reason.

``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean clone of commit 22e430f, with build/ linked to an
empty folder and the locked limits beside it, in 94 min 18 s for both levels:

::

   SIGNOFF PASS leakage_canceller: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS leakage_canceller_1720: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both levels' lock, frozen and record checks passed (20 of 20 record items each), every figure of each report
equals that of its record run but the simulation time, and every project check passed before and after each
sign-off, so make ended with exit 0. ``.ci/run`` passed all 43 steps on a second clean clone of commit 0d9afeb
in 61 min 26 s, on 7 cores beside the release run. ``make views`` gave the same checksums for all 15 views of
each level in the release clone, the CI clone and the working copy.

Not run or not closed
---------------------

* No ECO on a routed database was needed, so the scripted ECO stage was not run. The metal-only path
  (``eco/``) takes one level per change and was not run. It last ran at commit df277f1 (release 1.3).
* The leaf buffer sizing pass was not tried on a layout.
* The four-state simulator runs of the testbench were not repeated with the throttle run.
