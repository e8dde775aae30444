Release notes
=============

Release 3.1
-----------

Release 3.1 lays out both speed grades again, ``leakage_canceller`` at 1474.56 MHz (678 ps) and ``leakage_canceller_1720`` at 1720.32 MHz (581 ps), from an RTL whose PRACH input keeps to its cadence while ``m_clean_tready`` is high, and from ``shift`` constraints that time every register. The registers, the port budgets, the latency of 15 cycles and the throughput of 2 cycles a bin are those of release 3.0, and both grades keep the outline, pins and pin order of release 1.2. The run record Release 3.1 holds the figures.

What changed
~~~~~~~~~~~~

* ``s_prach_tready`` is low, while ``m_clean_tready`` is high and no bin waits in the output buffer, only in the cycle after an accepted bin (interface specification, section Backpressure). In release 3.0 it also fell for one cycle after a gap in the PRACH source that ended on the other phase of the cadence, at ``LANES`` = 8. No bin was lost or changed then, and none can be now: the output buffer registers a second credit, and a property proof shows that at most 9 bins are in flight (test plan, section Output buffer credit).
* The interface specification gives the figures that a user of the ports needs: the reset exit of ``s_prach_tready``, how long it can stay low after a stall and during a kernel command, when a first PUSCH beat is accepted, when both sets are free after a core reset, the ``clk`` edge at which each register changes, when ``BASE`` is copied, the length of an APB access and when the bridge sees a core reset. The ``rst_n`` minimum of 64 ``clk`` cycles holds at both grades (43.4 ns and 37.2 ns), with its derivation in the specification.
* The ``shift`` SDC leaves ``scan_en`` free with a budget of 0 to 4 ns, where it held it at 1. OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, so with the old view your own shift analysis left every gated register untimed. Shift and capture cycles are now both timed, and hold in ``shift`` is met at SS, TT and FF at both grades. Take the new ``shift`` SDC view.
* The testbench holds a throttle run, which takes the place of the second seed of the occasions run.
* The clock tree stage takes out a tree buffer whose one load is the leaf buffer of late registers. It took out 3 at the 1720.32 MHz grade, whose skew with the macros is 57.0 ps at SS, and 2 at the 1474.56 MHz grade.

Which views to replace
~~~~~~~~~~~~~~~~~~~~~~

Replace every view of the layout at both grades. The pin order files are the same, and each LEF has the same 303 pins and size as in release 3.0, so only its obstructions differ (integration notes, section Placement). The scan chains are stitched anew, so take every bit's polarity from the new scan description.

The 1474.56 MHz grade's views:

.. list-table::
   :header-rows: 1

   * - view
     - release 3.0 (sha256)
     - release 3.1 (sha256)
   * - ``leakage_canceller.def``
     - 5d8ad515f319014d
     - ef098c297bfda013
   * - ``leakage_canceller.gds``
     - 25b9ab63b1708104
     - 7511f1d70b0144ad
   * - ``leakage_canceller.lef``
     - 6011fa333f747ff5
     - 698e5869ac226461
   * - ``leakage_canceller.pins``
     - c0e4f0d8ea26f735
     - c0e4f0d8ea26f735 (equal)
   * - ``leakage_canceller.scan``
     - 8feb6641260284cd
     - 96fa44e17cdf0292
   * - ``leakage_canceller.spares``
     - a289f9bcddd05058
     - 18014fa56751a0b7
   * - ``leakage_canceller.v``
     - 36e020f78c5cc865
     - 6684e2d5284e670b
   * - ``leakage_canceller_FF.lib``
     - a110dd646ff18f7b
     - 4d6c19ec853c9cbf
   * - ``leakage_canceller_FF.spef``
     - 0ce97050e9aefc39
     - a43553ff10a3e050
   * - ``leakage_canceller_SS.lib``
     - 19e6e83bf9590012
     - 27acbfc80490d9f4
   * - ``leakage_canceller_SS.spef``
     - 577b2c22faf1af77
     - 196f8c402bd3b49f
   * - ``leakage_canceller_TT.lib``
     - 9dcd4334ffbbb3a7
     - b1196b1a96514896
   * - ``leakage_canceller_TT.spef``
     - f547d37599f62d9f
     - 98263df457a8a0a5
   * - ``leakage_canceller_func.sdc``
     - 16900bfc09071f51
     - 6e3b40c19f9690b0
   * - ``leakage_canceller_shift.sdc``
     - 5eba5829779058e4
     - f2e01f2f5a6018e9

The 1720.32 MHz grade's views:

.. list-table::
   :header-rows: 1

   * - view
     - release 3.0 (sha256)
     - release 3.1 (sha256)
   * - ``leakage_canceller_1720.def``
     - 6e45fb46a75bffa9
     - 543caf5568ebc3ea
   * - ``leakage_canceller_1720.gds``
     - 347bf718fc2d08f5
     - 9885fb239bcfef41
   * - ``leakage_canceller_1720.lef``
     - 91874d81ec067b87
     - 0759eac877522ba9
   * - ``leakage_canceller_1720.pins``
     - e9e42981f4db78c6
     - e9e42981f4db78c6 (equal)
   * - ``leakage_canceller_1720.scan``
     - 701158174c36766c
     - c9230e669ccddec7
   * - ``leakage_canceller_1720.spares``
     - 4be212d0a36a07f2
     - 6207468309e00be9
   * - ``leakage_canceller_1720.v``
     - 3b5e0ac8c208af93
     - cbc038d6538538f6
   * - ``leakage_canceller_1720_FF.lib``
     - 17f703f76abfb3df
     - feb86f3e735ae44b
   * - ``leakage_canceller_1720_FF.spef``
     - 466fdc45159508ef
     - fb8dd18059ead44a
   * - ``leakage_canceller_1720_SS.lib``
     - baa243049dade0fd
     - 0fb74a0946c5e146
   * - ``leakage_canceller_1720_SS.spef``
     - 0a96dd0d33db42b3
     - b1d4f9dcd1f6cf88
   * - ``leakage_canceller_1720_TT.lib``
     - c367ccfeba9ebf30
     - 6162cbb503b9f5f9
   * - ``leakage_canceller_1720_TT.spef``
     - bc5f5222badfd68a
     - 29685e5644eee18a
   * - ``leakage_canceller_1720_func.sdc``
     - 67ee77834d197ae7
     - b175e580724a2252
   * - ``leakage_canceller_1720_shift.sdc``
     - 9276dce43bbc2115
     - 8dd43c8e25e40a18

Figures and open items
~~~~~~~~~~~~~~~~~~~~~~

====================================== ====================== ====================== ======================
Figure (sign-off unless named)         1720.32 MHz            1474.56 MHz            1474.56 MHz, 3.0
====================================== ====================== ====================== ======================
setup at SS                            +14.8 ps               +24.6 ps               +20.9 ps
highest clock that the layout closes   566.2 ps (1766 MHz)    653.4 ps (1530 MHz)    657.1 ps (1522 MHz)
hold at FF, both modes                 +4.6 ps                +4.8 ps                +4.9 ps
hold in ``shift`` at SS, TT            +17.3, +10.3 ps        +21.6, +11.0 ps        not listed
skew with the macros, SS (check-clock) 57.0 ps                54.1 ps                53.5 ps
IR drop                                0.83%                  0.91%                  0.92%
SLVT share                             20.5%                  12.0%                  12.6%
placed cells                           47,304                 42,818                 43,163
standard cells on the workload, TT     5.56 mW                4.95 mW                4.89 mW
clock network                          2.42 mW                2.13 mW                2.009 mW
leakage                                2.48 mW                2.42 mW                2.42 mW
all, macros included (estimate)        46.35 mW               41.33 mW               41.27 mW
====================================== ====================== ====================== ======================

Both grades meet every target, and nothing stands open in signoff/pending. The weaknesses of release 3.0 that the RTL keeps are unchanged. The release run of commit 22e430f gave SIGNOFF PASS at both grades (30 passed each, the record among them), and its views equal those in the tables above.

Release 3.0
-----------

Release 3.0 adds a second speed grade, ``leakage_canceller_1720``, which runs ``clk`` at 1720.32 MHz (581 ps) at SS, beside the 1474.56 MHz grade ``leakage_canceller``. Both come from one RTL, testbench and reference model, and both keep the outline, pins and pin order of release 1.2, so either grade fills the same place in the array (integration notes, section Speed grades). The function, the registers, the port budgets, the latency of 15 cycles and the throughput of 2 cycles a bin are those of release 2.0. The run records Speed grade first placement and Release 3.0 hold the figures.

What changed
~~~~~~~~~~~~

* The constraints take the core period from a file of each level, and no mode file holds a period as a number (design review, row G5).
* The PUSCH handshake inputs and ``m_clean_tready`` end at registers (row G1). The re-modulator decodes each beat from its port registers, so a PUSCH first beat is accepted five cycles after a TLAST at the earliest, against four, and ``s_pusch_tready`` keeps one term of TVALID and TLAST. ``m_clean_tready`` reaches one register and the select in front of the output register.
* Each lane holds its own copies of the bin's base, read set, cancel flag and tap valid bit, and its own entries of the kernel word (row G3). The kernel table no longer registers the word.
* The clock tree stage takes a late register off a tree buffer that clocks it alone.
* Every layer of the 1474.56 MHz grade is new, from the changed RTL. Its clock network takes 2.009 mW, under the target of below 2.19 mW that release 2.0 missed, and its standard cells 4.89 mW.
* Two property proofs join the clearing-write proof: the stage gates of the lanes and the re-modulator, which catches the surviving mutant, and the raw-bin ring, which shows that no slot is written while it holds an unread bin and that at most six bins wait in it at ``LANES`` = 8 (four at ``LANES`` = 4).

Which views to replace
~~~~~~~~~~~~~~~~~~~~~~

For the 1474.56 MHz grade, replace every view of the layout. The pin order is the same file, and the LEF's 303 pins and its size are those of release 2.0, so only its obstructions differ. The scan chains are stitched anew, so take every bit's polarity from the new scan description.

.. list-table::
   :header-rows: 1

   * - view
     - release 2.0 (sha256)
     - release 3.0 (sha256)
   * - ``leakage_canceller.def``
     - 1fe56b26a199f95f
     - 5d8ad515f319014d
   * - ``leakage_canceller.gds``
     - f7796b6354195123
     - 25b9ab63b1708104
   * - ``leakage_canceller.lef``
     - 1c807451137d4861
     - 6011fa333f747ff5
   * - ``leakage_canceller.pins``
     - c0e4f0d8ea26f735
     - c0e4f0d8ea26f735 (equal)
   * - ``leakage_canceller.scan``
     - 1474b1085cd5af0e
     - 8feb6641260284cd
   * - ``leakage_canceller.spares``
     - 5542a66d3bb8ace6
     - a289f9bcddd05058
   * - ``leakage_canceller.v``
     - c6bb082965441981
     - 36e020f78c5cc865
   * - ``leakage_canceller_FF.lib``
     - 7ae7dac3f3eb6be4
     - a110dd646ff18f7b
   * - ``leakage_canceller_FF.spef``
     - b092073d6a5c1f0c
     - 0ce97050e9aefc39
   * - ``leakage_canceller_SS.lib``
     - 5d6548842e4aa2a5
     - 19e6e83bf9590012
   * - ``leakage_canceller_SS.spef``
     - 42acce2fc39e3bfd
     - 577b2c22faf1af77
   * - ``leakage_canceller_TT.lib``
     - ef3dd17cdc5d36d6
     - 9dcd4334ffbbb3a7
   * - ``leakage_canceller_TT.spef``
     - 6b6b87806aa37f90
     - f547d37599f62d9f
   * - ``leakage_canceller_func.sdc``
     - 2307031023a5392d
     - 16900bfc09071f51
   * - ``leakage_canceller_shift.sdc``
     - c4f9140ff3616df4
     - 5eba5829779058e4

The 1720.32 MHz grade is new. Its views carry the grade's name, and the cell in them is ``leakage_canceller``. Its pin order lists the same pins at the same offsets and layers as the other grade's, and differs only in the name in its title line.

.. list-table::
   :header-rows: 1

   * - view
     - release 3.0 (sha256)
   * - ``leakage_canceller_1720.def``
     - 6e45fb46a75bffa9
   * - ``leakage_canceller_1720.gds``
     - 347bf718fc2d08f5
   * - ``leakage_canceller_1720.lef``
     - 91874d81ec067b87
   * - ``leakage_canceller_1720.pins``
     - e9e42981f4db78c6
   * - ``leakage_canceller_1720.scan``
     - 701158174c36766c
   * - ``leakage_canceller_1720.spares``
     - 4be212d0a36a07f2
   * - ``leakage_canceller_1720.v``
     - 3b5e0ac8c208af93
   * - ``leakage_canceller_1720_FF.lib``
     - 17f703f76abfb3df
   * - ``leakage_canceller_1720_FF.spef``
     - 466fdc45159508ef
   * - ``leakage_canceller_1720_SS.lib``
     - baa243049dade0fd
   * - ``leakage_canceller_1720_SS.spef``
     - 0a96dd0d33db42b3
   * - ``leakage_canceller_1720_TT.lib``
     - c367ccfeba9ebf30
   * - ``leakage_canceller_1720_TT.spef``
     - bc5f5222badfd68a
   * - ``leakage_canceller_1720_func.sdc``
     - 67ee77834d197ae7
   * - ``leakage_canceller_1720_shift.sdc``
     - 9276dce43bbc2115

Figures and open items
~~~~~~~~~~~~~~~~~~~~~~

====================================== ====================== ====================== ======================
Figure (sign-off unless named)         1720.32 MHz            1474.56 MHz            1474.56 MHz, 2.0
====================================== ====================== ====================== ======================
setup at SS                            +19.4 ps               +20.9 ps               +23.5 ps
highest clock that the layout closes   561.7 ps (1780 MHz)    657.1 ps (1522 MHz)    654.5 ps
hold at FF                             +4.9 ps                +4.9 ps                +4.7 ps
skew with the macros, SS (check-clock) 48.5 ps                53.5 ps                51.7 ps
IR drop                                1.18%                  0.92%                  0.74%
SLVT share                             25.5%                  12.6%                  13.6%
placed cells                           47,226                 43,163                 42,444
standard cells on the workload, TT     5.71 mW                4.89 mW                5.03 mW
clock network                          2.55 mW                2.009 mW               2.195 mW
leakage                                2.51 mW                2.42 mW                2.42 mW
all, macros included (estimate)        46.51 mW               41.27 mW               41.40 mW
====================================== ====================== ====================== ======================

The 1474.56 MHz grade meets every target. At the 1720.32 MHz grade one run of the locked testbench, ``test=apb``, fails at 581 ps on two lines of its own clearing-write sweep, which needs ERROR events after the APB write has ended. ``pclk`` stays at 10 ns, so at 581 ps the write lasts 14/12 as many ``clk`` cycles and the sweep of 10 to 150 cycles ends within it. Every outcome that the run checks is right, the same RTL passes it at 678 ps, and the clearing-write rule is proved at any clock ratio. The run, and coverage and mutants at that level, stand in signoff/pending, so that grade is not signed off. The weaknesses of release 2.0 that the RTL keeps are unchanged. The release run of commit d8c9868 gave SIGNOFF PASS at the 1474.56 MHz level (30 passed) and SIGNOFF FAIL at the 1720.32 MHz level on those four items alone (26 passed), whose release bars let nothing stand open.

Release 2.0
-----------

Release 2.0 builds new base layers from the RTL of release 1.3, whose ``ERROR`` bits ``PUSCH_LATE`` and ``SET_UNREAD`` are now part of ``rtl/``, ``tb/`` and ``model/``. The function, the ports, the registers, the latency of 15 cycles and the throughput of 2 cycles a bin are those of release 1.3. The outline, the pins and the pin order are those of releases 1.2 and 1.3, so the arrayed instances and the floorplan around them stay as they are. The run record Release 2.0 holds the figures and the attempts at the power.

What changed
~~~~~~~~~~~~

* Every layer is new: synthesis, placement, the clock tree, scan stitching, spare groups and routing come from the flow run on the folded RTL.
* The flip-flops of each spare group sit behind a clock gate of the group, held off by the group's low tie. A metal-only change opens it by moving the gate's ENA to the group's high tie, and the spare list names each gate, its ties and that move (integration notes, section Metal-only changes).
* The port registers of the PRACH input, the PUSCH input and the cleaned output sit behind gates of their own, the raw bin waits in a ring of eight slots, and the valid chains are clocked only while they hold a bin (design review, rows S7 and S8). The clock tree aims at 45 ps of slew at its leaves, and the macros are clocked 12 ps ahead of the registers' mean instead of 25 ps.
* Standard-cell power on the workload falls from 5.97 mW to 5.03 mW, and the clock network from 2.62 mW to 2.195 mW, which still misses its target of below 2.19 mW.
* Sign-off's equiv check passes against the flow's own synthesis, so the tool row of release 1.3 is gone.

Which views to replace
~~~~~~~~~~~~~~~~~~~~~~

Replace every view of the layout: the GDS, DEF, netlist, LEF, the three Liberty models, the three SPEF files, both SDC views, the scan description and the spare list. The pin order is the same file, and the LEF's 303 pins and its size are the same as in release 1.3, so only its obstructions differ. The scan chains are stitched anew, so take every bit's polarity from the new scan description.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 (sha256)
     - release 2.0 (sha256)
   * - ``leakage_canceller.def``
     - e3d25ec8fecc491e
     - 1fe56b26a199f95f
   * - ``leakage_canceller.gds``
     - e1ffea11c67badac
     - f7796b6354195123
   * - ``leakage_canceller.lef``
     - 4b693a253186557b
     - 1c807451137d4861
   * - ``leakage_canceller.pins``
     - c0e4f0d8ea26f735
     - c0e4f0d8ea26f735 (equal)
   * - ``leakage_canceller.scan``
     - f95064dab537e02f
     - 1474b1085cd5af0e
   * - ``leakage_canceller.spares``
     - c0cda8776963a9ca
     - 5542a66d3bb8ace6
   * - ``leakage_canceller.v``
     - 0dc69a3dc6c848bc
     - c6bb082965441981
   * - ``leakage_canceller_FF.lib``
     - d063e38f6b847c61
     - 7ae7dac3f3eb6be4
   * - ``leakage_canceller_FF.spef``
     - f8626cf839ca46a0
     - b092073d6a5c1f0c
   * - ``leakage_canceller_SS.lib``
     - 149e3f57b427debd
     - 5d6548842e4aa2a5
   * - ``leakage_canceller_SS.spef``
     - dd6ea18e4dd12797
     - 42acce2fc39e3bfd
   * - ``leakage_canceller_TT.lib``
     - e9557c7a480ad883
     - ef3dd17cdc5d36d6
   * - ``leakage_canceller_TT.spef``
     - c0b093772b35e086
     - 6b6b87806aa37f90
   * - ``leakage_canceller_func.sdc``
     - d2b74f54c596f6ce
     - 2307031023a5392d
   * - ``leakage_canceller_shift.sdc``
     - f67ea962f7ed515f
     - c4f9140ff3616df4

Figures and open items
~~~~~~~~~~~~~~~~~~~~~~

On the release layout sign-off reads setup +23.5 ps at SS, hold +4.7 ps at FF, 0.74% of IR drop and 41.40 mW on the workload, and the clock check reads 51.7 ps of skew with the macros at SS. The clock network power of 2.195 mW is the one target missed, and it stays on the pending list with its attempts. The weaknesses of release 1.3 that the RTL keeps are unchanged: a lag of two occasions that holds steady shows in no bit, and one mutant of the re-modulator survives.

Release 1.3
-----------

Release 1.3 adds two bits to ``ERROR`` in metal only, on the base layers of release 1.2: ``PUSCH_LATE`` (bit 1), set when a PUSCH occasion is accepted and dropped as late, and ``SET_UNREAD`` (bit 2), set when an occasion start frees a ready set that was never read. Both follow the rules of ``BIN_RANGE``. The occasion tag is 2 bits wide, so a PUSCH source that drifted outside one occasion was used for the wrong occasion and nothing showed it. The bits show such a drift to software while it happens, though not a lag that holds steady (interface specification, section Occasion sequencing; design review table, row S6). No port, other register, latency or throughput changed. The run record Release 1.3 holds the figures, the way the patch was found and the verdict lines.

What changed
~~~~~~~~~~~~

* 31 spare gates and 3 spare flip-flops are wired in metal, and two OAI22 gates of the read path take new nets on two inputs. No cell was added, removed, resized or moved, filler included, and 67 nets were rerouted.
* The three flip-flops join scan chain 7, which grows from 423 to 426 flops and flips its polarity.
* The spare list marks each spare used or free.

Which views to replace
~~~~~~~~~~~~~~~~~~~~~~

Replace the GDS, DEF, netlist, LEF, the three Liberty models, the three SPEF files, both SDC views, the scan description and the spare list. The pin order is the same file. The LEF differs only in its routing obstructions, and the SDC views only in the register that each port budget names as its reference pin, since the writer picks one among equals. The pins and the outline did not move. These checksums replace those of the first build of release 1.3 (commit 77124b4), whose patch table differed. Of its views, only the pin order and the scan description stay the same.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 (sha256)
     - release 1.3 (sha256)
   * - ``leakage_canceller.def``
     - 0d16cdff67838cd5
     - e3d25ec8fecc491e
   * - ``leakage_canceller.gds``
     - d0db4e8044436e42
     - e1ffea11c67badac
   * - ``leakage_canceller.lef``
     - 14c0b884fe00afb9
     - 4b693a253186557b
   * - ``leakage_canceller.pins``
     - c0e4f0d8ea26f735
     - c0e4f0d8ea26f735 (equal)
   * - ``leakage_canceller.scan``
     - 9614475a7b7b494a
     - f95064dab537e02f
   * - ``leakage_canceller.spares``
     - 01be12693cbe34e4
     - c0cda8776963a9ca
   * - ``leakage_canceller.v``
     - 1297a2c0521956a7
     - 0dc69a3dc6c848bc
   * - ``leakage_canceller_FF.lib``
     - e6a5070ec9878051
     - d063e38f6b847c61
   * - ``leakage_canceller_FF.spef``
     - fa97c372d4b49094
     - f8626cf839ca46a0
   * - ``leakage_canceller_SS.lib``
     - b02b79ffcea8e397
     - 149e3f57b427debd
   * - ``leakage_canceller_SS.spef``
     - 2ffe227427a8e96c
     - dd6ea18e4dd12797
   * - ``leakage_canceller_TT.lib``
     - af5b42321ff41bfb
     - e9557c7a480ad883
   * - ``leakage_canceller_TT.spef``
     - cedfd0c209921198
     - c0b093772b35e086
   * - ``leakage_canceller_func.sdc``
     - 5fb73e189e9f9f61
     - d2b74f54c596f6ce
   * - ``leakage_canceller_shift.sdc``
     - 2d4ea650ae27c9a7
     - f67ea962f7ed515f

Figures
~~~~~~~

The figures come from the release run of commit df277f1 (run record Release 1.3) and from the project's checks on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.3
     - release 1.2
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0 (67 nets rerouted)
     - (no frozen start)
   * - setup, ``func``, SS
     - 678 ps; not below +12.6 ps
     - +22.1 ps; worst new path +47.0 ps
     - +21.2 ps
   * - hold at FF, both modes
     - 0; not below +3 ps
     - +3.9 ps; the new scan links +27.2 ps or more
     - +3.9 ps
   * - ``shift`` setup at SS
     - 10 ns
     - +596 ps
     - +596 ps
   * - timing models against flat timing
     - 3% or 5 ps an arc
     - worst 0.47 ps (SS), 0.39 ps (TT), 0.34 ps (FF)
     - 0.47, 0.39, 0.34 ps
   * - standard-cell area
     - 6,258.6 um2 plus the spares
     - 6,366.9 um2, of it 104.0 um2 spare cells
     - 6,366.9 um2
   * - standard-cell power on the workload
     - 5.2 mW
     - 5.97 mW (missed), 0.006 mW of it for the used spares
     - 5.97 mW (missed)
   * - clock network power
     - below 2.19 mW
     - 2.62 mW (missed)
     - 2.62 mW (missed)
   * - clock insertion and skew, sign-off, SS
     - 380 ps, 60 ps
     - 249 ps, 31.2 ps
     - 249 ps, 30.4 ps
   * - skew with the macros, SS
     - 60 ps
     - 48.8 ps
     - 48.1 ps
   * - port registers from the mean arrival
     - 30 ps
     - 12.6 ps
     - 12.6 ps
   * - static IR drop, worst rail
     - 2%
     - 0.76% (estimate)
     - 0.76% (estimate)
   * - placed cells
     - 94,000
     - 42,225
     - 42,225

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's equiv check leaves the next states of lane 4's coefficient-I products undecided (57 registers, 28 at patience 48). Synthesis of the changed RTL, built like the operator choices of release 1.2, follows 127 of its 131 operators but gives these four new keys and another form than the base keeps, and three further attempts left them open (run record Release 1.3, section Equivalence). The project's netlist proof proves the final netlist equal to the changed RTL, and sign-off's rtl check passes, so the release stands on them for this item, which is listed as a tool row. The release is therefore not signed off by the release bars.
* The bits show a drift into a lag of two occasions, but not a lag that holds steady, nor a source that comes back already two behind (interface specification, section Occasion sequencing). Those two cases are worked out from the sequencing rules and were seen once in a trial outside the testbench.
* The testbench cannot see the cycle of a clearing write in which an event is kept, because the interface leaves the delay from an event to ``ERROR`` open and the bench may not look inside the block. A property proof of the control register unit covers that rule for all three bits (test plan).
* The bench change alters two lines of the release 1.2 bench beyond added checks: a schedule guard and the model's ``BIN_RANGE`` clear (test plan).
* The patch generator finds changed register inputs outside the register file and the occasion control by simulation only. The proof of the whole netlist covers that.
* 16 of the 31 spare gates are inverters, taken for the polarity of register outputs, so eight groups gave cells, and fewer inverters are left near the register file for a later change.
* The weaknesses of release 1.2 below still hold, but for the 2-bit tag, which the new bits now partly show.

Release 1.2
-----------

Release 1.2 brings the timing models within their limit at every arc and puts spare cells into the base layers for the metal-only changes of release 1.3. The RTL and the testbench did not change. Its figures come from the release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 1c9ca8e with build/ linked to an empty folder, which gave SIGNOFF PASS with the release bars. The run record Release 1.2 holds the verdict lines and the before and after table.

What changed
~~~~~~~~~~~~

* The timing models are written with each gate input timed alone, as OpenSTA times the chip flat. The place-and-route tool's timer, which writes them, had sped up gates whose inputs switch together from one source, which made the SS models of ``s_prach_tvalid``, ``s_pusch_tvalid`` and ``s_pusch_tlast`` 5.1 to 6.0 ps pessimistic. Every arc now lies within 0.5 ps of flat timing, and the model check fails any arc over 3% or 5 ps, with no allowance for listed ports.
* 23 groups of spare cells (736 cells, 104.0 um2) stand beside the units: two in each lane and one in each other unit. Each holds three ``SDFHx1`` flip-flops, 27 gates and a ``TIELO`` and a ``TIEHI``. The gates' inputs are tied and their outputs open. The flip-flops are clocked by the tree, with D, SI and SE tied low, off the scan chains. The integration notes describe how a metal-only change uses them.
* A new view, ``leakage_canceller.spares``, lists every spare with its cell, place, group and unit, and the scan description lists the parked spare flip-flops.
* The macros' clock pads stay within 60 um of their gates.

Replace every view of release 1.1 but the pin order, which is the same file: the placement changed with the spares, so the GDS, DEF, LEF, netlist, Liberty models, SPEF, both SDC views and the scan description differ, and the spare list is new. The pins and the outline did not move.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.2
     - release 1.1
   * - setup, ``func``, SS
     - 678 ps; not below +12.6 ps
     - +21.2 ps
     - +14.7 ps
   * - hold at FF, both modes
     - 0; not below +3 ps
     - +3.9 ps
     - +4.7 ps
   * - ``shift`` setup at SS
     - 10 ns
     - +596 ps
     - +599 ps
   * - timing models against flat timing
     - 3% or 5 ps an arc
     - worst 0.47 ps (SS), 0.39 ps (TT), 0.34 ps (FF)
     - 3 control inputs at SS up to 6.0 ps (missed)
   * - hold cells
     - 1,500
     - 941
     - 957
   * - standard-cell area
     - 6,258.6 um2 plus the spares
     - 6,366.9 um2, of it 104.0 um2 spare cells
     - 6,258.6 um2
   * - standard-cell power on the workload
     - 5.2 mW
     - 5.97 mW (missed), 0.43 mW of it for the spares
     - 5.59 mW (missed)
   * - clock network power
     - below 2.19 mW
     - 2.62 mW (missed)
     - 2.36 mW (missed)
   * - clock insertion and skew, sign-off, SS
     - 380 ps, 60 ps
     - 249 ps, 30.4 ps
     - 248 ps, 30.4 ps
   * - skew with the macros, SS
     - 60 ps
     - 48.1 ps
     - 48.8 ps
   * - port registers from the mean arrival
     - 30 ps
     - 12.6 ps
     - 15.4 ps
   * - static IR drop, worst rail
     - 2%
     - 0.76% (estimate)
     - 0.81% (estimate)
   * - placed cells
     - 94,000
     - 42,225
     - 41,358

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Standard-cell power (5.97 mW) and clock network power (2.62 mW) miss their targets. The clocked spare flip-flops take 0.43 mW of it, 0.31 mW in the clock network. With their clocks tied, a trial layout read 5.54 mW and 2.32 mW.
* The standard-cell area lies 4.3 um2 over release 1.1 plus the spare cells. The tree buffers that the spare clocks cost (7.5 um2) cover it.
* ``make check-spares`` holds every spare to its ties and open outputs, so a change that uses spares must tell it which ones it uses.
* A used spare flip-flop on a leaf that clocks spares alone needs its scan links checked for hold in ``shift`` at FF before the change is taken.
* A timer that speeds up gates whose inputs switch together reads up to 6 ps less margin at the three stream controls than the models give (integration notes).
* Hold at FF is +3.9 ps against +4.7 ps in release 1.1.
* The weaknesses of release 1.1 and 1.0 below that concern mutants, the netlist proof, the occasion tag, OpenSTA's clock gates in shift and the design size still hold.

Release 1.1
-----------

Release 1.1 recovers hold, clock and power repair that release 1.0 carried, with the same function, outline and sign-off bars, and with the testbench of release 1.0. The RTL did not change. Its figures come from the release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 70b631e with build/ linked to an empty folder, which gave SIGNOFF PASS with the release bars. The run record Release 1.1 holds the verdict lines and the before and after table.

What changed
~~~~~~~~~~~~

* Hold is repaired after the tree on the placement estimate and after routing on extracted wires, no longer on the global-route estimate, and the repairs may use the HB delay cells. A stage after routing removes every hold cell that no check at SS, TT or FF in either mode needs with 6 ps in hand. The routed repair pads only the ends under its margin, and keeps 6 ps more at the macros' data inputs. Hold cells fell from 3,140 to 957.
* In ``shift`` the hold checks from ``pclk`` to the D pins of the register file's scan flops are removed, since scan enable selects SI at every flop while shifting. The scan shift simulation checks scan enable at every scan flop on every shift edge. Keep ``scan_en`` high through every shift cycle.
* The macros are clocked 18.3 to 33.2 ps ahead of the registers' mean at SS (release 1.0: 0.9 to 40.9 ps) and 14.2 to 25.7 ps at FF, and each lane's word, partial-product and product gates are clocked at the mean. Skew with the macros fell from 57.1 ps to 48.8 ps at SS.
* The north pins stand at a 0.192 um pitch (was 0.288 um), so the APB run stays over rows and clear of the bank macro west of the centre. The kernel pair stands 2.70 um above the south core edge (was 2.16 um).

Replace every view of release 1.0: the GDS, DEF and LEF (the north pins moved), the netlist, the three Liberty models and SPEF views, both SDC views (the ``shift`` view holds the new exception), the pin order and the scan description (the chains were stitched again on the new tree).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.1
     - release 1.0
   * - setup, ``func``, SS
     - 678 ps; not below +12.6 ps
     - +14.7 ps
     - +12.6 ps
   * - hold at FF, both modes
     - 0; not below +3 ps
     - +4.7 ps
     - +9.2 ps
   * - ``shift`` setup at SS
     - 10 ns
     - +599 ps
     - +534 ps
   * - hold cells
     - 1,500
     - 957
     - 3,140
   * - standard-cell area
     - below 6,454 um2
     - 6,258.6 um2
     - 6,454.3 um2
   * - standard-cell power on the workload
     - 5.2 mW
     - 5.59 mW (missed)
     - 5.48 mW
   * - clock network power
     - below 2.19 mW
     - 2.36 mW (missed)
     - 2.19 mW
   * - clock insertion and skew, sign-off, SS
     - 380 ps, 60 ps
     - 248 ps, 30.4 ps
     - 236 ps, 42.0 ps
   * - skew with the macros, SS
     - 60 ps
     - 48.8 ps
     - 57.1 ps
   * - port registers from the mean arrival
     - 30 ps
     - 15.4 ps
     - 9.3 ps
   * - static IR drop, worst rail
     - 2%
     - 0.81% (estimate)
     - 0.76%
   * - placed cells
     - 94,000
     - 41,358
     - 43,462
   * - timing models against flat timing
     - 3% or 5 ps an arc
     - 3 control inputs at SS up to 6.0 ps (missed), all else within
     - worst 1.08 ps

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Standard-cell power (5.59 mW) and clock network power (2.36 mW) miss the targets of this release and are higher than in release 1.0. The tree builder took 494 buffers on this placement against 455, and the lane and macro pads sit on trunk nets. A tree with fewer large buffers met the clock target but broke the skew limit with the macros.
* At SS the timing models of ``s_prach_tvalid``, ``s_pusch_tvalid`` and ``s_pusch_tlast`` lie 5.1 to 6.0 ps above flat timing on four arcs, against 5 ps. The error is pessimistic, and its cause is not known.
* Hold at FF is +4.7 ps against +9.2 ps in release 1.0. The flow keeps 6 ps in every scene and 12 ps at the macros' data inputs, where sign-off's extraction read up to 5.3 ps worse than the flow's.
* Clock insertion rose from 236 ps to 248 ps, and the port registers lie 15.4 ps from the mean against 9.3 ps.
* The weaknesses of release 1.0 below that concern mutants, the netlist proof, the occasion tag, OpenSTA's clock gates in shift and the design size still hold. Those about hold buffers and the macro offsets are replaced by the figures above.

Release 1.0
-----------

Release 1.0 is the first hand-off of the leakage canceller, a flat ASAP7 block of 18 SRAM macros and 43,462 placed cells at ``LANES`` = 8, closed at 1474.56 MHz (678 ps) at SS. Its figures come from the release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 7ae1510 with build/ linked to an empty folder, which gave SIGNOFF PASS with the release bars. The run record Release 1.0 holds the verdict lines.

Contents
--------

``make views`` builds the hand-off package from the final database into build/LEVEL/flow/views, and writes MANIFEST.txt with each view's size, SHA-256 checksum and the commit it was built from.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``leakage_canceller.gds``, ``leakage_canceller.def``
   * - abstract
     - ``leakage_canceller.lef``
   * - timing models
     - ``leakage_canceller_SS.lib``, ``leakage_canceller_TT.lib``, ``leakage_canceller_FF.lib``
   * - netlist
     - ``leakage_canceller.v``, the final routed netlist
   * - parasitics
     - ``leakage_canceller_SS.spef``, ``leakage_canceller_TT.spef``, ``leakage_canceller_FF.spef``
   * - constraints
     - ``leakage_canceller_func.sdc``, ``leakage_canceller_shift.sdc``
   * - pins and scan
     - ``leakage_canceller.pins`` (pin order), ``leakage_canceller.scan`` (the 16 chains with their ports, flops in shift order, lockup latch and polarity)
   * - spare cells
     - ``leakage_canceller.spares`` (from release 1.2: every spare cell with its cell, place, group and unit)

How to place, clock, reset, test and supply an array of eight instances is in the leakage canceller integration notes.

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release run
   * - setup, ``func``, SS, 5% OCV, 20 ps uncertainty
     - 678 ps
     - +12.6 ps slack
   * - hold, SS, TT and FF, 10 ps uncertainty
     - 0
     - +9.2 ps worst (FF)
   * - ``shift`` mode, 100 MHz
     - 10 ns
     - +534 ps setup, +9.2 ps hold
   * - latency, west edge to east edge
     - 17 cycles
     - 15 cycles
   * - throughput at ``LANES`` = 8
     - 2 cycles a bin
     - 2.000
   * - clock insertion, sign-off, SS
     - 380 ps
     - 236 ps mean
   * - clock skew, sign-off, SS
     - 60 ps
     - 42.0 ps
   * - port registers from the mean arrival
     - 30 ps
     - 9.3 ps
   * - static IR drop, worst rail
     - 2%
     - 0.76% (estimate)
   * - power on the workload
     -
     - 41.9 mW, 36.4 mW of it in the macros (estimate)
   * - outline
     - 23,250 um2
     - 240.976 x 96.390 um (23,228 um2)
   * - placed cells
     - 94,000
     - 43,462 (3,140 of them hold buffers)
   * - final utilization
     -
     - 67.0%
   * - router and deck DRC
     - 0
     - 0
   * - timing models against flat timing
     - 3% or 5 ps an arc
     - 964 arcs a corner within, worst 1.08 ps (SS)
   * - mutants caught (all, control)
     - sign-off bars
     - 29 of 30, 19 of 20
   * - coverage (lines, branches)
     - sign-off bars
     - 99.3%, 98.3%

The project's own checks passed on the same final database: the four-state power-up, the scan shift through all 16 chains, the netlist proof, the floorplan and scan targets, clock insertion and skew at SS, TT and FF in both modes (57.1 ps of skew at SS with the macros), the pin mirror on the DEF and the LEF abstract, the abstract against the DEF, the port budgets in the SS model, the replay of the hand-off SDC against the sign-off's slacks, the SLVT share (12.6%), the routed-layout gate and the timing models. Each was seen to fail on a spoiled input.

Estimates
---------

Every timing and power figure through an SRAM macro rests on the macros' typical-only Liberty, which the constraints derate by 10% at every corner, so these figures are estimates. The power also rests on the stated macro power of 1.2 mW for each 256x32 macro and 3.5 mW for each 256x128 macro. The static IR drop rests on assumed chip M8 straps of 1.6 um at a 19.2 um pitch for each rail, fed where they cross the block's M7 straps. The three SPEF views are extracted with the one set of ASAP7 extraction rules, so they differ only in the order of nodes and in the last digit.

What was not run
----------------

* LVS against a device netlist. ASAP7 on this machine has no LVS deck, so the sign-off traces the GDS's metal and vias to the cells' pins and extracts no device.
* Layout of the SRAM macros. The kit's macros are abstracts, so the GDS holds them as empty cells and their DRC is not judged.
* A capture mode. The constraints time functional operation and scan shift only, and with ``test_mode`` high the macros take part in no pattern.
* Abutment of two instances without a gap, which was not checked for DRC.

Known weaknesses
----------------

* Two mutants of the sign-off sample survive. They change only when data registers without a reset are clocked, which no port can observe (test plan, section Mutants).
* The netlist proof gives no answer (exit 2), rather than a counterexample, on one of its two spoiled netlists, a datapath XOR2 made XNOR2. It still fails there (test plan, section Project checks).
* The occasion tag is 2 bits wide at the ports, so a PUSCH source that lags by two occasions cannot be told from one that leads by two. The PUSCH source must keep within one occasion (design review table, residual).
* Of the 3,140 hold buffers, 1,589 leave every extracted check without a miss if removed (848 only for the 10 ps margin), mostly from the repair on global-route wires. 320 more serve the ``pclk`` to ``clk`` hold checks at D pins in shift mode, which the scan flops' Liberty keeps whatever scan enable selects (run record Closure at the cause).
* Some macros are clocked only 1 to 2 ps ahead of the registers' mean, against the target of 25 ps, and their inputs keep their hold buffers.
* Hold slack fell from +11.5 ps to +9.2 ps, because the routed repair no longer pads narrow endpoints.
* OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so a shift-mode analysis with the stock Liberty leaves the gated registers untimed. The project's replay of the hand-off SDC uses run-time Liberty copies without that condition.
* The design has about 43,000 placed cells against the 80,000 first planned, with ``LANES`` at the top of its range (run record First synthesis).
