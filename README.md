# Apricot-OSU

Apricot-OSU is the operand staging unit and banked vector register file of one 8-lane GPU SIMD slice. It takes a decoded vector operation and a decoded matrix operation together on one issue port, reads their operands from a four-bank register file of eight fakeram_256x128 macros (1,024 registers of 256 bits), and delivers A and B matrix rows to the matrix core and three-operand groups to the vector ALU. Two 256-bit write-back ports (vector result and matrix accumulator drain) write into the same register file. A single-cycle bank arbiter grants each bank every cycle, and the datapath clock is stopped at its root while the block is idle. Configuration arrives over a daisy-chained register ring on its own clock.

The block is built flat in ASAP7 for 850 MHz as the level `apricot`.

![routed layout](doc/images/apricot_routed.png)

The picture shows the wiring of the signed-off routed design of eco-07 on M4 (blue), M5 (green), M6 (orange) and M7 (red), power straps included. The eight macros stand as four bank tiles along the south edge, and bank data leaves the channels between each tile's two macros northward on M5 and M7. The densest wiring is north of the channels, where the crossbar and the staging buffers sit. It is made by `make picture-routed` from the GDS. `doc/images/apricot_congestion_m6.png` shows the use of M6 at global route (`make picture-congestion`), and `doc/images/apricot_place.png` the placed design by unit (`make picture`).

## Status

Release 1.2.2 (commit 1de89c5) is **signed off** at 850 MHz. Its layout is eco-07: release 1.2.1's layout, eco-06, with the handshake reset ECO, which keeps both clock-domain crossing handshakes in step across a reset of either side (Specification, section Configuration ring). The ECO holds the ring side of both handshakes in reset for one more `ring_clk` edge, through a new register `u_ring.ring_rst_qq`, and takes the reset off the core's configuration acknowledge, so that a core reset cannot make the core acknowledge one configuration request twice. It is a patch to a copy of the RTL, testbench and model (`eco/handshake_reset.patch`, applied after `eco/status_ack.patch`) and a script on eco-06's routed database (`eco/handshake_reset.tcl`). The script adds a scan flop in chain 11, an inverter and an AND gate, moves 19 reset inputs of the ring side's handshake logic and the reset input of `cfg_ack`'s gate, and makes the whole detailed route again from the guides. `signoff/apricot_handshake.toml` signs it off against the synthesis of the patched RTL, with a `[frozen]` table that holds the ports, pins, outline, clock tree (the new register excepted) and placement to eco-06. Release 1.2's RTL, testbench and scripts stay unchanged, so `make eco2` still builds eco-05b and `make status` eco-06 (`runs/eco-07.rst`).

`make signoff` in a clean checkout of commit c8fff80, with its build folder linked to the build that made eco-07, kept every stage by its content hash, wrote the hand-off views again and printed

    SIGNOFF PASS apricot_handshake: 31 passed; not applicable: antenna, levels, faults
    own checks: 7 passed, 0 failed

with nothing pending, its `record` check finding the figures within 2% of `runs/signoff.csv` (24 of 24 items). `signoff run signoff/apricot_handshake.toml --release` on the same build printed the same verdict. eco-06 and eco-05b came from a build that ran every stage from an empty build folder on 14 threads; eco-07 was added to that build. A rebuild of the final commit from an empty build folder was not run.

Release 1.2.1 (commit 12ac5e5) signed off eco-06, eco-05b with the status ECO, which makes a ring reset set the status acknowledge (`eco/status_ack.patch`, `eco/status_ack.tcl`, `runs/eco-06.rst`). Its sign-off configuration, `signoff/apricot_status.toml`, is in the tree at commit 8b47cde; at later commits `make eco-src` applies both patches, so that configuration no longer matches the copy and was removed.

eco-05b is route-04's layout repaired on the routed database in two passes, `make eco` (18 slew buffers, 8 hold buffers, 3 resized cells) and `make eco2` (11 threshold-voltage swaps on the `vop_src` select path and 8 repeaters on nets across the macro row), each followed by the whole detailed route made again from the guides. Release 1.2 (commit 2b933cc) signed it off from an empty build folder at commit 7a9b8cb (`runs/release-1.2.rst`).

Group clock gates for the registers that hold their value in most cycles were the power recovery planned for a release 1.3 (`runs/power-01.rst` to `runs/power-05.rst`, `runs/release-1.3.rst`). Their last layout, rel-1.3c, missed sign-off by 1.7 ps of output setup and 1.15 ps of port skew, with a sustained standard-cell power of 14.531 mW, 41.7% below eco-05b's. They were taken off the main line at commit f945840 and are not part of releases 1.2.1 and 1.2.2; the last commit that holds them is f75c1fe.

## Targets and measured results

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS with 5% OCV and 3% uncertainty | met: +21.4 ps at SS, +147.9 ps at TT, +216.4 ps at FF (`func`) | eco-07, 00e88ed |
| hold at SS, TT and FF | +5.7 ps at FF, +14.3 ps at TT, +26.7 ps at SS, in both modes | eco-07, 00e88ed |
| setup and hold in `shift` with `scan_en` timed | worst setup +948.6 ps at SS, hold as in `func`; from `scan_en`, +4,368.4 ps setup at SS and +27.9 ps hold at FF | eco-07, 00e88ed |
| port skew within 5% of the period (58.8 ps) | 37.4 ps | eco-07, 00e88ed |
| arbiter loop single cycle | worst setup slack into the loop's registers +307.4 ps at SS (sequencer address), worst hold +12.1 ps at FF (arbiter state), with sign-off's parasitics (`make handoff-figures`, `runs/eco-07-handoff.txt`) | eco-07, 00e88ed |
| datapath clock gate enable | +552.6 ps at SS and +275.5 ps hold at FF from `u_clk.gate_enable` into the gate, whose clock arrives at 56.9 ps against 477.3 ps | eco-07, 00e88ed |
| no path from `rst_n` to an output, nor from `iss_valid` or `rst_n` to `vwb_ready` or `mdr_ready` | none found (`make handoff-figures`) | eco-07, 00e88ed |
| sustained throughput at least 85% | 93.1% (`FIGURE throughput_pct`, STAGE_DEPTH 3) | bench `workload` on the patched RTL, 00e88ed |
| matrix row latency at most 7 cycles from the issue handshake | 6 cycles worst (`FIGURE row_latency_cycles`) | bench `latency` on the patched RTL, 00e88ed |
| MROWS and VOPS no older than 10 `ring_clk` plus 10 `clk` periods, zero after a ring reset only until the first snapshot after the release, none from before the release | held on every read of `statusring` (ring resets of 1 to 40 cycles), `statusphase` and the other runs | bench on the patched RTL, 00e88ed |
| status snapshots at least six `ring_clk` periods apart, across ring resets too | closest 6 periods over 189 one-cycle ring resets at every phase (`statusphase`); both handshakes in order in all twelve runs (`make check-handshake`, 1,075 configuration sends and 3,604 status captures) | bench and own check on the patched RTL, 00e88ed |
| about 48,000 cells | 37,884 synthesized cells at STAGE_DEPTH 3; 46,113 after scan, clock tree, both repair passes and the ECOs | eco-07, 00e88ed |
| outline 1.5:1 at 46% starting utilization, die at most 38,324 um2 | die 239.76 x 159.84 um (38,323.2 um2), core 233.28 x 155.52 um, 45.9% at the start of placement (`make check-floorplan-final`) | eco-07, 00e88ed |
| SLVT at most 35% of cells | 4.8% of 46,113 cells (`make check-slvt`) | eco-07, 00e88ed |
| 12 scan chains, none crossing a clock domain | 11 chains of 618 to 619 `clk` registers and one of 52 `ring_clk` registers, each returning a pattern after exactly its length on the routed netlist (`make check-shift`) | eco-07, 00e88ed |
| routing on M1 to M7, power on M8 and M9 | sign-off routing check passes (no signal above M7, no router marker, no open or short) | eco-07, 00e88ed |
| static IR drop within 3% per rail, 18.9 mV at the slow corner's 0.63 V | 9.9 mV, 1.58% of 0.63 V (the sign-off report's 1.42% is of the typical corner's 0.70 V), which leaves 9.0 mV to the compute unit | eco-07, 00e88ed |
| idle standard-cell power at most 15% of full load | 8.6% (2.152 mW idle against 24.936 mW sustained, routed netlist with extracted parasitics, `make check-idle-power`) | eco-07, 00e88ed |
| sustained standard-cell power at least 15% below 24.941 mW (the power recovery's target) | not met in this release: 24.936 mW. The group clock gates reached 14.531 mW (41.7% lower) on rel-1.3c, a layout that sign-off does not pass and that this release does not contain (`runs/release-1.3.rst`) | eco-07, 00e88ed; rel-1.3c, 03f0c99 |
| slew at most 320 ps | no pin over in either mode at any corner | eco-07, 00e88ed |
| no control output unknown after reset (four-state) | passes on the routed netlist (`make check-xprop`) | eco-07, 00e88ed |
| sign-off (`signoff run signoff/apricot_handshake.toml`) | SIGNOFF PASS: 31 checks pass, nothing pending | eco-07, 00e88ed (signed off from a clean checkout of c8fff80, release 1.2.2) |

Figures that involve the SRAM rest on its typical-only Liberty view, derated by 10%, and are estimates. The power figures leave out the toggles of the nets that the macros' read data drive, which OpenSTA does not annotate from the trace. A scratch run without the macros put them at about 0.9 mW at full load (`runs/power-01.rst`), so the sustained figure is that much low and the idle ratio slightly high.

## Releases

Each release is named by the commit that holds its records, and its layout is rebuilt by `make signoff` in a clean checkout of the commit named beside it.

| release | commit | layout | rebuilt from | sign-off |
|---|---|---|---|---|
| 1.2.2 | 1de89c5 | eco-07 (eco-06 with the handshake reset ECO) | c8fff80: a clean checkout on the build that made eco-06 from an empty build folder and then eco-07, 14 threads | SIGNOFF PASS (31 passed), own checks 7 of 7, and `--release` SIGNOFF PASS (31 passed) on the same build |
| 1.2.1 | 12ac5e5 | eco-06 (eco-05b with the status ECO) | 8b47cde: a clean checkout on the build that every stage had made from an empty build folder on 14 threads | SIGNOFF PASS (31 passed), own checks 6 of 6, and `--release` SIGNOFF PASS (31 passed) on the same build |
| 1.2 | 2b933cc | eco-05b | 7a9b8cb: every stage from an empty build folder on 14 threads | SIGNOFF PASS (29 passed), own checks 6 of 6, and `--release` SIGNOFF PASS (30 passed) on the same build |
| 1.1 | 0b29c7c | eco-05b | 411fdd1: route-04's stages from b626778 on 8 threads, both repair passes on 14 | SIGNOFF PASS (29 passed), and `--release` SIGNOFF PASS (30 passed), on a build that kept every stage from earlier builds |
| 1.0 | 40e3c84 | route-04, before the repair on the routed database | b626778 on 8 threads | SIGNOFF OPEN, and `--release` SIGNOFF FAIL on slack (`mdr_ready` -16.1 ps at SS), hold (four scan shift paths, -2.3 ps at FF) and slew (36 pins at SS), as `runs/route-04.rst` records |

For release 1.2.2, the `record` check of the clean checkout's sign-off found the figures within 2% of `runs/signoff.csv` (24 of 24 items), and `make test-check-views-sdc`, `make test-own-checks` and `make test-handoff-bad-inputs` on the same build failed each check on its bad inputs, as they must. The ECO and its final report took 28.5 min on 14 threads at a peak of 26.5 GB, and the whole chain, every step once, 202.5 min (`runs/eco-07.rst`). Commits after c8fff80 change records, documents and Makefile comments only.

For release 1.2.1, the `record` check of the clean checkout's sign-off found the figures within 2% of `runs/signoff.csv` (24 of 24 items), and `make test-check-views-sdc` on the same build failed the hand-off SDC check on both bad inputs, as it must. The layout's build took 170.8 min on 14 threads to the end of the own checks, with every step once, and detailed routing, both repair passes and the ECO each needed about 28 GB (`runs/eco-06.rst` gives the time of each step). Commits after 8b47cde change records and documents only.

For release 1.2, the `record` check of `--release` found the run's figures within 2% of `runs/signoff.csv` (24 of 24 items), and `make test-check-views-sdc` on the same build failed the hand-off SDC check on both bad inputs, as it must. The build took 4 h 48 min on 14 threads with a 4-thread layout experiment beside it, 264.5 min of it to the views, and detailed routing and both repair passes each needed about 28 GB (`runs/release-1.2.rst` gives the time of each step).

For release 1.1, `signoff run signoff/apricot.toml --release` on the build of 411fdd1 printed "SIGNOFF PASS apricot: 30 passed; not applicable: frozen, antenna, levels, faults", its `record` check finding the run's figures within 2% of `runs/signoff.csv`. The same run at commit 1a4f657, which holds the records, printed the same verdict, and `.ci/run` on a fresh clone of that commit with an empty HOME printed "4 passed, 0 failed". Release 1.1's own build kept every stage from earlier builds and recorded neither its threads nor its time.

## Verification

The testbench (`tb/apricot_tb.sv`, top `apricot_tb`) is written from the specification and checks every `mop_` and `vop_` beat against the reference model (`model/apricot_model_pkg.sv`). Its tests are selected by `+test=NAME`, and one run can take a list of tests, so the twelve runs that the sign-off command allows hold nineteen tests (Specification, section Verification). On the RTL of commit 327281f, the design, bench, mutants and coverage checks of `signoff run` pass with them. Coverage is 100% of 318 lines and 141 branches, and the mutation check catches 30 of 30 mutants and 17 of 20 control mutants.

The ECOs' patches add two tests to the copy of the testbench, in the run `ring_reset,statusring,statusphase`. `statusring` (from the status ECO) applies ring resets of 1 to 40 ring cycles while 16-row tiles and one-source vector operations keep both counters moving, with `MROWS` and `VOPS` read on every ring cycle and each read held to the status bound of the Interface and to values that the counter held after the last ring release. `statusphase` (from the handshake reset ECO) reads `VOPS` on every ring cycle and applies 189 one-cycle ring resets, 0 to 6 ring cycles plus 0 to 8 core cycles after an observed snapshot, and fails when two snapshots arrive fewer than six ring cycles apart. On release 1.2.1's RTL it fails at its first reset (`status snapshots arrived 2 ring cycles apart, at least 6 expected`, at 39,313 ns), and on release 1.2's RTL `statusring` fails on the release rule at 5,993 ns. On the patched copy the design, bench, coverage and mutants checks of `signoff/apricot_handshake.toml` pass, with coverage at 100% of lines and branches and the same three control survivors. The patched bench also passes all twelve runs with `+ring_period_ns=13.7`, where `statusphase` applies 252 resets (local Verilator runs, not a sign-off check).

The testbench may reach only the ports, and at the rated clocks the configuration handshake's fault showed at none of them. `make check-handshake` builds the patched RTL and testbench with two probes bound inside (`tests/own/handshake_probe.sv`) and runs the twelve runs. It counts configuration sends that the ring side ends on an acknowledge sampled no later than the edge that raised the request, and status captures of a request raised after the synchronizer sample that captures it. The patched copy gives 0 of 1,075 and 0 of 3,604. With both mends taken out again (`tests/cases/handshake_unmended.patch`, `make test-check-handshake`) it fails, with 8 configuration sends out of order in `core_reset,reload` and `statusphase` failing.

The `workload_unpaced` test offers the sustained load from a sender without the limit of two matrix operations outstanding. It prints `FIGURE unpaced_throughput_pct` 24.4, because a full matrix queue holds off the vector operations (finding D1 of the design review). The `reload` test sweeps a second core reset over the cycles that follow the reload capture of the first, and checks the core's configuration against the ring registers after each pair (finding D3). The count of matrix requests refused while another bank was idle (finding R1) is not measured, because neither the ports nor anything the testbench may reach show it.

The three control mutants that survive change nothing that the specification defines at the ports.

| mutant | effect at the ports | rule that leaves the outcome free |
|---|---|---|
| `rtl/clk_ctrl.sv:56`, the valid term of `hold_q` stuck at 1 | The datapath clock never stops, so idle power rises. | `CLK_ON` 1 keeps the clock running in the same way (Interface, section Registers), and a write-back to a sleeping block is accepted at the second edge at the earliest (Interface, section Handshake rules). The gate serves idle power alone, which is held to 15% of full load on the routed netlist (`make check-idle-power`). |
| `rtl/cfg_sync.sv:47`, `reload_req` stuck at 1 | The ring side resends the configuration after every handshake, so a ring write can wait for the handshake under way. | The delay from a ring write to the core's copy is free (Interface, section Registers), within the ten ring cycles of the Specification (section Configuration ring). A handshake completes within about 67 ns, so a write still reaches the core within about 80 ns. |
| `rtl/wb_ctrl.sv:48`, the reset of the drain entry's pending flag lost | A drain write that is still buffered at a core reset reaches its register after the release. | A register targeted by a write-back that a core reset drops holds either its old or its new contents (Interface, section Core reset). |

The RTL is frozen at commit 327281f. Every later change to `rtl/` names, in its commit message, the report, review finding or failing test that calls for it.

The design is one flat level, so the flat timing script that a hierarchy needs does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (SystemVerilog package) |
| `tb/` | self-checking testbench, runs selected by `+test=NAME` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the block's Tcl scripts (floorplan, pins, macros, power grid, scan, clock tree) |
| `scripts/` | the project's own checks of what the sign-off command does not measure (`scripts/own`), the hand-off timing figures (`scripts/handoff`), the clock and hold-buffer probes of the run records (`scripts/analysis`) and the layout pictures |
| `eco/` | the status ECO on release 1.2's layout and the handshake reset ECO on the status ECO's layout: for each, the patch to the RTL, testbench and model, and the script that makes the change on the routed database |
| `signoff/` | sign-off configurations (`apricot.toml` for release 1.2's layout, `apricot_handshake.toml` for the layout of both ECOs, both including `apricot_common.toml`), locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off abstract, Liberty at SS, TT and FF, and SDC, generated by `make views-commit` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `tests/own/` | testbenches and probes of the project's own checks |

## Build and test

The tools are those installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator 5, Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off and is needed for every test. Only the ASAP7 kit of `$FLOW_HOME/platforms/asap7` is used.

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/apricot.toml --only lock,design,bench,mutants,coverage`, the same checks but lock on the patched copy of both ECOs (`signoff run signoff/apricot_handshake.toml --only design,bench,mutants,coverage`) with `make check-handshake` on it, the flow through global placement with the project's floorplan and scan check, that check and the handshake check once each on a bad input, where they must fail, and `signoff run signoff/apricot.toml --early` on the placed database.

Other targets:

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage in `build/apricot` (`gds` includes the final report and the stream-out) |
| `make eco` | first repair pass on the routed database: slew, setup and hold repair against the sign-off form of the constraints, with the sign-off command's extracted parasitics, in the flow variant `eco`; only new and resized cells move, and the detailed route is then made again from the guides. It changes nothing where sign-off's view has no miss (`runs/eco-04.rst`) |
| `make eco2` | second repair pass on the first pass's routed database, with sign-off's extraction of it, in the flow variant `eco2`: threshold-voltage swaps for setup, a repeater on each net with a pin within 10% of the slew limit, hold buffers; the detailed route is made again from the guides (`runs/eco-05.rst`) |
| `make eco-src`, `eco-synth` | the copy of `rtl/`, `tb/`, `model/` and `design.json` with `eco/status_ack.patch` and `eco/handshake_reset.patch` applied, in `build/eco/src`, and its synthesis, the netlist against which sign-off proves the ECOs |
| `make status` | the status ECO on the second pass's routed database (`eco/status_ack.tcl`, flow variant `status`): one gate of the status acknowledge swapped and rewired, the detailed route made again from the guides |
| `make handshake` | the handshake reset ECO on the status ECO's routed database (`eco/handshake_reset.tcl`, flow variant `handshake`): a register, an inverter and an AND gate added, 20 gate inputs moved, the detailed route made again from the guides, and the chain record with the new register (`build/apricot/scan_chains_handshake.txt`) |
| `make signoff` | everything to the GDS, both repair passes, both ECOs, the hand-off views, then `signoff run signoff/apricot_handshake.toml` (every check, both modes, every corner) and the project's own checks (floorplan and scan, SLVT share, idle-power ratio, scan shift, four-state reset and the hand-off SDC read alone on the signed-off database, and the handshake order in the ECOs' RTL); `SIGNOFF_VARIANT=eco2` signs off release 1.2's layout with `signoff/apricot.toml`, `eco` the first pass alone, `base` the routed database without repair, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views of the signed-off database in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each written in a session of its own, from the sign-off form of the `func` constraints without the driving cell), netlist, SPEF of each corner and the SDC of both modes, resolved from their sign-off form and read alone on the final netlist (`make check-views-sdc`; `test-check-views-sdc` runs it on two bad inputs) |
| `make views-commit` | copies the LEF, the Liberty files and the SDC from `build/views` into `views/`, which sign-off's `rebuilt` check holds to a fresh build |
| `make handoff-figures` | arbiter loop slack by endpoint group (SS setup, FF hold), the root clock gate's enable slack and the forbidden port paths, on the signed-off database with sign-off's parasitics, in `build/handoff/figures.txt` (`test-handoff-bad-inputs` runs each on its bad input) |
| `make picture-congestion` | M6 use at global route, drawn to `doc/images/apricot_congestion_m6.png`, with the channel mouths' usage on M2 to M7 |
| `make early` | early sign-off of the placed database |
| `make check-floorplan`, `check-floorplan-final` | floorplan and scan check of the placed or the routed database |
| `make bench` | `signoff run --only design,bench` |
| `make own-checks` | the project's own checks: SLVT share, idle-power ratio, scan shift, four-state reset (`test-own-checks` runs each, and `check-handshake`, on its bad input) |
| `make check-handshake` | the order of both crossing handshakes in the ECOs' RTL over the twelve runs, probed inside |
| `make power-breakdown`, `register-activity` | sustained power by class on the idle-power check's database and trace, and the load rate of every RTL register group in the sustained window (`runs/power-01.rst`) |
| `make report-place`, `report-final`, `picture`, `picture-routed` | path reports and layout pictures of the placed and the routed design |
| `make build-times` | wall time and peak memory of each step of the last build, from `build/apricot/times` and the flow's logs |

A stage is rebuilt when the content of its inputs changes, the tool versions and the thread count included. `build/` may be a link to a cache folder. Every stage runs on the thread count of `flow/threads.mk` (14), at which the released layout was rebuilt. The placer, the router and the repair passes repeat their result exactly only at the same count, and detailed routing needs about 28 GB at it, so a machine with less memory must build at a lower count and will not reproduce the released layout exactly.
