import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build/apricot/results/asap7/apricot/base"
SCRATCH = ROOT / "build/own"
FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
THREADS = 3


class CheckError(Exception):
    pass


def fail(check, message):
    print(f"{check}: FAIL: {message}")
    sys.exit(1)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty file {path}")
    return path


def run(command, log, timeout, cwd=ROOT, env=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log, "w") as out:
        out.write("# " + " ".join(str(word) for word in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} exited with {result.returncode} (log {log})")
    return time.time() - start


def openroad(script, log, timeout, env=None):
    full_env = dict(os.environ, **(env or {}))
    return run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
               log, timeout, env=full_env)


def write_netlist(odb, netlist, log):
    need_file(odb)
    script = Path(netlist).with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    openroad(script, log, 600)
    return need_file(netlist)


# cell models

def split_items(text, keyword):
    pattern = re.compile(rf"^\s*{keyword}\s+(\w+)(.*?)^\s*end{keyword}\b", re.S | re.M)
    return [(match.group(1), match.group(0).strip()) for match in pattern.finditer(text)]


SEQUENTIAL = {
    "DFFHQN": ("QN, D, CLK", "input D, CLK;\n  output reg QN;",
               "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "input D, CLK;\n  output reg Q;",
              "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "input D, CLK;\n  output reg QN;",
               "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "input D, CLK;\n  output reg Q;",
              "always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK;\n  output reg QN;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK;\n  output reg QN;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DHL": ("Q, D, CLK", "input D, CLK;\n  output reg Q;",
            "always @(CLK or D) if (CLK) Q <= D;"),
    "DLL": ("Q, D, CLK", "input D, CLK;\n  output reg Q;",
            "always @(CLK or D) if (!CLK) Q <= D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "input ENA, SE, CLK;\n  output GCLK;\n  reg enable;",
            "always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
            "  assign GCLK = CLK & enable;"),
}


# The platform ships RVT models only. The flavours share their function,
# so each combinational model is repeated under the LVT and SLVT names.
# The platform's flops and latches are UDPs that race without delays (in
# Verilator a scan chain moved up to two stages per clock edge), so they
# are replaced by the models in SEQUENTIAL, written with nonblocking
# assignments. A sequential cell of another family has no model and stops
# the build.
def cell_library(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    output = directory / "asap7_cells.v"
    sources = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise CheckError(f"expected five RVT model files, found {len(sources)}")
    modules = {}
    sequential = {}
    for source in sources:
        text = source.read_text()
        for name, body in split_items(text, "module"):
            if not name.endswith("_ASAP7_75t_R"):
                raise CheckError(f"unexpected model name {name} in {source}")
            if "_SEQ_" in source.name:
                family = re.match(r"[A-Z]+", name).group(0)
                if family in SEQUENTIAL:
                    sequential[name] = SEQUENTIAL[family]
            else:
                modules[name] = body
    if not sequential:
        raise CheckError("no sequential cell model written")
    lines = ["`timescale 1ns/10ps", ""]
    for flavour in FLAVOURS:
        for name, body in modules.items():
            renamed = name[:-1] + flavour
            lines.append("`celldefine\n" + body.replace(name, renamed, 1) + "\n`endcelldefine\n")
        for name, (ports, declarations, behaviour) in sequential.items():
            renamed = name[:-1] + flavour
            lines.append(f"module {renamed} ({ports});\n  {declarations}\n  {behaviour}\nendmodule\n")
        for physical in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4",
                         "DECAPx6", "DECAPx10"):
            lines.append(f"module {physical}_ASAP7_75t_{flavour};\nendmodule\n")
    output.write_text("\n".join(lines))
    return output


# The shipped fakeram model ORs the write data into the old word, so a
# run-time copy writes it plainly. Its specify block holds only
# placeholders and is dropped, since Icarus rejects its edge path.
def fakeram_model(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    source = need_file(PLATFORM / "verilog/fakeram_256x128.v")
    text = source.read_text()
    old = "(wd_in) | (mem[addr_in])"
    if text.count(old) != 1:
        raise CheckError(f"{source}: the OR-write '{old}' is not there exactly once")
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text.replace(old, "wd_in"),
                          flags=re.S | re.M)
    if count != 1:
        raise CheckError(f"{source}: no specify block to drop")
    output = directory / "fakeram_256x128.v"
    output.write_text(text)
    return output


# bad inputs
# A case file holds lines 'INSTANCE PIN NET', applied to a copy of the
# netlist. NET is a net, a constant such as 1'b0, or QN for the instance's
# own QN net.
def patch_netlist(netlist, case, output):
    text = Path(netlist).read_text()
    edits = []
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"{case}:{number}: expected 'INSTANCE PIN NET', read '{line}'")
        edits.append(words)
    if not edits:
        raise CheckError(f"{case}: no edit")
    for instance, pin, net in edits:
        header = re.compile(r"^ \w+ (" + re.escape("\\" + instance + " ") + "|" + re.escape(instance)
                            + r" )\s*\((.*?)\);", re.S | re.M)
        match = header.search(text)
        if not match:
            raise CheckError(f"{case}: instance {instance} is not in {netlist}")
        body = match.group(2)
        if net == "QN":
            own = re.search(r"\.QN\(([^()]*)\)", body)
            if not own:
                raise CheckError(f"{case}: {instance} has no QN connection")
            net = own.group(1)
        new_body, count = re.subn(r"\." + re.escape(pin) + r"\(([^()]*)\)", f".{pin}({net})", body)
        if count != 1:
            raise CheckError(f"{case}: {instance} has no pin {pin}")
        text = text[:match.start(2)] + new_body + text[match.end(2):]
        print(f"patched {instance}.{pin} to {net}")
    Path(output).write_text(text)
    return Path(output)


# Verilator refuses an instance that has the name of a net. The flow names
# flops after their registers, and Yosys gives nets the same names, so such
# nets get a suffix in the simulated copy. Instance names stay, since the
# power analysis matches them.
def simulation_copy(netlist, output):
    text = Path(netlist).read_text()
    instances = set(re.findall(r"^ \w+ \\(\S+) ", text, re.M))
    nets = set(re.findall(r"^ wire \\(\S+) ;", text, re.M))
    clashes = instances & nets
    taken = instances | nets
    for name in clashes:
        if name + "__net" in taken:
            raise CheckError(f"{netlist}: cannot rename net {name}")
    text = re.sub(r"\\(\S+) ", lambda m: f"\\{m.group(1)}__net " if m.group(1) in clashes else m.group(0),
                  text)
    text = re.sub(r"^( (?!wire |input |output )\w+ )\\(\S+)__net ", lambda m: f"{m.group(1)}\\{m.group(2)} "
                  if m.group(2) in clashes else m.group(0), text, flags=re.M)
    Path(output).write_text(text)
    return Path(output)
