#!/usr/bin/env python3
"""Hand-off SDC of one mode from write_sdc's output of its sign-off form."""
import argparse
import re
import sys

GROUPED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")
SECTIONS = (
    ("clocks", ("create_clock", "set_clock_uncertainty", "set_propagated_clock")),
    ("case analysis", ("set_case_analysis",)),
    ("drivers and loads", ("set_driving_cell", "set_load")),
    ("derates", ("set_timing_derate",)),
    ("port delays", ("set_input_delay", "set_output_delay")),
    ("crossings", ("set_max_delay", "set_false_path")),
)
CASE_REASONS = {
    "func": "Shift is off in functional operation.",
    "shift": "Shift is on throughout this mode.",
}
CROSSINGS = ("Every crossing is bounded by one core period, so that a synchronizer keeps most of a cycle "
             "to resolve and held data settles before the qualifier that samples it. The two clocks have "
             "no fixed phase, so no crossing has a hold check.")
DERATE_MACRO = "The SRAM has only a typical view, so its cells get 10% on either side."


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def commands(text):
    """Logical commands of write_sdc's output, continuation lines joined."""
    found, pending = [], ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append(" ".join((pending + line).split()))
        pending = ""
    if pending:
        fail("write_sdc output ends inside a command")
    return found


def number(token):
    if re.fullmatch(r"-?\d+\.\d+", token):
        token = token.rstrip("0").rstrip(".")
    return token


def merge_lists(command):
    """[list [get_pins {a}] [get_pins {b}]] becomes [get_pins {a b}]."""
    def merged(match):
        parts = re.findall(r"\[(get_\w+) \{([^}]*)\}\]", match.group(1))
        kinds = {kind for kind, _ in parts}
        if len(kinds) != 1:
            return match.group(0)
        return f"[{kinds.pop()} {{{' '.join(name for _, name in parts)}}}]"
    return re.sub(r"\[list ((?:\[get_\w+ \{[^}]*\}\] ?)+)\]", merged, command)


def buses(names, ports):
    """Whole buses as NAME[*], other bits by name."""
    widths = {}
    for port in ports:
        base = re.fullmatch(r"(.+)\[\d+\]", port)
        if base:
            widths[base.group(1)] = widths.get(base.group(1), 0) + 1
    held = {}
    for name in names:
        base = re.fullmatch(r"(.+)\[\d+\]", name)
        if base:
            held.setdefault(base.group(1), []).append(name)
    out, done = [], set()
    for name in names:
        base = re.fullmatch(r"(.+)\[\d+\]", name)
        if base and len(held[base.group(1)]) == widths.get(base.group(1)):
            if base.group(1) not in done:
                out.append(f"{base.group(1)}[*]")
                done.add(base.group(1))
        else:
            out.append(name)
    return out


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layout(command, width=100):
    """Lines of at most width, broken only between the names of an object list."""
    pieces = []
    for outside, kind, names in re.findall(r"([^\[]*(?:\[(?!get_)[^\]]*\][^\[]*)*)(?:\[(get_\w+) \{([^}]*)\}\])?", command):
        if outside:
            pieces.append((outside, False))
        if kind:
            listed = names.split()
            pieces.append((f"[{kind} {{", False))
            for index, name in enumerate(listed):
                pieces.append(((" " if index else "") + name, True))
            pieces.append(("}]", False))
    lines, line = [], ""
    for text, breakable in pieces:
        if breakable and len(line) + len(text) > width and line.strip():
            lines.append(line.rstrip())
            line = "  " + text.lstrip()
        else:
            line += text
    return "\n".join(lines + [line])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_sdc output of the sign-off form")
    parser.add_argument("--mode", required=True, choices=sorted(CASE_REASONS))
    parser.add_argument("--source", required=True, help="the constraints it resolves")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = open(args.raw + ".ports").read().split()
    arrivals = [eval_list(line) for line in open(args.raw + ".arrivals") if line.strip()]
    if not ports or not arrivals:
        fail("no port list or no reference register beside the write_sdc output")

    sections = {title: [] for title, _ in SECTIONS}
    groups = {}
    for command in commands(open(args.raw).read()):
        command = merge_lists(" ".join(number(token) for token in command.split(" ")))
        verb = command.split()[0]
        if verb == "current_design":
            continue
        title = next((title for title, verbs in SECTIONS if verb in verbs), None)
        if title is None:
            fail(f"no section for: {command[:120]}")
        single = re.fullmatch(r"(.*) \[get_ports \{([^}]*)\}\]", command)
        if verb in GROUPED and single:
            prefix, names = single.groups()
            if prefix not in groups:
                groups[prefix] = []
                sections[title].append(("group", prefix))
            groups[prefix].extend(names.split())
        elif ("line", command) not in sections[title]:
            sections[title].append(("line", command))

    out = [f"# Generated by make views from {args.source} in its sign-off form, on the",
           "# signed-off database. Every pattern and variable is resolved, and nothing is",
           "# read from outside this file.",
           "# times in ps, loads in fF",
           "",
           "current_design apricot"]
    for title, _ in SECTIONS:
        if not sections[title]:
            continue
        out += ["", f"# {title}"]
        if title == "case analysis":
            out.append(f"# {CASE_REASONS[args.mode]}")
        if title == "port delays":
            for clock, pin, times in arrivals:
                values = dict(zip(times[0::3], zip(times[1::3], times[2::3])))
                means = ", ".join(f"{values[c][0]}" for c in ("SS", "TT", "FF"))
                owns = ", ".join(f"{values[c][1]}" for c in ("SS", "TT", "FF"))
                out.append(f"# {clock} delays count from {pin}, the register nearest the mean")
                out.append(f"# clock arrival at every corner (mean {means} ps at SS, TT and FF;")
                out.append(f"# this register {owns} ps).")
        if title == "crossings":
            words, line = CROSSINGS.split(), "#"
            for word in words:
                if len(line) + len(word) > 78:
                    out.append(line)
                    line = "#"
                line += " " + word
            out.append(line)
        macro_noted = False
        for kind, item in sections[title]:
            if kind == "group":
                names = buses(sorted(groups[item], key=natural), ports)
                out.append(layout(f"{item} [get_ports {{{' '.join(names)}}}]"))
                continue
            if title == "derates" and "get_lib_cells" in item and not macro_noted:
                out.append(f"# {DERATE_MACRO}")
                macro_noted = True
            out.append(layout(item))
    open(args.out, "w").write("\n".join(out) + "\n")


def eval_list(line):
    """A Tcl list of three words: clock, pin, {corner mean own ...}."""
    match = re.fullmatch(r"(\S+) (\{[^}]*\}|\S+) \{([^}]*)\}", line.strip())
    if not match:
        fail(f"unreadable arrival line: {line.strip()}")
    clock, pin, times = match.groups()
    return clock, pin.strip("{}"), times.split()


if __name__ == "__main__":
    main()
