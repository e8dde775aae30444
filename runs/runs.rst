Runs
====

Each row is one run of the flow on the RTL of the day, at full size. Slack is
in ps: setup at the slow corner (SS) and hold at the fast corner (FF) in
functional mode, with 5% derates on cells and nets, 10% on the macros and
the clock uncertainty of the constraints. Placed figures use ideal clocks,
routed figures extracted wires. Overflow counts global-route edges over the
derated capacity, DRC the router's violations. Area is the standard-cell
area without macros, taps and fill.

=================== =============== ========== ====== ====== ============= ===== ======== =====================
Run                 Stage reached   Cells      WNS    TNS    Hold (FF)     Ovfl. DRC      Area (um2)
=================== =============== ========== ====== ====== ============= ===== ======== =====================
first_synthesis     synthesis       39,148     -21    n/a    n/a           n/a   n/a      5,389 (synthesis)
first_placement     placement       40,923     +21.2  0      n/a           n/a   n/a      6,174.4
first_route         GDS             47,553     +8.9   0      +11.8         1     0        6,797.7
early_shift_budgets early sign-off  40,923     n/a    n/a    n/a           n/a   n/a      n/a
supply_feeds        GDS, IR over    not kept   n/k    n/k    n/k           3     0        not kept
frozen_outline      GDS             46,455     +6.0   0      +12.3         1     0        6,685.6
gated_clocks        GDS             46,362     +6.7   0      +11.8         1     0        6,674.1
signoff_first       sign-off        46,362     +10.4  0      +11.4         1     0        6,674.1
signoff_second      sign-off        46,909     +10.5  0      +11.5         1     0        6,722.9
signoff_third       sign-off, PASS  46,909     +10.5  0      +11.5         1     0        6,722.9
signoff_fourth      sign-off, PASS  46,909     +10.5  0      +11.5         1     0        6,722.9
closure             sign-off, PASS  43,462     +12.6  0      +9.2          0     0        6,454.3
release_1_0         release, PASS   43,462     +12.6  0      +9.2          0     0        6,454.3
hold_recovery       sign-off slack  41,426     +12.2  0      +1.4          0     0        6,287.1
release_1_1         release, PASS   41,358     +14.7  0      +4.7          0     0        6,258.6
release_1_2         release, PASS   42,225     +21.2  0      +3.9          0     0        6,366.9
release_1_3 (first) sign-off slack  42,225     -1.9   -1.9   +3.9          0     0        6,366.9
release_1_3         release, FAIL   42,225     +21.4  0      +3.9          0     0        6,366.9
release_1_3_like    sign-off record 42,225     +22.1  0      +3.9          0     0        6,366.9
release_1_3_second  release, FAIL   42,225     +22.1  0      +3.9          0     0        6,366.9
release_2_0_first   sign-off, FAIL  42,400     +19.2  0      +4.1          0     0        6,395.2
release_2_0_record  sign-off record 42,444     +23.5  0      +4.7          0     0        6,408.4
release_2_0         release, PASS   42,444     +23.5  0      +4.7          0     0        6,408.4
grade_first (1720)  sign-off, FAIL  46,547     +12.8  0      +5.3          n/k   0        6,905.0
level_3_0 (1474)    GDS, clock over 43,154     +16.7  0      n/k           n/k   n/k      n/k
record_3_0 (1474)   sign-off, PASS  43,163     +20.9  0      +4.9          0     0        6,500.8
record_3_0 (1720)   sign-off, OPEN  47,226     +19.4  0      +4.9          0     0        7,003.1
release_3_0 (1474)  release, PASS   43,163     +20.9  0      +4.9          0     0        6,500.8
release_3_0 (1720)  release, FAIL   47,226     +19.4  0      +4.9          0     0        7,003.1
first_3_1 (1474)    sign-off, FAIL  42,823     +19.7  0      +5.3          0     0        6,481.9
level_3_1 (1720)    GDS, clock over 47,303     +15.4  0      +5.3          n/k   n/k      7,055.5
record_3_1 (1474)   sign-off, PASS  42,818     +24.6  0      +4.8          0     0        6,482.2
record_3_1 (1720)   sign-off, PASS  47,304     +14.8  0      +4.6          0     0        7,052.0
release_3_1 (1474)  release, PASS   42,818     +24.6  0      +4.8          0     0        6,482.2
release_3_1 (1720)  release, PASS   47,304     +14.8  0      +4.6          0     0        7,052.0
=================== =============== ========== ====== ====== ============= ===== ======== =====================

From ``grade_first`` the table holds both levels, the 1720.32 MHz level's slack against 581 ps. ``grade_first`` is the first layout of that level, on the release 2.0 RTL (run record Speed grade first placement), which failed only the testbench's apb run at 581 ps and the record, not yet written for the level. ``level_3_0`` is the first layout of the 1474.56 MHz level on the release 3.0 RTL, whose clock check read 74.5 ps of skew, with the flow's own setup figure. ``release_3_0 (1720)`` failed only the testbench's apb run at 581 ps, which the release bars do not let stand open (run record Release 3.0). ``first_3_1 (1474)`` is the first layout of the 1474.56 MHz level on the release 3.1 RTL, whose sign-off failed only on thirteen bench runs and the reset crossings in ``shift``, both fixed in the configuration. ``level_3_1 (1720)`` is the first layout of the other level on that RTL, whose clock check read 60.9 ps of skew, with the flow's own figures, and the ``record_3_1`` rows are the sign-off runs with ``--record`` of the layouts of the tree stage's new pass (run record Release 3.1). From ``release_1_2`` the cells and the area include the 736 spare cells (104.0 um2). ``release_1_3 (first)`` is the first metal-only patch, whose sign-off run was stopped during its equiv check. ``release_1_3`` (commit 77124b4) failed only sign-off's equiv check, which is listed as a tool row (run record Release 1.3). ``release_1_3_like`` is the run of every check but equiv with ``--record`` on the layout of the patch table from the netlist built like the release 1.2 choices, and ``release_1_3_second`` the release run of commit df277f1, which again failed only the equiv check.

``release_2_0_first`` is the first whole sign-off of the release 2.0 flow, which failed only its clocks check (clock slew 63.1 ps at TT behind one resized register gate), ``release_2_0_record`` the run with ``--record`` on the layout of the fix, and ``release_2_0`` the release run (run record Release 2.0). The power attempts between them are in that record.

The first synthesis slack is the synthesis tool's own layout estimate. The
RTL changed between ``first_route`` and ``supply_feeds``, and the later runs
build from it. The reports of ``supply_feeds`` were overwritten by the next
run, so only the figures quoted in its record remain (n/k: not kept).

The sign-off rows give sign-off's own figures, read from its extraction
at SS (setup) and FF (hold).

runs/signoff.csv is written by the sign-off command (``signoff run
--record``) from the third run, and is not edited by hand.
