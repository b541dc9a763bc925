import re
from pathlib import Path

from common import CheckError

# OpenSTA's read_vcd annotates instance pins only, while the trace holds
# the netlist's nets (tracing is off inside the cells). Each net is
# declared again under every pin that it connects, with the net's own
# identifier code, and each window is cut out with the values at its start.
# Vector ports are split into bits, since their bits reach scalar pins.

CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+ )\s*\((.*?)\);", re.S | re.M)
BUS_PORT = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


# net to 'instance/pin' names, and the port buses
def pins_of_nets(netlist):
    pins = {}
    text = Path(netlist).read_text()
    body = text[text.index(");") + 2:]
    for _, instance, connections in INSTANCE.findall(body):
        instance = net_name(instance)
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.setdefault(bit, []).append(f"{instance}/{pin}[{len(bits) - 1 - index}]")
            elif net and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                pins.setdefault(net_name(net), []).append(f"{instance}/{pin}")
    buses = {name: (int(high), int(low)) for high, low, name in BUS_PORT.findall(text)}
    return pins, buses


# Verilator's codes have three characters below 830,000 signals, so codes
# of four are free.
def new_codes(taken):
    index = 0
    while True:
        digits = []
        value = index
        for _ in range(4):
            digits.append(chr(33 + value % 94))
            value //= 94
        index += 1
        code = "".join(digits)
        if code not in taken:
            yield code


# code, width and name of each variable declared in the scope itself
def read_header(stream, scope):
    path = []
    variables = []
    header = []
    for line in stream:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path == scope:
                variables.append((words[3], int(words[2]), words[4]))
        elif words[0] == "$timescale":
            if "".join(words[1:-1]) != "1ps":
                raise CheckError(f"trace timescale is {' '.join(words[1:-1])}, not 1ps")
        elif words[0] == "$enddefinitions":
            return variables
    raise CheckError("trace ends inside its header")


# One VCD for each (path, from_ps, to_ps) window, which holds the changes
# from its start up to its end. Returns the number of pins declared and the
# nets of the netlist that the trace lacks.
def split_windows(trace, netlist, scope, windows):
    pins, buses = pins_of_nets(netlist)
    with open(trace) as stream:
        variables = read_header(stream, scope)
        if not variables:
            raise CheckError(f"{trace}: no variable in scope {'.'.join(scope)}")
        codes = new_codes({code for code, _, _ in variables})

        scalars = {}
        vectors = {}
        by_instance = {}
        top_level = []
        traced = set()
        for code, width, name in variables:
            if width == 1:
                scalars[code] = "x"
                traced.add(name)
                top_level.append((code, 1, name))
                for pin in pins.get(name, []):
                    instance, port = pin.rsplit("/", 1)
                    by_instance.setdefault(instance, []).append((code, port))
            else:
                if name not in buses or buses[name][0] - buses[name][1] + 1 != width:
                    raise CheckError(f"{trace}: vector {name} is no port bus of the netlist")
                high, low = buses[name]
                bit_codes = []
                for bit in range(high, low - 1, -1):
                    bit_code = next(codes)
                    bit_codes.append(bit_code)
                    scalars[bit_code] = "x"
                    traced.add(f"{name}[{bit}]")
                    for pin in pins.get(f"{name}[{bit}]", []):
                        instance, port = pin.rsplit("/", 1)
                        by_instance.setdefault(instance, []).append((bit_code, port))
                vectors[code] = ["x" * width, bit_codes]
                top_level.append((code, width, f"{name} [{high}:{low}]"))
        missing = [net for net in pins if net not in traced]
        declared = sum(len(entries) for entries in by_instance.values())

        outputs = []
        for path, start, end in windows:
            out = open(path, "w")
            out.write("$timescale 1ps $end\n")
            for name in scope:
                out.write(f"$scope module {name} $end\n")
            for code, width, name in top_level:
                out.write(f"$var wire {width} {code} {name} $end\n")
            for instance, entries in by_instance.items():
                out.write(f"$scope module {instance} $end\n")
                for code, port in entries:
                    out.write(f"$var wire 1 {code} {port} $end\n")
                out.write("$upscope $end\n")
            out.write("$upscope $end\n" * len(scope))
            out.write("$enddefinitions $end\n")
            outputs.append({"file": out, "start": start, "end": end, "state": "before"})

        def open_window(window, time):
            out = window["file"]
            out.write(f"#{window['start']}\n$dumpvars\n")
            for code, value in scalars.items():
                out.write(f"{value}{code}\n")
            for code, (value, _) in vectors.items():
                out.write(f"b{value} {code}\n")
            out.write("$end\n")
            if time > window["start"]:
                out.write(f"#{time}\n")
            window["state"] = "open"

        time = 0
        live = []
        for line in stream:
            if not line or line[0] in "\n$":
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
                live = []
                for window in outputs:
                    if window["state"] == "before" and time >= window["start"]:
                        if time >= window["end"]:
                            raise CheckError(f"no change traced inside window {window['start']} "
                                             f"to {window['end']} ps")
                        open_window(window, time)
                    elif window["state"] == "open":
                        if time >= window["end"]:
                            window["file"].write(f"#{window['end']}\n")
                            window["state"] = "closed"
                        else:
                            window["file"].write(line)
                    if window["state"] == "open":
                        live.append(window["file"])
                continue
            if first == "b":
                value, code = line[1:].split()
                if code not in vectors:
                    continue
                old, bit_codes = vectors[code]
                width = len(old)
                if len(value) < width:
                    value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                vectors[code][0] = value
                changes = [f"{bit}{bit_code}\n" for bit, was, bit_code in zip(value, old, bit_codes)
                           if bit != was]
                for bit, bit_code in zip(value, bit_codes):
                    scalars[bit_code] = bit
                for out in live:
                    out.write(f"b{value} {code}\n")
                    out.writelines(changes)
            elif first in "01xzXZ":
                code = line[1:].strip()
                if code in scalars:
                    scalars[code] = first.lower()
                    for out in live:
                        out.write(line)
            elif first == "r":
                continue
            else:
                raise CheckError(f"{trace}: cannot read '{line.strip()}'")

        for window in outputs:
            if window["state"] != "closed":
                if window["state"] == "open" and time <= window["end"]:
                    raise CheckError(f"trace ends at {time} ps, inside window {window['start']} "
                                     f"to {window['end']} ps")
                raise CheckError(f"trace ends at {time} ps, before window {window['start']} "
                                 f"to {window['end']} ps")
            window["file"].close()
    return declared, missing
