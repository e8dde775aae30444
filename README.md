# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 1.1

This is release 1.1, which recovers hold, clock and power repair of release 1.0 with the same function, outline and sign-off bars (run record Release 1.1). The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 70b631e with build/ linked to an empty folder and the locked limits beside it, gave SIGNOFF PASS with the release bars (29 checks passed, the lock and the record included, the rest not applicable), and the project's own checks passed on the same final database, the model check with its listed misses. `make views` gave the same checksums for all 14 views in the release clone, in the CI clone and in the working copy. The `--record` run on commit b3f2086 gave the same figures and wrote them to runs/signoff.csv. Figures that rest on the macro Liberty, which is typical-only, are estimates. The release notes in doc/ list what changed, what the integrator must replace (every view) and the known weaknesses. Release 1.0 stays reproducible from commit 7ae1510.

| target | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps, 1.1: not below +12.6 ps | +14.7 ps | +12.6 ps | sign-off timing |
| hold, SS, TT and FF, both modes, 10 ps uncertainty | 0, 1.1: +3 ps at FF | +4.7 ps (FF), +9.2 ps (TT), +18.5 ps (SS) | +9.2, +16.7, +28.1 ps | sign-off timing |
| `shift` setup, 100 MHz | 10 ns | +599 ps | +534 ps | sign-off timing |
| hold cells | 1.1: 1,500 | 957 (728 needed, 212 for the 6 ps margin) | 3,140 | `make hold-report` |
| standard-cell area | 1.1: below 6,454 um2 | 6,258.6 um2 | 6,454.3 um2 | sign-off placement |
| standard-cell power on the workload | 1.1: 5.2 mW | 5.59 mW, open | 5.48 mW | sign-off power |
| clock network power | 1.1: below 2.19 mW | 2.36 mW, open | 2.19 mW | sign-off power |
| latency and throughput | 17 cycles, 2 cycles a bin | 15 cycles, 2.000 | the same | testbench workload |
| clock insertion | 380 ps | 248 ps mean (SS), 268 ps latest with the macros | 236, 259 ps | sign-off clocks, `make check-clock` |
| clock skew | 60 ps | 30.4 ps (SS); 48.8 ps with the macros | 42.0, 57.1 ps | sign-off clocks, `make check-clock` |
| macros ahead of the registers' mean | 25 ps target | 18.3 to 33.2 ps (SS), 14.2 to 25.7 ps (FF) | 0.9 to 40.9, 2 to 27 ps | `make check-clock` |
| port registers from the mean arrival | 30 ps | 15.4 ps | 9.3 ps | sign-off clocks |
| SLVT share of cells | 35% | 11.9% | 12.6% | `make check-vt` |
| Liberty models against flat timing | 3% or 5 ps an arc | 3 control inputs at SS up to 6.0 ps, open; all else within | worst 1.08 ps | `make check-models` |
| static IR drop per rail | 2% | 0.81% (estimate) | 0.76% | sign-off ir |
| outline | 23,250 um2, 2.5:1 | 240.976 x 96.390 um, 23,228 um2 | the same | sign-off goals |
| global routing | no gcell edge over derated capacity | 0 edges | 0 | `make check-gate` |
| router and deck DRC | 0 | 0 | 0 | sign-off routing, drc |
| `m_clean` pins mirror `s_prach` | exact | pass on the DEF and the LEF | pass | `make check-handoff-mirror` |
| placed cells | 94,000 | 41,358 | 43,462 | sign-off placement |
| power on the workload, all | | 41.97 mW, 36.38 mW of it macros (estimate) | 41.86 mW | sign-off power |

The hold cells fell because hold is no longer repaired on the global-route estimate, a stage after routing removes the cells that no extracted check needs, delay cells replace chains of small buffers, the `shift` checks from `pclk` to the register file's D pins are removed, and the macros are clocked nearer their target. The clock network took more power than in release 1.0, because the tree builder took more buffers on this placement and the lane and macro pads sit on trunk nets. A tree with fewer large buffers met the power target but not the skew limit with the macros (run record Release 1.1, section Power).

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, clock tree, routing and fill, every sign-off check in the table above, and the hand-off views with their manifest. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models) pass and are each seen to fail on a spoiled input.

Open, in signoff/pending: standard-cell power (5.59 mW against 5.2 mW), clock network power (2.36 mW against 2.19 mW), and the SS timing models of `s_prach_tvalid`, `s_pusch_tvalid` and `s_pusch_tlast`, which lie up to 6.0 ps above flat timing against 5 ps, on the pessimistic side. The sign-off command's own bars are all met. Known weaknesses are written down in the test plan and the release notes: two surviving mutants that no port can observe, the netlist proof that gives no answer on one of its two spoiled netlists, and the 2-bit occasion tag. The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d, and the RTL has not changed since. A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the views, the early sign-off on the placed design, the layout checks and their self-tests, the recovery stage's self-test, the timing models, the pin mirror and abstract checks, and the project checks |
| `make views` | the flow to the hand-off views and their manifest in build/flow/views/ |
| `make signoff` | the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table, the worst paths and the clock network report (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths`, `make clock-report` | the hold-fix cells by class, the worst paths by unit and the clock network's cells and net power |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` (14 steps) passed from a clean clone of commit 70b631e in 23 min 33 s, on other cores while the release run went on. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
