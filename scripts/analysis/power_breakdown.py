#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own"))
from common import PHYSICAL, PLATFORM, ROOT, SCRATCH, CheckError, fail, need_file, openroad
from idle_power import MIN_ANNOTATED_PCT, SCOPE, read_power

SUM_TOLERANCE = 1e-3
EVERY_CYCLE_EDGES = 1.98
RARE_TOGGLES = 0.05
GROUPS = ("Sequential", "Combinational", "Clock")
PARTS = ("internal", "switching", "leakage", "total")

# words of each record, its keyword included
FIELDS = {"parasitics": 3, "clock": 4, "port": 3, "group": 6, "net": 6, "cell": 8, "pin": 9,
          "without_output": 3, "clock_only": 3, "end": 5}
WORD = re.compile(r"\{([^{}\\\"]*)\}|([^\s{}\\\"]+)|(\S)")

# Instance names that the flow's own passes give. The resizer names its
# buffers after the repair (place, wire, load_slew and the rest),
# flow/eco2.tcl names its repeaters eco2_repeater_N, and scan stitching
# buffers the scan outputs.
HOLD = re.compile(r"hold\d+$")
REPEATER = re.compile(r"(place|wire|load_slew|max_cap|max_length|fanout|gain|rebuffer|split"
                      r"|eco2_repeater_)\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_out_buffer_\d+$")
LOGIC = re.compile(r"_\d+_(_\d+)?$|clone\d+$|[^.]+\..+")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
TIE = ("TIEHI", "TIELO")

CLASSES = [
    ("clock", "clock network"),
    ("registers", "registers"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repeaters", "repeaters and slew buffers"),
    ("ports", "port buffers"),
    ("tie", "tie cells"),
    ("other", "other"),
]
CLOCK_LOADS = [("registers", "register clock pins"), ("macros", "macro clock pins"),
               ("cells", "tree cell inputs"), ("wire", "wire")]
REGISTER_PARTS = [("clock_pin", "clock pin"), ("data_inputs", "data inputs"), ("output", "output")]


class Tally:
    def __init__(self):
        self.cells = 0
        self.power = [0.0] * 4

    def add(self, power, cells=1):
        self.cells += cells
        for index, value in enumerate(power):
            self.power[index] += value

    def figures(self):
        return {"cells": self.cells, **{part: round(value * 1e3, 6) for part, value in zip(PARTS, self.power)}}


def words_of(line, where):
    words = []
    for match in WORD.finditer(line):
        if match.group(3) is not None:
            raise CheckError(f"{where}: cannot read '{line}'")
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def read_records(path):
    records = defaultdict(list)
    ended = None
    for line_number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        words = words_of(line, where)
        if not words or words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
            raise CheckError(f"{where}: cannot read '{line}'")
        if ended:
            raise CheckError(f"{where}: record after the end line")
        if words[0] == "end":
            ended = [int(word) for word in words[1:]]
        records[words[0]].append(words[1:])
    if not ended:
        raise CheckError(f"{path}: no end line, so the dump stopped early")
    if len(records["parasitics"]) != 1:
        raise CheckError(f"{path}: expected one parasitics line")

    design = {"parasitics": records["parasitics"][0], "clocks": {}, "ports": {}, "groups": {},
              "nets": {}, "cells": {}, "pins": defaultdict(list), "net_pins": defaultdict(list),
              "passes": defaultdict(dict)}
    for name, period, sources in records["clock"]:
        design["clocks"][name] = {"period": number(period, path), "sources": sources.split()}
    for name, direction in records["port"]:
        design["ports"][name] = direction
    for name, *values in records["group"]:
        design["groups"][name] = [number(value, path) for value in values]
    for name, cap, pin_cap, wire_cap, kind in records["net"]:
        design["nets"][name] = {"cap": number(cap, path), "pin_cap": number(pin_cap, path),
                                "wire_cap": number(wire_cap, path), "type": kind}
    for name, master, kind, *values in records["cell"]:
        if name in design["cells"]:
            raise CheckError(f"{path}: cell {name} twice")
        design["cells"][name] = {"master": master, "kind": kind,
                                 "power": [number(value, path) for value in values]}
    for cell, pin, direction, net, density, duty, origin, cap in records["pin"]:
        if cell not in design["cells"]:
            raise CheckError(f"{path}: pin {cell}/{pin} of no cell")
        entry = {"pin": pin, "direction": direction, "net": net, "density": number(density, path),
                 "duty": number(duty, path), "origin": origin, "cap": number(cap, path)}
        design["pins"][cell].append(entry)
        if net != "-":
            design["net_pins"][net].append((cell, entry))
    for kind in ("without_output", "clock_only"):
        for cell, internal in records[kind]:
            design["passes"][kind][cell] = number(internal, path)

    counts = [len(design["cells"]), len(records["pin"]), len(design["nets"]),
              len(design["passes"]["clock_only"])]
    if counts != ended or len(design["passes"]["without_output"]) != ended[3]:
        raise CheckError(f"{path}: the end line counts {ended} (cells, pins, nets, registers), "
                         f"the records {counts}")
    missing = [group for group in ("total", "sequential", "combinational", "clock", "macro", "pad")
               if group not in design["groups"]]
    if missing:
        raise CheckError(f"{path}: no power group {' '.join(missing)}")
    return design


def unit_of_name(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else None


def pick(votes):
    if not votes:
        return None
    best = max(votes.values())
    return min(unit for unit, count in votes.items() if count == best)


def inputs_of(design, cell):
    return [pin["net"] for pin in design["pins"][cell] if pin["direction"] == "input"]


def outputs_of(design, cell):
    return [pin["net"] for pin in design["pins"][cell] if pin["direction"] == "output" and pin["net"] != "-"]


def classify(design, clock_nets):
    classes = {}
    for name, cell in design["cells"].items():
        drives_clock = any(net in clock_nets for net in outputs_of(design, name))
        loads_clock = any(net in clock_nets for net in inputs_of(design, name))
        master = cell["master"]
        if cell["kind"] == "macro":
            kind = "macro"
        elif drives_clock or (loads_clock and cell["kind"] == "logic" and BUFFER.match(master)):
            kind = "clock"
        elif cell["kind"] == "sequential":
            kind = "registers"
        elif master.startswith(TIE):
            kind = "tie"
        elif master.startswith(PHYSICAL):
            kind = "other"
        elif HOLD.match(name):
            kind = "hold"
        elif REPEATER.match(name):
            kind = "repeaters"
        elif PORT_BUFFER.match(name):
            kind = "ports"
        elif LOGIC.match(name):
            kind = "logic"
        else:
            kind = "other"
        classes[name] = kind
    return classes


def drivers_and_loads(design):
    drivers = {}
    loads = defaultdict(list)
    for net, entries in design["net_pins"].items():
        for cell, pin in entries:
            if pin["direction"] == "output":
                drivers[net] = cell
    for cell in design["cells"]:
        for net in outputs_of(design, cell):
            for load, pin in design["net_pins"][net]:
                if load != cell and pin["direction"] == "input":
                    loads[cell].append((load, pin))
    return drivers, loads


# A register, macro or clock gate belongs to the unit that its name starts
# with. A gate takes the unit of the net it drives where synthesis kept a
# unit's name on it; otherwise the unit that most of its load pins belong
# to, a gate load counting for its own unit (ties go to the first unit by
# name); a gate whose loads reach no unit (only ports) takes the unit of
# most of its drivers. What is left is top.
def assign_units(design, classes, drivers, loads):
    fixed = {}
    for name, kind in classes.items():
        if kind in ("registers", "macro") or (kind == "clock" and unit_of_name(name)):
            fixed[name] = unit_of_name(name) or "top"
    gates = {name for name, kind in classes.items() if kind not in ("registers", "macro", "clock")}
    for name in gates:
        for net in outputs_of(design, name):
            if unit_of_name(net):
                fixed[name] = unit_of_name(net)

    unit = {}
    done = set()
    for start in sorted(gates):
        if start in done:
            continue
        stack = [(start, iter(loads[start]))]
        opened = {start}
        while stack:
            gate, pending = stack[-1]
            for load, _ in pending:
                if load in gates and load not in fixed and load not in done and load not in opened:
                    opened.add(load)
                    stack.append((load, iter(loads[load])))
                    break
            else:
                stack.pop()
                votes = Counter(fixed.get(load) or unit.get(load) for load, _ in loads[gate])
                votes.pop(None, None)
                unit[gate] = fixed.get(gate) or pick(votes)
                done.add(gate)

    changed = True
    while changed:
        changed = False
        for gate in sorted(gates):
            if unit[gate]:
                continue
            votes = Counter(fixed.get(drivers.get(net)) or unit.get(drivers.get(net))
                            for net in inputs_of(design, gate))
            votes.pop(None, None)
            if votes:
                unit[gate] = pick(votes)
                changed = True
    for gate in gates:
        unit[gate] = unit[gate] or "top"
    unit.update(fixed)
    return unit


# switching power of each clock cell, shared by its output net's loads
def clock_loads(design, classes):
    shares = {key: 0.0 for key, _ in CLOCK_LOADS}
    roles = defaultdict(Tally)
    per_register = defaultdict(float)
    worst_pin_cap = 0.0
    for name, kind in classes.items():
        if kind != "clock":
            continue
        switching = design["cells"][name]["power"][1]
        nets = outputs_of(design, name)
        sinks = {classes[load] for net in nets for load, pin in design["net_pins"][net] if pin["direction"] == "input"}
        if design["cells"][name]["kind"] == "sequential":
            role = "clock gate"
        elif not nets:
            role = "dummy loads"
        elif sinks & {"registers", "macro"}:
            role = "leaf buffers"
        else:
            role = "tree buffers"
        roles[role].add(design["cells"][name]["power"])
        if not nets:
            if switching > 0.0:
                raise CheckError(f"clock cell {name} has switching power and no output net")
            continue
        if len(nets) > 1:
            raise CheckError(f"clock cell {name} drives more than one net ({' '.join(nets)})")

        net = design["nets"][nets[0]]
        caps = {"registers": 0.0, "macros": 0.0}
        listed = 0.0
        register_pins = []
        for load, pin in design["net_pins"][nets[0]]:
            if pin["direction"] != "input":
                continue
            listed += pin["cap"]
            if classes[load] == "registers":
                caps["registers"] += pin["cap"]
                register_pins.append((load, pin["cap"]))
            elif classes[load] == "macro":
                caps["macros"] += pin["cap"]
        if net["pin_cap"] > 0.0:
            worst_pin_cap = max(worst_pin_cap, abs(listed - net["pin_cap"]) / net["pin_cap"])
        caps["cells"] = max(0.0, net["pin_cap"] - caps["registers"] - caps["macros"])
        caps["wire"] = net["wire_cap"]
        whole = sum(caps.values())
        if whole <= 0.0:
            if switching > 0.0:
                raise CheckError(f"clock net {nets[0]} has switching power and no capacitance")
            continue
        for key in caps:
            shares[key] += switching * caps[key] / whole
        for register, cap in register_pins:
            per_register[register] += switching * cap / whole
    return shares, roles, per_register, worst_pin_cap


# switching power of the other cells, by the kind of load on their nets;
# a cell with more outputs shares it by each output's density and load
def data_loads(design, classes):
    shares = defaultdict(lambda: {"wire": 0.0, "cell pins": 0.0, "port loads": 0.0})
    for name, kind in classes.items():
        switching = design["cells"][name]["power"][1]
        if kind in ("clock", "macro") or switching <= 0.0:
            continue
        outputs = [pin for pin in design["pins"][name] if pin["direction"] == "output" and pin["net"] != "-"]
        weights = [pin["density"] * design["nets"][pin["net"]]["cap"] for pin in outputs]
        if not outputs or sum(weights) <= 0.0:
            raise CheckError(f"{name} has switching power and no loaded output that toggles")
        for pin, weight in zip(outputs, weights):
            net = design["nets"][pin["net"]]
            listed = sum(entry["cap"] for _, entry in design["net_pins"][pin["net"]] if entry["direction"] == "input")
            caps = {"wire": net["wire_cap"], "cell pins": listed, "port loads": max(0.0, net["pin_cap"] - listed)}
            whole = sum(caps.values())
            for key, cap in caps.items():
                shares[kind][key] += switching * weight / sum(weights) * cap / whole
    return shares


def clock_root(design, classes, drivers, clock_nets, net):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell = drivers[net]
        inputs = [net for net in inputs_of(design, cell) if net in clock_nets]
        if classes[cell] != "clock" or len(inputs) != 1:
            return None
        net = inputs[0]
    return net if design["ports"].get(net) == "input" else None


def register_table(design, classes, units, drivers, clock_nets, clock_switching):
    clock_of_port = {}
    for name, clock in design["clocks"].items():
        for source in clock["sources"]:
            clock_of_port[source] = name
    rows = []
    for name, kind in sorted(classes.items()):
        if kind != "registers":
            continue
        if name not in design["passes"]["clock_only"]:
            raise CheckError(f"register {name} has no internal power without data activity")
        pins = {pin["pin"]: pin for pin in design["pins"][name]}
        clock_pins = [pin for pin in pins.values() if pin["direction"] == "input" and pin["net"] in clock_nets]
        if len(clock_pins) != 1:
            raise CheckError(f"register {name} has {len(clock_pins)} pins on clock nets")
        port = clock_root(design, classes, drivers, clock_nets, clock_pins[0]["net"])
        if port not in clock_of_port:
            raise CheckError(f"register {name}: no clock traced back from {clock_pins[0]['net']}")
        period = design["clocks"][clock_of_port[port]]["period"]
        outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
        internal, switching, leakage, _ = design["cells"][name]["power"]
        without_output = design["passes"]["without_output"][name]
        clock_only = design["passes"]["clock_only"][name]
        rows.append({
            "register": name, "unit": units[name], "master": design["cells"][name]["master"],
            "clock": clock_of_port[port], "clock_edges": clock_pins[0]["density"] * period,
            "d_toggles": pins["D"]["density"] * period if "D" in pins else None,
            "q_toggles": max((pin["density"] for pin in outputs), default=0.0) * period,
            "internal": internal, "clock_pin": clock_only, "data_inputs": without_output - clock_only,
            "output": internal - without_output, "switching": switching, "leakage": leakage,
            "clock_net": clock_switching.get(name, 0.0)})
    return rows


# chains of hold buffers, from the driver before them to the loads after them
def hold_paths(design, classes, drivers, loads):
    buffers = ("hold", "repeaters", "ports")

    def source(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell = drivers[net]
            inputs = inputs_of(design, cell)
            if classes[cell] not in buffers or len(inputs) != 1:
                return {"registers": "register"}.get(classes[cell], classes[cell]), None
            net = inputs[0]
        if design["ports"].get(net) == "input":
            return "port", re.sub(r"\[\d+\]$", "", net)
        return "undriven", None

    def sinks(start):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            if any(design["ports"].get(net) == "output" for net in outputs_of(design, cell)):
                found.add("port")
            for load, pin in loads[cell]:
                if classes[load] in buffers:
                    stack.append(load)
                elif classes[load] == "registers":
                    found.add(f"register {pin['pin']}")
                else:
                    found.add(classes[load])
        return ",".join(sorted(found)) or "nothing"

    paths = defaultdict(Tally)
    buses = defaultdict(Counter)
    for name, kind in classes.items():
        if kind != "hold":
            continue
        drive = inputs_of(design, name)
        start, bus = source(drive[0]) if len(drive) == 1 else ("undriven", None)
        key = f"{start} to {sinks(name)}"
        paths[key].add(design["cells"][name]["power"])
        if bus:
            buses[key][bus] += 1
    return paths, buses


# OpenSTA leaves every pin on a net that a memory macro drives without
# activity, whatever the trace or set_power_activity gives it, and so the
# pins on the nets of the buffers that those nets drive.
def silent_pins(design, classes, drivers):
    fed = {net for net, cell in drivers.items() if classes[cell] == "macro"}
    grown = True
    while grown:
        grown = False
        for net, cell in drivers.items():
            inputs = inputs_of(design, cell)
            if net not in fed and BUFFER.match(design["cells"][cell]["master"]) and len(inputs) == 1 \
                    and inputs[0] in fed:
                fed.add(net)
                grown = True
    silent = Counter()
    on_macro_nets = 0
    for name, kind in classes.items():
        for pin in design["pins"][name]:
            if kind != "macro" and pin["origin"] == "unknown" and pin["net"] != "-":
                silent[kind] += 1
                on_macro_nets += pin["net"] in fed
    return silent, on_macro_nets


def check_sum(name, values, reference):
    for part, value, expected in zip(PARTS, values, reference):
        if abs(value - expected) > SUM_TOLERANCE * max(abs(expected), 1e-12):
            raise CheckError(f"{name} {part} {value * 1e3:.6f} mW against report_power's "
                             f"{expected * 1e3:.6f} mW, off by more than {SUM_TOLERANCE * 100:.1f}%")


def main():
    parser = argparse.ArgumentParser(description="sustained standard-cell power by class")
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--sdc", type=Path, help="default: the database's own, beside it")
    parser.add_argument("--spef", type=Path, help="default: parasitics estimated from placement")
    parser.add_argument("--vcd", default=SCRATCH / "power/bench/sustained.vcd", type=Path,
                        help="the sustained window of the idle-power check")
    parser.add_argument("--reference", type=Path,
                        help="the check's power report of the window (default: sustained.log beside the VCD)")
    parser.add_argument("--no-reference", action="store_true")
    parser.add_argument("--records", type=Path, help="the records of an earlier run, read again")
    parser.add_argument("--log", type=Path, help="that run's log, with --records")
    parser.add_argument("--out", default=SCRATCH / "power_breakdown", type=Path)
    args = parser.parse_args()

    out = args.out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    if args.records:
        if not args.log:
            raise CheckError("--records needs the --log of the same run")
        records = need_file(args.records)
        log = need_file(args.log)
        inputs = {"records": str(records), "log": str(log)}
    else:
        if not args.odb:
            raise CheckError("no --odb given")
        odb = need_file(args.odb).absolute()
        sdc = need_file(args.sdc or odb.with_suffix(".sdc")).absolute()
        spef = need_file(args.spef).absolute() if args.spef else None
        vcd = need_file(args.vcd).absolute()
        records = out / "records.txt"
        log = out / "breakdown.log"
        records.unlink(missing_ok=True)
        env = {"DB": str(odb), "SDC": str(sdc), "SPEF": str(spef or ""), "VCD": str(vcd),
               "SCOPE": "/".join(SCOPE), "RC": str(ROOT / "flow/setup.tcl"), "OUT": str(records),
               "PLATFORM_DIR": str(PLATFORM)}
        seconds = openroad(Path(__file__).with_suffix(".tcl"), log, 3600, env)
        print(f"breakdown: OpenROAD took {seconds:.0f} s (log {log})")
        inputs = {"odb": str(odb), "sdc": str(sdc), "spef": str(spef) if spef else None, "vcd": str(vcd)}

    groups, annotated, unannotated, parasitics = read_power(log)
    annotated_pct = 100.0 * annotated / (annotated + unannotated)
    if annotated_pct < MIN_ANNOTATED_PCT:
        raise CheckError(f"only {annotated_pct:.1f}% of pins have activity from the trace (log {log})")
    cells_total = [sum(groups[group][index] for group in GROUPS) for index in range(4)]
    design = read_records(records)

    clock_nets = {name for name, net in design["nets"].items() if net["type"] == "CLOCK"}
    classes = classify(design, clock_nets)
    drivers, loads = drivers_and_loads(design)
    units = assign_units(design, classes, drivers, loads)
    shares, roles, clock_switching, worst_pin_cap = clock_loads(design, classes)
    registers = register_table(design, classes, units, drivers, clock_nets, clock_switching)
    holds, hold_buses = hold_paths(design, classes, drivers, loads)
    silent, silent_on_macro_nets = silent_pins(design, classes, drivers)
    switching_loads = data_loads(design, classes)

    totals = {key: Tally() for key, _ in CLASSES}
    class_units = defaultdict(lambda: defaultdict(Tally))
    families = defaultdict(lambda: defaultdict(Tally))
    others = Counter()
    macros = 0
    for name, kind in classes.items():
        power = design["cells"][name]["power"]
        if kind == "macro":
            macros += 1
            continue
        totals[kind].add(power)
        if kind in ("logic", "hold", "repeaters", "ports"):
            class_units[kind][units[name]].add(power)
        if kind in ("repeaters", "ports"):
            families[kind][re.sub(r"\d+$", "N", name)].add(power)
        if kind == "other":
            others[f"{re.sub(r'[0-9]+', 'N', name)} ({design['cells'][name]['master']})"] += 1
    register_parts = {key: sum(row[key] for row in registers) for key, _ in REGISTER_PARTS}
    summed = Tally()
    for key, _ in CLASSES:
        summed.add(totals[key].power, totals[key].cells)

    # sums
    check_sum("the classes' sum", summed.power, cells_total)
    check_sum("the units' sum", [sum(tally.power[index] for tally in class_units["logic"].values())
                                 for index in range(4)], totals["logic"].power)
    clock_switching_sum = sum(shares.values())
    check_sum("the clock loads' sum", [0.0, clock_switching_sum, 0.0, clock_switching_sum],
              [0.0, totals["clock"].power[1], 0.0, totals["clock"].power[1]])
    register_sum = sum(register_parts.values())
    check_sum("the register parts' sum", [register_sum, 0.0, 0.0, register_sum],
              [totals["registers"].power[0], 0.0, 0.0, totals["registers"].power[0]])
    if len(registers) != len(design["passes"]["clock_only"]):
        raise CheckError(f"{len(registers)} registers classed, {len(design['passes']['clock_only'])} "
                         f"measured without data activity")

    # the idle-power check's figure
    reference = None
    if not args.no_reference:
        reference_log = args.reference or (Path(inputs["vcd"]).with_suffix(".log") if "vcd" in inputs else None)
        if reference_log is None:
            raise CheckError("--records needs --reference or --no-reference")
        reference = sum(read_power(reference_log)[0][group][3] for group in GROUPS)
        if abs(reference - cells_total[3]) > SUM_TOLERANCE * reference:
            raise CheckError(f"sustained standard-cell power {cells_total[3] * 1e3:.4f} mW here, "
                             f"{reference * 1e3:.4f} mW in {reference_log}: the two runs read other "
                             f"inputs (database, SDC, parasitics or trace)")

    # table
    total = cells_total[3]
    lines = [f"sustained standard-cell power by class (mW), typical corner, parasitics {parasitics}",
             f"{'class':44} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"]

    def row(label, cells, values, indent=0):
        cells = f"{cells:6d}" if cells is not None else ""
        lines.append(f"{' ' * indent + label:44} {cells:>6} " + " ".join(f"{value * 1e3:9.4f}" for value in values)
                     + f" {100.0 * values[3] / total:5.1f}%")

    def only(index, value):
        values = [0.0] * 4
        values[index] = value
        values[3] = value
        return values

    def by_total(tallies):
        return sorted(tallies, key=lambda key: -tallies[key].power[3])

    for key, label in CLASSES:
        row(label, totals[key].cells, totals[key].power)
        if key == "clock":
            for role in sorted(roles, key=lambda role: -roles[role].power[0]):
                row(f"internal, {role}", roles[role].cells, only(0, roles[role].power[0]), 2)
            for load, load_label in CLOCK_LOADS:
                row(f"switching into {load_label}", None, only(1, shares[load]), 2)
        elif key == "registers":
            for part, part_label in REGISTER_PARTS:
                row(f"internal, {part_label}", None, only(0, register_parts[part]), 2)
        elif key == "logic":
            for unit in by_total(class_units[key]):
                row(unit, class_units[key][unit].cells, class_units[key][unit].power, 2)
        elif key == "hold":
            for path in by_total(holds)[:8]:
                row(f"from {path}", holds[path].cells, holds[path].power, 2)
                if hold_buses[path]:
                    lines.append(" " * 6 + "ports " + ", ".join(f"{bus} {count}" for bus, count
                                                              in hold_buses[path].most_common(4)))
        elif key in ("repeaters", "ports"):
            for family in by_total(families[key]):
                row(family, families[key][family].cells, families[key][family].power, 2)
            for unit in by_total(class_units[key])[:4]:
                row(f"in {unit}", class_units[key][unit].cells, class_units[key][unit].power, 2)
    row("sum of the classes", summed.cells, summed.power)
    row("report_power, standard cells", None, cells_total)
    row("leakage of the standard cells", None, [0.0, 0.0, cells_total[2], cells_total[2]])
    lines.append(f"{'macros, left out':44} {macros:6d} "
                 + " ".join(f"{value * 1e3:9.4f}" for value in groups["Macro"]))

    lines.append(f"{'switching of the other classes, by load':44} {'':6} {'wire':>9} {'cell pins':>9} {'ports':>9}")
    for key, label in CLASSES:
        if key in switching_loads:
            lines.append(f"  {label:42} {'':6} "
                         + " ".join(f"{value * 1e3:9.4f}" for value in switching_loads[key].values()))
    if abs(groups["Clock"][3] - totals["clock"].power[3]) > SUM_TOLERANCE * groups["Clock"][3]:
        lines.append(f"note: report_power's clock group is {groups['Clock'][3] * 1e3:.4f} mW and the clock network "
                     f"here {totals['clock'].power[3] * 1e3:.4f} mW, since report_power counts a cell by its pins "
                     f"in the clock network and this table by the clock nets (CLOCK in the database)")
    every_cycle = [entry for entry in registers if entry["clock_edges"] >= EVERY_CYCLE_EDGES]
    rare = [entry for entry in every_cycle if entry["d_toggles"] is not None and entry["d_toggles"] < RARE_TOGGLES]
    rare_units = Counter(entry["unit"] for entry in rare)
    lines.append(f"registers {len(registers)}, clocked in every cycle {len(every_cycle)}, of which {len(rare)} "
                 f"have a D that toggles in under {RARE_TOGGLES * 100:.0f}% of cycles: internal "
                 f"{sum(entry['internal'] for entry in rare) * 1e3:.4f} mW (clock pin "
                 f"{sum(entry['clock_pin'] for entry in rare) * 1e3:.4f} mW), clock net switching into their "
                 f"pins {sum(entry['clock_net'] for entry in rare) * 1e3:.4f} mW")
    lines.append("  by unit: " + ", ".join(f"{unit} {count}" for unit, count in rare_units.most_common()))
    if others:
        lines.append("other: " + ", ".join(f"{name} {count}" for name, count in others.most_common()))
    lines.append(f"check: the classes add up to report_power's standard-cell total within "
                 f"{SUM_TOLERANCE * 100:.1f}% (internal, switching, leakage and total): PASS")
    if reference is not None:
        lines.append(f"check: {total * 1e3:.4f} mW against the idle-power check's sustained figure "
                     f"{reference * 1e3:.4f} mW: PASS")
    else:
        lines.append("check: not compared with the idle-power check's sustained figure")
    if silent:
        lines.append(f"note: {sum(silent.values())} pins of standard cells have no activity (origin unknown), "
                     f"{silent_on_macro_nets} of them on the macros' read data nets and the buffers on them, "
                     f"so their cells are counted without those toggles: "
                     + ", ".join(f"{kind} {count}" for kind, count in silent.most_common()))
    if design["parasitics"][0] == "estimated":
        lines.append("note: no SPEF given, so the wires are estimated from placement, not extracted")
    lines.append(f"note: {annotated_pct:.1f}% of pins annotated from the trace; the clock loads' pin capacitance "
                 f"is within {worst_pin_cap * 100:.2f}% of the parasitics' figure")
    print("\n".join(lines))

    (out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    fields = list(registers[0]) if registers else []
    with open(out / "registers.tsv", "w") as stream:
        stream.write("\t".join(fields) + "\n")
        for entry in registers:
            stream.write("\t".join(f"{entry[field]:.6g}" if isinstance(entry[field], float) else str(entry[field])
                                   for field in fields) + "\n")
    with open(out / "cells.tsv", "w") as stream:
        stream.write("cell\tmaster\tclass\tunit\t" + "\t".join(PARTS) + "\n")
        for name, kind in sorted(classes.items()):
            power = design["cells"][name]["power"]
            stream.write(f"{name}\t{design['cells'][name]['master']}\t{kind}\t{units.get(name, '-')}\t"
                         + "\t".join(f"{value:.6g}" for value in power) + "\n")

    def nested(tallies):
        return {key: tally.figures() for key, tally in tallies.items()}

    result = {
        "unit": "mW",
        "inputs": inputs,
        "parasitics": parasitics,
        "annotated_pct": round(annotated_pct, 2),
        "report_power": {group: {part: round(value * 1e3, 6) for part, value in zip(PARTS, groups[group])}
                         for group in (*GROUPS, "Macro", "Total")},
        "standard_cells": {part: round(value * 1e3, 6) for part, value in zip(PARTS, cells_total)},
        "reference_total": round(reference * 1e3, 6) if reference is not None else None,
        "classes": {key: {"label": label, **totals[key].figures(), "share": round(totals[key].power[3] / total, 6)}
                    for key, label in CLASSES},
        "clock_cells": nested(roles),
        "clock_switching": {key: round(value * 1e3, 6) for key, value in shares.items()},
        "switching_by_load": {kind: {key: round(value * 1e3, 6) for key, value in loads.items()}
                              for kind, loads in switching_loads.items()},
        "register_internal": {key: round(value * 1e3, 6) for key, value in register_parts.items()},
        "units": {kind: nested(tallies) for kind, tallies in class_units.items()},
        "buffer_families": {kind: nested(tallies) for kind, tallies in families.items()},
        "hold_paths": {path: {**tally.figures(), "ports": dict(hold_buses[path])} for path, tally in holds.items()},
        "registers": {"count": len(registers), "clocked_every_cycle": len(every_cycle), "rare_data": len(rare),
                      "rare_data_internal": round(sum(entry["internal"] for entry in rare) * 1e3, 6),
                      "rare_data_clock_pin": round(sum(entry["clock_pin"] for entry in rare) * 1e3, 6),
                      "rare_data_clock_net": round(sum(entry["clock_net"] for entry in rare) * 1e3, 6),
                      "rare_data_units": dict(rare_units), "every_cycle_edges": EVERY_CYCLE_EDGES,
                      "rare_toggles_per_cycle": RARE_TOGGLES},
        "silent_pins": dict(silent),
        "silent_pins_on_macro_nets": silent_on_macro_nets,
        "other": dict(others),
    }
    (out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"breakdown: PASS, tables in {out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail("breakdown", str(error))
