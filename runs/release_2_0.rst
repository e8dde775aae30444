Release 2.0
===========

Release 2.0 builds new base layers from the RTL of release 1.3, with the
``ERROR`` bits ``PUSCH_LATE`` and ``SET_UNREAD`` folded into ``rtl/``,
``tb/`` and ``model/`` (design review, row S6). The outline, ports, pins and
pin order are those of releases 1.2 and 1.3, the spare flip-flops sit behind
a clock gate of their group, and three changes of the RTL and the clock tree
take the workload's power under its targets. This record gives the attempts
at the power, the clock tree that they needed, and the release run.

The fold
--------

The patches of release 1.3 (``eco/rtl.patch``, ``eco/bench.patch``) were
applied to ``rtl/``, ``tb/`` and ``model/`` in one commit (54b8425). The
testbench and reference model then equal the locked release 1.3 bench. The
design description and the sign-off configuration read the project's own
files again, and files.synth is the flow's synthesis of ``rtl/``. The
metal-only stage, its make include and the patch generator stay for a next
change, which starts by committing ``eco/rtl.patch``; without it the flow's
last stage writes the final layout.

The frozen check
----------------

Sign-off's frozen check keeps ``ports``, ``pins``, ``pin_order`` and
``outline`` against ``signoff/start/release_1_2.def``, an extract of the
release 1.2 DEF (sha256 0d16cdff...) that ``scripts/frozen_start.py``
writes: the die area, 3,234 rows, the 18 macros and the 303 pins, 261 kB.
``make frozen-start RELEASE_DEF=...`` writes it again from that DEF and
compares, ``make check-frozen-start`` holds it to its committed checksum, and
``make test-frozen-start`` sees the script fail on a DEF without rows. Run
with ``--only frozen`` against the release 1.3 layout, the check passed all
four items. The macros keep their places, since no report gave a reason to
move one.

Spare groups behind gates
-------------------------

Each of the 23 spare groups now has one ``ICGx1`` LVT on a leaf of the
``clk`` tree, with ENA and SE on the group's low tie and GCLK on the
group's three flip-flops (specification, section Spare cells). The first
layout with the gates showed two faults of the flow, both mended before the
runs below. The clock tree stage took the spare flops into the registers'
mean arrival, and since a closed gate gives them no arrival, the mean came
out as minus infinity and every gate climbed four levels. The stage now
leaves the spare flops and their gates out of the tuning. The repairs also
sized the spare gates up to ``ICGx2`` SLVT on their constant nets, so the
stage sets them back to ``ICGx1`` LVT and ``dont_touch`` once the tree is
built. ``make check-spares`` checks every free group's gate closed, and
``make test-spares`` sees it fail on an opened free gate, on a used spare
flop behind a closed gate and on an unlisted used spare.

Power
-----

Sign-off measures power at TT on the workload run (4,002 bins, 2,145 of
them cancelled, 36,035 cycles). ``make power-report`` splits it by unit,
register group and clock buffer from sign-off's power table and pin
activity. On the release 1.3 layout, of 5.97 mW of standard-cell power,
the clock buffers took 2.39 mW (1.62 mW of it in buffers that switch with
every edge), the registers 2.28 mW and the logic 1.08 mW. The register
groups that took every clock edge while their data held were the 154 port
registers (0.29 mW, held by a multiplexer on D while a bin comes at most
every other cycle), the 69 spare flops (0.13 mW) and the valid bits of the
delay line and the lanes. The largest group was the raw-bin delay line, 588
registers that moved each bin one stage a cycle (0.24 mW).

The fixes, each at its cause, are the spare gates above, a gate on each of
the three port register groups (design review, row S7), a ring of slots in
place of the raw-bin delay line and gates on the valid chains of the delay
line and of each lane (row S8), and on the clock tree a slew aim of 45 ps
at the leaves, no buffer behind a register gate that can drive its group,
a pad buffer only where no tree level comes within 10 ps of a gate's
target, and the macros 12 ps ahead of the registers' mean instead of 25 ps.
Each attempt is a full layout with sign-off power and ``make check-clock``
on the extracted layout. Runs with fewer threads than the flow's 8 place
differently, and the figures of one layout do not carry to another.

========================================================  =====  ========  ==========  ============  ================
Layout                                                    Thr.   Std (mW)  Clock (mW)  Skew SS (ps)  Verdict
========================================================  =====  ========  ==========  ============  ================
release 1.3 (metal-only on the release 1.2 layers)        8      5.97      2.62        48.8          both missed
A: spare gates, port register gates                       8      5.27      2.28        67.0          skew over
A with the spare gates held at ``ICGx1`` LVT              6      5.27      2.28        64.6          skew over
A, slew aim 60 ps                                         4      5.02      2.00        96.3          skew over
A, aim 37.5 ps, macros 15 ps ahead, gate buffers out      5      5.34      2.36        44.7          clock over
A, aim 45 ps, macros 15 ps ahead, gate buffers out        5      5.17      2.17        52.8          met
A, aim 45 ps, macros 12 ps ahead, gate buffers out        5      5.14      2.15        46.0          met
the same, aim 50 ps                                       4      not run   not run     64.0          skew over
B: the row above with the raw-bin ring                    8      5.13      2.26        50.1          clock over
B, lane valid gates, pads only beyond 6 ps                8      5.03      2.21        40.4          clock over
the same, pads only beyond 10 ps                          8      5.03      2.193       39.0          clock over
the same with pointer gates, pads beyond 14 ps            8      not run   not run     not run       static drop over
C: B, lane valid gates, pads only beyond 14 ps            8      4.98      2.157       41.9          clock slew over
C, gates sized for 60 ps of clock slew (release)          8      5.03      2.195       51.7          clock over
the release row with LVT clock gates only                 8      4.98      2.126       81.1          skew over
========================================================  =====  ========  ==========  ============  ================

Thr. is the flow's thread count, which fixes its results: the release row
built twice at 8 threads gave the same layout. Skew is ``make check-clock``
with the macros, on extracted wires at SS, against 60 ps. Std is sign-off's
standard-cell power (target 5.2 mW) and Clock its clock network power
(target below 2.19 mW). The rows with fewer threads were experiments in
worktrees of their own.

Attempt A took the power of its own cause down. The port registers fell
from 0.29 mW to 0.07 mW (their three gates 0.007 mW), the spare groups from
0.13 mW to 0.02 mW in their gates, and the clock network from 2.62 mW to
2.28 mW. It left the clock check over its limit: the register tree's mean
came about 12 ps earlier than in release 1.3 against an unchanged late end,
while the macros stayed 25 ps ahead of the mean. A lone buffer that the
tree had put behind a register gate clocked that group a level late
(``u_control_registers.base_register[10]``, 32 ps after the mean), and the
gate tuning, which had judged the group before the buffer and the gate's
new size came in, had left it. A pass after the tuning that raised the
gates of every late register was tried on the placement estimate and gave
71 to 172 ps, since moving a gate up loads its new parent net, so it was
dropped. Removing the lone buffer behind a gate and clocking the macros
12 ps ahead kept the skew within the limit at every slew aim up to 45 ps.

A slew aim above the libraries' pace cuts the buffers that switch with
every edge: 458 tree buffers at 60 ps against 480, and 0.28 mW less clock
power, but the registers alone then spread over 64 ps at 50 ps and 90 ps
at 60 ps. 45 ps is the aim kept.

The raw-bin ring (row S8) took ``u_align_subtract``'s registers from
0.34 mW to 0.16 mW, and the lane valid gates the lanes' valid bits from
0.06 mW to the gates' own share. Each such RTL change places the design
anew, and the clock network read 2.26 mW on the first layout with the ring.
The pads that tune the gates and macros to 2 ps took 0.21 mW of it (26
pads, 14 of them for the macros): a gate now takes a pad only where no tree
level comes within 14 ps of its target, which leaves 4 pads. Gating the
output buffer's pointers and the ring's slot pointers as well was tried
and dropped: on three layouts with it the flow's own static drop check, which
charges every clock net at full rate, read 2.13% to 2.15% on VSS where the
eight ring slots' gated root buffers (``BUFx12f``) stand together in the
centre rows, and stopped the flow.

Row C met both power targets, with 4.98 mW and 2.157 mW, and failed
sign-off's clocks check: 13 register clock pins came over 60 ps of slew at
TT (63.1 ps), behind ``u_control_registers.base_register[5]``'s gate, an
``ICGx2`` that drove its 8 registers after the buffer behind it went. A gate
now takes the smallest size at which every register's clock slew stays
within 60 ps at SS, and keeps the buffer where none does. That passes the
clocks check, but five gates now drive their groups against fifteen, and
the clock network read 2.195 mW. Keeping the gates out of SLVT, whose
clock pin takes about 20% more energy at the tree's slew, read 2.126 mW,
but the LVT gates clocked ``u_control_registers.base_register[6]`` 42 ps
after the mean and the skew with the macros reached 81.1 ps. The same
layout came out with the gates' allowance for a late group set from 10 ps
to 0 ps, so that allowance does not reach this group.

The release layout therefore misses the clock network target by 0.005 mW
(2.195 mW), with every other target met, and the row stays on the pending
list with these attempts. The nearest lever left is the tree around the
register gates: the gate tuning judges a group before the repairs size its
gate, and a second tuning on the sized gates was not tried. The hold cells
take 0.014 mW on the workload and were left as they are.

Before and after
----------------

Sign-off's figures of the record run on the release layout (commit
b09aeeb's files, built at 8 threads in the working copy), against the
release runs of 1.3 and 1.2. Clock insertion and skew with the macros are
``make check-clock`` on the same layout.

========================================  ==============  ==============  ==============
Figure                                    Release 1.2     Release 1.3     Release 2.0
========================================  ==============  ==============  ==============
setup, ``func``, SS                       +21.2 ps        +22.1 ps        +23.5 ps
hold, FF, worst of both modes             +3.9 ps         +3.9 ps         +4.7 ps
``shift`` setup at 100 MHz                +596 ps         +596 ps         +591 ps
equiv against files.synth                 pass            57 undecided    pass
rtl                                       pass            pass            pass
standard-cell power                       5.97 mW         5.97 mW         5.03 mW
clock network power                       2.62 mW         2.62 mW         2.195 mW
power on the workload, all                42.36 mW        42.36 mW        41.40 mW
clock insertion, mean at SS (sign-off)    249.4 ps        249 ps          234.3 ps
skew with the macros, SS / TT / FF        48.1 ps         48.8 / 41.5     51.7 / 39.1
                                                          / 38.4 ps       / 32.0 ps
port registers from the mean, SS          12.6 ps         12.6 ps         15.6 ps
IR drop, worst rail                       0.76%           0.76%           0.74%
SLVT share of cells                       12.6%           12.6%           13.6%
synthesized cells                         not kept        37,908          37,633
placed cells                              42,225          42,225          42,444
standard-cell area                        6,366.9 um2     6,366.9 um2     6,408.4 um2
registers                                 not kept        6,759           6,618
mutants caught                            29 of 30        29 of 30        29 of 30
line and branch coverage                  99.3 / 98.7%    99.3 / 98.7%    99.3 / 98.6%
latency, throughput                       15, 2.000       15, 2.000       15, 2.000
========================================  ==============  ==============  ==============

Setup stands 2.3 ps above release 1.2's +21.2 ps; the worst path now runs in
the PUSCH re-modulator's partial products
(``u_pusch_remodulator.map_h_q[13]`` to ``part_qq_high[16]``). Hold at FF is
+4.7 ps in ``shift`` (a scan link into ``g_lane[2].u_lane.word[6]``) and
+5.2 ps in ``func``. The registers are 141 fewer than in the first synthesis of the folded
RTL (6,759), since the ring holds 392 payload registers and one 49-bit
output register where the delay line held 588. The surviving mutant is the one of release 1.3 (the re-modulator's
partial-product gate enable stuck at 1); the delay-line mutant of release
1.3 went with the delay line.

Release run
-----------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit b09aeeb beside the locked limits with build/ linked
to an empty folder, passed every project check before the sign-off and
gave SIGNOFF PASS (30 passed, lock, frozen and record among them; antenna,
rebuilt, levels and faults not applicable) in 37 min 57 s. make then
stopped in the clock report's self-test, whose spoiled DEF named a D pin on
the APB bridge's request gate, the only load of the first ``pclk`` leaf on
this layout, and could not be read. Commit 1937c13 spoils the first
``pclk`` leaf whose first load is a flop instead.

The release run of commit 1937c13, from a clean clone in the same way,
passed every project check before the sign-off, gave SIGNOFF PASS with
the same 30 items and figures, and passed every check after it: the
hand-off checks and their self-tests (mirror, abstract, port budgets, SDC
replay, 15 of 15 spoiled views failing), the hold-fix table, the worst
paths, the unit checks, the clock network report and its seven spoiled
inputs, the power report and its self-test, and the recovery stage's
self-test. It took 36 min 23 s.

``make views`` gave the same checksums for all 15 views in the release
clones, in the CI clones and in the working copy (they differ only in the
commit that the manifest names). ``.ci/run`` passed 20 steps in
23 min 54 s on a clean clone of commit b09aeeb, and in 24 min 31 s on a clean clone of commit 1937c13, beside the
second release run.

::

   PASS  frozen       4 of 4 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  slack        36 of 36 items passed, 86 s
   PASS  clocks       16 of 16 items passed, 328 s
   PASS  power        4 of 4 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 656 s
   figures: ... synth_cells=37633 ... cell_area_um2=6408.4 ... power_mw=41.403
            period_ns=0.678 setup_slack_ns=0.023502 hold_slack_ns=0.004697 ...
   SIGNOFF PASS leakage_canceller: 30 passed; not applicable: antenna, rebuilt, levels, faults


Not done
--------

* The clock network power misses its target by 0.005 mW (above). A second
  gate tuning after the repairs have sized the gates was not tried.
* Gating the output buffer's pointers and the ring's slot pointers was
  dropped after the flow's static drop check stopped three layouts with it.
  That check charges every clock net at full rate, so it cannot see that the
  eight slots' subtrees switch once in eight bins; sign-off's drop on the
  workload is 0.74%.
* The lane valid gates and the ring were checked by the testbench at
  ``LANES`` = 8 and 4, by sign-off's mutants and coverage, and by its rtl and
  equiv checks. No property proof covers the ring's slot pointers.
* The runs in worktrees with 4 to 6 threads (the rows of the power table
  with those counts) are not reproducible from make at the release's
  8 threads, and their layouts were not kept.
