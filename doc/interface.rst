Leakage canceller interface specification
=========================================

The leakage canceller has three AXI4-Stream ports on the core clock ``clk``, an APB3 slave on ``pclk`` and the scan ports. You see the block only through these ports and its registers, and wherever two requests meet on one address or resource the outcome is given here. The number formats and the arithmetic are given in the specification (section "Arithmetic"), which you also need to predict a cleaned bin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1474.56 MHz (678 ps), or 1720.32 MHz (581 ps) in the 1720.32 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_prach_tvalid``
     - in
     - 1
     - ``clk``
     - PRACH bin valid
   * - ``s_prach_tready``
     - out
     - 1
     - ``clk``
     - PRACH bin accepted when high with ``s_prach_tvalid``
   * - ``s_prach_tdata``
     - in
     - 32
     - ``clk``
     - {Q[31:16], I[15:0]}, Q1.15
   * - ``s_prach_tuser``
     - in
     - 16
     - ``clk``
     - {occasion[15:14], antenna[13:10], bin[9:0]}
   * - ``s_prach_tlast``
     - in
     - 1
     - ``clk``
     - last bin of a PRACH occasion
   * - ``s_pusch_tvalid``
     - in
     - 1
     - ``clk``
     - PUSCH resource element valid
   * - ``s_pusch_tready``
     - out
     - 1
     - ``clk``
     - PUSCH beat accepted when high with ``s_pusch_tvalid``
   * - ``s_pusch_tdata``
     - in
     - 64
     - ``clk``
     - {reserved[63:42], modulation[41:40], bits[39:32], h_q[31:16], h_i[15:0]}
   * - ``s_pusch_tuser``
     - in
     - 13
     - ``clk``
     - {occasion[12:11], antenna[10:7], re[6:0]}
   * - ``s_pusch_tlast``
     - in
     - 1
     - ``clk``
     - last resource element of a PUSCH occasion
   * - ``m_clean_tvalid``
     - out
     - 1
     - ``clk``
     - cleaned bin valid
   * - ``m_clean_tready``
     - in
     - 1
     - ``clk``
     - correlator ready
   * - ``m_clean_tdata``
     - out
     - 32
     - ``clk``
     - {Q[31:16], I[15:0]}, Q1.15
   * - ``m_clean_tuser``
     - out
     - 16
     - ``clk``
     - ``s_prach_tuser`` of the bin
   * - ``m_clean_tlast``
     - out
     - 1
     - ``clk``
     - ``s_prach_tlast`` of the bin
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, with bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The streams follow AXI4-Stream. A beat is transferred at a rising edge of ``clk`` where TVALID and TREADY are both high. The block never lowers ``m_clean_tvalid`` or changes ``m_clean_tdata``, ``m_clean_tuser`` or ``m_clean_tlast`` while a beat waits for ``m_clean_tready``, except by a core reset. The PUSCH reserved bits are ignored.

PRACH stream
------------

Each beat carries one bin of one antenna. Bins 0 to 63 and 775 to 838 are edge bins, with edge index e equal to the bin for bins 0 to 63 and the bin minus 711 for bins 775 to 838. Bins 64 to 774 are passed unchanged. Bins 839 to 1023 are passed unchanged and set ``ERROR.BIN_RANGE``. Bins and antennas can come in any order, and ``s_prach_tlast`` marks the last bin of an occasion. The 2-bit occasion field of the beats of one occasion must be equal.

An occasion starts with the first bin accepted after a ``s_prach_tlast`` bin. The block takes the PRACH stream only from the bin after the first ``s_prach_tlast`` bin that it accepts after a core reset. Bins before that are passed unchanged.

An edge bin is cancelled when all of the following hold at its acceptance: the PRACH stream is taken, its occasion started with a read set (see "Occasion sequencing"), and ``CONTROL.ENABLE`` is 1. A cancelled bin leaves as the saturated difference of the bin and its estimate. Every other bin leaves exactly as it came. ``m_clean_tuser`` and ``m_clean_tlast`` repeat the bin's ``s_prach_tuser`` and ``s_prach_tlast``, and bins leave in the order in which they were accepted.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 8 the block accepts at most one bin every two cycles. ``s_prach_tready`` is low in the cycle after each accepted bin, so a source that holds ``s_prach_tvalid`` high sees one bin every two cycles. With ``LANES`` = 4 it is one bin every four cycles.

The latency of a bin is the number of ``clk`` cycles from the edge that accepts it to the edge that transfers it on ``m_clean``. It is 15 cycles at ``LANES`` = 8 (17 at ``LANES`` = 4) for every bin, cancelled or not, whatever the kernel table and the buffer hold, provided that ``m_clean_tready`` is high and no earlier bin is still waiting in the output buffer.

Backpressure
~~~~~~~~~~~~

While ``m_clean_tready`` is low, bins in flight collect in the output buffer. ``s_prach_tready`` is lowered early enough that no bin is ever lost, and it stays high, apart from the cadence above, while ``m_clean_tready`` is high and no bin waits. While bins wait in the output buffer, and for up to two cycles after the last of them is transferred, ``s_prach_tready`` can also be low (at ``LANES`` = 4 only while they wait). A bin waiting in the buffer is presented in the cycle after the transfer of the one before, and a bin that finds ``m_clean_tvalid`` low is presented in the cycle after it arrives, whatever ``m_clean_tready`` is. After a stall the buffer therefore drains at one bin a cycle, so latency returns to its fixed value once the buffer is empty.

``s_prach_tready`` is also low while a kernel command is pending (see ``KERNEL_CMD``) and while the core is in reset.

PUSCH stream
------------

Each beat carries one resource element (RE) of one antenna: its decided bits, its modulation (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM) and the antenna's channel estimate H = ``h_i`` + j ``h_q`` in Q1.15. ``s_pusch_tlast`` marks the last RE of an occasion. A set of REs for one occasion can hold up to 128 REs per antenna (``re`` 0 to 127). The REs of one occasion can come in any order. If the same antenna and ``re`` (or two that map to the same buffer location, see ``BASE``) come twice in one occasion, the later one is kept.

The block takes the PUSCH stream only from the beat after the first ``s_pusch_tlast`` beat that it accepts after a core reset. Beats before that are accepted and dropped.

Occasion sequencing
-------------------

The reconstruction buffer has two sets, each able to hold one PUSCH occasion. A set is free, being filled, ready with an occasion tag, or being read as the read set of the current PRACH occasion. The current PRACH tag p is the occasion field of the first bin of the current PRACH occasion. It is unknown after a core reset until the first occasion starts.

The first beat of each PUSCH occasion (once the stream is taken) is handled by its tag t, with d = (t - p) mod 4:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - p unknown
     - the beat waits (``s_pusch_tready`` low)
   * - d = 1
     - the beat waits until a free, cleared set exists and no set is still being filled, then the occasion fills that set
   * - d = 2
     - the beat waits until the PRACH stream starts its next occasion
   * - d = 0 or d = 3
     - the whole occasion is accepted and dropped (it is late), and ``ERROR.PUSCH_LATE`` is set

Once accepted, the rest of an occasion's beats are taken at one a cycle. When its ``s_pusch_tlast`` beat has been written, the set becomes ready with tag t. ``s_pusch_tready`` is low in the cycle after each ``s_pusch_tlast`` beat and stays low for at least four cycles while the block decides on the next first beat, so that beat is accepted five cycles after the ``s_pusch_tlast`` beat at the earliest. A first beat that can be decided when it is presented (d = 0 or 3, or d = 1 with a free, cleared set and no set still being filled) is accepted at the fourth ``clk`` edge after the first edge at which it is presented, one cycle later if a PRACH occasion starts meanwhile, and not before those five cycles. A set is still being filled until eight cycles after its ``s_pusch_tlast`` beat, so a first beat with d = 1 that follows an occasion that filled a set is accepted eleven cycles after that ``s_pusch_tlast`` beat at the earliest.

At the start of each PRACH occasion with tag p, each ready set is handled by d = (t - p) mod 4:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - d = 0
     - the set becomes the read set, and the occasion is cancelled (``CANCEL_COUNT`` counts it)
   * - d = 1
     - the set is kept for the next occasion
   * - d = 2 or d = 3
     - the set is freed without being read, and ``ERROR.SET_UNREAD`` is set

If no ready set has d = 0, the occasion is bypassed and ``BYPASS_COUNT`` counts it. In every case the previous read set is freed. A freed set is cleared to zero (all eight banks over 256 cycles) before it can be filled, so an RE that an occasion did not send reads as zero.

If two ready sets both have d = 0 (a duplicated PUSCH occasion while both sets were free), the one that became ready first is read and the other is freed, which sets ``ERROR.SET_UNREAD``. ``CANCEL_COUNT`` and ``STATUS.CANCELLING`` count an occasion that has a read set whatever ``CONTROL.ENABLE`` says.

A set counts as ready for a PRACH occasion whose first bin is accepted at least 64 cycles after the set's ``s_pusch_tlast`` beat. With a shorter gap, the occasion is either cancelled with that set or bypassed, and the order is free. A freed set can be claimed at most 300 cycles after the occasion start that freed it. After a core reset both sets are free and cleared at most 260 cycles after ``rst_n`` rises. A first PUSCH beat that waits within 32 cycles of a PRACH occasion start may be judged against the old or the new tag p, and the order is free.

PUSCH may lead PRACH by at most one occasion and lag it by at most one. The block sees only d, so a PUSCH stream that lags by two occasions is taken as leading by two, and one that lags by three as leading by one. Such a stream still fills a set, and the set is read by the PRACH occasion four after its own, which is then cancelled with the wrong leakage. The source must keep within one occasion.

The ``ERROR`` bits show a stream on its way to such a lag, but not a lag that holds. A stream whose first beats fall back by less than two occasions at a time has at least one first beat at d = 0 or d = 3 on the way, which sets ``PUSCH_LATE``, and a set that becomes ready only after its occasion has started sets ``SET_UNREAD`` when it is freed. Once the lag is two or three occasions and stays there, every first beat comes at d = 2 or d = 1 and each set is read at d = 0 if it fills in time, so neither bit is set and the occasions are cancelled as if the stream were in time. A source that pauses and resumes two or three occasions behind skips the late occasions, and only ``BYPASS_COUNT`` shows the occasions that had no set. The bits are also set by other faults, such as a duplicated PUSCH occasion or a missing PRACH occasion (see the examples). To see a drift as it happens, read and clear ``ERROR`` regularly and watch ``BYPASS_COUNT`` as well.

Examples, with PRACH in occasion k:

* PUSCH k+1 arrives during k. It fills a set, and k+1 is cancelled. No ``ERROR`` bit is set.
* PUSCH k+1 ends 100 cycles after PRACH k+1 starts. Occasion k+1 is bypassed. The late set is ready with tag k+1 and is freed unread at the start of k+2 (d = 3), which sets ``SET_UNREAD``. Occasion k+2 is cancelled if PUSCH k+2 arrived in time.
* PUSCH k+1 comes twice. The second copy waits for a free set, and when PRACH k+1 starts it is late (d = 0) and is dropped, which sets ``PUSCH_LATE``.
* PRACH occasion k+1 is missing (the tags go from k to k+2). The set of k+1 is freed unread at the start of k+2, and PUSCH k+2, waiting with d = 2, is late and dropped, so both ``SET_UNREAD`` and ``PUSCH_LATE`` are set. Occasion k+3 is cancelled.
* The set of PUSCH k+1 becomes ready only after PRACH k+2 starts. Occasions k+1 and k+2 are bypassed, and PUSCH k+2, which follows, is late (d = 0) and dropped, which sets ``PUSCH_LATE``. At the start of k+3 the set of k+1 has d = 2 and is freed unread, which sets ``SET_UNREAD``, and k+3 is cancelled if PUSCH k+3 arrived in time.
* A core reset while PRACH is in k and PUSCH waits with k+2. PUSCH drops k+2 up to its first TLAST and waits with k+3 (p unknown). PRACH passes k unchanged, starts k+1 (bypassed, and PUSCH k+3 now has d = 2), starts k+2 (bypassed, PUSCH k+3 fills a set), and k+3 is cancelled. The reset clears ``ERROR``, and the beats dropped before the first TLAST set no bit, so ``ERROR`` stays 0.

APB registers
-------------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and ignore writes. An access to an address not listed completes with ``PSLVERR`` high, reads 0 and has no effect. Every register is in the core clock domain, so an access waits for the core with ``pready`` low. Outside resets it takes six ``pclk`` cycles, from its setup phase to the cycle in which ``pready`` is high, at either ``clk`` frequency and for a ``KERNEL_CMD`` write too. Write, then read back, if you need to know that a write has landed. ``STATUS`` and the counters are read when the core executes the access, which is between the setup phase and ``pready``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: cancellation on
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CANCELLING`` (the current occasion has a read set), bit 1 ``TAG_KNOWN`` (a PRACH occasion has started since reset), bits 5:4 ``TAG`` (the current PRACH tag p)
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``BIN_RANGE`` (a bin 839 to 1023 was accepted), bit 1 ``PUSCH_LATE`` (a PUSCH occasion was dropped as late), bit 2 ``SET_UNREAD`` (an occasion start freed a ready set that was not read)
   * - 0x00C
     - ``BYPASS_COUNT``
     - RW
     - 0
     - bits 15:0, occasions bypassed, saturating at 65535 and cleared by a write
   * - 0x010
     - ``CANCEL_COUNT``
     - RW
     - 0
     - bits 15:0, occasions cancelled, saturating at 65535 and cleared by a write
   * - 0x040 + 4a
     - ``BASE[a]``, a = 0 to 15
     - RW
     - 16a
     - bits 7:0: buffer base address of antenna a
   * - 0x080 + 4j
     - ``KERNEL_DATA[j]``, j = 0 to 7
     - RW
     - 0
     - entry j of the kernel holding word: bits 31:24 offset, 23:12 coef_q, 11:0 coef_i
   * - 0x0C0
     - ``KERNEL_CMD``
     - RW
     - 0
     - bits 7:0 ``WORD`` and bit 8 ``READ``, and a write runs the command

``CONTROL.ENABLE`` is sampled for each bin at its acceptance. A write to ``STATUS`` is ignored without ``PSLVERR``, ``prdata`` is 0 on a write, and ``KERNEL_CMD`` reads back the ``WORD`` and ``READ`` of the last command. If a counter counts in the cycle of a write that clears it, it reads 1 afterwards.

Stream transfers change these registers at a fixed ``clk`` edge, counted from the edge of the transfer:

.. list-table::
   :header-rows: 1

   * - register
     - transfer
     - edge of the change
   * - ``ERROR.BIN_RANGE``
     - the bin 839 to 1023
     - 2 edges after
   * - ``ERROR.PUSCH_LATE``
     - the first beat of the dropped PUSCH occasion
     - 1 edge before
   * - ``STATUS``
     - the first bin of a PRACH occasion
     - 1 edge after
   * - ``BYPASS_COUNT``, ``CANCEL_COUNT``, ``ERROR.SET_UNREAD``
     - the first bin of a PRACH occasion
     - 2 edges after

Each ``ERROR`` bit stays set until you write a one to it or the core is reset (a reset of the bridge alone leaves it). An event that reaches ``ERROR`` in the cycle in which the core executes a write of one to its bit leaves the bit set, and this holds for ``BIN_RANGE``, ``PUSCH_LATE`` and ``SET_UNREAD`` alike. An event that reaches ``ERROR`` during a clearing write can therefore leave its bit set or cleared, and the next read tells which. The write clears an event that reached ``ERROR`` before its setup phase, and an event that reaches it after the write has completed always leaves its bit set.

``BASE[a]`` places antenna a in every bank: RE r of antenna a is held in bank r mod 8 at address (``BASE[a]`` + r / 8) mod 256. The 16 bases are copied when a PUSCH occasion claims a set, and that copy serves every write to the set and every read from it. The copy is taken two cycles before the occasion's first beat is accepted. A change of ``BASE`` therefore applies from the next claimed set, and a set that is already filled or being read is never moved. With the reset values, each antenna has its own 16 addresses in every bank.

Kernel table
~~~~~~~~~~~~

The kernel table has 256 words of eight entries. Words 2e and 2e + 1 hold taps 0 to 7 and 8 to 15 of edge bin e. Entry j of a word gives a complex coefficient in Q1.11 and an 8-bit offset, and always reads bank j of the read set at the antenna's base plus the offset.

You fill ``KERNEL_DATA[0..7]`` and then write ``KERNEL_CMD`` with ``READ`` = 0 to commit the eight entries to word ``WORD`` as one whole-word write. Writing ``KERNEL_CMD`` with ``READ`` = 1 loads word ``WORD`` into ``KERNEL_DATA``, where you can read it. The kernel table is not cleared by reset and reads as undefined until written.

A command waits for a cycle in which no bin reads the table. While it waits, ``s_prach_tready`` is low, so the command soon finds its cycle, and one command holds ``s_prach_tready`` low for at most six cycles at ``LANES`` = 8 (eight at ``LANES`` = 4). The write to ``KERNEL_CMD`` completes on APB only after the command has taken effect, and an access to ``KERNEL_DATA`` or ``KERNEL_CMD`` is never executed while a command is pending. A bin accepted after the ``KERNEL_CMD`` write has completed uses the new word. A bin accepted before the setup phase of that write uses the old one. For a bin accepted in between, either is used, and the order is free. Every tap of one bin comes from one version of the table.

Resets
------

``rst_n`` resets the core domain and ``presetn`` resets the APB bridge. Each passes a two-flop synchronizer in its own clock domain, so a reset takes effect within three cycles of its clock after the pin falls and ends within three cycles after it rises. After a core reset ``s_pusch_tready`` rises at the third ``clk`` edge after ``rst_n`` rises, and ``s_prach_tready`` one cycle later, at the fourth. A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n``
     - 64 ``clk`` cycles (43.4 ns at 678 ps, 37.2 ns at 581 ps), with ``clk`` running
     - clears the pipeline, the output buffer and every register of the map, and drops every bin in flight. Both buffer sets are cleared after it ends, the PRACH tag becomes unknown, and both streams are taken again from the beat after their first TLAST. The kernel table keeps its contents.
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - resets the APB bridge and abandons an access in flight
   * - both
     - both of the above, overlapping
     - required at power-up

While the core is in reset, ``s_prach_tready``, ``s_pusch_tready`` and ``m_clean_tvalid`` are low, and an APB access completes with ``PSLVERR`` high and no effect. While the bridge is in reset, ``pready`` is low.

The bridge passes each access to the core through a toggle handshake and holds the address and data meanwhile. Neither reset alone makes the core perform an access that the master did not start, repeat one, or complete one that the core did not execute. The rules, as you see them:

* An access in flight when ``rst_n`` falls completes either normally, if the core executed it before its reset, or with ``PSLVERR``. Because the core reset clears every register, the only effect that can remain is a completed kernel command.
* An access in flight when ``presetn`` falls is abandoned. The core may still execute it if its request had reached the core, and never executes it twice.
* An access whose setup phase starts in the first ``pclk`` cycle after ``presetn`` rises completes normally.
* The bridge sees a core reset from at most four ``pclk`` cycles after ``rst_n`` falls, and its end up to four ``pclk`` cycles after ``rst_n`` rises. It decides at the first edge of an access phase: an access whose access phase begins while the bridge still sees the core in reset completes with ``PSLVERR`` and no effect, and any later access completes normally.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` must be 0. With ``test_mode`` high, every macro is disabled, so the function is undefined. With ``scan_en`` high, the scan chains shift from ``scan_in`` to ``scan_out`` on ``clk`` and ``pclk``, which then come from one 100 MHz tester source. The integration notes say how the chains are traced from the final netlist.
