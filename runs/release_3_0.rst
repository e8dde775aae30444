Release 3.0
===========

Release 3.0 adds the 1720.32 MHz speed grade, ``leakage_canceller_1720`` (581 ps at SS), to the 1474.56 MHz
grade ``leakage_canceller`` (678 ps), from one RTL, testbench and reference model. Both levels keep the outline,
ports, pins and pin order of release 1.2, held by sign-off's frozen check against the same extract. This record
gives the level's set-up, the RTL changes of the speed grade review and how each was judged, the closure of
both levels and the release runs. The grade's first layout, on the release 2.0 RTL, is in the run record Speed
grade first placement.

Two levels from one set of constraints
--------------------------------------

Each level has a file in ``constraints/levels/`` that sets its core period (``set ::clk_period 678`` or
``581``). The ``func`` and ``model`` constraints create ``clk`` from it, and the reset bound and both crossing
bounds of one core period follow it, so no mode file holds a period as a number (design review, row G5).
``make check-period-literals`` checks that, and its self-test sees it fail on a copy with one crossing bound
written as 678. Sign-off reads the level's file ahead of each mode's constraints, and every project script
that times the layout sources it through ``LEVEL_SDC``.

``LEVEL`` picks the level in make (``leakage_canceller`` by default). Each level has its design description
(``design.json``, ``design_1720.json``, which differ only in the clock), flow settings
(``flow/leakage_canceller/levels/``, which hold the scaled macro power for the static drop check), build
folder (``build/LEVEL``), views named after the level, and sign-off configuration. ``make signoff`` runs both
levels one after the other, and ``make ci`` runs every layout step at both. The flow of each level runs at
8 threads. On the release 2.0 RTL the 1474.56 MHz level gave the release 2.0 netlist and DEF byte for byte.

RTL changes, judged at placement
--------------------------------

The grade's first placement met 581 ps within 7.3 ps on ideal clocks and signed off at +12.8 ps, so the
design review's estimate of a wall 75 to 80 ps below zero did not hold. Rows G1 and G3 were still taken, since
their classes were the thinnest once the tree was built (port paths +2.1 ps, bank macro addresses +7.8 ps),
and each was judged on the grade's placement against the trial.

=============================== ============= ============== ==============
Class at placement (ps)         Trial (2.0)   G3             G1 and G3
=============================== ============= ============== ==============
port paths                      -7.3          +24.4          +27.2
``m_clean_tready``              -7.2          +24.4          +87.5
``s_pusch_tvalid``              +40.8         +37.7          +50.3
bank macro addresses            +24.2         +43.1          +36.5
lane multiply, stage 5          -0.2          +10.6          +8.5
lane multiply, stage 6          +1.3          +18.7          +11.2
re-modulator partial products   -0.6          +13.5          +12.2
cells, SLVT share               45,213, 16.9% 46,119, 19.8%  45,943, 16.3%
=============================== ============= ============== ==============

Row G3 gives each lane its own copies of the bin's base, read set, cancel flag and tap valid bit, and its own
entries of the kernel word, so that every register ahead of a bank macro's address select sits in the lane or in
the buffer writer. The bank address class gained 19 ps at placement. Row G1 ends ``s_pusch_tvalid``,
``s_pusch_tlast`` and ``m_clean_tready`` at registers. ``m_clean_tready`` now reaches one register and a select
in front of the output register's D pins, and gained 95 ps. ``s_pusch_tready`` keeps one term of TVALID and
TLAST at its D pin, because it must fall at the edge that accepts a TLAST. A ready from registers alone let
the next occasion's first beat in before its decision, and ``test=occasions`` failed on that variant. The credit
limit stays at 7, because the credit of every cycle is the same as before, and a limit of 6 broke the
throughput on the old RTL.

Row G2 took no RTL change. Radix-4 recoding of the coefficient in stage 4, or of the RE after the bank read,
was synthesized on the lane alone at 581 ps. The coefficient recoding gained 6 ps on the worst stage 5 endpoint
and lost total slack, and an unchanged lane moved by 6 ps with its input constraint alone. The RE recoding lost
2 ps in stage 5 and 110 ps in stage 4. The lane's stage gates are clocked at the registers' mean, so stages 5
and 6 see no adverse skew between their gates.

Latency stays 15 cycles and throughput 2.000 cycles a bin. The locked testbench passes at ``LANES`` = 8 and 4
on the changed RTL. Mutants and coverage are as in release 2.0, and the one survivor is the re-modulator's
partial-product gate enable stuck at 1, which the stage gate proof now catches (test plan, section Stage
gates).

Closure
-------

The 1720.32 MHz level met setup at sign-off on its first layout with the changed RTL, so it needed none of the
three attempts that the plan allowed, and no ECO. Its final layout by class, on the flow's extraction
(``make path-classes LEVEL=leakage_canceller_1720 PATH_STAGE=final``):

=============================== ===== ========= ===== ===== ====== ====== ======
Class                           Ends  Worst ps  <-25  <-50  Cell % Wire % SLVT %
=============================== ===== ========= ===== ===== ====== ====== ======
lane multiply, stage 5          913   +15.3     0     0     96.6   3.4    38.5
adder tree                      241   +15.6     0     0     94.8   5.2    84.6
re-modulator partial products   179   +16.7     0     0     94.2   5.8    50.0
bank macro addresses            111   +16.7     0     0     97.4   2.6    28.6
port paths                      132   +18.2     0     0     91.6   8.4    75.0
lane multiply, stage 6          282   +21.2     0     0     98.6   1.4    33.3
register file read data         32    +29.0     0     0     91.1   8.9    70.0
per-bin accumulate loop         41    +50.0     0     0     93.0   7.0    75.0
=============================== ===== ========= ===== ===== ====== ====== ======

The 1474.56 MHz level, laid out again from the same RTL, first failed the clock check:

::

   clock check: clk 6635 pins, insertion 213.2 to 287.7 ps, mean 240.2 ps, skew 74.5 ps
   FAIL: clk skew 74.5 ps is over 60 ps, from u_control_registers.base_register[10].value[6]$_SDFF_PP0_/CLK to u_adder_tree.g_pair[2].node_valid$_SDFF_PP0_/CLK

``u_adder_tree.g_pair[2].node_valid`` came 50 ps after the mean, behind four leaf buffers of the tree, the last
of them (``clkbuf_leaf_70_clk``, ``BUFx4``) clocking that register alone. The next register came 26 ps after
the mean. Three fixes were tried on the tree stage, judged by the clock check on its placement estimate. Moving
every register more than 20 ps late up the tree took the skew from 96.8 ps to 71.7 ps, and then, run after the
repairs with the gates moved as well, to 84.7 ps and 86.5 ps, because each moved pin loads its new parent net
and delays every register on it. The stage now takes a late register off a tree buffer that clocks it alone,
where that brings it nearer the mean, and removes the buffer. That moved the one register (302.4 ps to 271.7 ps
on the estimate), and the routed layout read 53.5 ps at SS. The same pass found no such register at the
1720.32 MHz level, whose layout stayed byte for byte the same.

Sign-off of both levels
-----------------------

Each level was signed off on its final layout of commit b0b4876 (RTL and flow of the release), and again
with ``--record`` to renew its rows in runs/signoff.csv. The 1474.56 MHz level gave SIGNOFF PASS (30 passed),
its record check within 2% of release 2.0's rows before the renewal. The 1720.32 MHz level gave SIGNOFF OPEN:
25 checks passed, and bench, gatesim, coverage and mutants are open on the four rows of signoff/pending for
that level (next section).

==================================== ========================= =========================
Figure (sign-off)                    1720.32 MHz               1474.56 MHz
==================================== ========================= =========================
setup at SS, ``func``                +19.4 ps                  +20.9 ps
worst path                           ``u_adder_tree.g_quad[0].node_i[8]`` to ``sum_i[31]``  ``u_prach_input.bin_user[0]`` to ``u_kernel_1`` ``addr_in[0]``
highest clock that the layout closes 561.7 ps (1780 MHz)       657.1 ps (1522 MHz)
hold at FF, both modes               +4.9 ps                   +4.9 ps
``shift`` setup at SS                +509.7 ps                 +605.4 ps
clock latency (registers), skew      234.8 ps, 47.9 ps         234.4 ps, 54.4 ps
port registers from the mean         23.4 ps                   20.7 ps
IR drop                              1.18%                     0.92%
placed cells, synthesized            47,226, 43,200            43,163, 38,293
==================================== ========================= =========================

The testbench at 581 ps
-----------------------

The apb run of the locked testbench fails at 581 ps on the RTL and on both netlists, on two lines of its
clearing-write sweep and nothing else (test plan, section Runs at the 1720.32 MHz grade). The sweep moves
each ``ERROR`` event 10 to 150 ``clk`` cycles from a ``pclk`` edge and needs events after the APB write has
ended. With ``pclk`` at 10 ns the write lasts 14/12 as many ``clk`` cycles at 581 ps, and none of the 141 trials
of either bit lands after it, where 20 and 18 do at 678 ps. Shortening the APB write would change the bridge's
documented behaviour to suit the testbench's window, so the RTL was left alone. The four items stand in
signoff/pending at that level, and the clearing-write proof covers the rule at any clock ratio.

Power
-----

Sign-off's power at TT on the workload run (the same 4,002 bins at each level):

==================================== ============ ============ ==================
mW                                   1720.32 MHz  1474.56 MHz  1474.56 MHz, 2.0
==================================== ============ ============ ==================
registers (sequential)               1.87         1.77         not split
logic (combinational)                1.29         1.11         not split
clock network                        2.55         2.009        2.195
standard cells, the three together   5.71         4.89         5.03
leakage                              2.51         2.42         2.42
macros (estimate)                    40.80        36.38        36.38
all                                  46.51        41.27        41.40
==================================== ============ ============ ==================

The clock network of the 1474.56 MHz level now meets its target of below 2.19 mW (2.009 mW), so its row
is gone from signoff/pending. The lever that release 2.0 named, a second gate tuning once the repairs have
sized the gates, was not needed and was not tried. The new layout's tree has 447 buffers and 2 pad buffers
(``make clock-report``), one lone buffer fewer after the tree stage's new pass. The 0.19 mW fall against
release 2.0 was not split further by cause.

The grade's clock network takes 0.54 mW more. ``make clock-report`` and ``make power-report`` at each level
give the cause. The grade clocks the same 6,686 register and 18 macro pins 14/12 as often, which alone would
take the 1474.56 MHz level's 2.009 mW to about 2.34 mW. Its tree also holds 550 buffers against 447, on a
placement with 4,000 more cells and 25.5% of them in SLVT, and 94 of its 184 clock gates are SLVT against 82.
Its clock buffers take 2.27 mW on the workload against 1.73 mW. Leakage rises by 0.09 mW at TT with the SLVT
share, 25.5% of the cells against 12.6%.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit d8c9868, with build/ linked to an
empty folder and the locked limits beside it, in 86 min 19 s for both levels:

::

   SIGNOFF PASS leakage_canceller: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL leakage_canceller_1720 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Both levels' lock, frozen and record checks passed (20 of 20 record items each), and each level's figures
equal those of its record run above. The 1720.32 MHz level failed only the four items of the testbench's apb
run at 581 ps, which the release bars do not let stand open. make stops after a failed sign-off, so the
hand-off checks, the hold-fix table, the worst paths, the clock and power reports and the recovery self-test
of that level were run by hand in the same clone afterwards, on the same database, and passed. ``.ci/run``
passed all 40 steps on a second clean clone of the same commit in 55 min 43 s, on 7 cores beside the release
run. ``make views`` gave the same checksums for all 15 views of each level in the release clone, the CI clone
and the working copy.

Not run or not closed
---------------------

* The 1720.32 MHz level is not signed off, because of the locked testbench's apb run at 581 ps.
* No ECO stage was needed at either level, so the scripted ECO stage on the routed database was not run.
* The gated clock groups that come late were left to the first gate tuning. Moving gates or many registers up
  the tree after the repairs was tried on the placement estimate and made the skew worse.
* Radix-4 recoding in the lanes was judged on a synthesis of the lane alone, not on a layout.
* The metal-only path takes one level per change and was not run.
