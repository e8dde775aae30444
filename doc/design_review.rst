Design review
=============

The plan was reviewed from the requirements and the plan alone, working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Rows R1 to R14 come from the first review of the plan, rows S1 to S4 from a second one, S5 from the RTL since, S6 from the residual limit of the occasion tag, which release 1.3 takes up, S7 and S8 from the power of release 1.3, and G1 to G5 from the review of the plan for the 1720.32 MHz speed grade (581 ps at the same SS corner). The test names are runs of the top-level testbench (see the test plan), or flow runs with their records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PUSCH occasion k+1 ends 100 cycles after PRACH k+1 starts. Without a release at every occasion start the old read set is never freed, and every later occasion is bypassed until reset.
     - serious
     - The previous read set is freed at every occasion start, swap or bypass.
     - ``test=occasions``
   * - R2
     - After an odd number of APB accesses both toggles are 1. A reset of one side clears its toggle, and the other side replays the held access or completes one that was never executed.
     - serious
     - A side in reset holds its toggle, clears it only while it sees the other side in reset too, and loads the other side's toggle when it leaves reset. The bridge fails accesses while it sees the core in reset. Minimum reset lengths let each side see the other's reset.
     - ``test=resets``, ``test=apb``
   * - R3
     - A core reset at PUSCH RE 900 of 2048. The writer resumes into a set that holds an older occasion's REs and marks it complete.
     - serious
     - After a core reset each stream is taken from the beat after its first TLAST.
     - ``test=resets``
   * - R4
     - ``BASE[3]`` sits behind a clock gate that opens only on its APB write, so reset never reaches it and it keeps its power-up value.
     - serious
     - The synchronized reset is ORed into every clock gate's enable.
     - ``test=apb`` (reads every ``BASE[a]`` after reset), four-state reset simulation
   * - R5
     - PUSCH set 1 arrives after PRACH 2 starts. At PRACH 3 its tag distance is 2, and kept as a later set it is used for occasion 5.
     - serious
     - Only a ready set with d = 1 is kept, every other one is freed.
     - ``test=occasions``
   * - R6
     - An occasion writes 64 of 128 REs per antenna. Unwritten REs read stale data (X in four-state simulation).
     - serious
     - Each set is cleared to zero after reset and whenever it is freed, before it can be filled.
     - ``test=stalls``
   * - R7
     - 256QAM point 0xFC with H = 0.6 - 0.6j gives 1.38, which saturates Q1.15.
     - serious
     - The RE is held in 16 bits with more integer bits (see S3).
     - ``test=remodulate``
   * - R8
     - At ``LANES`` = 4 with lane l taking entries l and l + 4, a west lane reads an east bank.
     - minor
     - At ``LANES`` = 4 lane l takes entries 2l and 2l + 1.
     - the testbench run at ``LANES`` = 4 (``make test-lanes4``)
   * - R9
     - An APB write of one entry of a 128-bit macro word overwrites the other entries, since the macro has no bit mask.
     - minor
     - ``KERNEL_DATA`` holds a whole word, and ``KERNEL_CMD`` commits it in one write in a cycle with no read.
     - ``test=kernel``
   * - R10
     - A separate clock trunk with dozens of gated branches reached 84 ps of skew, and gated port registers leave the port-register window.
     - serious
     - The tree builder builds the whole tree over the gates. Port registers are never gated and hold by a multiplexer on D. Release 2.0 gates them (row S7).
     - clock tree run in runs/, latency check in ``test=workload``
   * - R11
     - Mapping RVT first makes every flip-flop and clock buffer RVT, 36 ps slower a stage.
     - serious
     - LVT is mapped first, then RVT. SLVT enters only by repair.
     - first synthesis run in runs/
   * - R12
     - Free-running macro clocks cost 3.97 mW a macro, 3.7 times the planned macro power.
     - serious
     - Every macro has its own clock gate, enabled by its access.
     - sign-off power on the workload run
   * - R13
     - Two 42 um macros stacked in a lane column leave 8.5 um of rows at ``LANES`` = 4.
     - serious at ``LANES`` = 4
     - A lane's two macros stand side by side on one edge, staggered.
     - floorplan check in CI
   * - R14
     - The bin sum crosses the die twice in one stage (about 687 ps).
     - minor
     - The accumulator sits beside the tree root, and the sum is registered in the east zone before rounding.
     - placed timing in runs/
   * - S1
     - After a core reset PUSCH leads by two occasions. The plan frees both sets at the next PRACH start, PUSCH refills them further ahead, and a tag equal mod 4 makes occasion k+2 use the leakage of k+6.
     - serious
     - A first PUSCH beat waits while the PRACH tag is unknown and while it leads by two (d = 2), and a late one (d = 0 or 3) is dropped. PUSCH then never leads by more than one.
     - ``test=resets``
   * - S2
     - A reset of one domain alone: the other side sees the cleared toggle as an access, or completes the next access at once with stale read data.
     - serious
     - As R2. A toggle is never changed by a reset of its own side alone.
     - ``test=resets``, ``test=apb``
   * - S3
     - H has independent Q1.15 parts, so a part of d H reaches 2.28 (256QAM d = 1.15 - 1.15j, H = 0.99 + 0.99j), which clips Q2.14 by 0.28 (2.30 with full-scale H).
     - serious
     - The RE is held as Q3.13. Products become Q5.24, sums Q9.24, and the estimate is (S + 2^8) >>> 9. Widths stay the same.
     - ``test=remodulate``
   * - S4
     - A ``BASE`` change while a set is ready makes the set be read at other addresses than it was written at.
     - serious
     - The 16 bases are copied when a set is claimed, and the copy serves every write to and read from the set.
     - ``test=occasions``
   * - S5
     - Found in the RTL since. The bridge loads its request toggle from the synchronized acknowledge when it leaves its reset. If the core were still executing the access at that moment, the load would flip the request and the core would execute the held access a second time.
     - minor
     - No change. A pending kernel command holds ``s_prach_tready`` low, so the core acknowledges every access within 11 ``clk`` edges of taking its request, far inside the minimum bridge reset of 4 ``pclk`` cycles (about 59 ``clk`` cycles at 678 ps and 69 at 581 ps).
     - reasoning only, with ``test=apb`` covering bridge resets with short accesses
   * - S6
     - The occasion tag is 2 bits wide, so a PUSCH source that lags PRACH by two occasions is taken as leading by two (and by three as leading by one). Its sets are read by the PRACH occasion four after their own, and nothing at the ports or in the registers showed the drift, which software must see at integration.
     - serious
     - ``ERROR`` gains two sticky bits with the rules of ``BIN_RANGE``. ``PUSCH_LATE`` (bit 1) is set when a PUSCH occasion is dropped as late (first beat at d = 0 or 3), and ``SET_UNREAD`` (bit 2) when an occasion start frees a ready set unread (d = 2 or 3, or the later of two sets with d = 0). A source that falls back by less than two occasions at a time has a first beat at d = 0 or 3 on the way and sets ``PUSCH_LATE``, and a set that becomes ready after its occasion started sets ``SET_UNREAD``. A lag of two or three that holds sets neither bit, since every first beat then comes at d = 2 or 1 and every set is read at d = 0. A source that resumes after a pause already two or three occasions behind skips the late occasions and shows only in ``BYPASS_COUNT``.
     - ``test=occasions``, ``test=resets``, ``test=apb``, and the property proof ``make prove-clear-rule`` for an event in the cycle of a clearing write. The lag that holds and the resumption after a pause by reasoning only.

   * - S7
     - Found in the power of the sign-off workload on the release 1.3 layout. The 154 port registers of the PRACH input, the PUSCH input and the cleaned output are held by a multiplexer on D, so their clock pins take every edge. They took 0.29 mW of 5.97 mW, while a bin is taken at most every other cycle and the workload takes one in 11 cycles.
     - minor
     - Each of the three port register groups sits behind a ``clock_gate`` enabled by its load condition (an accepted PRACH beat, PUSCH ready, a new output beat), ORed with the core reset as every gate. The register values are the same in every cycle. Row R10's window stays a sign-off check: the tree's gate tuning lifts each gate up the tree while its group comes late, and sign-off's clock check holds the port registers to the mean arrival.
     - the testbench runs, sign-off's clock and slack checks, power in run record Release 2.0

   * - S8
     - Found in the power of the sign-off workload, after row S7. The raw-bin delay line moved each bin through 12 stages of 49 registers, one stage per cycle, and its 588 registers took 0.24 mW, the largest register group. The valid bits of the delay line and of each lane's four stages took every clock edge while they held.
     - minor
     - The raw bin waits in a ring of eight 49-bit slots. A slot is loaded once as its bin arrives and read into one register one edge before the subtraction, so each bin clocks 98 registers instead of 588. A bin arrives at most every other cycle and is read 11 cycles later, so at most six bins are in the ring at ``LANES`` = 8 (four at ``LANES`` = 4). The delay line's valid bits and cancel flags, and each lane's valid bits, shift only while a bin or word is in their chain. Latency and throughput stay 15 cycles and 2 cycles a bin.
     - the testbench runs at ``LANES`` = 8 and 4, power in run record Release 2.0

   * - G1
     - Found in the review of the 1720.32 MHz grade (581 ps), whose port budgets stay in ps. ``u_pusch_remodulator.mode[1]`` (+19.2 ps at 678 ps) starts at ``s_pusch_tvalid`` and ``s_pusch_tlast`` and passes ``accept_last``. With the 340 ps PUSCH budget its share inside falls from 293.6 to 196.6 ps, against 274.4 ps used. ``m_clean_tready`` reaches the output buffer's take logic, pointers, credit compare, the beat gate's enable and 49 D pins, with 256 ps inside at 581 ps. The pins are frozen, so no register can come before them.
     - serious
     - The re-modulator decodes each beat from its port registers, one edge after acceptance. ``port_tvalid`` and ``port_tag`` take every edge, ungated, so that a first beat waiting with ``s_pusch_tready`` low is seen. Only ``s_pusch_tready`` keeps a term of TVALID and TLAST at its D pin, because it must fall at the edge that accepts a TLAST. A ready from registers alone, with a skid entry for the beat after the TLAST, accepted the next occasion's first beat before its decision, and ``test=occasions`` failed on it (accepted with no free set). The decision now comes one cycle later, so a first beat is accepted five cycles after the TLAST at the earliest, against four. ``m_clean_tready`` reaches ``ready_seen`` and one select in front of the 50 D pins of the ``m_clean`` output register. The pointers and counts take the handshake one edge late, and the offer comes from the counts brought up to date. The credit count takes each transfer and each acceptance one edge late, so the output buffer registers two credits from it (at most 7 and at most 8 bins in flight). ``prach_input`` takes the first in the cycle after an accepted bin, which the count does not yet hold, and the second otherwise. The input is then never throttled while ``m_clean_tready`` is high and no bin waits, at most 9 bins are in flight, and latency stays 15 cycles (17 at ``LANES`` = 4) with 2 cycles a bin. In the synthesized netlist ``s_pusch_tvalid`` passes three cells to a register and ``m_clean_tready`` two, against four and nine before.
     - port paths by class in the first placement record of the 1720.32 MHz grade, the testbench runs at ``LANES`` = 8 and 4
   * - G2
     - Both lane multiply stages sit on the wall at 678 ps, stage 5 (``cq_xi_high[15]`` +18.9 ps, ``ci_xq_low[15]`` +20.2 ps) and stage 6 (``product_i[21]`` +22.1 ps, ``product_q[18]`` +23.6 ps), so at 581 ps both come to about -76 ps, and moving logic between them gains nothing.
     - serious
     - No RTL change. The gates of a lane's word, partial-product and product stages are clocked at the registers' mean arrival by the tree's gate tuning, so the two stages see no adverse skew between their gates. Synthesis at the grade's own period builds the products for 581 ps, and the repairs size and swap Vt within the 35% share. Radix-4 recoding of the coefficient in stage 4, or of the RE after the bank read, was synthesized on its own and gained no more than an unchanged lane moves with its input constraint, so it was left out.
     - the lane classes and the SLVT share in the first placement record of the 1720.32 MHz grade, the grade's sign-off slack
   * - G3
     - ``u_buffer_1_6/addr_in[3]`` has +21.2 ps at 678 ps and -75.8 ps at 581 ps. It starts at the single ``lane_base`` and ``lane_set`` registers in ``prach_input``, which feed eight lanes over about 170 um, passes the 8-bit add and the address select, and ends at the macro's fixed 50 ps setup. The skew with the macros leaves about 8 ps to gain from the clock.
     - serious
     - Each lane holds its own copies of the bin's base, read set and cancel flag and of the tap group's valid bit (at ``LANES`` = 4 also the entry select), loaded at the same edges, and registers its own entries of the kernel word in stage 2, where the kernel read has about 300 ps to spare. The cancel flag and the valid bit are copied too, because the select's enable came from ``prach_input`` over the same distance. Every register before the select is then in the lane or in ``buffer_writer``, and latency stays 15 cycles. The write address is the short input of the select, so the hold delay for the macro's hold at FF goes on that input, ahead of the select.
     - the macro address class in the first placement record of the 1720.32 MHz grade, the testbench runs at ``LANES`` = 8 and 4
   * - G4
     - A 200 x 116 um die (23,200 um2) passes a goal on area alone, and the outline, ports and pins were otherwise held only by the project's own frozen table.
     - minor
     - The grade's limits hold the die's width and height to those of the 1474.56 MHz grade, and its sign-off configuration keeps ports, pins, pin order and outline against the same release 1.2 extract.
     - sign-off's goals and frozen check at the 1720.32 MHz level
   * - G5
     - The crossing and reset bounds (``set_max_delay`` of one ``clk`` period) were written as 678 in the constraints, so constraints for a grade that changed only the clock would keep a bound longer than the grade's period and still pass.
     - minor
     - Each level has a file that sets its core period, which the mode constraints read. The clock, the crossing bounds and the reset bound all take the period from it, and the mode constraints hold no period as a number.
     - sign-off's sdc check at each level, ``make check-period-literals`` and its self-test

Release 1.3 made the change of row S6 in metal only, as a patch of the frozen RTL and bench. Release 2.0 folds that functional change into rtl/, tb/ and model/ and builds new base layers from them; row S6 is the reason, and it lifts the RTL freeze for this fold alone. The bench and reference model are those of release 1.3, and the locked copies bind them.

The occasion tag stays 2 bits wide at the ports, so this residual limit stays open in part (row S6). A lag of two or three occasions that holds is not seen, and the interface specification requires the source to keep within one occasion.
