# Hand-off views of apricot

These are the abstract, timing and constraint views of the hard block `apricot`, a rectangle of 239.76 x 159.84 um that the compute unit places once in every slice. They are generated files. `make views` writes them from the signed-off database (`SIGNOFF_VARIANT`, default `handshake`) into `build/views`, and `make views-commit` copies them here. They are the views of release 1.2.2, the layout eco-07 (eco-05b with the status ECO and the handshake reset ECO). The copies in this folder were written by `make views-commit` on the build that made eco-07, and the sign-off of a clean checkout of commit c8fff80 wrote the same files again (sign-off's `rebuilt` check passed on it). The LEF equals that of releases 1.2 and 1.2.1. The Liberty values differ from release 1.2.1's by up to about 2 ps, and the `ring_clk` port delays now count from the new register `u_ring.ring_rst_qq`, the one nearest the mean arrival.

| file | contents |
|---|---|
| `apricot.lef` | abstract: outline, 1,995 signal pins (M4 on the west and east edges, M5 on the north edge), `VDD` and `VSS` on M9, obstructions on M1 to M9 |
| `apricot_ss.lib` | timing model at SS, 0.63 V, 100 C |
| `apricot_tt.lib` | timing model at TT, 0.70 V, 25 C |
| `apricot_ff.lib` | timing model at FF, 0.77 V, 0 C |
| `func.sdc`, `shift.sdc` | block constraints of the two modes, resolved from their sign-off form |

The GDS, the netlist and the SPEF of each corner are written to `build/views` by `make views` and are not committed.

## Timing models

Each Liberty file is written by `write_timing_model` in an OpenROAD session that has only its own corner loaded. With several corners loaded, the fast model would take the slow clock-to-output times and hide hold misses at the top level. The constraints are the `func` constraints in their sign-off form (`scan_en` held at 0, without the flow's own hold guard and `scan_en` exceptions), with `set_driving_cell` removed, because the timing model would otherwise count the driving cell of `clk` into every arc. The clock-to-output arcs include the block's clock tree, which is also given on `clk` as its clock tree path.

Every corner reads the parasitics of its own SPEF. The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The SRAM has only a typical Liberty view, which stands in at all three corners.

| figure (eco-07) | SS | TT | FF |
|---|---|---|---|
| `clk` pin capacitance | 5.10 fF | 5.46 fF | 6.01 fF |
| `clk` clock tree path, rising, min to max | 355.8 to 441.7 ps | 269.7 to 337.8 ps | 221.0 to 281.3 ps |
| `mop_valid` clock-to-output, rising, at 1.44 fF | 526.5 ps | 392.0 ps | 316.5 ps |

## Constraints

`func.sdc` and `shift.sdc` hold each mode's constraints as sign-off reads them, with every pattern and Tcl variable resolved: clocks and their uncertainty, propagated clocks, the case analysis of `scan_en` in `func` (in `shift` it is an input with the shift budget), drivers and loads, derates, the port delays as numbers and the bounds of the clock-domain crossings. They read no other file and set no flow switch. The source of both is `constraints/`, whose files also serve the flow and read the sign-off command's procedures for the mean clock arrival.

The port budgets count from the mean clock arrival at the block's registers. In these files each delay is given against the clock pin of one register (`-reference_pin`), the one nearest that mean at every corner, which the header comment of the port delays names with its arrival and the mean at SS, TT and FF. A timer then counts each budget from that register's clock arrival at whatever corner it runs.

`make views` writes each file by `write_sdc` from the sign-off form on the signed-off database, with the parasitics of all three corners loaded, and groups the per-port lines into one command a budget. It then reads the file alone in a plain OpenROAD session with the kit's and the macro's SS Liberty, the kit's LEF and the final netlist (`make check-views-sdc`). The session refuses any file that the SDC would read besides itself, and passes only if the file reads without a warning or an unknown object, `check_setup` finds every port with its delay and every register with its clock, no endpoint is unconstrained, and `write_sdc` of the session gives the same commands as that of the sign-off form. `make test-check-views-sdc` runs the same session on `constraints/func.sdc`, which sources the sign-off command's file by its install path, and on `func.sdc` without `ring_clk`, and both must fail.

Neither file holds an SE pin of a clock gate at 1. `func.sdc` holds `scan_en` at 0 and `shift.sdc` leaves it free, so a plain OpenSTA session reading either file times every register and macro below the root gate (ICGx1). OpenSTA passes no rising edge through that gate while its SE pin is held at 1, so the check still counts apart any endpoint below a gate held open that way, prints their number, and fails on any other unconstrained endpoint. It counts none in either file.

These are the lines of the check on the views of eco-07 (`make views-commit`):

    pass: build/views/func.sdc read alone, without a warning or an unknown object
    pass: check_setup clean: every port has its delay, every register its clock
    pass: no unconstrained endpoint apart from those below a clock gate held open by SE
    note: 0 endpoints below a clock gate with SE held at 1 are untimed in this session (sign-off times them)
    check_sdc: all passed
    pass: build/views/func.sdc holds the 6003 commands of the sign-off form, as write_sdc writes both
    pass: build/views/shift.sdc read alone, without a warning or an unknown object
    pass: check_setup clean: every port has its delay, every register its clock
    pass: no unconstrained endpoint apart from those below a clock gate held open by SE
    note: 0 endpoints below a clock gate with SE held at 1 are untimed in this session (sign-off times them)
    check_sdc: all passed
    pass: build/views/shift.sdc holds the 6002 commands of the sign-off form, as write_sdc writes both

## Sign-off

The check `rebuilt` of the sign-off command compares every file here with the one in `build/views`, as listed under `[[rebuilt]]` in `signoff/apricot_common.toml`. The LEF and the SDC must be equal word for word, and Liberty values must agree within 1% or 0.5 ps. `make views` must therefore have run on the signed-off database before sign-off, as `make signoff` does. After the layout or the constraints change, `make views-commit` renews the files here.
