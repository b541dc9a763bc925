#!/usr/bin/env python3
"""Wall time and peak memory of each make step of a build, and of the flow's
own steps within them, from build/apricot/times and the flow's logs."""
import argparse
import pathlib
import re
import sys

STEP = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def minutes(seconds):
    return f"{seconds / 60:.1f}"


def gigabytes(kilobytes):
    return f"{kilobytes / 1024 / 1024:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="the flow's work folder (build/apricot)")
    parser.add_argument("--order", nargs="+", required=True, help="make steps in build order")
    args = parser.parse_args()
    work = pathlib.Path(args.work)

    rows, total, failed = [], 0.0, []
    for name in args.order:
        path = work / "times" / f"{name}.txt"
        if not path.exists():
            failed.append(f"{name}: no time record ({path})")
            continue
        fields = path.read_text().split()
        if not fields:
            failed.append(f"{name}: empty time record, the step is still running or was stopped ({path})")
            continue
        if len(fields) != 4 or fields[0] != name:
            failed.append(f"{name}: unreadable time record {fields}")
            continue
        _, seconds, peak, status = fields
        total += float(seconds)
        rows.append((name, float(seconds), int(peak), status))

    print("| make step | wall time (min) | peak memory (GB) | exit |")
    print("|---|---|---|---|")
    for name, seconds, peak, status in rows:
        print(f"| {name} | {minutes(seconds)} | {gigabytes(peak)} | {status} |")
    print(f"| total | {minutes(total)} | {gigabytes(max((r[2] for r in rows), default=0))} | |")

    print()
    print("| flow step (log) | wall time (min) | peak memory (GB) |")
    print("|---|---|---|")
    for log in sorted((work / "logs").glob("asap7/apricot/*/*.log")):
        for line in log.read_text(errors="replace").splitlines():
            found = STEP.search(line)
            if found:
                hours, mins, secs, peak = found.groups()
                seconds = int(hours or 0) * 3600 + int(mins) * 60 + float(secs)
                if seconds >= 60:
                    print(f"| {log.parent.name}/{log.stem} | {minutes(seconds)} | {gigabytes(int(peak))} |")

    for line in failed:
        print(f"FAIL {line}", file=sys.stderr)
    return 1 if failed or any(r[3] != "0" for r in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
