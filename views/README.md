# Hand-off views of apricot

These are the abstract, timing and constraint views of the hard block `apricot`, a rectangle of 239.76 x 159.84 um that the compute unit places once in every slice. They are generated files. `make views` writes them from the signed-off database (`SIGNOFF_VARIANT`, default `eco2`) into `build/views`, and `make views-commit` copies them here. The copies in this folder are those of release 1.1 (commit 0b29c7c): the layout eco-05b, the routed database after the second repair pass (commit 3cfa65b), signed off at commit 411fdd1 (`runs/eco-05.rst`).

| file | contents |
|---|---|
| `apricot.lef` | abstract: outline, 1,995 signal pins (M4 on the west and east edges, M5 on the north edge), `VDD` and `VSS` on M9, obstructions on M1 to M9 |
| `apricot_ss.lib` | timing model at SS, 0.63 V, 100 C |
| `apricot_tt.lib` | timing model at TT, 0.70 V, 25 C |
| `apricot_ff.lib` | timing model at FF, 0.77 V, 0 C |
| `func.sdc`, `shift.sdc` | block constraints of the two modes, copied from `constraints/` |

The GDS, the netlist and the SPEF of each corner are written to `build/views` by `make views` and are not committed.

## Timing models

Each Liberty file is written by `write_timing_model` in an OpenROAD session that has only its own corner loaded. With several corners loaded, the fast model would take the slow clock-to-output times and hide hold misses at the top level. The constraints are the `func` constraints in their sign-off form (`scan_en` held at 0, without the flow's own hold guard and `scan_en` exceptions), with `set_driving_cell` removed, because the timing model would otherwise count the driving cell of `clk` into every arc. The clock-to-output arcs include the block's clock tree, which is also given on `clk` as its clock tree path.

Every corner reads the parasitics of its own SPEF. The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The SRAM has only a typical Liberty view, which stands in at all three corners.

| figure (eco-05b) | SS | TT | FF |
|---|---|---|---|
| `clk` pin capacitance | 5.08 fF | 5.44 fF | 6.00 fF |
| `clk` clock tree path, rising, min to max | 357.1 to 441.3 ps | 271.1 to 338.0 ps | 222.6 to 281.6 ps |
| `mop_valid` clock-to-output, rising, at 1.44 fF | 525.2 ps | 390.9 ps | 315.5 ps |

## Constraints

`func.sdc` and `shift.sdc` are copies of the block constraints in `constraints/`. They serve the flow as well as sign-off, so they carry the flow's switches (`SIGNOFF_MODE`, the flow's input hold guard and its `scan_en` exceptions) and read the sign-off command's procedures for the mean clock arrival from its install path, which the integration does not have. `make views` at a later commit writes each mode's constraints resolved from their sign-off form instead, and reads each alone on the final netlist (`make check-views-sdc`).

## Sign-off

The check `rebuilt` of the sign-off command compares every file here with the one in `build/views`, as listed under `[[rebuilt]]` in `signoff/apricot.toml`. The LEF and the SDC must be equal word for word, and Liberty values must agree within 1% or 0.5 ps. `make views` must therefore have run on the signed-off database before sign-off, as `make signoff` does. After the layout or the constraints change, `make views-commit` renews the files here.
