# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Targets and results

The design is signed off: the whole sign-off run on commit b9e33da gave SIGNOFF PASS (29 checks passed, the rest not applicable), and the project's own checks passed on the same final database. Its figures equal those recorded by the run on commit 03b548f. Figures come from that run unless the source column names another check. Figures that rest on the macro Liberty, which is typical-only, are estimates.

| target | limit | result | source |
|---|---|---|---|
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps | +10.5 ps slack | sign-off timing |
| hold, SS and FF, 10 ps uncertainty | 0 | +11.5 ps worst (FF) | sign-off timing |
| `shift` mode, 100 MHz | 10 ns | +604 ps setup, +11.5 ps hold | sign-off timing |
| latency, west edge to east edge | 17 cycles | 15 cycles, the same for every bin | testbench workload |
| throughput at `LANES` = 8 | 2 cycles a bin | 2.000 | testbench workload |
| clock insertion delay | 380 ps | 233 ps (SS) | sign-off clocks |
| clock skew | 60 ps | 43 ps (SS) | sign-off clocks |
| port registers from the mean arrival | 30 ps | 14 ps | sign-off clocks |
| SLVT share of cells | 35% | 12.7% | `make check-vt` |
| Liberty models against flat timing, SS, TT and FF | 3% or 5 ps an arc | 964 arcs a corner within, worst 4.81 ps (SS) | `make check-models` |
| static IR drop per rail | 2% | 1.24% (estimate) | sign-off ir |
| outline | 2.5:1, long side east-west | 240.976 x 96.390 um | floorplan |
| starting utilization | 62% | 62.2% (68.2% final) | floorplan, sign-off placement |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off routing |
| router and deck DRC | 0 | 0 | sign-off routing, drc |
| `m_clean` pins mirror `s_prach` | exact | pass | `make check-mirror` |
| placed cells | about 80,000 | 46,909 at `LANES` = 8 | sign-off placement |
| power on the workload | | 41.7 mW, 36.4 mW of it macros (estimate) | sign-off power |

The design is smaller than the planned 80,000 cells. `LANES` is at the top of its range (4 or 8), which is the nearer to the plan, so the count stands as it is (see the run record First synthesis).

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, clock tree, routing and fill, and every sign-off check listed in the table above. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror, SLVT share, routed-layout gate) pass and are each seen to fail on a spoiled input.

Nothing is open in signoff/pending. Two known weaknesses are written down in the test plan. The netlist proof gives no answer, rather than a counterexample, on one of its two spoiled netlists (it still fails there). Two mutants of the sign-off mutant sample survive because they change only when data registers without a reset are clocked, which no port can see (see the test plan, section Mutants). The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d, and the RTL has not changed since. A later RTL change needs a reason from a report, a review or a failing test, written in its commit and in runs/.

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the early sign-off on the placed design, the layout checks and their self-tests, and the project checks |
| `make views` | the flow to the hand-off views in build/flow/final/ |
| `make signoff` | the flow, the project checks and the whole sign-off run |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` passed from a clean clone of commit b9e33da in 22 min 15 s (11 steps). `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table and the integration notes. The test plan is in tests/, and the run records, with their table, are in runs/.
