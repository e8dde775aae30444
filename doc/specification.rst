Leakage canceller specification
===============================

The leakage canceller sits between the PRACH FFT and the preamble correlator of a 5G NR base station. PUSCH at 30 kHz subcarrier spacing leaks into the long-format PRACH grid (839 bins at 1.25 kHz) and masks weak preambles. The block rebuilds that leakage for the 64 bins nearest each edge of the grid from the decided PUSCH bits and the channel estimate, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas, and the chip arrays eight of them.

The block is one flat level on ASAP7, named ``leakage_canceller``, with one sizing parameter ``LANES`` (4 or 8, default 8). It runs at 1474.56 MHz (678 ps), twelve times the 122.88 MHz sample rate, at the SS corner (0.63 V, 100 C). A second speed grade, the level ``leakage_canceller_1720``, runs the same RTL at 1720.32 MHz (581 ps), fourteen times the sample rate, at the same corner, in the same outline and with the same pins (section Clocks, resets and modes). The ports, registers and the outcome of every request are given in the leakage canceller interface specification, which you should read first.

Data flow
---------

A PUSCH beat carries one resource element (RE) of one antenna. The re-modulator maps its bits to a constellation point d as in 3GPP TS 38.211, *Physical channels and modulation*, clause 5.1, multiplies it by the channel estimate H and writes the RE into the set that is being filled.

A PRACH beat carries one bin of one antenna. An edge bin reads two kernel words (words 2e and 2e + 1 of edge index e). Entry j of a word holds a coefficient and an offset and reads bank j of the read set at the antenna's base plus the offset. The projection lanes multiply each RE by its coefficient, the adder tree sums the products of one word, and the accumulator adds the two sums of the bin. The bin sum is rounded once and subtracted from the delayed raw bin with saturation. A bin that is not cancelled gets an estimate of exactly zero, so the output equals the input.

.. list-table::
   :header-rows: 1

   * - unit (module)
     - function
   * - ``prach_input``
     - PRACH port registers, edge decode, bin cadence, occasion start, ``s_prach_tready``
   * - ``pusch_remodulator``
     - PUSCH port registers, mapper, complex multiply by H, rounding
   * - ``buffer_writer``
     - bank and address of each RE, set clearing, pipelined write bus to the 16 bank macros
   * - ``kernel_table``
     - two 256x128 macros, read slots, command slots
   * - ``projection_lane`` (x ``LANES``)
     - own copies of the bin's base, set and cancel flag, its entries of the kernel word, base plus offset, bank read and set select, complex multiply
   * - ``adder_tree``
     - sum of the lane products, registered at every level
   * - ``align_subtract``
     - raw-bin ring, accumulate, rounding, saturating subtraction
   * - ``output_buffer``
     - credit FIFO and ``m_clean`` output register
   * - ``occasion_control``
     - ownership of the two buffer sets, tags, base copies, swap and release
   * - ``apb_bridge``
     - APB3 slave on ``pclk`` and the request side of the handshake
   * - ``control_registers``
     - register file on ``clk`` and the response side of the handshake
   * - ``sram_256x32``, ``sram_256x128``
     - macro wrappers, each with its own clock gate and port multiplexer
   * - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - cell wrappers

Arithmetic
----------

Every step below is exact, and the reference model follows it bit for bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - PRACH bin, cleaned bin, channel estimate H
     - 16-bit I and Q, Q1.15
   * - constellation point d
     - 16-bit I and Q, Q2.14
   * - RE in the buffer
     - 16-bit I and Q, Q3.13
   * - kernel coefficient c
     - 12-bit I and Q, Q1.11
   * - lane product
     - 29 bits a part, Q5.24
   * - bin sum of 16 taps
     - 33 bits a part, Q9.24
   * - estimate
     - (sum + 2^8) >>> 9, 24 bits a part
   * - cleaned bin
     - raw minus estimate, saturated to 16 bits a part

Constellation
~~~~~~~~~~~~~

The I level comes from the even bits b0, b2, b4, b6 and the Q level from the odd bits b1, b3, b5, b7, with bit i of ``bits`` as b(i). Bits that the modulation does not use are ignored. With s(x) = 1 - 2x:

.. list-table::
   :header-rows: 1

   * - modulation
     - I level (Q alike with the odd bits)
     - N
   * - QPSK
     - s(b0)
     - 2
   * - 16QAM
     - s(b0) (2 - s(b2))
     - 10
   * - 64QAM
     - s(b0) (4 - s(b2) (2 - s(b4)))
     - 42
   * - 256QAM
     - s(b0) (8 - s(b2) (4 - s(b4) (2 - s(b6))))
     - 170

A level of magnitude L becomes the Q2.14 value of the same sign and magnitude round(L 2^14 / sqrt(N)):

.. list-table::
   :header-rows: 1

   * - modulation
     - L = 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - QPSK
     - 11585
     -
     -
     -
     -
     -
     -
     -
   * - 16QAM
     - 5181
     - 15543
     -
     -
     -
     -
     -
     -
   * - 64QAM
     - 2528
     - 7584
     - 12641
     - 17697
     -
     -
     -
     -
   * - 256QAM
     - 1257
     - 3770
     - 6283
     - 8796
     - 11309
     - 13823
     - 16336
     - 18849

Re-modulated RE
~~~~~~~~~~~~~~~

With d and H as signed integers, the RE is

| x_i = (d_i h_i - d_q h_q + 2^15) >>> 16
| x_q = (d_i h_q + d_q h_i + 2^15) >>> 16

where >>> is an arithmetic shift (floor). Each product is at most 18849 x 32768 in magnitude, so each part stays within 18849 in magnitude after the shift and fits Q3.13 without saturation. Note that H is given as two independent Q1.15 parts, so the magnitude of H can reach 1.41 and a part of d H can reach 2.30. Q3.13 holds it, where Q2.14 would clip.

Estimate and cleaned bin
~~~~~~~~~~~~~~~~~~~~~~~~

For tap k = 0 to 15 of edge bin e on antenna a, word w = 2e + k / 8 and entry j = k mod 8 give the coefficient c_k and the offset o_k. The tap reads bank j of the read set at address (B_a + o_k) mod 256, where B_a is the read set's copy of ``BASE[a]``, and finds x_k (zero where the occasion wrote nothing). Then

| p_i,k = c_i,k x_i,k - c_q,k x_q,k
| p_q,k = c_i,k x_q,k + c_q,k x_i,k
| S = sum of p_k over k = 0 to 15, at full precision
| E = (S + 2^8) >>> 9
| y = sat16(r - E), for each part of the raw bin r

where sat16 limits to -32768 and 32767. The sum cannot overflow 33 bits, since each product part is below 2^27 in magnitude. A bin that is not cancelled has E = 0.

Pipeline and latency
--------------------

A bin is held for 16 / ``LANES`` cycles, and the tap group counter steps each cycle. At ``LANES`` = 8 the two kernel words of a bin are read on consecutive cycles. The table counts ``clk`` edges after the edge that accepts the bin (edge 0), for the first tap group. The second group runs one edge behind.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - PRACH port registers
     - west
   * - 1
     - kernel macros capture the word address
     - centre
   * - 2
     - kernel word, base of the bin's antenna, read set and cancel flag registered in each lane
     - lanes
   * - 3
     - lane adds base and offset, bank macro captures the address
     - lanes
   * - 4
     - bank word registered in the lane
     - lanes
   * - 5, 6
     - complex multiply in two stages
     - lanes
   * - 7, 8, 9
     - adder tree, one level an edge, root at the centre
     - lanes to centre
   * - 10, 11
     - accumulate beside the root, the second group one edge behind
     - centre
   * - 12
     - bin sum registered in the east zone
     - east
   * - 13
     - round, subtract and saturate
     - east
   * - 14
     - ``m_clean`` output register
     - east

The bin is transferred on ``m_clean`` at edge 15 when ``m_clean_tready`` is high, so the latency is 15 cycles against the limit of 17. The raw bin, its user field and its last flag wait in a ring of eight slots, written as the bin arrives and read one edge before the subtraction, while its valid bit and cancel flag travel alongside in a shift chain that is clocked only while it holds a bin (design review, row S8). A bin stays in its slot for 11 cycles (13 at ``LANES`` = 4) and bins arrive at most every 16 / ``LANES`` cycles, so at most six slots hold an unread bin at ``LANES`` = 8 and four at ``LANES`` = 4. At ``LANES`` = 4 each lane works through four taps of a bin on consecutive cycles, and the accumulator adds four group sums, which puts the bin sum two edges later (latency 17).

Units
-----

Each unit is one module in its own file, and the top ``leakage_canceller`` instantiates them. Every signal below is on ``clk``, active high, and registered at its source unless stated otherwise. ``core_reset`` is the synchronized core reset.

Stream ports
~~~~~~~~~~~~

Every stream input ends at a register in the port strips, and every stream output leaves one. The table gives the cells that synthesis places between a pin and the register that it reaches, inverters included. The handshake inputs pass three cells at most, so that the paths inside the block stay short at both speed grades (design review, row G1).

.. list-table::
   :header-rows: 1

   * - port
     - first or last register
     - cells between
   * - ``s_prach_tvalid``
     - PRACH port gate, ``taken``, ``next_starts``, tap group counter, ``s_prach_tready``, ``bin_first``, ``prach_start``
     - the accept term and the register's select, three cells at most
   * - ``s_prach_tlast``
     - ``bin_last``, ``taken``, ``next_starts``
     - one at most
   * - ``s_prach_tdata``, ``s_prach_tuser``
     - PRACH port registers
     - none
   * - ``s_pusch_tvalid``
     - ``port_tvalid``, ``s_pusch_tready``
     - the reset gate, and the TLAST term of ``s_pusch_tready`` (three cells)
   * - ``s_pusch_tlast``
     - ``port_last``, ``s_pusch_tready``
     - none, and the TLAST term (two cells)
   * - ``s_pusch_tdata``, ``s_pusch_tuser``
     - PUSCH port registers, ``port_tag``
     - none
   * - ``m_clean_tready``
     - ``ready_seen``, ``m_clean`` output register (50 D pins)
     - the reset gate, and one select (two cells)
   * - ``s_prach_tready``, ``s_pusch_tready``, ``m_clean_*``
     - the port's own register
     - the inverter at the flip-flop's output

The re-modulator decodes each PUSCH beat one edge after its acceptance, from its port registers. ``port_tvalid`` and ``port_tag`` sample TVALID and the occasion field in every cycle, and ``port_taken`` holds ``s_pusch_tready`` of the same edge, so together they tell an accepted beat from a first beat that waits while ``s_pusch_tready`` is low. The stream mode, ``pusch_request`` and the valid bit of the mapper stage decode these registers alone. ``s_pusch_tready`` is the only register that still sees TVALID and TLAST, because it must fall at the edge that accepts a TLAST beat. The first beat of the next occasion may be accepted only after ``occasion_control`` has decided on it, since a beat with d = 2, or with d = 1 and no free set, must wait.

.. list-table::
   :header-rows: 1

   * - edge
     - PUSCH port after a TLAST beat
   * - E
     - the TLAST beat is accepted, ``s_pusch_tready`` falls
   * - E + 1
     - the stream mode waits for a decision
   * - E + 2
     - ``pusch_request`` is registered for a first beat presented by E + 1
   * - E + 3
     - ``occasion_control`` registers ``pusch_claim`` or ``pusch_drop``
   * - E + 4
     - ``s_pusch_tready`` rises
   * - E + 5
     - the first beat of the next occasion is accepted, at the earliest

The ``m_clean`` output register loads the offered beat at an edge where ``m_clean_tready`` is high. Where it is low, the register holds its beat, or loads the offer if it holds none. The offer is the head of the buffer, or the new result while the buffer is empty. ``m_clean_tready`` therefore drives only this select, in front of the D pins of ``m_clean_tvalid``, ``m_clean_tdata``, ``m_clean_tuser`` and ``m_clean_tlast``, and ``ready_seen``. Both inputs of the select are formed from registers and kept as nets in synthesis. At the next edge, ``ready_seen``, ``shown`` (``m_clean_tvalid`` at the edge) and the registered offer tell whether the head was taken, whether the result was kept in the buffer and whether a beat was transferred. The pointers and the fill count take these one edge late. The offer and the entry that a result is written to are formed from the counts brought up to date with them, so the ports behave exactly as when the buffer decoded ``m_clean_tready`` at its own edge, with the same latency. The beat gate opens whenever a beat is offered, also while a stalled beat is held.

The credit count (``outstanding``) holds the bins accepted and not yet transferred, and takes each acceptance (``bin_first``) and each transfer one edge late. Both credits are registered from the count brought up to date, so at edge X - 2 they give the bins in flight after edge X - 3. ``credit_two`` is high while that count is at most 7 and ``credit_one`` while it is at most 8. ``prach_input`` registers ``s_prach_tready`` at X - 1 for an acceptance at X, from ``credit_two`` when a bin was accepted at X - 2 (``bin_first`` high), because that bin is not yet counted, and from ``credit_one`` otherwise. No bin can be accepted at X - 1 beside one at X, so at most 9 bins are in flight either way, which the eight entries and the output register hold.

Occasion start
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``prach_start``, ``prach_start_tag[1:0]``
     - ``prach_input``
     - ``occasion_control``
     - the bin in the PRACH port registers starts an occasion (decoded from the port registers, one cycle)
   * - ``read_set``, ``read_valid``, ``read_base[127:0]``
     - ``occasion_control``
     - ``prach_input``
     - read set, whether the current occasion has one, and its 16 captured bases (antenna a in bits 8a+7:8a), which change at the edge that ends the ``prach_start`` cycle and hold for the occasion

``occasion_control`` frees the previous read set 16 cycles after ``prach_start``, by which time the last bank read of the previous occasion has happened.

Bank macros
~~~~~~~~~~~

Bank b of set s is macro ``u_buffer_<s>_<b>``, index i = 8s + b below.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``bank_write_enable[i]``, ``bank_write_address[8i+7:8i]``, ``bank_write_data[32i+31:32i]``
     - ``buffer_writer``
     - write of an RE or of a cleared word
   * - ``bank_read_enable[i]``, ``bank_read_address[8i+7:8i]``
     - lanes
     - read of bank b of set s
   * - ``bank_read_data[32i+31:32i]``
     - ``sram_256x32``
     - word read, valid in the cycle after the read

A set is written, cleared or read, never two of these at once, so the wrapper selects the read address whenever its read enable is high. The write address comes to that select from a register of ``buffer_writer`` with no logic between, while the read address passes the lane's add, so the write address is the short path for the macro's hold at FF. The hold delay must sit on the write address ahead of the select, since after the select it would also delay the read address, which has the least setup slack of the two.

Lanes
~~~~~

Each lane holds its own copy of the registers that start its bank address and read enable, so that every copy is placed beside its lane and the path to the bank macro (register, 8-bit add, select, the macro's 50 ps setup) stays inside the lane (design review, row G3). The copies are loaded at the same edges as the single registers that they replace, and they are equal in every lane. They carry the ``keep`` attribute, and the synthesis keeps equal registers apart as well, so the netlist holds ``LANES`` copies.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``lane_load``
     - ``prach_input``
     - the second cycle of a bin, which loads the lanes' ``lane_base``, ``lane_set`` and ``lane_cancel``
   * - ``antenna_base[7:0]``, ``bin_cancel_next``
     - ``prach_input``, not registered
     - the read set's base of the bin's antenna, and whether the bin is cancelled
   * - ``read_set``
     - ``occasion_control``
     - the read set, loaded into ``lane_set``
   * - ``group_valid``, ``group_entry``
     - ``prach_input``
     - the tap group and its entry select one cycle after the group count, each delayed once more in the lane (``tap_valid``, and ``lane_entry`` at ``LANES`` = 4)
   * - ``kernel_load``, ``kernel_data[255:0]``
     - ``kernel_table``, data not registered
     - the kernel macros' read data and the cycle in which it is registered, lane l taking entries E l to E l + E - 1 (E = 8 / ``LANES``)

A lane reads its banks while ``tap_valid`` and ``lane_cancel`` are both high.

Kernel commands
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``kernel_command_valid``, ``kernel_command_read``, ``kernel_command_word[7:0]``
     - ``control_registers``
     - a command is pending, held until done
   * - ``kernel_holding[255:0]``
     - ``control_registers``
     - the eight ``KERNEL_DATA`` entries, entry j in bits 32j+31:32j
   * - ``kernel_command_done``
     - ``kernel_table``
     - one-cycle pulse when the command has been executed
   * - ``kernel_read_word[255:0]``
     - lanes
     - the word read by a read command, valid with ``kernel_command_done``

``prach_input`` holds ``s_prach_tready`` low while ``kernel_command_valid`` is high. The kernel table executes the command in the first cycle in which no bin reads it. Entries 0 to 3 of a word are in ``u_kernel_0`` and entries 4 to 7 in ``u_kernel_1``. Every word read, for a bin or a command, is registered in the lanes, each lane holding its own entries, and a read command takes its word from those registers.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cancel_enable``
     - ``control_registers``
     - ``prach_input``
     - ``CONTROL.ENABLE``
   * - ``base[127:0]``
     - ``control_registers``
     - ``occasion_control``
     - ``BASE[0..15]``, antenna a in bits 8a+7:8a
   * - ``bin_range_error``
     - ``prach_input``
     - ``control_registers``
     - pulse: a bin 839 to 1023 was accepted
   * - ``occasion_bypassed``, ``occasion_cancelled``
     - ``occasion_control``
     - ``control_registers``
     - pulses at each occasion start
   * - ``set_unread``
     - ``occasion_control``
     - ``control_registers``
     - pulse: an occasion start freed a ready set without reading it (d = 2 or 3, or the later of two sets with d = 0)
   * - ``pusch_drop``
     - ``occasion_control``
     - ``pusch_remodulator``, ``control_registers`` (as ``pusch_late``)
     - pulse: the waiting first beat of a PUSCH occasion is late (d = 0 or 3), and the occasion is dropped
   * - ``status[5:0]``
     - ``occasion_control``
     - ``control_registers``
     - the ``STATUS`` fields

``control_registers`` holds the three ``ERROR`` bits. Each is set at the edge after its pulse and cleared at the edge that executes a write of one to its bit, and a pulse in the cycle of that write wins, so the bit stays set. Apart from such a write, only ``core_reset`` clears them, so a bridge reset alone leaves them. ``occasion_control`` decides on a waiting first PUSCH beat in one cycle and registers ``pusch_drop`` at the edge that ends it, and ``PUSCH_LATE`` is set at the next edge, at which ``s_pusch_tready`` rises for the dropped occasion. ``set_unread`` is registered at the edge that ends the ``prach_start`` cycle, and ``SET_UNREAD`` is set at the next edge, together with the count of the occasion in ``BYPASS_COUNT`` or ``CANCEL_COUNT``. The interface specification gives these delays from the transfers at the ports (section APB registers). Bits 31:3 of ``ERROR`` read 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 678 ps (1474.56 MHz), or 581 ps (1720.32 MHz) at the level ``leakage_canceller_1720``
     - core
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - test controls
   * - ``func``
     - ``clk`` 678 ps or 581 ps, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``pclk`` 10 ns from one tester source
     - ``test_mode`` = 1, ``scan_en`` free with a 0 to 4 ns budget

Each level's constraints take the core period from that level's own file, and every bound of one core period (the reset bound and the crossing bounds between the clocks) follows it. The two levels differ in nothing else that the RTL or the constraints hold. The 1720.32 MHz level's static drop check charges each macro 1.4 mW and 4.1 mW, the figures of the 1474.56 MHz level scaled with the clock by 14/12, and its outline, sized at the 1474.56 MHz level, starts at 65.4% utilization.

ASAP7 scan flip-flops have no asynchronous reset, so both resets are synchronous inside. ``rst_n`` and ``presetn`` each pass a two-flop ``reset_synchronizer``. The synchronized core reset is ORed into every clock gate's enable, so every register with a reset sees it.

APB handshake
~~~~~~~~~~~~~

The bridge holds the address, write data and direction of an access and flips a request toggle. The core side synchronizes the toggle, executes the access when it differs from its acknowledge toggle, holds the read data and error flag, and sets its acknowledge toggle equal to the request. The bridge synchronizes the acknowledge toggle and completes the access when it equals the request. Each side also synchronizes the other side's reset. The toggles follow these rules:

.. list-table::
   :header-rows: 1

   * - state
     - request toggle (bridge)
     - acknowledge toggle (core)
   * - own reset, other side seen in reset
     - cleared
     - cleared
   * - own reset, other side running
     - held
     - held
   * - first cycle after own reset
     - loaded from the synchronized acknowledge
     - loaded from the synchronized request
   * - running, other side seen in reset
     - held, and a new or waiting access completes with ``PSLVERR``
     - follows the synchronized request, and no access is executed
   * - running
     - flips for each access
     - set equal to the request once the access is executed

The bridge starts an access only when the acknowledge equals the request and the core is seen out of reset. A side holds its toggle while it is in reset alone, so the other side never sees a change caused by a reset, and a side that leaves its reset takes the other side's toggle and sees no access to execute or complete. A pclk cycle is 14.7 ``clk`` cycles, so either synchronized reset flag is seen well before a toggle that follows it. The reset minimum lengths in the interface specification are long enough for each side to see the other's reset.

Every crossing (request and acknowledge toggles, held data, reset flags) is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``. The asynchronous reset inputs get the same bound. The only other timing exception is the one of ``shift`` at the D pins of the register file's scan flip-flops (see Scan and clock gating).

Scan and clock gating
---------------------

There are 16 scan chains, stitched by clock leaf once the tree is built (see Clock tree and power grid) and balanced within 5%. The ``pclk`` flip-flops lead one chain, and a lockup latch separates them from its ``clk`` flip-flops. No chain ends on a synchronizer's first stage. Register groups with an enable sit behind a ``clock_gate`` (ICG, test enable on ``scan_en``), with gate instances in each lane for the bin's copies, the kernel entries and each later lane stage, and one for the lane's valid bits, which are clocked only while a word is in the lane (design review, row S8). Every macro has its own ``clock_gate``, enabled by its access, because the macro Liberty charges 1.345 pJ on each clock edge (3.97 mW a macro at 1474.56 MHz if free-running). The port registers on the west and east edges sit behind gates of their own, enabled by their load condition, and the tree places those gates so that the registers stay at the mean clock arrival (design review, row S7). Every macro's ``ce_in`` is held low while ``test_mode`` is high.

``shift`` leaves ``scan_en`` free, because OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, so shift and capture cycles are both timed at the tester clocks, every register included. In ``shift`` the constraints remove hold from ``pclk`` to ``clk`` at the D pins of the scan flip-flops in ``control_registers``, where the held APB data and the synchronizers' first stages land. In a shift cycle SE is 1 at every flip-flop and D is never captured, and in a capture cycle these flip-flops take the request only once the synchronized request toggle shows it, two ``clk`` edges or more after the bridge loaded it. The ASAP7 scan flip-flop's Liberty keeps its D hold check whatever SE selects, and both clocks come from one tester source, so without the exception the hold repair pads these paths for a check that cannot fail. The release 1.0 layout was built before the exception and carries 320 hold buffers on them (run record Closure at the cause). The scan links between the two clocks keep their hold checks, and ``make scan-sim`` checks that SE is 1 at every scan flip-flop on every shift edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - contents
   * - ``u_buffer_<s>_<b>`` (set s = 0, 1; bank b = 0 to 7)
     - ``fakeram7_256x32``
     - 16
     - RE r of antenna a at bank r mod 8, address (B_a + r / 8) mod 256, {x_q, x_i}
   * - ``u_kernel_0``, ``u_kernel_1``
     - ``fakeram_256x128``
     - 2
     - entries 0 to 3 and 4 to 7 of each kernel word

Every macro is single-port with one cycle of read latency, and gives an undefined word when ``ce_in`` is low, so every product is qualified by a valid bit. The macro Liberty is typical-only, so every figure that rests on it is an estimate.

Floorplan
---------

The data flows west to east. The die is sized once, from the first synthesis of the complete RTL at ``LANES`` = 8 (39,148 cells). Its standard cells take 5,559.9 um2 by LEF and the 18 macros 8,426.9 um2, so 62% starting utilization needs a core of 22,559 um2, which at 2.5:1 is about 237.5 x 95.0 um. Snapped to rows and sites, the core is 238.788 x 94.230 um inside a die of 240.976 x 96.390 um (62.2%). The outline then stays fixed, so later RTL changes leave it in place. The plan expected about 265 x 106 um for 80,000 cells. The design has about half that count with ``LANES`` at the top of its range, which is the size nearer the plan.

.. list-table::
   :header-rows: 1

   * - zone
     - contents
   * - west edge
     - PRACH and PUSCH pins, their port registers, edge decode, re-modulator
   * - centre
     - ``u_kernel_0`` (R0, pins west) and ``u_kernel_1`` (MY, pins east) back to back, 0.54 um apart and 2.70 um above the south core edge, with 10 um pin channels, the adder tree root and accumulator beside them and the APB logic to the north
   * - west and east halves
     - lanes 0 to 3 and 4 to 7, with lanes 0 and 1 nearest the centre and each lane's two bank macros side by side on the north edge (even lanes) or the south edge (odd lanes), staggered, pins facing the centre and read data facing the middle of the core
   * - middle row
     - the write bus and the raw-bin ring and its valid chain, between the bank macros
   * - east edge
     - bin sum register, rounding and subtraction, output buffer, ``m_clean`` pins

A bank macro is 8.36 x 42 um and a kernel macro 16.72 x 84 um. The 42 um macros on the north and south edges leave 10.2 um of rows between them in the 94.23 um core. Each half holds eight bank macros, 66.9 um of macro width in 119.4 um, four on each edge. No column holds two macros above each other, so every column of rows runs from edge to edge somewhere.

The macros' obstructions cover M1 to M4, so a wire from one half to the other crosses the kernel pair on M6, the only horizontal layer left over it, unless it passes the 8 um of rows above the pair. Such wires gathered at the foot of the pair and left gcell edges there over their derated capacity. The pair therefore stands 2.70 um above the south core edge, with no rows beneath it, and that channel gives the crossing wires M2 and M4. At 2.16 um the repair on the global-route wires once left a gcell edge at the foot of ``u_kernel_0`` a track over, and a full route with 200 rounds kept it. Global routing must end with no gcell edge over its capacity less the 10% adjustment, both after the first route and after the repair on its wires.

The 178 registers within four gates of a stream port are held in strips 6 um wide along the west and east core edges, over the northern 51 um of the core where the stream pins are, so that the port wires stay short. Every switching port has an LVT buffer at its pin, like the port registers, which keeps the rising and falling edges of a port path close together.

The PRACH pins on the west edge and the ``m_clean`` pins on the east edge alternate between M4 and M6 at a 0.384 um pitch, and the ``m_clean`` pins repeat the ``s_prach`` offsets and layers exactly. The 80 PUSCH pins follow the PRACH pins northwards on M4 alone, which carries no straps, at 0.240 um, so that the run ends inside the core's rows. Pins on the north edge alternate between M5 and M7 at a 0.192 um pitch, so that the APB run stays over rows and clear of the bank macro west of the centre. At 0.288 um it reached over that macro, and its wires crowded the one gcell row between the macro and the die edge. Signals and clocks route on M2 to M7.

.. figure:: images/units.png
   :width: 100%

   Placed standard cells of the routed layout, coloured by unit, with the 18 macros in grey and the 23 spare cell groups in red frames. A register or spare cell takes the unit of its instance name, and any other cell takes the unit of most of the registers and macro pins that its output reaches first. The picture is generated by ``make unit-image`` (``scripts/unit_image.py`` over the unit map of ``scripts/unit_map.py``).

Clock tree and power grid
-------------------------

The clock enters at the north centre. The tree builder builds the whole tree over the clock gates, bounded by a skew setting of 40 ps, with clock wires estimated on M5 and a non-default rule on the trunk. Its leaves aim at 45 ps of slew at the registers at SS, against the 37.5 ps that the libraries' pace gives, so that fewer leaf buffers switch with every edge. An aim of 50 ps spread the registers alone over 64 ps at SS, and one of 60 ps over 90 ps. The macros' clock pins (behind their gates) are detached before the tree is built and joined again afterwards. Each macro's gate is then resized to ``ICGx4`` and moved beside the macro. The plan allows 330 ps of insertion and 40 ps of skew against the limits of 380 ps and 60 ps, which cover the macros' clock pins as well as the registers'. The port registers on both short edges sit behind their own gates (design review, row S7), which the gate tuning below keeps at the mean arrival.

The gates of each lane's word, partial-product and product stages are clocked at the registers' mean arrival, so that the multiply stages between them see no skew. Each takes whichever comes nearest the mean on the tree builder's estimate: its own tree level, one of the four levels above it, or one of the two latest early levels through a pad buffer of chosen size. Every other register gate only moves up the tree until what it clocks comes within 10 ps after the mean. A tree buffer that a moved gate leaves driving nothing is removed. Where the tree builder put a single buffer behind a register gate that clocks 40 registers or fewer, the buffer is removed and the gate drives the registers itself, at the smallest size from ``ICGx2`` (up to 8 registers) to ``ICGx5`` (up to 40) at which every register's clock slew stays within 60 ps at SS on the placement estimate. Where no size does, the buffer stays. That buffer clocked its group a level after the other registers and switched with every edge of the gate. Sized by the count alone, an ``ICGx2`` that drove 8 registers gave 63 ps of clock slew at TT, over sign-off's limit of 60 ps. A pad buffer sits on a trunk net and switches with every edge, so a gate takes one only where no tree level comes within 14 ps of its target.

The macros are clocked ahead of the registers (useful skew), with a target of 12 ps before the registers' mean arrival at SS (25 ps until release 1.3). Every macro input must hold for 50 ps after the clock, derated by 10% for the typical-only view, and a read takes 218 ps, so an early macro clock helps hold at the inputs and setup on the read paths. The path into a macro input is a register and a wire, so its setup has the time to spare. In release 1.3 the 25 ps was what the skew limit left, since the registers spanned about 45 ps at SS. On the release 2.0 layers the register tree's mean came about 12 ps earlier against its late end, and with 25 ps the skew with the macros reached 67 ps at SS, so the target is now 12 ps. The macros are tuned once the tree is balanced and restitched, since balancing had moved them again. A macro's gate takes the level and pad nearest the target as above, with the pad near its tree buffer so that the trunk carries little extra wire. The pads load the trunk nets and so move the registers' mean, so up to three more rounds move and size each pad along its line, retune a macro in full where that cannot reach, and finally size the gate between ``ICGx3`` and ``ICGx5`` where a macro is still more than 2 ps off. On the routed layout of release 1.1 the macros come 18.3 to 33.2 ps ahead at SS, so every macro lies within 6.7 ps late and 8.2 ps early of the target, and 14.2 to 25.7 ps ahead at FF, against 0.9 to 40.9 ps and 2 to 27 ps in release 1.0. That is the tolerance of the target.

The scan chains are stitched twice. After the first global placement they are stitched by place, so that placement sees their wires. After the tree is built they are stitched again by clock leaf, leaf after leaf in columns from west to east and each leaf from the flop nearest the last one, so that consecutive flops share a leaf wherever they can. A link between two leaves sees their skew, and its hold then needs padding.

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, a macro grid over every SRAM's M4 supply pins, and M7 straps of 0.544 um at a 10.8 um pitch as the block's supply pins. The chip's M8 straps are assumed 1.6 um wide at a 19.2 um pitch for each rail, and the block is fed where they cross the M7 straps. Static IR drop is judged within 2% a rail, with 1.2 mW for each 256x32 macro and 3.5 mW for each 256x128 macro on top of the Liberty power.

Cells are mapped with LVT first, so that flip-flops and clock buffers are LVT, then RVT. SLVT enters only by timing repair, within 35% of cells.

Spare cells
-----------

From release 1.2 on the base layers carry spare cells, so that a function can change in metal only, as release 1.3 did. They stand in 23 groups of the same content beside the units' logic, so that a change of about three flip-flops and 20 gates in any unit finds its cells within about 30 um.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - inputs
     - serves
   * - ``SDFHx1``
     - 3
     - CLK on the group's gated clock, D, SI and SE tied low
     - new registers
   * - ``ICGx1``
     - 1
     - CLK on ``clk``, ENA and SE tied low
     - the clock of the group's flip-flops, closed until a change opens it
   * - ``NAND2x2``
     - 6
     - low
     - any function, with the inverters
   * - ``NOR2x2``
     - 4
     - high
     - any function, with the inverters
   * - ``INVx2``
     - 5
     - high
     - polarity, short wires
   * - ``INVx4``
     - 1
     - high
     - a long wire or a wide fanout
   * - ``BUFx4``
     - 2
     - low
     - a long wire or a wide fanout
   * - ``AOI22x1``, ``AOI21x1``
     - 2, 1
     - high
     - select and compare terms
   * - ``OAI22x1``, ``OAI21x1``
     - 2, 1
     - high, low
     - select and compare terms
   * - ``XOR2x2``
     - 3
     - low
     - parity, compare and sum bits
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none
     - the tied levels of the group

A group holds 27 gates and three flip-flops behind one clock gate, more gates than a change needs, because a change rarely uses the mix exactly. NAND2, NOR2 and inverters build any function, and each AOI, OAI or XOR cell gives a term that would otherwise take two to four of them, which keeps the delay of a change down. The two-input gates and inverters are x2, so that they drive a few loads over 30 um of wire, and ``INVx4`` and ``BUFx4`` drive a longer wire or a new enable of wide fanout. Every spare is LVT, like the logic that synthesis maps first, so that a spare times like the gate that it stands in for, and ``SDFHx1`` is the size of most of the design's registers.

Every input but a flip-flop's clock is tied to the group's own ``TIELO`` or ``TIEHI`` cell, at the level at which the gate leaks least in the TT Liberty. ``NAND2x2`` leaks 756 pW with both inputs low against 1,951 pW with both high, and ``NOR2x2`` 573 pW with both high. The outputs are left open. The gates, the tie cells and the tie nets are ``dont_touch``, so that no repair sizes, buffers or removes them. The flip-flops and the clock gate are left free for the tree builder, which stops on a ``dont_touch`` flip-flop (ODB-0370). Once the tree is built, the gate is set back to ``ICGx1`` LVT if a step has sized it and made ``dont_touch``, because the repairs otherwise sized the gates on their constant nets up to ``ICGx2`` SLVT.

Clock and scan
~~~~~~~~~~~~~~

Each group's three flip-flops take their clock from the group's own integrated clock gate ``spare_<unit>_<n>_clockgate``, whose GCLK drives the net ``spare_<unit>_<n>_clock`` to the three CLK pins. The gate's CLK is on ``clk`` before the tree is built, so the tree builder gives the gate a leaf of the tree. A metal change cannot add clock buffers, so a flip-flop left unclocked could never reach the tree's latency. On the release 1.2 layers the 69 spare clock pins were leaves of the tree themselves. They cost three leaf buffers that clocked spare flops alone, and against a trial layout with their clocks tied low they took 0.43 mW of the workload's power and 7.5 um2 more of tree buffers (run record Release 1.2). With the gate, a group keeps a clock from the tree ready for a change, while its free flip-flops take no clock edge.

ENA and SE of the gate are both on the group's low tie net ``spare_<unit>_<n>_low`` (driven by ``spare_<unit>_<n>_tielow``), so the gate stays closed in both modes. SE is tied rather than joined to ``scan_en``, because the free flip-flops are off the chains and have nothing to shift. A change that uses one of the group's flip-flops opens the gate by moving one connection, ENA from the low tie net to the group's high tie net ``spare_<unit>_<n>_high`` (driven by ``spare_<unit>_<n>_tiehigh``). SE stays on the low tie, and the gate's CLK and GCLK stay as they are, so the tree is not touched. The other flip-flops of an opened group keep D, SI and SE tied low, and they are clocked from then on like the used one.

D, SI and SE of a free flip-flop are tied low, and the flip-flop stays off the 16 scan chains. The scan trace of ``make scan-sim``, the scan description among the views and the floorplan check accept a spare flip-flop off the chains only while its SI and SE are tied low, and the scan description lists it.

When a change uses a spare flip-flop, it opens the group's clock gate and joins the chain of a nearby flop F:

#. SE moves from the tie to the nearest scan enable buffer's net (``scan_enable_<level>_<index>``).
#. SI takes the QN of F, and the flop that followed F takes the spare's QN on its SI.
#. D takes the function's net. The function reads QN, since ``SDFH`` has no Q, so the change inverts at D or at the loads.
#. ENA of the group's clock gate moves from the low tie to the high tie, once for the group.

The chain then grows by one flop, well within the 5% balance of the chains, and its polarity from end to end flips. ``make views`` writes the scan description again, from which the tester takes the new polarity, and ``make scan-sim`` shifts through the changed chain. The gated clock net clocks the group's flip-flops alone, so the links into and out of a used spare always cross from a leaf of the tree to the gated net, through the gate's delay. A metal change cannot add hold padding, so the hold of those links in ``shift`` at FF must be checked before the change is taken.

Places
~~~~~~

The groups are added by ``flow/leakage_canceller/spares.tcl``, run from placement after the timing-driven incremental global placement and before the port buffers and the repair, so that the legalizer and the repairs treat them like any cell. The script finds each unit's placed cells by the instance-name prefixes of the unit map, and takes the units in the order of the table. Each unit's groups go to the median place of its cells that no earlier group reaches within 30 um, or of all its cells where fewer than a tenth are left. A lane's cells are first split in two by place, one group to each half, since a lane spans up to 90 um. A group is packed into a block 4.5 um wide, kept 1.5 um clear of the macros and out of the port register strips, and the legalizer then spreads it among its neighbours. The buffer writer, the kernel table and the clock and reset logic have no group of their own. Their cells lie among the other units' groups and take their changes from the nearest one.

.. list-table::
   :header-rows: 1

   * - unit
     - instance prefixes
     - groups
     - centres (x, y in um)
   * - projection lane 0
     - ``g_lane[0].``
     - 2
     - 70.9, 51.3; 65.8, 75.2
   * - projection lane 1
     - ``g_lane[1].``
     - 2
     - 82.7, 15.1; 95.9, 26.6
   * - projection lane 2
     - ``g_lane[2].``
     - 2
     - 22.6, 46.3; 37.6, 45.8
   * - projection lane 3
     - ``g_lane[3].``
     - 2
     - 35.5, 6.5; 47.1, 12.2
   * - projection lane 4
     - ``g_lane[4].``
     - 2
     - 156.7, 40.0; 174.5, 50.4
   * - projection lane 5
     - ``g_lane[5].``
     - 2
     - 176.0, 87.4; 183.7, 85.0
   * - projection lane 6
     - ``g_lane[6].``
     - 2
     - 202.4, 28.2; 215.8, 53.3
   * - projection lane 7
     - ``g_lane[7].``
     - 2
     - 216.1, 93.5; 226.8, 88.1
   * - adder tree
     - ``u_adder_tree.``
     - 1
     - 188.2, 45.4
   * - align and subtract
     - ``u_align_subtract.``
     - 1
     - 134.1, 90.0
   * - output buffer
     - ``u_output_buffer.``
     - 1
     - 236.1, 20.1
   * - occasion control
     - ``u_occasion_control.``
     - 1
     - 152.1, 16.8
   * - control registers and APB bridge
     - ``u_control_registers.``, ``u_apb_bridge.``
     - 1
     - 116.1, 90.6
   * - re-modulator
     - ``u_pusch_remodulator.``
     - 1
     - 15.0, 83.0
   * - PRACH input
     - ``u_prach_input.``
     - 1
     - 10.4, 47.1

On the release 1.2 layout with the spares, as ``make views`` built it, the 736 spare cells take 104.0 um2 by LEF, 1.66% of the 6,258.6 um2 of standard cells of release 1.1 and 1.63% of the 6,366.9 um2 of this layout. 99.2% of the 41,489 logic cells lie within 30 um of a group's centre, 95% within 22.3 um, and the farthest 34.4 um away. On the release 2.0 layout the 759 spare cells, the 23 clock gates among them, take 110.0 um2 (1.72% of its 6,408.4 um2), and 99.3% of the 41,685 logic cells lie within 30 um of a group's centre, 95% within 23.3 um, and the farthest 34.1 um away. The spare list among the views gives every spare with its cell, place, group and unit, and ``make views`` prints these figures as it writes the list.

Every spare must keep its inputs tied and its outputs unread until a change uses it, and every group's clock gate must stay closed until a change uses one of the group's flip-flops. ``make check-spares`` reads the netlist of the views and the change's patch table, if there is one, and fails where a free spare input is not driven by a tie cell of a spare group, a free spare output is read by a cell or a port, a spare tie drives anything but spares, or a spare of the table still has an input on its tie or an output that nothing reads. For the clock gates it fails where a group has no gate or more than one, a gate's CLK does not come from ``clk`` through the tree's buffers and inverters, its SE is not on the group's low tie, or its GCLK reaches anything but the group's flip-flops. It also fails where a spare flip-flop's clock does not come from its own group's gate, where the gate of a group whose flip-flops are all free has ENA anywhere but on the low tie (an open gate listed as free), and where the gate of a used flip-flop's group still has ENA off the high tie. The sign-off's structure check raises no constant output, unread input or undriven net on the spares, so its configuration lists none of them.

Release 1.3 used 34 of the spares of the release 1.2 layers: 31 gates and 3 flip-flops, most from the groups ``control_0`` and ``subtract_0`` beside the register file (run record Release 1.3). Those layers had no clock gates in the groups, and the three flip-flops shared one clock leaf with the flops beside them and sat in one run on scan chain 7. The spare list marks each spare used or free and each clock gate closed or open, and lists for every group its gate, the gated net, the flip-flops on it, both ties and the ENA move that opens it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - latency
     - 15 cycles
     - 14 register stages from the port register to ``m_clean``, plus the transfer edge, which leaves 2 spare cycles against the limit of 17 for timing fixes
   * - output buffer
     - 8 entries and the output register
     - a bin is transferred 15 cycles after its acceptance and bins come at least 2 cycles apart, so while no bin waits for ``m_clean_tready`` at most 8 bins are in flight after an edge, and at most 7 after an edge that accepted none. An acceptance at X needs at most 7 in flight after X - 3 when a bin was accepted at X - 2, which leaves X - 3 without one, and at most 8 otherwise (section Stream ports), so the credits never throttle the input then. The credits let at most 9 bins be in flight, which the 8 entries and the output register hold. At ``LANES`` = 4 (a bin every 4 cycles, 17 cycles of latency) at most 5 are in flight while no bin waits
   * - readiness window
     - 64 cycles
     - the RE leaves the re-modulator 5 cycles after acceptance, the write bus takes 2 more and the ready flag 2 more, so a set is ready within 9 cycles of its TLAST and 64 leaves room for changes
   * - claim after a release
     - 300 cycles
     - release 16 cycles after the occasion start, 256 cycles of clearing and a few cycles of hand-over (275 measured)
   * - sets after a core reset
     - free and cleared 260 cycles after ``rst_n`` rises
     - the core leaves reset at the second ``clk`` edge, the clear engines count through the 256 addresses up to edge 257, and the done flag and the set's state take three more edges
   * - ``rst_n`` minimum
     - 64 ``clk`` cycles (43.4 ns at 678 ps, 37.2 ns at 581 ps)
     - the bridge takes the core reset through two ``pclk`` flip-flops, so it can still start an access at the third ``pclk`` edge after ``rst_n`` falls (30 ns). The core must not execute that access after its reset, so the request toggle must reach the core's synchronizer, within its crossing bound of one ``clk`` period, before the first ``clk`` edge that samples ``rst_n`` high. The core then loads its acknowledge from the request on leaving reset, and the bridge fails the access. That needs ``rst_n`` low for more than 30 ns plus one ``clk`` period (30.7 ns at 678 ps, 30.6 ns at 581 ps), and 64 cycles leave 12.7 ns and 6.6 ns. A reset of that length also lasts over one ``pclk`` period, so the bridge always sees it
   * - APB access
     - 6 ``pclk`` cycles from the setup phase to ``pready``
     - the setup phase, the access phase's first cycle, which ends with the request toggle, two cycles of the bridge's synchronizer for the acknowledge, one for the ``pready`` register and the cycle with ``pready`` high. The core's synchronizer takes the request within two ``clk`` periods, counting its crossing bound of one period, and the core acknowledges 3 edges later, or at most 11 for a ``KERNEL_CMD`` write that waits for its slot (9 at ``LANES`` = 8). With the acknowledge's own crossing bound that is at most 14 ``clk`` periods (9.5 ns at 678 ps, 8.1 ns at 581 ps), within the first ``pclk`` cycle after the request
   * - ``presetn`` minimum
     - 4 ``pclk`` cycles (40 ns)
     - the core sees the bridge reset within 3 ``clk`` cycles, and the APB master needs its own reset cycles
   * - macro clock energy
     - 1.345 pJ an edge
     - 3.97 mW a macro at 1474.56 MHz if free-running, so every macro's clock is gated by its access
