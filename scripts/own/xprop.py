#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (RESULTS, ROOT, SCRATCH, CheckError, cell_library, fail, fakeram_model,
                    need_file, patch_netlist, run, simulation_copy, write_netlist)

OUTPUTS = ["iss_ready", "vwb_ready", "mdr_ready", "vop_valid", "mop_valid", "ring_out_valid",
           "mop_first", "mop_last"]
RESET_CYCLES = 16
RING_RESET_CYCLES = 3
CYCLES = 64


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the reset")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="database whose netlist is simulated")
    source.add_argument("--netlist", type=Path, help="gate-level netlist, 1_2_yosys.v for instance")
    parser.add_argument("--patch", type=Path, help="edits that make a bad netlist")
    parser.add_argument("--out", default=SCRATCH / "xprop", type=Path)
    args = parser.parse_args()
    start = time.time()

    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist = need_file(args.netlist).absolute()
    else:
        netlist = write_netlist((args.odb or RESULTS / "3_place.odb").absolute(), out / "netlist.v",
                                out / "netlist.log")
    if args.patch:
        netlist = patch_netlist(netlist, args.patch, out / "netlist_patched.v")
    print(f"xprop: {netlist}")
    print(f"xprop: every flop and SRAM word starts at X, inputs at 0, rst_n low for {RESET_CYCLES} "
          f"clk cycles, ring_rst_n low for {RING_RESET_CYCLES} ring_clk cycles, "
          f"{CYCLES} clk cycles judged from the last reset cycle")

    # Icarus keeps four states: regs, the cells' flops and the SRAM array
    # all start at X.
    simulated = simulation_copy(netlist, out / "netlist_sim.v")
    cells = cell_library(out / "cells")
    fakeram = fakeram_model(out / "cells")
    build_time = run(["iverilog", "-g2012", "-gno-assertions", "-o", out / "xprop.vvp",
                      "-s", "xprop_tb", ROOT / "tests/own/xprop_tb.sv", simulated, cells, fakeram],
                     out / "build.log", 900)
    run_time = run(["vvp", "-n", out / "xprop.vvp", f"+reset_cycles={RESET_CYCLES}",
                    f"+ring_reset_cycles={RING_RESET_CYCLES}", f"+cycles={CYCLES}"],
                   out / "run.log", 900)

    # judge
    lines = 0
    unknown = {}
    for line in (out / "run.log").read_text().splitlines():
        if not line.startswith("XPROP ") or " released at " in line or line == "XPROP DONE":
            continue
        values = dict(re.findall(r"(\w+)=([01xzXZ])", line))
        time_ns = line.split()[1]
        if sorted(values) != sorted(OUTPUTS + ["rst_n", "ring_rst_n"]):
            raise CheckError(f"cannot read '{line}'")
        lines += 1
        for name in OUTPUTS:
            if values[name] not in "01":
                unknown.setdefault(name, []).append((time_ns, values[name]))
    if lines != CYCLES or "XPROP DONE" not in (out / "run.log").read_text():
        raise CheckError(f"{lines} of {CYCLES} cycles printed (log {out / 'run.log'})")

    for name in OUTPUTS:
        if name in unknown:
            first_ns, value = unknown[name][0]
            print(f"  {name:15} {value} in {len(unknown[name])} of {CYCLES} cycles, first at {first_ns} ns")
        else:
            print(f"  {name:15} known in all {CYCLES} cycles")
    print(f"xprop: build {build_time:.0f} s, run {run_time:.0f} s, total {time.time() - start:.0f} s")
    if unknown:
        fail("xprop", "unknown after reset: " + " ".join(unknown))
    print("xprop: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("xprop", str(error))
