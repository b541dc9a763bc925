#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (RESULTS, ROOT, SCRATCH, THREADS, CheckError, cell_library, fail,
                    fakeram_model, need_file, patch_netlist, run, simulation_copy, write_netlist)

CHAINS = 12
EXTRA_BITS = 64


def read_chains(path, netlist_text):
    lines = need_file(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: no header line")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line.strip())
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "registers": []})
        elif line.startswith("  ") and chains and re.fullmatch(r"\S+", line.strip()):
            chains[-1]["registers"].append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains 0 to {CHAINS - 1}")

    scan_flops = set(re.findall(r"^ SDFH\w+ \\?(\S+) ", netlist_text, re.M))
    listed = set()
    for chain in chains:
        expected = "ring_clk" if chain["index"] == CHAINS - 1 else "clk"
        if chain["clock"] != expected:
            raise CheckError(f"chain {chain['index']} is on {chain['clock']}, not {expected}")
        if len(chain["registers"]) != chain["length"]:
            raise CheckError(f"chain {chain['index']}: {len(chain['registers'])} registers listed "
                             f"for a length of {chain['length']}")
        missing = [name for name in chain["registers"] if name not in scan_flops]
        if missing:
            raise CheckError(f"chain {chain['index']}: {len(missing)} registers are no scan flop "
                             f"of the netlist, first {missing[0]}")
        listed.update(chain["registers"])
    if listed != scan_flops:
        raise CheckError(f"{len(scan_flops - listed)} scan flops of the netlist are on no chain")
    return chains


def read_shift(log, cycles):
    scan_in = []
    scan_out = []
    for line in Path(log).read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01]{12}) ([01]{12})", line.strip())
        if match:
            if int(match.group(1)) != len(scan_in):
                raise CheckError(f"{log}: cycle {match.group(1)} out of order")
            scan_in.append(match.group(2)[::-1])
            scan_out.append(match.group(3)[::-1])
        elif line.startswith("SHIFT") and line.strip() != "SHIFT DONE":
            raise CheckError(f"{log}: cannot read '{line}'")
    if len(scan_in) != cycles or "SHIFT DONE" not in Path(log).read_text():
        raise CheckError(f"{log}: {len(scan_in)} of {cycles} cycles printed")
    return scan_in, scan_out


def compare(bits_in, bits_out, delay, invert):
    return [cycle for cycle in range(delay, len(bits_in))
            if int(bits_out[cycle]) != int(bits_in[cycle - delay]) ^ invert]


def main():
    parser = argparse.ArgumentParser(description="flush a pattern through every scan chain")
    parser.add_argument("--odb", default=RESULTS / "3_place.odb", type=Path)
    parser.add_argument("--chains", default=ROOT / "build/apricot/scan_chains.txt", type=Path)
    parser.add_argument("--patch", type=Path, help="edits that make a bad netlist from the database's")
    parser.add_argument("--out", default=SCRATCH / "shift", type=Path)
    args = parser.parse_args()
    start = time.time()

    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(args.odb.absolute(), out / "netlist.v", out / "netlist.log")
    if args.patch:
        netlist = patch_netlist(netlist, args.patch, out / "netlist_patched.v")
    chains = read_chains(args.chains, netlist.read_text())
    cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
    print(f"shift: {len(chains)} chains, lengths {' '.join(str(c['length']) for c in chains)}, "
          f"{cycles} cycles at 10 ns, scan_en 1")

    # build and run
    simulated = simulation_copy(netlist, out / "netlist_sim.v")
    cells = cell_library(out / "cells")
    fakeram = fakeram_model(out / "cells")
    build_time = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "-Wno-SPECIFYIGN", "-j", THREADS, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
                      "--top-module", "shift_tb", "--Mdir", out / "obj",
                      ROOT / "tests/own/shift_tb.sv", simulated, cells, fakeram],
                     out / "build.log", 1800)
    run_time = run([out / "obj/Vshift_tb", f"+cycles={cycles}"], out / "run.log", 300)
    scan_in, scan_out = read_shift(out / "run.log", cycles)

    # A bit shifted in before edge c is on scan_out after edge c + length - 1,
    # which the line of cycle c + length shows.
    failed = []
    for chain in chains:
        k = chain["index"]
        length = chain["length"]
        invert = length % 2
        bits_in = [line[k] for line in scan_in]
        bits_out = [line[k] for line in scan_out]
        misses = compare(bits_in, bits_out, length, invert)
        checked = cycles - length
        if not misses:
            print(f"chain {k:2} {chain['clock']:8} length {length:4}: {checked} bits back after "
                  f"{length} cycles, {'inverted' if invert else 'true'}: pass")
            continue
        seen = [f"{delay} cycles {'inverted' if flip else 'true'}"
                for delay in range(cycles - EXTRA_BITS // 2) for flip in (0, 1)
                if not compare(bits_in, bits_out, delay, flip)]
        back = f"comes back after {' or '.join(seen)}" if seen else "does not come back at any delay"
        print(f"chain {k:2} {chain['clock']:8} length {length:4}: {len(misses)} of {checked} bits wrong, "
              f"first at cycle {misses[0]}; the pattern {back}: FAIL")
        failed.append(k)

    print(f"shift: build {build_time:.0f} s, run {run_time:.1f} s, total {time.time() - start:.0f} s")
    if failed:
        fail("shift", f"chains {' '.join(map(str, failed))} do not return the pattern")
    print("shift: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("shift", str(error))
