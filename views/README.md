# Hand-off views of apricot

These are the abstract and timing views of the hard block `apricot`, a rectangle of 239.76 x 159.84 um that the compute unit places once in every slice. They are generated files. `make views` writes them from the routed database of the signed-off variant (`SIGNOFF_VARIANT`, default `base`) into `build/views`, and `make views-commit` copies them here. The copies in this folder were written from the routed database of route-03 (commit 5290706), which is not signed off.

| file | contents |
|---|---|
| `apricot.lef` | abstract: outline, 1,995 signal pins (M4 on the west and east edges, M5 on the north edge), `VDD` and `VSS` on M9, obstructions on M1 to M9 |
| `apricot_ss.lib` | timing model at SS, 0.63 V, 100 C |
| `apricot_tt.lib` | timing model at TT, 0.70 V, 25 C |
| `apricot_ff.lib` | timing model at FF, 0.77 V, 0 C |
| `func.sdc`, `shift.sdc` | block constraints of the two modes, copied from `constraints/` |

The GDS, the netlist and the SPEF of each corner are written to `build/views` by `make views` and are not committed.

## Timing models

Each Liberty file is written by `write_timing_model` in an OpenROAD session that has only its own corner loaded. With several corners loaded, the fast model would take the slow clock-to-output times and hide hold misses at the top level. The constraints are the `func` constraints in their sign-off form (`SIGNOFF_MODE` set, so `scan_en` is held at 0 and the flow's own hold guard and `scan_en` exceptions are left out), with `set_driving_cell` removed, because the timing model would otherwise count the driving cell of `clk` into every arc. The clock-to-output arcs include the block's clock tree, which is also given on `clk` as its clock tree path.

Every corner reads the parasitics of its own SPEF. The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The SRAM has only a typical Liberty view, which stands in at all three corners.

| figure | SS | TT | FF |
|---|---|---|---|
| `clk` pin capacitance | 5.21 fF | 5.57 fF | 6.13 fF |
| `clk` clock tree path, rising, min to max | 347.7 to 502.1 ps | 265.5 to 404.0 ps | 218.8 to 349.1 ps |
| `mop_valid` clock-to-output, rising, at 1.44 fF | 585.9 ps | 447.6 ps | 370.0 ps |

## Sign-off

The check `rebuilt` of the sign-off command compares every file here with the one in `build/views`, as listed under `[[rebuilt]]` in `signoff/apricot.toml`. The LEF and the SDC must be equal word for word, and Liberty values must agree within 1% or 0.5 ps. `make views` must therefore have run on the signed-off database before sign-off. After the layout or the constraints change, `make views-commit` renews the files here.
