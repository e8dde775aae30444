# Leakage canceller

`leakage_canceller` is a PUSCH leakage canceller for the PRACH receiver of a 5G NR base station, hardened as one flat ASAP7 block. It sits between the PRACH FFT and the preamble correlator, rebuilds the PUSCH leakage for the 64 bins nearest each edge of the 839-bin long-format PRACH grid, and subtracts it. Every other bin passes at the same fixed latency. One instance serves 16 receive antennas, with 18 SRAM macros (16 buffer banks and 2 kernel-table macros) and `LANES` = 8 projection lanes. The block comes in two speed grades from the same RTL, in the same outline and with the same pins and pin order: `leakage_canceller` at 1474.56 MHz (678 ps) and `leakage_canceller_1720` at 1720.32 MHz (581 ps), both at the SS corner.

![Placed layout: kernel macros back to back at the centre, bank macros staggered on the north and south edges, M7 supply straps](doc/images/layout.png)

## Release 3.1

This is release 3.1. The PRACH input now takes a second credit, for one more bin, in every cycle that does not follow an accepted bin, so `s_prach_tready` keeps to its cadence while `m_clean_tready` is high (interface specification, section Backpressure). The `shift` constraints leave `scan_en` free with a budget instead of holding it at 1, so that every register behind a clock gate is timed in that mode, and hold is met there at SS, TT and FF. Both levels, `leakage_canceller` at 1474.56 MHz and `leakage_canceller_1720` at 1720.32 MHz, are synthesized and laid out again from the changed RTL and constraints, and keep the outline, ports, pins and pin order of release 1.2 by sign-off's frozen check. The run record Release 3.1 gives the causes, the closure and the runs.

The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 22e430f with build/ linked to an empty folder and the locked limits beside it (94 min 18 s for both levels), gave SIGNOFF PASS at both levels, 30 checks passed at each, with the frozen check, lock and record (20 of 20 items each) among them, and every project check passed before and after each sign-off on the same databases. Each level's sign-off figures equal those of the runs that renewed runs/signoff.csv with `--record`, from which the table below comes, and `make views` gave the same checksums for all 15 views of each level in the release clone, in the CI clone and in the working copy. The commits after 22e430f change documents and run records only.

| target | limit | 1720.32 MHz grade | 1474.56 MHz grade | release 3.0 (1474.56 MHz) | source |
|---|---|---|---|---|---|
| frozen ports, pins, pin order, outline | unchanged from release 1.2 | 0, 0, 0, 0 changes | 0, 0, 0, 0 changes | the same | sign-off frozen |
| setup, `func`, SS, 5% OCV, 20 ps uncertainty | 581 ps and 678 ps | +14.8 ps (`s_pusch_tdata[2]` to `u_pusch_remodulator.port_h_i[2]`), closes at 566.2 ps (1766 MHz) | +24.6 ps (`g_lane[1].u_lane.ci_xi_high[4]` to `product_i[27]`), closes at 653.4 ps (1530 MHz) | +20.9 ps | sign-off slack |
| hold, SS, TT and FF, both modes, 10 ps uncertainty | met at SS and FF | +17.3, +10.3, +4.6 ps in both modes | +21.6, +11.0, +4.8 ps in both modes | +4.9 ps at FF | sign-off slack |
| registers timed in `shift` | every register | every register (`scan_en` free) | every register | `scan_en` held at 1, so only a timer that passes the clock gates regardless times the gated registers | sign-off slack, `shift` constraints |
| `shift` setup at 100 MHz, SS | 10 ns | +511.2 ps | +609.6 ps | +605.4 ps | sign-off slack |
| equivalence of the final netlist | proof | equiv pass, rtl pass | equiv pass, rtl pass | the same | sign-off equiv and rtl |
| testbench on the RTL and the final netlist | pass | 12 of 12 runs, `throttle` among them; gate level 24 of 24 | 12 of 12, `throttle` among them; 24 of 24 | 12 of 12 without `throttle`; 24 of 24 | sign-off bench and gatesim |
| `s_prach_tready` with `m_clean_tready` high | low only in the cycle after an accepted bin | 0 of 2,400 offered cycles low (`throttle`, RTL) | 0 of 2,400 | fails at cycle 13303 | testbench `throttle` run |
| latency and throughput | 15 cycles constant, 2 cycles a bin | 15 cycles, 2.000 | 15 cycles, 2.000 | the same | testbench workload |
| mutants, coverage | as in release 3.0 | 29 of 30 caught; 99.3% of lines, 98.6% of branches | 29 of 30; 99.3%, 98.6% | 29 of 30; 99.3%, 98.6% | sign-off mutants and coverage |
| clock insertion, skew with the macros | 380 ps, 60 ps at SS, TT and FF | 279.3 ps; 57.0, 39.7, 31.7 ps | 266.4 ps; 54.1, 36.2, 28.5 ps | 265.4 ps; 53.5, 42.2, 38.1 ps | `make check-clock` |
| port registers from the mean, SS | 30 ps | 13.8 ps | 22.4 ps | 20.7 ps | sign-off clocks |
| IR drop per rail | 2% (macro power scaled to the clock at 1720.32 MHz) | 0.83% (estimate) | 0.91% (estimate) | 0.92% | sign-off ir |
| SLVT share of cells | 35% | 20.5% | 12.0% | 12.6% | `make check-vt` |
| DRC, global-route overflow, signal layers | 0, 0, M2 to M7 | 0, 0, M2 to M7 | 0, 0, M2 to M7 | the same | sign-off drc and routing, `make check-gate` |
| `m_clean` pins mirror `s_prach`, abstract against the DEF | exact | pass on the DEF and the LEF; pass | pass; pass | pass | `make check-handoff-mirror`, `check-handoff-abstract` |
| Liberty models against flat timing | 3% or 5 ps an arc | worst 0.35, 0.22, 0.26 ps (SS, TT, FF) | worst 0.23, 0.42, 0.27 ps | 0.65, 0.24, 0.27 ps | `make check-models` |
| scan | 16 chains, every flop but the spares | 16 chains, 6,705 flops, the 69 spares off the chains | 16 chains, 6,705 flops, the 69 spares off | 6,704 flops | `make scan-sim` |
| spare groups behind closed clock gates | every free group | 23 groups closed | 23 groups closed | the same | `make check-spares` |
| placed cells | planned 80,000 (limit 94,000) | 47,304 (42,884 synthesized) | 42,818 (38,384 synthesized) | 43,163 (38,293) | sign-off placement and size |
| standard-cell power on the workload, TT | 5.2 mW at 1474.56 MHz; none at 1720.32 MHz | 5.56 mW | 4.95 mW | 4.89 mW | sign-off power |
| clock network power | below 2.19 mW at 1474.56 MHz; none at 1720.32 MHz | 2.42 mW | 2.13 mW | 2.009 mW | sign-off power |
| leakage | | 2.48 mW | 2.42 mW | 2.42 mW | sign-off power |
| power on the workload, all | | 46.35 mW, 40.80 mW of it macros (estimate) | 41.33 mW, 36.38 mW of it macros (estimate) | 41.27 mW | sign-off power |

The grade runs 14/12 as many cycles a second on the same workload, so its dynamic power rises, and its closure put 20.5% of the cells in SLVT against 12.0%, which shows in the clock network and in the leakage. The release notes in doc/ list what changed, which views the integrator replaces, and the known weaknesses. The earlier releases stay reproducible from their commits: check out the commit in a clean clone, link build/ to an empty folder and run `make views` (and `make signoff SIGNOFF_FLAGS=--release` for its verdict).

- Release 3.0, commit d8c9868: the 1720.32 MHz grade added beside the 1474.56 MHz grade, the stream handshake inputs ended at registers. Its clean-clone release run gave SIGNOFF PASS at the 1474.56 MHz level (30 passed, setup +20.9 ps, hold +4.9 ps) and SIGNOFF FAIL at the 1720.32 MHz level on the locked testbench's apb sweep of that time alone (26 passed, setup +19.4 ps, hold +4.9 ps). Its views are replaced by those of release 3.1.
- Release 2.0, commit 1937c13: new base layers with the `ERROR` bits of release 1.3 folded into the RTL, and the workload's power under its targets but for the clock network (2.195 mW against below 2.19 mW). Its clean-clone release run gave SIGNOFF PASS (30 passed), with setup +23.5 ps and hold +4.7 ps.
- Release 1.3, commit df277f1: the `ERROR` bits `PUSCH_LATE` and `SET_UNREAD` in metal only on the release 1.2 base layers, with 31 spare gates and 3 spare flip-flops. Its clean-clone release run ended with SIGNOFF FAIL on sign-off's equiv check alone (57 registers of lane 4's products undecided), with setup +22.1 ps and hold +3.9 ps. Its views are replaced by those of release 2.0.
- Release 1.3, first build, commit 77124b4: the same change with a patch table from the changed RTL synthesized alone. Its release run ended with SIGNOFF FAIL on the equiv check alone (59 registers undecided), with setup +21.4 ps and hold +3.9 ps. Its views are replaced by those of commit df277f1.
- Release 1.2, commit 1c9ca8e: timing models within their limit at every arc and 736 spare cells in the base layers. Its clean-clone release run gave SIGNOFF PASS (29 passed), with setup +21.2 ps at SS and hold +3.9 ps at FF.
- Release 1.1, commit 70b631e: hold, clock and power repair recovered. SIGNOFF PASS (29 passed), setup +14.7 ps, hold +4.7 ps.
- Release 1.0, commit 7ae1510: the first hand-off. SIGNOFF PASS (28 passed), setup +12.6 ps, hold +9.2 ps.

## What is closed and what is open

Closed at both levels: RTL, the reference model and the self-checking testbench (12 runs, mutants, coverage above 99% of lines and 98% of branches), constraints for both modes with the period from each level and every register timed in `shift`, the flow to GDS with scan, spare cells behind their groups' clock gates, clock tree, routing and fill, every sign-off check of the layout, timing, power and equivalence, the frozen check of the outline, ports, pins and pin order against release 1.2, and the hand-off views with their manifests. The project's own checks (four-state power-up, scan shift through every chain, netlist equivalence, floorplan and scan targets, clock insertion and skew at SS, TT and FF, pin mirror on DEF and LEF, the abstract against the DEF, port budgets in the SS model, the hand-off SDC replayed against the sign-off's slacks, SLVT share, routed-layout gate with global-route overflow, timing models, spare connections, ties, open outputs and closed clock gates, the clock network report, the frozen start's checksum, no period as a number in the mode constraints, and the property proofs of the clearing-write rule of `ERROR`, of the stage gates, of the raw-bin ring and of the PRACH credit) pass at each level and are each seen to fail on a spoiled input. Every target of both grades is met, and no item is pending (signoff/pending is gone).

The sign-off takes twelve testbench runs at most, so the throttle run takes the place of the second seed of the occasions run. Known weaknesses are written down in the test plan and the release notes: one surviving mutant that no port can observe (the stage gate proof catches it), the netlist proof that gives no answer on one of its two spoiled netlists, a lag of two occasions that holds steady, which the `ERROR` bits do not show, and the cycle of a clearing write, which the testbench cannot see at the ports and a property proof of the control register unit covers. Each level is flat, so flat timing across a hierarchy does not apply.

RTL freeze was declared at commit af7046d. Release 1.3 changed the function as a patch in eco/ applied to a copy, release 2.0 folds that change into rtl/ and gates registers for power (design review table, rows S6 to S8), release 3.0 changes the RTL for the speed grade without a change of function (rows G1 and G3), and release 3.1 mends the PRACH input credit. Neither level needed an ECO on its routed database in release 3.1. The metal-only stage, its make include (`eco/eco.mk`) and the patch generator, which last ran at commit df277f1 (release 1.3), stay outside the build and CI for a next change on the base layers of one level (`LEVEL`): it starts by committing `eco/rtl.patch` and `eco/bench.patch` with that level's checksums of the base views (`eco/base.sha256`) and of the synthesized netlist (`eco/synth.sha256`), as the integration notes describe (section Metal-only changes).

## Using the repository

You need the tools that the machine provides: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools that the Tools page in tools/ names with their versions, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with Yices for the property proofs, Python 3, ImageMagick for the unit picture and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: the frozen start's checksum and its self-test, the period check and its self-test, sign-off function checks (lock, design, bench, mutants, coverage), the testbench at `LANES` = 4, the property proofs and their self-tests, then at each level the flow at full size through detailed routing and GDS, the views, the early sign-off on the placed design, the layout checks and their self-tests, the recovery stage's self-test, the spare check and its self-test, the timing models, the pin mirror and abstract checks and the project checks, and the 1720.32 MHz level's lock, design and testbench, and its testbench at `LANES` = 4 |
| `make views`, `make views LEVEL=leakage_canceller_1720`, `make views-all` | the flow to the hand-off views and their manifest in build/LEVEL/flow/views/, for one level or both |
| `make signoff` | at each level in turn, the flow, the project checks, the whole sign-off run, then the hand-off checks, the hold-fix table, the worst paths, the clock network report and the power by unit (`SIGNOFF_FLAGS=--release` for the release bars); `make signoff-level LEVEL=...` does one level |
| `make path-classes PATH_STAGE=place` | a stage's setup paths by class and every timed port, at the level that `LEVEL` names |
| `make check-handoff`, `make test-handoff` | the integration checks of the views and their self-tests, after a sign-off run |
| `make hold-report`, `make worst-paths`, `make clock-report`, `make power-report` | the hold-fix cells by class, the worst paths by unit, the clock network's cells and net power, and sign-off's workload power by unit, register group and clock buffer |
| `make check-frozen-start`, `make frozen-start RELEASE_DEF=...`, `make test-frozen-start` | the frozen start held to its checksum, written again from the release 1.2 DEF and compared, and the extract's self-test |
| `make check-period-literals`, `make test-period-literals` | no level's period as a number in the mode constraints, and the self-test |
| `make eco-sources`, `make eco-choices`, `make eco-synth`, `make eco-patch` | for a metal-only change only (with `eco/rtl.patch`): the patched RTL and bench, the operator choices of the released synthesis, the changed RTL's synthesis built like them, and the patch table |
| `make prove-clear-rule`, `make prove-stage-gates`, `make prove-ring-slots`, `make prove-credit` | the property proofs of `ERROR`'s clearing-write rule, of the lanes' and the re-modulator's stage gates, of the raw-bin ring and of the PRACH credit against the output buffer, at `LANES` = 8 and 4, each with a `-selftest` target on spoiled copies |
| `make check-spares`, `make test-spares` | the used spares' connections, the free spares' ties, open outputs and closed clock gates on the views' netlist, and the self-test |
| `make model-probe` | flat timing of the stream controls' arcs at the SS model's index points, beside the model's table values |
| `make unit-image`, `make layout-image` | the pictures in doc/images/ (the layout of each level) |
| `make test-lanes4` | the testbench against the RTL at `LANES` = 4, at the level's own clock |

`make ci` (43 steps) passed from a clean clone of commit 0d9afeb in 61 min 26 s, through `.ci/run` on 7 cores beside the release run. The commits after it change the clock report's self-test, which `make ci` does not run, and documents. `build/` is a scratch folder, and every result is rebuilt from the committed files. The documents are in doc/: the leakage canceller specification, the interface specification, the design review table, the integration notes and the release notes. The test plan is in tests/, and the run records, with their table, are in runs/.
