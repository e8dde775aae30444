Integration notes
=================

The leakage canceller is delivered as a hard block for the chip's array of eight instances. You place, supply, clock and test it as below, and you find its ports and registers in the leakage canceller interface specification.

Views
-----

``make views`` builds every hand-off view from the committed files.

.. list-table::
   :header-rows: 1

   * - view
     - file under build/flow/
   * - GDS
     - ``final/leakage_canceller.gds``
   * - DEF of the final layout
     - ``final/leakage_canceller.def``
   * - netlist
     - ``final/leakage_canceller.v``
   * - parasitics
     - ``final/leakage_canceller.spef``
   * - LEF abstract, Liberty for SS, TT and FF, SDC, pin order
     - ``views/``

The macros are the kit's ``fakeram7_256x32`` and ``fakeram_256x128``, which come with a typical-only Liberty view. Every timing and power figure that rests on them is an estimate.

Outline and pins
----------------

The die is 240.976 x 96.390 um (2.5:1), long side east-west, with the core 1.094 um from the die edge on the east and west and 1.08 um on the north and south. The stream pins sit on the short edges: ``s_prach_*`` and ``s_pusch_*`` on the west edge, ``m_clean_*`` on the east edge, on M4 and M6. Each ``m_clean`` pin lies at exactly the offset and on the layer of the ``s_prach`` pin of the same name and bit (``m_clean_tdata[i]`` opposite ``s_prach_tdata[i]``, ``m_clean_tvalid`` opposite ``s_prach_tvalid``), so instances abut west to east and the cleaned output of one lines up with the input of the next. ``make check-mirror`` checks this on the final DEF. APB, scan, ``clk`` and ``rst_n`` are on the north edge on M5 and M7, with ``clk`` at the centre of the edge.

Signals and clocks use M2 to M7. Nothing of the block is on M8 or M9, which are left to the chip's grid.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch and starting 5.4 um into the core, alternating VDD and VSS. The chip's M8 straps are assumed to be 1.6 um wide at 19.2 um a rail, VDD at y = 4.8 + 19.2k um and VSS 9.6 um above, and the block is fed where they cross the M7 straps (110 points a rail). Static IR drop was judged at these points with 1.2 mW added to each 256x32 macro and 3.5 mW to each 256x128 macro. If your M8 grid differs, the feed points in signoff/leakage_canceller.feeds.toml must be regenerated (``make feeds``) and the drop judged again. Note that the block's drop adds to the chip grid's own.

Clock and reset
---------------

``clk`` enters at the north centre. The insertion delay from the ``clk`` pin to the registers is about 233 ps at SS and the skew 43 ps (see the README for the run). The port registers on the west and east edges are never gated and sit within 14 ps of the mean arrival, so the port budgets (PRACH 270 ps, PUSCH 340 ps, cleaned bins 305 ps, APB 4 ns) count from that mean. Balance the chip's clock to each instance's ``clk`` pin so that abutting instances and the FFT and correlator see the same mean arrival.

``rst_n`` and ``presetn`` are asynchronous. Assert both at power-up, for at least 64 ``clk`` cycles and 4 ``pclk`` cycles with both clocks running, as the interface specification says.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` and ``test_mode`` high, on ``clk`` and ``pclk`` from one 100 MHz tester source. The ``pclk`` flip-flops lead one chain and pass a lockup latch before its ``clk`` flip-flops. Both ends of every chain are ANDed with ``scan_en`` inside the block, so the scan ports are still in functional mode. The chains are stitched by location, so their lengths and polarities follow the layout. ``make scan-sim`` traces them from the final netlist into build/checks/scan/chains.txt and shifts a pattern through every chain. The last run gave 422 or 423 flip-flops a chain, with the 423-flop chains (3, 7, 11, 15) inverting.
