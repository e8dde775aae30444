# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 1.2

This is release 1.2. It writes the timing models with the same delay model as flat timing, so that every arc lies within 3% or 5 ps at SS, TT and FF, and it puts 736 spare cells in 23 groups into the base layers for the metal-only changes of release 1.3 (run record Release 1.2). The function, outline and sign-off bars are those of release 1.1. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 1c9ca8e with build/ linked to an empty folder and the locked limits beside it, gave SIGNOFF PASS with the release bars (29 checks passed, the lock and the record included, the rest not applicable), and the project's own checks passed on the same final database, the model check with no listed arc. `make views` gave the same checksums for all 15 views, the spare list included, in the release clone, in the CI clone and in the working copy. The `--record` run on commit 16ef371 gave the same figures and wrote them to runs/signoff.csv. Figures that rest on the macro Liberty, which is typical-only, are estimates. The release notes in doc/ list what changed, what the integrator must replace (every view but the pin order) and the known weaknesses. Release 1.1 stays reproducible from commit 70b631e and release 1.0 from commit 7ae1510.

| target | limit | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps, not below +12.6 ps | +21.2 ps | +14.7 ps | sign-off timing |
| hold, SS, TT and FF, both modes, 10 ps uncertainty | 0, +3 ps at FF | +3.9 ps (FF), +8.8 ps (TT), +15.4 ps (SS) | +4.7, +9.2, +18.5 ps | sign-off timing |
| `shift` setup, 100 MHz | 10 ns | +596 ps | +599 ps | sign-off timing |
| Liberty models against flat timing | 3% or 5 ps an arc | worst 0.47 ps (SS), 0.39 ps (TT), 0.34 ps (FF) | 3 control inputs at SS up to 6.0 ps | `make check-models` |
| hold cells | 1,500 | 941 | 957 | `make hold-report` |
| standard-cell area | 6,258.6 um2 plus the spares | 6,366.9 um2, of it 104.0 um2 spare cells; 4.3 um2 over with the spare cells alone, within with the spare clocks' 7.5 um2 of tree | 6,258.6 um2 | sign-off placement |
| spare cells | 1.5 to 2% of standard-cell area | 736 cells, 104.0 um2 (1.66% of release 1.1) | none | `make views` spare list |
| standard-cell power on the workload | 5.2 mW | 5.97 mW, open (0.13 mW spare cells, 0.43 mW with their clocks) | 5.59 mW | sign-off power |
| clock network power | below 2.19 mW | 2.62 mW, open | 2.36 mW | sign-off power |
| latency and throughput | 17 cycles, 2 cycles a bin | 15 cycles, 2.000 | the same | testbench workload |
| clock insertion | 380 ps | 249 ps mean (SS) | 248 ps | sign-off clocks |
| clock skew | 60 ps | 30.4 ps (SS); 48.1 ps with the macros | 30.4, 48.8 ps | sign-off clocks, `make check-clock` |
| macros ahead of the registers' mean | 25 ps target | 16.1 to 36.0 ps (SS), 12.9 to 27.9 ps (FF) | 18.3 to 33.2, 14.2 to 25.7 ps | `make check-clock` |
| port registers from the mean arrival | 30 ps | 12.6 ps | 15.4 ps | sign-off clocks |
| SLVT share of cells | 35% | 12.6% | 11.9% | `make check-vt` |
| static IR drop per rail | 2% | 0.76% (estimate) | 0.81% | sign-off ir |
| outline | 23,250 um2, 2.5:1 | 240.976 x 96.390 um, 23,228 um2 | the same | sign-off goals |
| global routing | no gcell edge over derated capacity | 0 edges | 0 | `make check-gate` |
| router and deck DRC | 0 | 0 | 0 | sign-off routing, drc |
| `m_clean` pins mirror `s_prach` | exact | pass on the DEF and the LEF | pass | `make check-handoff-mirror` |
| placed cells | 94,000 | 42,225 | 41,358 | sign-off placement |
| power on the workload, all | | 42.36 mW, 36.38 mW of it macros (estimate) | 41.97 mW | sign-off power |

The models were 5 to 6 ps pessimistic at three stream controls because the place-and-route tool's timer, which writes them, speeds up gates whose inputs switch together from one source, and flat timing does not. The views session now turns that model off. The spare flip-flops are clocked by the tree, so that a change can use them without new clock wiring, and that costs 0.43 mW on the workload (run record Release 1.2, section Spare cells).

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, spare cells, clock tree, routing and fill, every sign-off check in the table above, and the hand-off views with their manifest. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models, spare ties and open outputs) pass and are each seen to fail on a spoiled input.

Open, in signoff/pending: standard-cell power (5.97 mW against 5.2 mW) and clock network power (2.62 mW against 2.19 mW), of which the clocked spare flip-flops take 0.43 mW and 0.31 mW. Also open, and not listed there since it is met when the spare clocks' tree buffers count as the spares': the standard-cell area lies 4.3 um2 over release 1.1 plus the spare cells alone. The sign-off command's own bars are all met. Known weaknesses are written down in the test plan and the release notes: two surviving mutants that no port can observe, the netlist proof that gives no answer on one of its two spoiled netlists, and the 2-bit occasion tag. The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d, and the RTL has not changed since. A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the views, the early sign-off on the placed design, the layout checks and their self-tests, the recovery stage's self-test, the spare check and its self-test, the timing models, the pin mirror and abstract checks, and the project checks |
| `make views` | the flow to the hand-off views and their manifest in build/flow/views/ |
| `make signoff` | the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table, the worst paths and the clock network report (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths`, `make clock-report` | the hold-fix cells by class, the worst paths by unit and the clock network's cells and net power |
| `make check-spares`, `make test-spares` | the spare cells' ties and open outputs on the views' netlist, and the self-test |
| `make model-probe` | flat timing of the stream controls' arcs at the SS model's index points, beside the model's table values |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` (16 steps) passed from a clean clone of commit 1c9ca8e in 22 min 26 s, through `.ci/run` on other cores while the release run went on. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
