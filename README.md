# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 1.3

This is release 1.3. It adds the `ERROR` bits `PUSCH_LATE` and `SET_UNREAD`, which show software a PUSCH source that drifts out of its occasion, in metal only on the base layers of release 1.2 (run record Release 1.3). The frozen RTL, bench and flow rebuild the release 1.2 base, whose GDS, DEF and netlist make holds to the release 1.2 checksums. The change is a patch of the RTL and of the bench in eco/, a patch table of 31 spare gates and 3 spare flip-flops that `scripts/eco_patch.py` writes from the changed RTL's netlist, and a scripted stage that wires it in metal and reroutes 67 nets. The changed RTL is synthesized like the operator choices of the release 1.2 synthesis, which make writes again from the frozen files and holds to the release 1.2 netlist. A property proof shows that an event in the cycle of a clearing write leaves its `ERROR` bit set. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit df277f1 with build/ linked to an empty folder and the locked limits beside it, passed 29 checks, the frozen check, lock and record among them, and ended with SIGNOFF FAIL on one item: sign-off's equiv check leaves 57 registers of lane 4's products undecided between the final netlist and the changed RTL's synthesis. That item is a tool row in signoff/pending, which names four attempts at it, and the project's netlist proof, which proves the final netlist equal to the changed RTL, stands in with sign-off's rtl check. Release 1.3 is therefore not signed off. The project's own checks passed on the same database, and `make views` gave the same checksums for all 15 views in the release clone, in the CI clone and in the working copy.

| target | limit | release 1.3 | release 1.2 | source |
|---|---|---|---|---|
| frozen base layers, ports, pins, pin order, outline, clock tree | no cell added, removed, resized or moved | 0, 0, 0, 0; 67 nets rerouted | | sign-off frozen |
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps, not below +12.6 ps | +22.1 ps; worst new path +47.0 ps (`access_address[8]` to `response_data[1]`) | +21.2 ps | sign-off timing |
| hold, SS, TT and FF, both modes, 10 ps uncertainty | 0, +3 ps at FF | +3.9 ps (FF), +8.6 ps (TT), +15.0 ps (SS) | +3.9, +8.8, +15.4 ps | sign-off timing |
| `shift` setup, and hold of the new scan links at FF | 10 ns; 0 | +596 ps; +27.2 ps | +596 ps | sign-off timing |
| equivalence of the final netlist with the changed RTL | proof | project proof EQUIVALENT (exit 0); sign-off rtl pass; sign-off equiv leaves 57 registers of lane 4's products undecided (28 at patience 48), open as a tool row | pass | `make equivalence`, sign-off equiv and rtl |
| testbench on the final netlist | pass | 24 of 24 | 24 of 24 | sign-off gatesim |
| Liberty models against flat timing | 3% or 5 ps an arc | worst 0.47 ps (SS), 0.39 ps (TT), 0.34 ps (FF) | 0.47, 0.39, 0.34 ps | `make check-models` |
| standard-cell area | 6,258.6 um2 plus the spares | 6,366.9 um2, of it 104.0 um2 spare cells (34 used) | 6,366.9 um2 | sign-off placement |
| standard-cell power on the workload | 5.2 mW | 5.97 mW, open; the used spares 0.006 mW | 5.97 mW | sign-off power |
| clock network power | below 2.19 mW | 2.62 mW, open | 2.62 mW | sign-off power |
| latency and throughput | 17 cycles, 2 cycles a bin | 15 cycles, 2.000 | the same | testbench workload |
| clock insertion and skew | 380 ps, 60 ps | 249 ps mean, 31.2 ps (SS); 48.8 ps with the macros (SS), 41.5 (TT), 38.4 (FF) | 249, 30.4, 48.1 ps | sign-off clocks, `make check-clock` |
| port registers from the mean arrival | 30 ps | 12.6 ps | 12.6 ps | sign-off clocks |
| SLVT share of cells | 35% | 12.6% | 12.6% | `make check-vt` |
| static IR drop per rail | 2% | 0.76% (estimate) | 0.76% | sign-off ir |
| outline | 23,250 um2, 2.5:1 | 240.976 x 96.390 um, 23,228 um2 | the same | sign-off goals |
| global routing, router and deck DRC | 0 | 0, 0, 0 | 0, 0, 0 | `make check-gate`, sign-off routing, drc |
| `m_clean` pins mirror `s_prach` | exact | pass on the DEF and the LEF | pass | `make check-handoff-mirror` |
| placed cells | 94,000 | 42,225 | 42,225 | sign-off placement |
| power on the workload, all | | 42.36 mW, 36.38 mW of it macros (estimate) | 42.36 mW | sign-off power |

The release notes in doc/ list what changed, which views the integrator replaces and which stay equal, and the known weaknesses. The earlier releases stay reproducible from their commits:

- Release 1.3, first build, commit 77124b4: the same change with a patch table from the changed RTL synthesized alone. Its release run ended with SIGNOFF FAIL on the equiv check alone (59 registers undecided), with setup +21.4 ps and hold +3.9 ps. Its views are replaced by those of commit df277f1.
- Release 1.2, commit 1c9ca8e: timing models within their limit at every arc and 736 spare cells in the base layers. Its clean-clone release run gave SIGNOFF PASS (29 passed), with setup +21.2 ps at SS and hold +3.9 ps at FF.
- Release 1.1, commit 70b631e: hold, clock and power repair recovered. SIGNOFF PASS (29 passed), setup +14.7 ps, hold +4.7 ps.
- Release 1.0, commit 7ae1510: the first hand-off. SIGNOFF PASS (28 passed), setup +12.6 ps, hold +9.2 ps.

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, spare cells, clock tree, routing and fill, the metal-only change of release 1.3 with its patch generator and frozen check, every sign-off check in the table above but the one below, and the hand-off views with their manifest. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models, spare connections, ties and open outputs, and the property proof of the clearing-write rule of `ERROR`) pass and are each seen to fail on a spoiled input.

Open, in signoff/pending: sign-off's equiv check, as a tool row, since it leaves lane 4's coefficient-I products undecided between the final netlist and the changed RTL's synthesis, which gives those four operators new keys and builds them in another form even when it is built like the release 1.2 choices. The row names four attempts (run record Release 1.3, section Equivalence). The project's netlist proof, which proves the final netlist equal to the changed RTL, stands in, with sign-off's rtl check. Because of it release 1.3 is not signed off by the release bars. Also open there: standard-cell power (5.97 mW against 5.2 mW) and clock network power (2.62 mW against 2.19 mW), of which the clocked spare flip-flops take 0.43 mW and 0.31 mW. Also open, and not listed there since it is met when the spare clocks' tree buffers count as the spares': the standard-cell area lies 4.3 um2 over release 1.1 plus the spare cells alone. Known weaknesses are written down in the test plan and the release notes: two surviving mutants that no port can observe, the netlist proof that gives no answer on one of its two spoiled netlists, a lag of two occasions that holds steady, which the new bits do not show, and the cycle of a clearing write, which the bench cannot see at the ports and a property proof of the control register unit covers. The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d, and rtl/ has not changed since. Release 1.3's change is `eco/rtl.patch`, with its reason in its commit, in the design review table and in runs/, and make applies it to a copy. A later change follows the same way.

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with Yices for the property proof, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage) on the changed RTL and bench, the flow at full size through detailed routing and GDS with the metal-only change, the views, the early sign-off on the placed design, the layout checks and their self-tests, the recovery stage's self-test, the spare check and its self-test, the timing models, the pin mirror and abstract checks, and the project checks |
| `make views` | the flow to the hand-off views and their manifest in build/flow/views/ |
| `make signoff` | the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table, the worst paths and the clock network report (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths`, `make clock-report` | the hold-fix cells by class, the worst paths by unit and the clock network's cells and net power |
| `make eco-sources`, `make eco-choices`, `make eco-synth`, `make eco-patch` | the change's patched RTL and bench, the operator choices of the release 1.2 synthesis, the changed RTL's synthesis built like them, and the patch table written again and held to `eco/spare_patch.tsv` |
| `make prove-clear-rule`, `make prove-clear-rule-selftest` | the property proof of `ERROR`'s clearing-write rule on the changed control register unit, and its self-test on three spoiled copies |
| `make check-spares`, `make test-spares` | the used spares' connections, the free spares' ties and open outputs on the views' netlist, and the self-test |
| `make model-probe` | flat timing of the stream controls' arcs at the SS model's index points, beside the model's table values |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` (16 steps) passed from a clean clone of commit 77124b4 in 28 min 37 s, through `.ci/run` on 7 cores while the release run went on. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
