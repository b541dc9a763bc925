#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import PHYSICAL, RESULTS, SCRATCH, CheckError, fail, need_file, openroad

LIMIT_PCT = 35.0
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Every standard cell instance counts, ties and buffers too. Macros and the
# physical-only cells (FILLER*, TAPCELL*, DECAP*) do not, since they have no
# logic and their flavour follows the platform's choice, not timing.

DUMP = """read_db {%s}
set out [open {%s} w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [$master getType]"
}
close $out
"""


def cells_of(path, scratch):
    if path.suffix == ".odb":
        scratch.mkdir(parents=True, exist_ok=True)
        cells = scratch / "cells.txt"
        cells.unlink(missing_ok=True)
        script = scratch / "cells.tcl"
        script.write_text(DUMP % (need_file(path).resolve(), cells))
        openroad(script, scratch / "cells.log", 600)
        path = cells
    cells = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"{path}:{number}: expected 'INSTANCE MASTER TYPE', read '{line}'")
        cells.append(words)
    return cells


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells")
    parser.add_argument("cells", nargs="?", default=RESULTS / "3_place.odb", type=Path,
                        help="an OpenROAD database, or a list of 'INSTANCE MASTER TYPE' lines")
    parser.add_argument("--out", default=SCRATCH / "slvt", type=Path)
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOUR_NAMES.values()}
    left_out = {"macro": 0, "physical": 0}
    for instance, master, kind in cells_of(args.cells, args.out):
        if kind.startswith("BLOCK"):
            left_out["macro"] += 1
            continue
        if master.startswith(PHYSICAL):
            left_out["physical"] += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
        if not match:
            raise CheckError(f"{instance}: {master} is no ASAP7 standard cell of a known flavour")
        counts[FLAVOUR_NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{args.cells}: no standard cell")
    share = 100.0 * counts["SLVT"] / total
    print(f"slvt: {args.cells}")
    for name, count in counts.items():
        print(f"  {name:5} {count:7}  {100.0 * count / total:5.1f}%")
    print(f"  total {total:7}  (left out: {left_out['physical']} fill, tap and decap cells, "
          f"{left_out['macro']} macros)")
    if share > LIMIT_PCT:
        fail("slvt", f"SLVT share {share:.1f}% is above {LIMIT_PCT:.0f}%")
    print(f"slvt: SLVT share {share:.1f}%, limit {LIMIT_PCT:.0f}%: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("slvt", str(error))
