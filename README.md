# Apricot-OSU

Apricot-OSU is the operand staging unit and banked vector register file of one 8-lane GPU SIMD slice. It takes a decoded vector operation and a decoded matrix operation together on one issue port, reads their operands from a four-bank register file of eight fakeram_256x128 macros (1,024 registers of 256 bits), and delivers A and B matrix rows to the matrix core and three-operand groups to the vector ALU. Two 256-bit write-back ports (vector result and matrix accumulator drain) write into the same register file. A single-cycle bank arbiter grants each bank every cycle, and the datapath clock is stopped at its root while the block is idle. Configuration arrives over a daisy-chained register ring on its own clock.

The block is built flat in ASAP7 for 850 MHz as the level `apricot`.

![placed layout](doc/images/apricot_place.png)

The picture shows the placed design (place-04): the eight macros (grey) as four bank tiles along the south edge with the bank registers (blue) in the channel of each tile, the A and B staging buffers (red and pink) beside the east `mop_` pins, the vector collectors (green), the write-back entries (purple), the issue queues (brown) and ring (cyan) on the west side, and other logic in light grey.

## Status

The design is **not signed off**. It has been taken through synthesis, floorplan, power grid, scan insertion and placement. Clock tree, routing, GDS and the full sign-off run come next. Open items stand in `signoff/pending`.

## Targets and measured results

| target (the specification's) | measured | run, commit |
|---|---|---|
| core clock 850 MHz (1.176 ns), SS corner, 5% OCV, 3% setup uncertainty | worst setup +32.5 ps at placement, ideal clocks; no routed figure yet | place-04, bfd6f2f |
| arbiter loop single cycle | +523.3 ps to the bank registers, +466.2 ps back to its own registers, at placement | place-04, bfd6f2f |
| datapath clock gate enable | from the wake register `hold_q` alone since review finding D2: +924.7 ps into the gate, +89.5 ps from `iss_valid` to `hold_q`, at placement with ideal clocks | place-04, bfd6f2f |
| sustained throughput at least 85% | 93.1% (`FIGURE throughput_pct`, STAGE_DEPTH 3) | bench `workload`, bfd6f2f |
| matrix row latency at most 7 cycles from the issue handshake | 6 cycles worst (`FIGURE row_latency_cycles`) | bench `latency`, bfd6f2f |
| about 48,000 cells | 38,902 synthesized cells at STAGE_DEPTH 3, the depth nearest the plan | synth-depth, a78c412 |
| outline 1.5:1 at 46% starting utilization | die 239.76 x 159.84 um, core 233.28 x 155.52 um, 46.1% at the start of placement, 47% after | place-04, bfd6f2f |
| SLVT at most 35% of cells | 2.8% of 39,740 cells (`make check-slvt`) | place-04, bfd6f2f |
| 12 scan chains, none crossing a clock domain | 11 chains of 618 to 619 `clk` registers and one of 52 `ring_clk` registers | place-04, bfd6f2f |
| routing on M1 to M7, power on M8 and M9 | set in the flow and held by the floorplan check; not routed yet | |
| static IR drop within 3% per rail | not measured (not routed) | |
| idle standard-cell power at most 15% of full load | 7.8% estimated on the placed database (placement parasitics, no clock tree); the routed figure is open | `make check-idle-power`, place-04 database |
| hold at FF | not measured (not repaired before the clock tree) | |
| scan shift through every chain | all 12 chains return the pattern after exactly their length (`make check-shift`) | place-04 database |
| no control output unknown after reset (four-state) | fails: `mop_first` and `mop_last` stay unknown (`make check-xprop`); listed in `signoff/pending` | place-04 database |
| sign-off (`signoff run signoff/apricot.toml`) | not run; `make early` gives SIGNOFF PARTIAL with lock, placement taps, sdc, constrained and exceptions passing | place-02, a78c412 |

Figures that involve the SRAM rest on its typical-only Liberty view, derated by 10%, and are estimates.

## Verification

The testbench (`tb/apricot_tb.sv`, top `apricot_tb`) is written from the specification and checks every `mop_` and `vop_` beat against the reference model (`model/apricot_model_pkg.sv`). Its tests are selected by `+test=NAME`, and one run can take a list of tests, so the twelve runs that the sign-off command allows hold sixteen tests (Specification, section Verification). On the RTL of commit 327281f, `signoff run --only lock,design,bench,mutants,coverage` passes: 100% of 318 lines and 141 branches are covered, and the mutation check caught 29 of 30 mutants and 17 of 20 control mutants. The four survivors (a wait-counter bit, the reload request stuck high, the clock-hold term stuck high, and a lost reset of the drain entry) change only timing, power or an outcome that the interface leaves free, and still need better tests.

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
| `scripts/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Build and test

The tools are those installed on the build machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator 5, Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the project's sign-off and is needed for every test. Only the ASAP7 kit of `$FLOW_HOME/platforms/asap7` is used.

The test command, which CI runs (`.ci/run`), is

    make ci

It runs `signoff run signoff/apricot.toml --only lock,design,bench,mutants`, the flow through global placement with the project's floorplan and scan check (and that check once on a bad input, where it must fail), and `signoff run signoff/apricot.toml --early` on the placed database.

Other targets:

| target | result |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage in `build/apricot` |
| `make early` | early sign-off of the placed database |
| `make check-floorplan` | floorplan and scan check of the placed database |
| `make bench` | `signoff run --only design,bench` |
| `make own-checks` | the project's own checks: SLVT share, idle-power ratio, scan shift, four-state reset (`test-own-checks` runs each on its bad input) |
| `make report-place`, `make picture` | path reports and the layout picture of the placed design |

A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a cache folder.
