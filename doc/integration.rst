Integration notes
=================

The leakage canceller is a hard ASAP7 block that the chip places eight times, one instance for each group of 16 receive antennas, between the PRACH FFT and the preamble correlator. Each instance has its own ``clk`` (1474.56 MHz, or 1720.32 MHz in the faster grade) and ``pclk`` (100 MHz) pins, its own two resets and 16 scan chains, and takes its supply from the chip's M8 grid through its M7 straps. Its ports and registers, and the outcome of every request, are given in the leakage canceller interface specification.

Layout and timing figures in these notes come from the release 3.1 sign-off of each grade on its final layout (run record Release 3.1), except where a figure names another run.

Speed grades
------------

The block comes in two speed grades from the same RTL. ``leakage_canceller`` runs ``clk`` at 1474.56 MHz (678 ps) and ``leakage_canceller_1720`` at 1720.32 MHz (581 ps), both at SS. Pick the grade whose clock your chip runs, and place all eight instances from that grade's views. Both grades have the same outline, ports, pins and pin order, each held by sign-off's frozen check against the same release 1.2 extract, so either grade fills the same place in the array and the chip's routing to the pins is the same for both. The cell in every view is ``leakage_canceller`` in both grades, and the view files carry the grade's name.

The port budgets, the latency of 15 cycles, the 2 cycles a bin and the register map are the same in both grades. Only the timing inside differs, so the Liberty models, the SPEF, the netlist, the GDS and the DEF are the grade's own, and its ``func`` SDC has the grade's period. The faster grade takes more power on the same workload, because it runs 14/12 as many cycles a second and holds more SLVT cells (the release notes give both grades' figures).

Hand-off package
----------------

``make views`` builds the package of the 1474.56 MHz grade from the final database into build/leakage_canceller/flow/views, and ``make views LEVEL=leakage_canceller_1720`` builds that of the 1720.32 MHz grade into build/leakage_canceller_1720/flow/views (``make views-all`` builds both). The files of a package are named after its grade, for example ``leakage_canceller_1720_SS.lib``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the final layout with the standard cells' own layouts. The 18 SRAM macros (``fakeram7_256x32``, ``fakeram_256x128``) are empty cells, because the kit gives them a LEF and a Liberty view but no layout.
   * - DEF
     - the final layout as the sign-off judged it
   * - LEF abstract
     - outline, signal pins, VDD and VSS on the M7 straps, and obstructions on M1 to M7
   * - Liberty
     - timing models at SS, TT and FF from the extracted layout, with the clock tree path of ``clk`` and ``pclk``
   * - netlist
     - the final netlist, with scan, clock tree and repair cells
   * - SPEF
     - parasitics extracted from the final layout for SS, TT and FF
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes, in ps and fF (``set_units -time ps -capacitance fF``), with every port budget referred to a register at the mean clock arrival (``-reference_pin``)
   * - pin order
     - every signal pin with its edge, layer and offset, read from the final DEF
   * - scan description
     - for each chain its ports, its flops in shift order, the lockup latch and the polarity, and the spare flops off the chains
   * - spare cells
     - every spare cell with its cell, place, orientation, group and unit, and each group's clock gate with its ties and the connection that opens it, read from the final DEF
   * - manifest
     - size and SHA-256 of every view, and the commit that they were built from

The Liberty models were compared with full timing of the same layout (``make check-models``), and every one of the 964 arcs a corner is within 3% or 5 ps at SS, TT and FF. The models are written with each gate input timed alone, as flat timing in OpenSTA does. A timer that speeds up gates whose inputs switch together from one source read up to 6 ps less hold and setup margin at the stream controls ``s_prach_tvalid``, ``s_pusch_tvalid`` and ``s_pusch_tlast`` than flat timing on the release 1.1 layout (run record Release 1.2), because their logic reconverges on such gates. If your chip is timed with that model, allow the difference at those three inputs.

``make check-handoff`` replays the hand-off SDC of both modes in OpenSTA on the final netlist, with the stock ASAP7 Liberty. On the sign-off's own parasitics it gives the sign-off's worst slacks of both grades within 1.94 ps, where the check allows 2 ps. The SPEF views come from the flow's extraction, which differs from the sign-off's, so the worst ``func`` slacks on them differ from the sign-off's:

.. list-table::
   :header-rows: 1

   * - worst ``func`` slack
     - parasitics
     - 1474.56 MHz grade
     - 1720.32 MHz grade
   * - setup at SS
     - sign-off
     - +24.6 ps
     - +14.8 ps
   * - setup at SS
     - SPEF views
     - +16.2 ps
     - +15.4 ps
   * - hold at FF
     - sign-off
     - +4.8 ps
     - +4.6 ps
   * - hold at FF
     - SPEF views
     - +4.9 ps
     - +5.8 ps

Placement
---------

The block is 240.976 x 96.390 um, long side east-west. The core begins 1.080 um inside the west edge, ends 1.108 um inside the east edge and keeps 1.08 um from the north and south edges. Place every instance in R0. The LEF abstract states no symmetry, and the pin mirror below holds only between instances of the same orientation. Nothing of the block is on M8 or M9, which are left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - pins
     - edge
     - layers
     - offsets (um)
   * - ``s_prach_*`` (51)
     - west
     - M4, M6
     - 48.204 to 70.956
   * - ``s_pusch_*`` (80)
     - west
     - M4
     - 72.492 to 91.452
   * - ``m_clean_*`` (51)
     - east
     - M4, M6
     - those of the ``s_prach`` pins
   * - APB, with ``pclk`` and ``presetn``
     - north
     - M5, M7
     - 97.548 to 119.724
   * - ``clk``
     - north
     - M7
     - 120.528
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - M5, M7
     - 121.308 to 130.620

Offsets are pin centres, counted from the south end of the west and east edges and from the west end of the north edge. Every pin sits on the die boundary. The layers take turns along an edge, except for the PUSCH pins, which are all on M4 at a 0.240 um pitch. The PRACH and ``m_clean`` pins are at least 0.384 um apart, with wider gaps at the M6 supply straps. Bits 63 to 42 of ``s_pusch_tdata`` are reserved and ignored, as are ``paddr[1:0]``, so you can tie them. These pins connect to nothing inside.

Each ``m_clean`` pin lies at the offset and on the layer of the ``s_prach`` pin of the same name and bit (``m_clean_tdata[i]`` opposite ``s_prach_tdata[i]``, ``m_clean_tvalid`` opposite ``s_prach_tvalid``). With two instances side by side in R0, the output pins of instance k therefore face the input pins of instance k+1 one for one, and straight wires on the pins' own layers join them. ``make check-mirror`` checks the mirror on the final DEF and ``make check-handoff`` on the LEF abstract, and both pass for all 51 pins in either grade.

The block keeps no routing clearance at its short edges. The band between core and die edge carries the pins' access routing. The LEF obstructions reach the die edge on M4 and M6 beside the stream pins and come within 0.05 um of it on M2, M3 and M5. The stretch of each short edge that they cover, and how far M7 keeps from it, differ between the grades:

.. list-table::
   :header-rows: 1

   * - edge
     - 1474.56 MHz grade
     - 1720.32 MHz grade
   * - west, obstructions within 0.05 um of the edge
     - 44.2 to 86.2 um
     - 44.2 to 86.5 um
   * - east, obstructions within 0.05 um of the edge
     - 44.2 to 72.1 um
     - 44.3 to 73.6 um
   * - west, M7 from the edge
     - 1.47 um
     - 1.22 um
   * - east, M7 from the edge
     - 0.05 um at 58.1 to 62.8 um and 65.1 to 66.9 um, 2.93 um elsewhere
     - 0.05 um from 61.6 to 72.0 um, 1.71 um elsewhere

The reserved PUSCH pins above the west stretch have no obstruction beside them. Abutted with no gap, the whole PUSCH bus of instance k+1 (72.5 to 91.5 um) would face instance k, and a wire could reach it only through the 1.1 um band along the east edge of k. In the 1720.32 MHz grade the east stretch of k also reaches past the five lowest PUSCH pins of k+1 (``s_pusch_tvalid`` to ``s_pusch_tuser[1]``), which would meet its M4 and M5 obstructions. In the 1474.56 MHz grade it ends below them. Leave a routing channel between instances wide enough for the PUSCH bus, and join ``m_clean`` to ``s_prach`` across it. Abutment without a gap has not been checked for DRC.

Clock
-----

The balancing point of the core clock is the ``clk`` pin at the north centre. One tree inside drives every register and macro clock. The port registers on both short edges sit at the mean arrival of the registers, behind gates that the tree places for it, and every port budget counts from that mean. Treat each ``clk`` pin as a sink with the sign-off's mean insertion in the table of your grade below, and balance the arrival at that mean against the registers of the FFT, the correlator and the neighbouring instances that the instance exchanges data with. The Liberty models carry the insertion as the minimum and maximum clock tree path of ``clk``.

.. list-table:: 1474.56 MHz grade (``leakage_canceller``)
   :header-rows: 1

   * - corner
     - check
     - ``clk`` insertion (ps)
     - mean (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - ``pclk`` insertion (ps)
     - mean (ps)
   * - SS
     - sign-off
     - 209.2 to 259.7
     - 222.6
     - 50.5
     - 22.4
     - 108.5 to 114.3
     - 109.9
   * - SS
     - clock check
     - 212.3 to 266.4
     - 228.5
     - 54.1
     - 21.3
     - 111.5 to 116.2
     - 114.3
   * - TT
     - sign-off
     - 154.3 to 188.2
     - 164.5
     - 33.9
     - 15.2
     - 77.4 to 81.2
     - 78.7
   * - TT
     - clock check
     - 156.2 to 192.3
     - 168.1
     - 36.2
     - 14.6
     - 79.5 to 83.3
     - 81.6
   * - FF
     - sign-off
     - 123.2 to 148.4
     - 132.3
     - 25.3
     - 11.1
     - 60.4 to 63.1
     - 61.4
   * - FF
     - clock check
     - 122.5 to 151.0
     - 134.6
     - 28.5
     - 10.6
     - 61.3 to 64.8
     - 63.4

.. list-table:: 1720.32 MHz grade (``leakage_canceller_1720``)
   :header-rows: 1

   * - corner
     - check
     - ``clk`` insertion (ps)
     - mean (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - ``pclk`` insertion (ps)
     - mean (ps)
   * - SS
     - sign-off
     - 216.6 to 272.0
     - 233.6
     - 55.3
     - 13.8
     - 90.4 to 93.6
     - 91.2
   * - SS
     - clock check
     - 222.3 to 279.3
     - 241.6
     - 57.0
     - 12.1
     - 90.1 to 97.1
     - 96.2
   * - TT
     - sign-off
     - 159.2 to 197.7
     - 172.5
     - 38.5
     - 11.1
     - 65.2 to 67.9
     - 66.2
   * - TT
     - clock check
     - 162.7 to 202.5
     - 177.8
     - 39.7
     - 10.0
     - 65.1 to 70.3
     - 69.4
   * - FF
     - sign-off
     - 127.0 to 156.0
     - 138.6
     - 29.1
     - 9.5
     - 50.8 to 53.6
     - 52.3
   * - FF
     - clock check
     - 127.7 to 159.4
     - 142.3
     - 31.7
     - 8.7
     - 51.2 to 55.9
     - 54.5

Both checks are in ``func`` mode on the extracted layout. The sign-off rows come from the sign-off's own extraction and cover the registers alone. The clock check (``make check-clock``) times the flow's extraction without derates and covers the 18 macro clock pins as well. The macros are clocked ahead of the registers on purpose (useful skew), by 2.6 to 14.3 ps at SS in the 1474.56 MHz grade and 2.8 to 14.1 ps in the 1720.32 MHz grade, as the leakage canceller specification explains (section Clock tree and power grid), so the clock check gives the larger skew. The specification's limits are 380 ps of insertion and 60 ps of skew, macros included.

``pclk`` is asynchronous to ``clk`` and needs a tree of its own, balanced to the APB master. Every crossing between the two domains is synchronized inside, so the two trees need no relation in functional mode. In ``shift`` both pins take one tester clock (see Scan).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB bridge, both active low. The pins are asynchronous and need no timing to either clock. Inside, each passes a two-flop synchronizer that both asserts and releases on its own clock's edges, because the ASAP7 scan flops have no asynchronous reset. A reset therefore takes effect within three cycles of its clock after the pin falls and ends within three cycles after the pin rises (``s_prach_tready`` rises one cycle later, at the fourth ``clk`` edge after ``rst_n`` rises), and that clock must run for the whole reset. The minimum lengths are those of the leakage canceller interface specification (section Resets), derived in the leakage canceller specification (section Sizes and margins):

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 64 ``clk`` cycles (43.4 ns at 678 ps, 37.2 ns at 581 ps), ``clk`` running
     - an access that the bridge starts before it sees the core reset, up to 30 ns after ``rst_n`` falls, must reach the core before the core leaves reset, which takes 30 ns plus one ``clk`` period (30.7 ns at 678 ps, 30.6 ns at 581 ps)
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns), ``pclk`` running
     - the core sees the bridge reset within 3 ``clk`` cycles, and the APB master needs its own reset cycles
   * - both
     - both of the above, overlapping
     - required at power-up

A reset of one domain leaves the other running. While the core is in reset, ``s_prach_tready``, ``s_pusch_tready`` and ``m_clean_tvalid`` are low, and an APB access completes with ``PSLVERR`` and no effect. After a core reset each stream is taken from the beat after its first TLAST, so the occasion under way on each stream, up to its first TLAST, passes uncancelled (PRACH) or is dropped (PUSCH). The kernel table is not cleared by either reset and reads as undefined after power-up, so write it before you set ``CONTROL.ENABLE``.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - chains
     - 16, chain i from ``scan_in[i]`` to ``scan_out[i]``
   * - lengths
     - 419 flops, and 420 on chain 15 (6,705 flops in all)
   * - lockup latch
     - ``scan_lockup_6`` on chain 6, between the 87 ``pclk`` flops that lead the chain and its 332 ``clk`` flops
   * - polarity
     - every flop inverts, and every chain but chain 15 inverts from end to end
   * - control
     - ``scan_en`` = 1 and ``test_mode`` = 1 while shifting, both 0 in functional mode
   * - tester clock
     - ``clk`` and ``pclk`` at 100 MHz from one source
   * - spare flops
     - 69 ``SDFHx1`` behind their groups' closed clock gates, off the chains with SI and SE tied low, listed at the end of the scan description

The chains are stitched by clock leaf once the clock tree is built, so that consecutive flops share a leaf wherever they can, and their lengths differ by one flop, well within the 5% allowed. The figures of the table hold for both grades. The ASAP7 scan flop (``SDFH``) has only a QN output, and each flop's scan input takes the QN of the flop before it, so every flop inverts. A chain inverts from end to end when its flops and the inverters on its scan path add up to an odd number, which holds for the fifteen 419-flop chains. The scan description in the package gives every flop's place in its chain, from which you set the polarity of each bit. Both ends of every chain are ANDed with ``scan_en`` inside, so in functional mode ``scan_out`` is 0 and ``scan_in`` is ignored.

The test constraints (``shift``) run both clocks at 10 ns, switching together at the pins. ``test_mode`` is held at 1, and ``scan_en``, the scan ports and the stream and APB ports get 4 ns budgets (0 to 4 ns from the mean clock arrival). Since ``scan_en`` is not held, the timer passes the clock through every clock gate, and the sign-off times every register in ``shift``, in shift and capture cycles alike. Hold from ``pclk`` to ``clk`` is not checked at the D pins of the register file's scan flops, where the APB side lands (``set_false_path -hold``). In a shift cycle SE is 1 and D is never captured, and in a capture cycle these flops take the bridge's request only once the synchronized request toggle shows it, two ``clk`` edges or more after the bridge loaded it. The scan links between the two clocks keep their hold checks. The sign-off gave these worst slacks in ``shift``:

.. list-table::
   :header-rows: 1

   * - ``shift`` check
     - 1474.56 MHz grade
     - 1720.32 MHz grade
   * - setup at SS
     - +609.6 ps
     - +511.2 ps
   * - hold at SS
     - +21.6 ps
     - +17.3 ps
   * - hold at TT
     - +11.0 ps
     - +10.3 ps
   * - hold at FF
     - +4.8 ps
     - +4.6 ps

Capture at the functional clock has no mode of its own, and with ``test_mode`` high every macro's ``ce_in`` is held low, so the macros take part in no pattern. ``make scan-sim`` traces the chains from the final netlist into build/LEVEL/checks/scan/chains.txt and shifts a pattern through every chain while it checks SE at every scan flop on every shift edge, and it passed on the layouts of both grades.

If you hold ``scan_en`` at 1 in your own shift analysis, the registers behind clock gates are left untimed, because OpenSTA passes no clock edge through an ASAP7 ICG whose SE is held at 1.

Metal-only changes
------------------

From release 1.2 on, the base layers hold 23 groups of spare cells beside the units, each with three ``SDFHx1`` flip-flops, 27 gates and a ``TIELO`` and a ``TIEHI`` cell (specification, section Spare cells). Every spare input is tied and every output is open. From release 2.0 on, each group's flip-flops also sit behind one integrated clock gate of the group, ``spare_<unit>_<n>_clockgate``. Its CLK is on the ``clk`` tree, its GCLK drives the flip-flops' CLK pins on the net ``spare_<unit>_<n>_clock``, and its ENA and SE are on the group's low tie net ``spare_<unit>_<n>_low``, so the gate is closed and the free flip-flops take no clock. The spare list among the views gives each cell with its place, group and unit, so that you can pick the cells of a change from the group beside the logic that it touches, or from the nearest other group. Within 30 um of a group's centre lie 99.8% of the 42,059 logic cells of the 1474.56 MHz grade and 99.1% of the 46,545 of the 1720.32 MHz grade.

Release 1.3 was such a change on the release 1.2 layers. It added the ``ERROR`` bits ``PUSCH_LATE`` and ``SET_UNREAD`` (interface specification, section APB registers) with 31 spare gates and 3 spare flip-flops, and every cell of release 1.2, filler included, kept its master, place and orientation. Release 2.0 folds that change into the RTL and builds new base layers, so its repository holds no patch. A next change on the release 3.1 layers of one grade starts by committing ``eco/rtl.patch`` and ``eco/bench.patch`` with that grade's release 3.1 checksums of the views' GDS, DEF and netlist (``eco/base.sha256``) and of the synthesized netlist (``eco/synth.sha256``). make then takes the flow's last stage as the base and the steps below as the final layout, and the sign-off configuration is pointed at the patched copy (``build/LEVEL/flow/eco/src/design.json``, which ``make eco-sources`` writes for the level that ``LEVEL`` names) and at the synthesis of the changed RTL. The steps are those of release 1.3:

#. The base is rebuilt from the frozen RTL and scripts, and its GDS, DEF and netlist are held to the checksums of the last release (``eco/base.sha256``).
#. The frozen RTL is synthesized again from a copy of the synthesis script that also writes the choices that shaped each operator, and that copy's netlist is held to the released synthesized netlist (``eco/synth.sha256``). The changed RTL (``eco/rtl.patch`` applied to a copy) is then synthesized with the frozen script and settings, like those choices, so that its sums and products keep the form of the base where synthesis can follow them. ``scripts/eco_patch.py`` finds the register inputs that changed, builds their cones from base nets proven equal by SAT, maps them onto the spare gates alone and writes the patch table ``eco/spare_patch.tsv`` (new gate, spare instance, nets). Each gate takes the nearest free spare of its kind, and of base nets with the same function the patch reads one whose driver is not heavily loaded.
#. ``flow/leakage_canceller/metal_eco.tcl`` moves each used spare input from its tie to its net, joins the outputs to their loads, reroutes only the touched nets and writes the final database, GDS and views. It stops if any cell has moved or changed.
#. A used spare flip-flop keeps CLK where it is and joins a scan chain as the specification describes. From release 2.0 on, the change also opens the gate of each group whose flip-flops it uses by moving one connection, the gate's ENA, from the group's low tie net ``spare_<unit>_<n>_low`` to its high tie net ``spare_<unit>_<n>_high``. SE stays on the low tie, and CLK and GCLK stay as they are, so the clock tree is not touched. ``scripts/eco_patch.py`` writes one ``clockgate`` row for each such group (``ENA=spare_<unit>_<n>_high was=spare_<unit>_<n>_low``), and ``flow/leakage_canceller/metal_eco.tcl`` moves the pin as for any other row. The three flops of release 1.3 sat in one run on chain 7, on the release 1.2 layers without gates and on the same clock leaf as the flops beside them, so the chain grew from 423 to 426 flops and flipped its polarity. Take the polarity from the new scan description.
#. The sign-off configuration keeps its name and gains a ``[frozen]`` table that keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against the rebuilt base.

The flow inserts no metal fill, so there is no fill to redo after a change. The spare list among the views marks each spare used or free and each clock gate closed or open, and for every group it names the gate, its ties and the ENA move that opens it. ``make check-spares`` holds the used spares to their connections and every free one to its ties and open outputs. It also checks that the clock gate of every group whose flip-flops are all free has ENA and SE tied to the group's low tie, and that the gate of a group with a used flip-flop has ENA on the high tie and SE still on the low tie.

Supply and IR drop
------------------

VDD and VSS are the block's M7 straps. They run the whole core height (1.071 to 95.319 um) in pairs, VSS to the west of VDD.

.. list-table::
   :header-rows: 1

   * - strap
     - value
   * - width
     - 0.544 um, 0.256 um apart within a pair
   * - pitch
     - 10.8 um for each net
   * - first pair
     - VSS centred 5.4 um into the core (x = 6.480 um), VDD at x = 7.280 um
   * - last pair
     - VSS at x = 233.280 um, VDD at x = 234.080 um
   * - count
     - 22 for each net

The block was judged under an assumed chip M8 grid of 1.6 um straps at a pitch of 19.2 um for each rail, VDD at y = 4.8 + 19.2k um and VSS at y = 14.4 + 19.2k um, five rows each over the block. It is fed where these cross the M7 straps, at 110 points for each rail, which signoff/leakage_canceller.feeds.toml lists.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 10 10 10

   * - check
     - corner and power
     - VDD, 1474.56 MHz
     - VSS, 1474.56 MHz
     - VDD, 1720.32 MHz
     - VSS, 1720.32 MHz
   * - sign-off
     - TT at 0.70 V, the power of the workload run (section Estimates), with each macro at its Liberty power plus its stated power
     - 0.73%
     - 0.91%
     - 0.80%
     - 0.83%
   * - flow's own estimate, final stage
     - SS at 0.63 V, activity 0.1, each macro charged its free-running clock energy (3.97 mW at 1474.56 MHz, 4.63 mW at 1720.32 MHz) plus its stated power
     - 1.60%
     - 1.94%
     - 1.86%
     - 1.81%

Both treat the feed points as ideal supplies, so the drop of the chip's grid down to those points adds to the block's. The limit is 2% for each rail. If your M8 grid differs, set ``chip_m8_pitch`` and ``chip_m8_width`` in the flow settings (flow/leakage_canceller/config.tcl), rebuild the final stage, write the new feed points with ``make feeds`` and judge the drop again. The rows stay at a quarter and three quarters of the pitch.

Port budgets and limits of use
------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - PRACH in
     - ``s_prach_*``
     - ``clk``
     - 270 ps
   * - PUSCH in
     - ``s_pusch_*``
     - ``clk``
     - 340 ps
   * - cleaned out
     - ``m_clean_*``
     - ``clk``
     - 305 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 4 ns
   * - scan, in ``shift``
     - ``scan_in``, ``scan_out``, and the stream and APB ports
     - ``clk``, ``pclk``
     - 4 ns

A budget is the delay outside the block, counted from the mean clock arrival, for the interface's inputs and outputs alike, with 0 as the minimum for hold. An input must arrive within its budget after the clock edge, and an output gives the budget to the logic that captures it. The stream port registers are held in strips 6 um wide along the west and east core edges, over the northern 51 um of the core where the stream pins are, and every switching port has an LVT buffer at its pin, so the paths inside are short. The tightest port path of the 1474.56 MHz grade is ``s_pusch_tlast`` into the re-modulator's ``s_pusch_tready`` register, at +39.3 ps of setup slack at SS, 14.7 ps more than the block's worst path. In the 1720.32 MHz grade it is ``s_pusch_tdata[2]`` into its port register in the re-modulator (``port_h_i[2]``), which is also the block's worst path. The worst slacks of the block are given in section Hand-off package.

If you join the ``m_clean`` pins of instance k to the ``s_prach`` pins of instance k+1, the signals in both directions stay within the budgets while the mean clock arrival of k+1, counted from that of k, lies within the window below, for joining wires without delay. The delay of the wires comes off the earlier bound, and the later bound holds for wires up to the delay in the last row.

.. list-table::
   :header-rows: 1

   * - window
     - 1474.56 MHz grade
     - 1720.32 MHz grade
   * - k+1 earlier by at most
     - 65 ps
     - 65 ps
   * - k+1 later by at most
     - 50 ps
     - 50 ps
   * - later bound holds for wires of up to
     - 75 ps
     - 100 ps

These bounds follow from the worst output slacks of each grade, which the sign-off's timing reports give for each output port. Counted from the mean clock arrival, an output arrives no later than the period less its budget, the 20 ps of setup uncertainty and its setup slack, and no earlier than its hold slack plus the 10 ps of hold uncertainty, since its minimum budget is 0.

.. list-table:: 1474.56 MHz grade, 678 ps
   :header-rows: 1

   * - output
     - check
     - worst slack
     - arrival from the mean
     - margin at the input it drives
   * - ``m_clean_*`` of k
     - setup, SS
     - +148.5 ps (``m_clean_tuser[7]``)
     - 204.5 ps at the latest
     - 65.5 ps within the 270 ps of ``s_prach``
   * - ``s_prach_tready`` of k+1
     - setup, SS
     - +210.6 ps
     - 177.4 ps at the latest
     - 127.6 ps within the 305 ps of ``m_clean_tready``
   * - ``m_clean_*`` of k
     - hold, FF
     - +44.3 ps (``m_clean_tdata[29]``)
     - 54.3 ps at the earliest
     - 54.3 ps
   * - ``s_prach_tready`` of k+1
     - hold, FF
     - +64.4 ps
     - 74.4 ps at the earliest
     - 74.4 ps

.. list-table:: 1720.32 MHz grade, 581 ps
   :header-rows: 1

   * - output
     - check
     - worst slack
     - arrival from the mean
     - margin at the input it drives
   * - ``m_clean_*`` of k
     - setup, SS
     - +90.5 ps (``m_clean_tdata[12]``)
     - 165.5 ps at the latest
     - 104.5 ps within the 270 ps of ``s_prach``
   * - ``s_prach_tready`` of k+1
     - setup, SS
     - +137.6 ps
     - 153.4 ps at the latest
     - 151.6 ps within the 305 ps of ``m_clean_tready``
   * - ``m_clean_*`` of k
     - hold, FF
     - +44.9 ps (``m_clean_tuser[4]``)
     - 54.9 ps at the earliest
     - 54.9 ps
   * - ``s_prach_tready`` of k+1
     - hold, FF
     - +58.4 ps
     - 68.4 ps at the earliest
     - 68.4 ps

A later clock at k+1 takes from the setup margin at ``m_clean_tready`` and the hold margin at ``s_prach``, and an earlier one from the other two, so each bound is the least margin on its side, rounded down to 5 ps. Setup binds at SS and hold at FF, and the other corners leave more margin.

The interface has these limits of use:

* PUSCH may lead or lag PRACH by at most one occasion. The occasion tag is 2 bits wide, so a PUSCH stream that lags by two occasions is taken as leading by two, waits, and is later used for the wrong occasion. The design review table keeps this as an open residual, so the PUSCH source must keep within one occasion.
* A PUSCH set is used for a PRACH occasion only if its ``s_pusch_tlast`` beat is accepted at least 64 cycles before the first bin of that occasion. With a shorter gap the occasion can be bypassed.
* An occasion holds up to 128 REs per antenna, and the occasion field of all beats of one occasion must be equal.
* At ``LANES`` = 8 the block accepts at most one bin every two cycles, and ``s_prach_tready`` is low in the cycle after each accepted bin. The latency is 15 cycles for every bin while ``m_clean_tready`` is high.
* Bins 839 to 1023 pass unchanged and set ``ERROR.BIN_RANGE``.
* ``scan_en`` and ``test_mode`` must be 0 in functional mode.

Estimates
---------

The SRAM macros come with a typical-only Liberty view, so every timing figure through a macro is an estimate. To cover that, the constraints derate the macro cells by 10% (early 0.90, late 1.10) at every corner, twice the 5% of the standard cells. The power on the workload and both IR drop figures rest on the same Liberty and on the stated macro power of 1.2 mW for each 256x32 macro and 3.5 mW for each 256x128 macro, scaled with the clock to 1.4 mW and 4.1 mW in the 1720.32 MHz grade. On the workload the sign-off gave 41.33 mW at 1474.56 MHz and 46.35 mW at 1720.32 MHz, of which the macros take 36.38 mW and 40.80 mW. The IR drop also rests on the assumed M8 feed points, which stand in for the chip's grid until you give yours.
