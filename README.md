# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 1.0

This is release 1.0. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 7ae1510 with build/ linked to an empty folder, gave SIGNOFF PASS with the release bars (28 checks passed, the rest not applicable), and the project's own checks passed on the same final database (run record Release 1.0). Its figures equal those that the `--record` run on commit 7c993c5 wrote to runs/signoff.csv, and `make views` in a second clean clone gave the same checksums for all 14 views. The figures below come from the release run unless the source column names another check. Figures that rest on the macro Liberty, which is typical-only, are estimates. The release notes in doc/ list what the release holds and its known weaknesses.

| target | limit | result | source |
|---|---|---|---|
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps | +12.6 ps slack | sign-off timing |
| hold, SS and FF, 10 ps uncertainty | 0 | +9.2 ps worst (FF) | sign-off timing |
| `shift` mode, 100 MHz | 10 ns | +534 ps setup, +9.2 ps hold | sign-off timing |
| latency, west edge to east edge | 17 cycles | 15 cycles, the same for every bin | testbench workload |
| throughput at `LANES` = 8 | 2 cycles a bin | 2.000 | testbench workload |
| clock insertion delay | 380 ps | 236 ps mean (SS), 259 ps latest with the macros | sign-off clocks, `make check-clock` |
| clock skew | 60 ps | 42.0 ps (SS); 57.1 ps with the early macros | sign-off clocks, `make check-clock` |
| port registers from the mean arrival | 30 ps | 9.3 ps | sign-off clocks |
| SLVT share of cells | 35% | 12.6% | `make check-vt` |
| Liberty models against flat timing, SS, TT and FF | 3% or 5 ps an arc | 964 arcs a corner within, worst 1.08 ps (SS) | `make check-models` |
| static IR drop per rail | 2% | 0.76% (estimate) | sign-off ir |
| outline | 23,250 um2, 2.5:1 | 240.976 x 96.390 um, 23,228 um2 | sign-off goals |
| starting utilization | 62% | 62.2% (67.0% final) | floorplan, sign-off placement |
| global routing | no gcell edge over derated capacity | 0 edges | `make check-gate` |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off routing |
| router and deck DRC | 0 | 0 | sign-off routing, drc |
| `m_clean` pins mirror `s_prach` | exact | pass on the DEF and the LEF | `make check-handoff-mirror` |
| placed cells | 94,000 | 43,462 at `LANES` = 8, 3,140 of them hold buffers | sign-off placement, `make hold-report` |
| power on the workload | | 41.9 mW, 36.4 mW of it macros (estimate) | sign-off power |

The planned size was corrected to about 47,000 placed cells at `LANES` = 8, the top of its range (run record First synthesis). Hold buffers fell from 6,445 to 3,140 when the scan chains were stitched by clock leaf, the macros were clocked early and the routed repair stopped padding narrow endpoints (run record Closure at the cause). Hold slack fell from +11.5 ps to +9.2 ps with that last change.

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, clock tree, routing and fill, every sign-off check in the table above, and the hand-off views with their manifest. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models) pass and are each seen to fail on a spoiled input.

Nothing is open in signoff/pending. Known weaknesses are written down in the test plan and the release notes: two surviving mutants that no port can observe, the netlist proof that gives no answer on one of its two spoiled netlists, the 2-bit occasion tag, and 1,589 hold buffers that the extracted layout does not need. The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d, and the RTL has not changed since. A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the views, the early sign-off on the placed design, the layout checks and their self-tests, the timing models, the pin mirror and abstract checks, and the project checks |
| `make views` | the flow to the hand-off views and their manifest in build/flow/views/ |
| `make signoff` | the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table and the worst paths (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths` | the hold-fix cells by class and the worst paths by unit |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` (13 steps) passed from a clean clone of commit 7ae1510 in 19 min 51 s. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
