#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import (PLATFORM, RESULTS, ROOT, SCRATCH, THREADS, CheckError, cell_library, fail,
                    fakeram_model, need_file, openroad, run, simulation_copy, write_netlist)
from vcd_pins import split_windows

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
WINDOWS = ("sustained", "idle")
FIGURES = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
SCOPE = ["power_top", "bench", "dut"]
# Verilator inlined the bench's tasks into one process of some 75 MB of
# C++, over which the compiler took 20 minutes at -O1 and three at -O0.
# The run at -O0 takes under half a minute.
VERILATOR_FLAGS = ["--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-j", str(THREADS),
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--top-module", "power_top"]


def digest(files, extra):
    sha = hashlib.sha256(json.dumps(extra).encode())
    for path in files:
        sha.update(Path(path).read_bytes())
    return sha.hexdigest()


def read_figures(log):
    text = need_file(log).read_text()
    if "BENCH FAIL" in text or "%Error" in text or "BENCH PASS" not in text:
        raise CheckError(f"the workload run did not pass (log {log})")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M):
        figures[name] = float(value)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"the workload run printed no {' '.join(missing)} (log {log})")
    return figures


# window edges from lines 'FIGURE VALUE', where VALUE may name another figure
def override(figures, path):
    changed = dict(figures)
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in FIGURES:
            raise CheckError(f"{path}:{number}: expected 'FIGURE VALUE' for one of {' '.join(FIGURES)}")
        name, value = words
        if value in figures:
            changed[name] = figures[value]
        else:
            try:
                changed[name] = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{value}'")
    return changed


def read_power(log):
    text = need_file(log).read_text()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {group} line in the power report (log {log})")
        groups[group] = [float(value) for value in match.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation summary (log {log})")
    parasitics = re.search(r"^POWER parasitics (.*)$", text, re.M)
    if not parasitics:
        raise CheckError(f"no parasitics line (log {log})")
    return groups, int(annotated.group(1)), int(unannotated.group(1)), parasitics.group(1)


def main():
    parser = argparse.ArgumentParser(description="idle against sustained standard-cell power")
    parser.add_argument("--odb", default=RESULTS / "3_place.odb", type=Path)
    parser.add_argument("--sdc", type=Path, help="default: the database's own, beside it")
    parser.add_argument("--spef", type=Path, help="default: parasitics estimated from placement")
    parser.add_argument("--windows", type=Path, help="window edges that replace the bench's")
    parser.add_argument("--out", default=SCRATCH / "power", type=Path)
    args = parser.parse_args()
    start = time.time()
    times = {}

    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    # The flow and the bench may change while this runs, so the build and
    # the power analysis read copies.
    odb = out / "design.odb"
    sdc = out / "design.sdc"
    shutil.copyfile(need_file(args.odb), odb)
    shutil.copyfile(need_file(args.sdc or args.odb.with_suffix(".sdc")), sdc)
    spef = need_file(args.spef).absolute() if args.spef else None
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    bench = []
    (out / "bench_sources").mkdir(exist_ok=True)
    for name in design["bench"]["files"]:
        bench.append(out / "bench_sources" / Path(name).name)
        shutil.copyfile(need_file(ROOT / name), bench[-1])

    # gate-level bench
    netlist = write_netlist(odb, out / "netlist.v", out / "netlist.log")
    simulated = simulation_copy(netlist, out / "netlist_sim.v")
    sources = [ROOT / "tests/own/power.vlt", *bench, ROOT / "tests/own/power_top.sv", simulated,
               cell_library(out / "cells"), fakeram_model(out / "cells")]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    build_stamp = digest(sources, [version] + VERILATOR_FLAGS)
    binary = out / "obj/Vpower_top"
    if binary.is_file() and (out / "obj/stamp").is_file() \
            and (out / "obj/stamp").read_text() == build_stamp:
        print(f"power: bench build kept ({out / 'obj'})")
    else:
        (out / "obj/stamp").unlink(missing_ok=True)
        times["build"] = run(["verilator", *VERILATOR_FLAGS, "--Mdir", out / "obj", *sources],
                             out / "build.log", 3600)
        (out / "obj/stamp").write_text(build_stamp)

    # The whole run is traced, and the windows are cut once the bench has
    # printed them. The run is kept for as long as the build is.
    plusargs = ["+test=workload", f"+period_ns={period_ns}"]
    trace = out / "trace.vcd"
    run_stamp = build_stamp + " ".join(plusargs)
    if trace.is_file() and (out / "run.stamp").is_file() and (out / "run.stamp").read_text() == run_stamp:
        print(f"power: workload run kept ({out / 'run.log'})")
    else:
        (out / "run.stamp").unlink(missing_ok=True)
        times["simulation"] = run([binary, *plusargs, f"+dump_file={trace}"], out / "run.log", 3600)
        (out / "run.stamp").write_text(run_stamp)
    figures = read_figures(out / "run.log")
    if args.windows:
        figures = override(figures, args.windows)
        print(f"power: window edges from {args.windows}")

    results_dir = out / (args.windows.stem if args.windows else "bench")
    results_dir.mkdir(exist_ok=True)
    windows = []
    for window in WINDOWS:
        first = figures[f"{window}_start_ns"]
        last = figures[f"{window}_end_ns"]
        if last <= first:
            raise CheckError(f"{window} window {first} to {last} ns is empty")
        windows.append((results_dir / f"{window}.vcd", round(first * 1000), round(last * 1000)))
    split_start = time.time()
    declared, missing = split_windows(trace, simulated, SCOPE, windows)
    times["trace split"] = time.time() - split_start
    print(f"power: {declared} pins take their net's trace; {len(missing)} nets are not traced")

    # power of each window
    results = {}
    for (vcd, first, last), window in zip(windows, WINDOWS):
        env = {"POWER_ODB": str(odb), "POWER_SDC": str(sdc), "POWER_SPEF": str(spef or ""),
               "POWER_VCD": str(vcd), "POWER_SCOPE": "/".join(SCOPE),
               "POWER_RC": str(ROOT / "flow/setup.tcl"), "PLATFORM_DIR": str(PLATFORM)}
        log = results_dir / f"{window}.log"
        times[f"power {window}"] = openroad(ROOT / "scripts/own/power.tcl", log, 1800, env)
        groups, annotated, unannotated, parasitics = read_power(log)
        cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
        share = 100.0 * annotated / (annotated + unannotated)
        results[window] = cells
        print(f"{window:9} {first / 1000:9.3f} to {last / 1000:9.3f} ns: standard cells "
              f"{cells * 1e3:8.4f} mW (sequential {groups['Sequential'][3] * 1e3:.4f}, "
              f"combinational {groups['Combinational'][3] * 1e3:.4f}, clock {groups['Clock'][3] * 1e3:.4f}, "
              f"leakage {sum(groups[g][2] for g in ('Sequential', 'Combinational', 'Clock')) * 1e3:.4f}); "
              f"macros {groups['Macro'][3] * 1e3:.4f} mW left out; {share:.1f}% of pins annotated")
        if share < MIN_ANNOTATED_PCT:
            raise CheckError(f"{window}: only {share:.1f}% of pins have activity from the trace (log {log})")
        if abs(sum(groups[g][3] for g in ("Sequential", "Combinational", "Clock", "Macro", "Pad"))
               - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
            raise CheckError(f"{window}: the power groups do not add up to the total")

    print(f"power: parasitics {parasitics}")
    print("power: activity from a zero-delay simulation in two states, so glitches are not counted")
    print("power: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items())
          + f", total {time.time() - start:.0f} s")
    if results["sustained"] <= 0.0:
        raise CheckError("sustained power is not positive")
    ratio = 100.0 * results["idle"] / results["sustained"]
    if ratio > LIMIT_PCT:
        fail("power", f"idle standard-cell power is {ratio:.1f}% of sustained, above {LIMIT_PCT:.0f}%")
    print(f"power: idle standard-cell power is {ratio:.1f}% of sustained, limit {LIMIT_PCT:.0f}%: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("power", str(error))
