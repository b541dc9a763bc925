#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import ROOT, SCRATCH, CheckError, fail, fakeram_model, need_file, run

PROBE = ROOT / "tests/own/handshake_probe.sv"
SUMMARIES = {
    "cfg": re.compile(r"HANDSHAKE cfg: (\d+) sends, (\d+) lowered"),
    "status": re.compile(r"HANDSHAKE status: (\d+) captures, (\d+) of a request"),
}


def copy_sources(source, patch, out):
    tree = out / "src"
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in ("rtl", "tb", "model"):
        shutil.copytree(source / name, tree / name)
    shutil.copy(source / "design.json", tree / "design.json")
    if patch:
        run(["patch", "-s", "-p1", "-d", tree, "-i", Path(patch).absolute()], out / "patch.log", 60)
    return tree


def main():
    parser = argparse.ArgumentParser(description="order of both crossing handshakes, probed inside the RTL")
    parser.add_argument("--src", default=ROOT / "build/eco/src", type=Path,
                        help="folder with rtl/, tb/, model/ and design.json")
    parser.add_argument("--patch", type=Path, help="a change to the copy that makes a bad input")
    parser.add_argument("--out", default=SCRATCH / "handshake", type=Path)
    args = parser.parse_args()
    start = time.time()

    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    source = args.src.absolute()
    need_file(source / "design.json")
    tree = copy_sources(source, args.patch, out)
    design = json.loads((tree / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    print(f"handshake: RTL and bench of {source}{' with ' + str(args.patch) if args.patch else ''}")

    # the design's names count from the project root and lie in the source folder
    def local(name):
        return tree / (ROOT / name).resolve().relative_to(source.resolve())

    files = [local(name) for name in design["files"] + bench["files"]]
    for path in files:
        need_file(path)
    models = fakeram_model(out / "models")
    build_time = run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", bench["top"],
                      "-j", "4", "--Mdir", out / "obj", "-o", "bench", models, need_file(ROOT / "tests/own/icg_model.v"), *files,
                      need_file(PROBE)],
                     out / "build.log", 1800)

    problems = []
    totals = {"cfg": [0, 0], "status": [0, 0]}
    for number, plusargs in enumerate(bench["plusargs"]):
        log = out / f"run{number}.log"
        try:
            run([out / "obj/bench", *plusargs.split(), f"+period_ns={period}"], log, 600, cwd=tree)
        except CheckError as error:
            problems.append(f"'{plusargs}': {error}")
        text = log.read_text()
        if "BENCH PASS" not in text:
            problems.append(f"'{plusargs}': no BENCH PASS (log {log})")
        for kind, pattern in SUMMARIES.items():
            match = pattern.search(text)
            if not match:
                problems.append(f"'{plusargs}': no {kind} summary (log {log})")
                continue
            count, early = int(match.group(1)), int(match.group(2))
            totals[kind][0] += count
            totals[kind][1] += early
            print(f"  {plusargs:45} {kind:6} {count:5} handshakes, {early} out of order")
            if early:
                first = next(line for line in text.splitlines() if line.startswith(f"HANDSHAKE {kind}"))
                problems.append(f"'{plusargs}': {early} {kind} handshakes out of order, first: {first[10:]}")

    print(f"handshake: {totals['cfg'][0]} configuration sends and {totals['status'][0]} status captures "
          f"in {len(bench['plusargs'])} runs")
    print(f"handshake: build {build_time:.0f} s, total {time.time() - start:.0f} s")
    if problems:
        for problem in problems[:8]:
            print(f"  {problem}")
        fail("handshake", f"{len(problems)} problems, first: {problems[0]}")
    print("handshake: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("handshake", str(error))
