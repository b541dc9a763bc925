# Apricot-OSU

Apricot-OSU is the operand staging unit and banked vector register file of one 8-lane GPU SIMD slice. It takes a decoded vector operation and a decoded matrix operation together on one issue port, reads their operands from a four-bank register file of eight fakeram_256x128 macros (1,024 registers of 256 bits), and delivers A and B matrix rows to the matrix core and three-operand groups to the vector ALU. Two 256-bit write-back ports (vector result and matrix accumulator drain) write into the same register file. A single-cycle bank arbiter grants each bank every cycle, and the datapath clock is stopped at its root while the block is idle. Configuration arrives over a daisy-chained register ring on its own clock.

The block is built flat in ASAP7 for 850 MHz as the level `apricot`.

![routed layout](doc/images/apricot_routed.png)

The picture shows the wiring of the repaired routed design of eco-04d on M4 (blue), M5 (green), M6 (orange) and M7 (red), power straps included. The eight macros stand as four bank tiles along the south edge, and bank data leaves the channels between each tile's two macros northward on M5 and M7. The densest wiring is north of the channels, where the crossbar and the staging buffers sit. It is made by `make picture-routed` from the GDS. `doc/images/apricot_congestion_m6.png` shows the use of M6 at global route (`make picture-congestion`), and `doc/images/apricot_place.png` the placed design by unit (`make picture`).

## Status

The design is **not signed off**. Its latest state is eco-04d: route-04's layout (every stage built from a clean checkout of commit b626778), repaired on the routed database by `make eco` at commit 703dc37 and routed again from the guides with no router marker. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 53e7fe7 beside the project's checkout, which kept every stage and the repair, printed SIGNOFF OPEN: every check passes except two, which stand in `signoff/pending` with their figures and causes:

- slack: two outputs (`u_vec.head_sel_q[0]` to `vop_src0[3]`) miss their budget by 2.8 ps at SS (3.1 ps in all); hold is met at every corner;
- electrical: two pins of net9801, which crosses the macro row from the channel of bank 2 to that of bank 0, are over the 320 ps slew limit (533 ps at SS).

The repair closed route-04's `mdr_ready` miss (-16.1 ps), its four hold misses (-2.3 ps) and 34 of its 36 slew pins. The two misses left come from the repair judging its new nets without wires (`runs/eco-04.rst`). Release 1.0 (below) is route-04's state and is not signed off either.

## Targets and measured results

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 850 MHz (1.176 ns), setup at SS with 5% OCV and 3% uncertainty | register endpoints met; outputs -2.8 ps on 2 endpoints (`u_vec.head_sel_q[0]` to `vop_src0[3]`) | eco-04d, 703dc37 |
| hold at SS, TT and FF | +5.8 ps at FF, +13.9 ps at TT, +27.1 ps at SS | eco-04d, 703dc37 |
| port skew within 5% of the period (58.8 ps) | 37.2 ps at SS | eco-04d, 703dc37 |
| arbiter loop single cycle | worst setup slack into the loop's registers +311.4 ps at SS (sequencer address), worst hold +11.2 ps at FF (arbiter state), with sign-off's parasitics (`make handoff-figures`, `runs/eco-04d-handoff.txt`) | eco-04d, 703dc37 |
| datapath clock gate enable | +552.1 ps at SS and +276.1 ps hold at FF from `u_clk.gate_enable` into the gate, whose clock arrives at 56.7 ps against 477.6 ps | eco-04d, 703dc37 |
| no path from `rst_n` to an output, nor from `iss_valid` or `rst_n` to `vwb_ready` or `mdr_ready` | none found (`make handoff-figures`) | eco-04d, 703dc37 |
| sustained throughput at least 85% | 93.1% (`FIGURE throughput_pct`, STAGE_DEPTH 3) | bench `workload`, 327281f |
| matrix row latency at most 7 cycles from the issue handshake | 6 cycles worst (`FIGURE row_latency_cycles`) | bench `latency`, 327281f |
| about 48,000 cells | 37,858 synthesized cells at STAGE_DEPTH 3; 46,102 after scan, clock tree and repair | eco-04d, 703dc37 |
| outline 1.5:1 at 46% starting utilization, die at most 38,324 um2 | die 239.76 x 159.84 um (38,323.2 um2), core 233.28 x 155.52 um, 45.9% at the start of placement (`make check-floorplan-final`) | eco-04d, 703dc37 |
| SLVT at most 35% of cells | 4.7% of 46,102 cells (`make check-slvt`) | eco-04d, 703dc37 |
| 12 scan chains, none crossing a clock domain | 11 chains of 618 to 619 `clk` registers and one of 51 `ring_clk` registers, each returning a pattern after exactly its length on the routed netlist (`make check-shift`) | eco-04d, 703dc37 |
| routing on M1 to M7, power on M8 and M9 | sign-off routing check passes (no signal above M7, no router marker, no open or short) | eco-04d, 703dc37 |
| static IR drop within 3% per rail | 1.42% (9.9 mV) | eco-04d, 703dc37 |
| idle standard-cell power at most 15% of full load | 8.6% (2.153 mW idle against 24.939 mW sustained, routed netlist with extracted parasitics, `make check-idle-power`) | eco-04d, 703dc37 |
| slew at most 320 ps | 2 pins over in every mode and corner, 533 ps at SS (net9801) | eco-04d, 703dc37 |
| no control output unknown after reset (four-state) | passes on the routed netlist (`make check-xprop`) | eco-04d, 703dc37 |
| sign-off (`signoff run signoff/apricot.toml`) | SIGNOFF OPEN: 27 checks pass, slack and electrical are open (`signoff/pending`), so the block is not signed off | eco-04d, 703dc37 (sign-off at 53e7fe7) |

Figures that involve the SRAM rest on its typical-only Liberty view, derated by 10%, and are estimates.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is route-04's. `make signoff SIGNOFF_FLAGS=--record` built every stage from a clean checkout of commit b626778 beside the project's checkout, and ran again on that build at commit a09bd49, whose changes left the inputs of every stage unchanged, so that its hand-off views and pending list were judged. That run printed

    SIGNOFF OPEN apricot (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

and the project's own checks passed on the same database (floorplan and scan, SLVT share, idle power, scan shift, four-state reset). `signoff run signoff/apricot.toml --release` on the same build printed

    SIGNOFF FAIL apricot (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

because the release bars leave nothing open. Its `record` check found the run's figures within 2% of `runs/signoff.csv`, which then held the figures of the recorded run (at the tag `v1.0`; it now holds those of eco-04d). The release is therefore not signed off. What is pending is the output `mdr_ready` (-16.1 ps at SS), hold on four scan shift paths (-2.3 ps at FF) and slew on 36 pins at SS (`signoff/pending`, `runs/route-04.rst`). The GDS, the netlist and the SPEF of each corner are built by `make views` from the same database and are not committed.

## Verification

The testbench (`tb/apricot_tb.sv`, top `apricot_tb`) is written from the specification and checks every `mop_` and `vop_` beat against the reference model (`model/apricot_model_pkg.sv`). Its tests are selected by `+test=NAME`, and one run can take a list of tests, so the twelve runs that the sign-off command allows hold nineteen tests (Specification, section Verification). On the RTL of commit 327281f, the design, bench, mutants and coverage checks of `signoff run` pass with them. Coverage is 100% of 318 lines and 141 branches, and the mutation check catches 30 of 30 mutants and 17 of 20 control mutants.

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
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off abstract, Liberty at SS, TT and FF, and SDC, generated by `make views-commit` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Build and test

The tools are those installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator 5, Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off and is needed for every test. Only the ASAP7 kit of `$FLOW_HOME/platforms/asap7` is used.

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/apricot.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with the project's floorplan and scan check (and that check once on a bad input, where it must fail), and `signoff run signoff/apricot.toml --early` on the placed database.

Other targets:

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow up to that stage in `build/apricot` (`gds` includes the final report and the stream-out) |
| `make eco` | slew, setup and hold repair on the routed database against the sign-off form of the constraints, with the sign-off command's extracted parasitics, in the flow variant `eco`; only new and resized cells move, and the detailed route is then made again from the guides. It changes nothing where sign-off's view has no miss (`runs/eco-04.rst`) |
| `make signoff` | everything to the GDS, `make eco`, the hand-off views, then `signoff run signoff/apricot.toml` (every check, both modes, every corner; the variant `eco` by default) and the project's own checks of the signed-off database; `SIGNOFF_VARIANT=base` signs off the routed database without the repair, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views of the signed-off database in `build/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each written in a session of its own, from the sign-off form of the `func` constraints without the driving cell), netlist, SPEF of each corner and the SDC of both modes |
| `make views-commit` | copies the LEF, the Liberty files and the SDC from `build/views` into `views/`, which sign-off's `rebuilt` check holds to a fresh build |
| `make handoff-figures` | arbiter loop slack by endpoint group (SS setup, FF hold), the root clock gate's enable slack and the forbidden port paths, on the signed-off database with sign-off's parasitics, in `build/handoff/figures.txt` (`test-handoff-bad-inputs` runs each on its bad input) |
| `make picture-congestion` | M6 use at global route, drawn to `doc/images/apricot_congestion_m6.png`, with the channel mouths' usage on M2 to M7 |
| `make early` | early sign-off of the placed database |
| `make check-floorplan`, `check-floorplan-final` | floorplan and scan check of the placed or the routed database |
| `make bench` | `signoff run --only design,bench` |
| `make own-checks` | the project's own checks: SLVT share, idle-power ratio, scan shift, four-state reset (`test-own-checks` runs each on its bad input) |
| `make report-place`, `report-final`, `picture`, `picture-routed` | path reports and layout pictures of the placed and the routed design |

A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a cache folder.
