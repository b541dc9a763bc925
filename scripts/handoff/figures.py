import argparse
import os
import re
import sys

FORMS = {
    "design": re.compile(r"design (\S+)$"),
    "parasitics": re.compile(r"parasitics (\S+)$"),
    "constraints": re.compile(r"constraints (\S+)$"),
    "feeds": re.compile(r"feeds (\S+) macros (\d+) pins (\d+) fed (\d+)$"),
    "group": re.compile(r"group (\S+) registers (\d+) timed (\d+) (setup|hold)_slack_ps (-?[\d.]+) from (\S+) to (\S+)$"),
    "gate": re.compile(r"gate (\S+) (setup|hold)_slack_ps (-?[\d.]+) from (\S+) "
                       r"clock_at_gate_ps (-?[\d.]+) clock_at_launch_ps (-?[\d.]+)$"),
    "paths": re.compile(r"paths (\S+) to (\S+) pins (\d+) graph (\d+) timer (\d+) ?(\S*)$"),
    "worst": re.compile(r"worst (setup|hold)_slack_ps (-?[\d.]+)$"),
    "end": re.compile(r"end$"),
}

# session reports: file name, its own kind of line, the check it holds
REPORTS = {
    "loop_setup_SS.txt": ("group", "setup"),
    "loop_hold_FF.txt": ("group", "hold"),
    "gate_setup_SS.txt": ("gate", "setup"),
    "gate_hold_FF.txt": ("gate", "hold"),
    "port_paths.txt": ("paths", None),
}
PAIRS = [("rst_n", "outputs"), ("iss_valid", "mdr_ready,vwb_ready"), ("rst_n", "mdr_ready,vwb_ready")]


def read(path, kind, check, errors):
    found = {}
    if not os.path.isfile(path):
        errors.append(f"{path}: missing, so its session failed or did not run")
        return found
    allowed = {"design", "parasitics", "constraints", kind, "end"}
    if kind == "group":
        allowed |= {"feeds", "worst"}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            word = line.split(" ", 1)[0]
            match = FORMS.get(word) and FORMS[word].match(line)
            if not match or ended or word not in allowed:
                errors.append(f"{path}:{number}: unparsed line '{line}'")
                continue
            if word == "end":
                ended = True
            found.setdefault(word, []).append(match.groups())
    for word in ("design", "parasitics", "constraints", kind, "end"):
        if word not in found:
            errors.append(f"{path}: no '{word}' line")
    if kind == "group":
        if [w[0] for w in found.get("worst", [])] != [check]:
            errors.append(f"{path}: no 'worst {check}' line")
        for group in found.get("group", []):
            if group[3] != check:
                errors.append(f"{path}: group {group[0]} holds {group[3]} slack, not {check}")
    if kind == "gate" and len(found.get("gate", [])) != 1:
        errors.append(f"{path}: {len(found.get('gate', []))} gate lines, not 1")
    if kind == "gate" and found.get("gate") and found["gate"][0][1] != check:
        errors.append(f"{path}: holds {found['gate'][0][1]} slack, not {check}")
    if kind == "paths" and [(p[0], p[1]) for p in found.get("paths", [])] != PAIRS:
        errors.append(f"{path}: the port pairs are not {PAIRS}")
    return found


def main():
    parser = argparse.ArgumentParser(description="hand-off timing table from the session reports")
    parser.add_argument("reports", help="folder of the session reports")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    errors = []
    found = {}
    for name, (kind, check) in REPORTS.items():
        found[name] = read(os.path.join(args.reports, name), kind, check, errors)

    setup = {g[0]: g for g in found["loop_setup_SS.txt"].get("group", [])}
    hold = {g[0]: g for g in found["loop_hold_FF.txt"].get("group", [])}
    if setup and hold and list(setup) != list(hold):
        errors.append(f"setup groups {list(setup)} and hold groups {list(hold)} differ")
    for name, report in found.items():
        if report.get("parasitics") == [("none",)]:
            errors.append(f"{name}: read no parasitics")
    designs = {f["design"][0][0] for f in found.values() if "design" in f}
    if len(designs) > 1:
        errors.append(f"the reports come from different designs: {sorted(designs)}")

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        return 1

    table = []
    loop_setup = found["loop_setup_SS.txt"]
    loop_hold = found["loop_hold_FF.txt"]
    table.append("apricot hand-off timing, func mode, 5% OCV, propagated clocks")
    table.append(f"database     {loop_setup['design'][0][0]}")
    table.append(f"parasitics   SS {loop_setup['parasitics'][0][0]}")
    table.append(f"             FF {loop_hold['parasitics'][0][0]}")
    table.append(f"constraints  {loop_setup['constraints'][0][0]}")
    table.append("libraries    SS for setup, FF for hold, the macro's typical view in both")
    table.append("not run      TT, hold at SS, the shift mode")
    table.append("")

    table.append("request-to-grant loop, worst slack of any path into each endpoint group (ps)")
    table.append(f"{'group':<12}{'registers':>10}{'setup SS':>10}{'hold FF':>10}")
    for name, group in setup.items():
        table.append(f"{name:<12}{group[1]:>10}{float(group[4]):>10.1f}{float(hold[name][4]):>10.1f}")
    table.append(f"{'whole design':<22}{float(loop_setup['worst'][0][1]):>10.1f}{float(loop_hold['worst'][0][1]):>10.1f}")
    for name, macros, pins, fed in loop_setup.get("feeds", []):
        table.append(f"{name} registers drive {fed} of {pins} listed pins of the {macros} macros")
    table.append("")
    table.append("worst paths")
    for name, group in setup.items():
        table.append(f"{name:<12}setup {group[5]} to {group[6]}")
        table.append(f"{'':<12}hold  {hold[name][5]} to {hold[name][6]}")
    table.append("")

    gates = [(corner, found[f"gate_{check}_{corner}.txt"]["gate"][0]) for check, corner in (("setup", "SS"), ("hold", "FF"))]
    table.append(f"root clock gate {gates[0][1][0]}, enable from {gates[0][1][3]} (ps)")
    table.append(f"{'check':<12}{'slack':>10}{'gate clock':>12}{'launch clock':>14}")
    for corner, gate in gates:
        table.append(f"{gate[1] + ' ' + corner:<12}{float(gate[2]):>10.1f}{float(gate[4]):>12.1f}{float(gate[5]):>14.1f}")
    table.append("")

    failed = 0
    table.append("paths between ports, by graph search and by the timer")
    for start, label, pins, graph, timer, reached in found["port_paths.txt"]["paths"]:
        target = "any output" if label == "outputs" else label.replace(",", " or ")
        if graph == "0" and timer == "0":
            result = "none"
        else:
            failed += 1
            result = f"FAIL, {max(int(graph), int(timer))} reached ({reached or 'timer only'})"
        table.append(f"{start + ' to ' + target:<38}{result}")

    text = "\n".join(table) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    if failed:
        print(f"FAIL: {failed} port pairs have a path")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
