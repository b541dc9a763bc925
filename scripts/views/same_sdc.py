#!/usr/bin/env python3
"""Fails unless two write_sdc outputs hold the same constraints."""
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from compact_sdc import commands  # noqa: E402


def main():
    resolved, rewritten = (set(commands(open(path).read())) for path in sys.argv[1:3])
    only_resolved, only_rewritten = sorted(resolved - rewritten), sorted(rewritten - resolved)
    for line in only_resolved[:10]:
        print(f"  only in the sign-off form: {line[:160]}")
    for line in only_rewritten[:10]:
        print(f"  only in the hand-off SDC: {line[:160]}")
    if only_resolved or only_rewritten:
        print(f"FAIL: {sys.argv[3]} differs from the sign-off form in "
              f"{len(only_resolved)} and {len(only_rewritten)} commands")
        return 1
    print(f"pass: {sys.argv[3]} holds the {len(resolved)} commands of the sign-off form, as write_sdc writes both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
