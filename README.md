# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas at 1474.56 MHz (678 ps) at the SS corner, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 2.0

This is release 2.0. It builds new base layers from the RTL with the `ERROR` bits `PUSCH_LATE` and `SET_UNREAD` of release 1.3 folded in, so that sign-off's equivalence check compares the final netlist with the flow's own synthesis of `rtl/` again. The outline, ports, pins and pin order are those of releases 1.2 and 1.3, held by sign-off's frozen check against an extract of the release 1.2 DEF (`signoff/start/release_1_2.def`, written by `scripts/frozen_start.py`). The flip-flops of each spare group sit behind a clock gate of the group that a tie holds off. For the workload's power, the port registers and the valid chains are gated, the raw-bin delay line is a ring of eight slots, and the clock tree aims at fewer buffers that switch with every edge (run record Release 2.0). The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 1937c13 with build/ linked to an empty folder and the locked limits beside it, gave SIGNOFF PASS (30 passed, the frozen check, lock and record among them), and every project check passed before and after it on the same database. One target is missed: the clock network takes 2.195 mW against below 2.19 mW, and it stays on the pending list with its attempts. `make views` gave the same checksums for all 15 views in the release clone, in the CI clone and in the working copy.

| target | limit | release 2.0 | release 1.3 | source |
|---|---|---|---|---|
| frozen ports, pins, pin order, outline | unchanged from release 1.2 | 0, 0, 0, 0 changes | held with the base layers | sign-off frozen |
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 678 ps, not below +12.6 ps | +23.5 ps (`u_pusch_remodulator.map_h_q[13]` to `part_qq_high[16]`) | +22.1 ps | sign-off slack |
| hold, SS, TT and FF, both modes, 10 ps uncertainty | 0, +3 ps at FF | +4.7 ps at FF (`shift`), +5.2 ps at FF (`func`) | +3.9 ps | sign-off slack |
| `shift` at 100 MHz | 10 ns | +591 ps | +596 ps | sign-off slack |
| equivalence of the final netlist | proof | sign-off equiv pass (6,636 of 6,636 registers), rtl pass; `make equivalence` EQUIVALENT | equiv open (tool row), rtl pass | sign-off equiv and rtl, `make equivalence` |
| testbench on the RTL and the final netlist | pass | 16 of 16 (RTL), 24 of 24 (netlists) | the same | sign-off bench and gatesim |
| latency and throughput | 15 cycles constant, 2 cycles a bin | 15 cycles, 2.000 | 15, 2.000 | testbench workload |
| mutants, coverage | as in release 1.3 | 29 of 30 caught; 99.3% of lines, 98.6% of branches | 29 of 30; 99.3%, 98.7% | sign-off mutants and coverage |
| standard-cell power on the workload, TT | 5.2 mW | 5.03 mW | 5.97 mW | sign-off power |
| clock network power | below 2.19 mW | 2.195 mW, open (run record Release 2.0) | 2.62 mW | sign-off power |
| clock insertion, skew with the macros | 380 ps, 60 ps at SS, TT and FF | 273.5 ps; 51.7, 39.1, 32.0 ps | 249 ps mean; 48.8, 41.5, 38.4 ps | `make check-clock` |
| port registers from the mean arrival | 30 ps | 15.6 ps | 12.6 ps | sign-off clocks |
| IR drop per rail | 2% | 0.74% (estimate) | 0.76% | sign-off ir |
| SLVT share of cells | 35% | 13.6% | 12.6% | `make check-vt` |
| DRC, global-route overflow | 0 | 0, 0 | 0, 0 | sign-off drc and routing, `make check-gate` |
| `m_clean` pins mirror `s_prach`, abstract against the DEF | exact | pass on the DEF and the LEF; pass | pass | `make check-handoff-mirror`, `check-handoff-abstract` |
| Liberty models against flat timing | 3% or 5 ps an arc | worst 0.45 ps (SS), 0.25 ps (TT), 0.25 ps (FF) | 0.47, 0.39, 0.34 ps | `make check-models` |
| scan | 16 chains, every flop but the spares | 16 chains, 6,618 flops, the 69 spare flops off the chains | 16 chains | `make scan-sim` |
| placed cells | planned 80,000 (limit 94,000) | 42,444 (37,633 synthesized, 6,618 registers) | 42,225 | sign-off placement and size |
| power on the workload, all | | 41.40 mW, 36.38 mW of it macros (estimate) | 42.36 mW | sign-off power |

The release notes in doc/ list what changed, which views the integrator replaces and which stay equal, and the known weaknesses. The earlier releases stay reproducible from their commits: check out the commit in a clean clone, link build/ to an empty folder and run `make views` (and `make signoff SIGNOFF_FLAGS=--release` for its verdict).

- Release 1.3, commit df277f1: the `ERROR` bits `PUSCH_LATE` and `SET_UNREAD` in metal only on the release 1.2 base layers, with 31 spare gates and 3 spare flip-flops. Its clean-clone release run ended with SIGNOFF FAIL on sign-off's equiv check alone (57 registers of lane 4's products undecided), with setup +22.1 ps and hold +3.9 ps. Its views are replaced by those of release 2.0.
- Release 1.3, first build, commit 77124b4: the same change with a patch table from the changed RTL synthesized alone. Its release run ended with SIGNOFF FAIL on the equiv check alone (59 registers undecided), with setup +21.4 ps and hold +3.9 ps. Its views are replaced by those of commit df277f1.
- Release 1.2, commit 1c9ca8e: timing models within their limit at every arc and 736 spare cells in the base layers. Its clean-clone release run gave SIGNOFF PASS (29 passed), with setup +21.2 ps at SS and hold +3.9 ps at FF.
- Release 1.1, commit 70b631e: hold, clock and power repair recovered. SIGNOFF PASS (29 passed), setup +14.7 ps, hold +4.7 ps.
- Release 1.0, commit 7ae1510: the first hand-off. SIGNOFF PASS (28 passed), setup +12.6 ps, hold +9.2 ps.

## What is closed and what is open

Closed: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes, the flow to GDS with scan, spare cells behind their groups' clock gates, clock tree, routing and fill, every sign-off check, the frozen check of the outline, ports, pins and pin order against release 1.2, and the hand-off views with their manifest. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models, spare connections, ties, open outputs and closed clock gates, the frozen start's checksum, and the property proof of the clearing-write rule of `ERROR`) pass and are each seen to fail on a spoiled input.

Open, in signoff/pending: clock network power, 2.195 mW on the workload against the target of below 2.19 mW, with every other target met. The row names the attempts (run record Release 2.0, section Power). Known weaknesses are written down in the test plan and the release notes: one surviving mutant that no port can observe, the netlist proof that gives no answer on one of its two spoiled netlists, a lag of two occasions that holds steady, which the `ERROR` bits do not show, and the cycle of a clearing write, which the bench cannot see at the ports and a property proof of the control register unit covers. The level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d. Release 1.3 changed the function as a patch in eco/ applied to a copy, and release 2.0 folds that change into rtl/ and gates registers for power (design review table, rows S6 to S8). The metal-only stage, its make include (`eco/eco.mk`) and the patch generator stay for a next change on the release 2.0 base layers: it starts by committing `eco/rtl.patch` and `eco/bench.patch` with the release 2.0 checksums of the base views (`eco/base.sha256`) and of the synthesized netlist (`eco/synth.sha256`), as the integration notes describe (section Metal-only changes).

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with Yices for the property proof, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: the frozen start's checksum and its self-test, sign-off function checks (lock, design, bench, mutants, coverage), the testbench at `LANES` = 4, the flow at full size through detailed routing and GDS, the views, the early sign-off on the placed design, the layout checks and their self-tests, the recovery stage's self-test, the spare check and its self-test, the timing models, the pin mirror and abstract checks, and the project checks and the property proof |
| `make views` | the flow to the hand-off views and their manifest in build/flow/views/ |
| `make signoff` | the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table, the worst paths, the clock network report and the power by unit (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths`, `make clock-report`, `make power-report` | the hold-fix cells by class, the worst paths by unit, the clock network's cells and net power, and sign-off's workload power by unit, register group and clock buffer |
| `make check-frozen-start`, `make frozen-start RELEASE_DEF=...`, `make test-frozen-start` | the frozen start held to its checksum, written again from the release 1.2 DEF and compared, and the extract's self-test |
| `make eco-sources`, `make eco-choices`, `make eco-synth`, `make eco-patch` | for a metal-only change only (with `eco/rtl.patch`): the patched RTL and bench, the operator choices of the released synthesis, the changed RTL's synthesis built like them, and the patch table |
| `make prove-clear-rule`, `make prove-clear-rule-selftest` | the property proof of `ERROR`'s clearing-write rule on the control register unit, and its self-test on three spoiled copies |
| `make check-spares`, `make test-spares` | the used spares' connections, the free spares' ties, open outputs and closed clock gates on the views' netlist, and the self-test |
| `make model-probe` | flat timing of the stream controls' arcs at the SS model's index points, beside the model's table values |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4 |

`make ci` (20 steps) passed from a clean clone of commit 1937c13 in 24 min 31 s, through `.ci/run` on 7 cores while the release run went on. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
