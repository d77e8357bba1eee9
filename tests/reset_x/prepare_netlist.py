#!/usr/bin/env python3
# Cell models and register probes of a netlist

import argparse
import glob
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")

# Engine outputs judged by the testbench, in its bit order, each with the places to find it.
# init_done has no load in rxbf, so synthesis removes its register and it cannot be judged.
ENGINE_OUTPUTS = [
    ("coef_valid", [("register", "rls_engine.coef_valid")]),
    ("commit_request", [("register", "rls_engine.commit_request")]),
    ("pass_done", [("register", "rls_engine.pass_done")]),
    ("engine_idle", [("net", "engine_idle"), ("pin", "pass_control.engine_idle_sampled", "D")]),
    ("calibration_running", [("register", "rls_engine.calibration_running")]),
    ("init_done", [("register", "rls_engine.init_done")]),
]
UNLOADED = {"init_done"}

# Reset registers of the pass control, in the bit order of the testbench, with their widths.
# Every bit must be found, since the registers without a reset are already left out.
PASS_CONTROL_REGISTERS = [
    ("pass_active", 1),
    ("commit_pending", 1),
    ("lone_commit", 1),
    ("pass_start", 1),
    ("pass_candidate", 1),
    ("pass_timing", 1),
    ("commit_delay", 4),
    ("pass_count", 7),
    ("pass_cycles", 16),
]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
            "endspecify", "always", "initial", "function", "task", "generate", "endgenerate"}
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(" + NAME + r")\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(" + NAME + r")", re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + NAME + r"(?:\s*\[\d+\])?)?\s*\)")


def fail(message):
    print(f"reset_x: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"netlist {path} missing or empty")
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {plain(name) for name in MODULE.findall(self.text)}
        self.instances = {}
        self.masters = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            self.instances[name] = (master, match.end())
            self.masters[master] = self.masters.get(master, 0) + 1
        self.nets = {plain(name) for name in re.findall(
            r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(" + NAME + r")", self.text, re.M)}

    def pins(self, instance):
        start = self.instances[instance][1]
        end = self.text.index(";", start)
        return {pin: net for pin, net in PIN.findall(self.text[start:end])}


# Read the netlists
parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="ASAP7 stdcell model folder")
parser.add_argument("--work", required=True)
parser.add_argument("--sram", nargs="*", default=[], help="SRAM model files")
parser.add_argument("--top", required=True, help="netlist of rxbf")
parser.add_argument("--tile", help="netlist of rxbf_tile")
parser.add_argument("--rename-nets", action="store_true", help="rename nets that have the name of an instance")
arguments = parser.parse_args()

top = Netlist(arguments.top)
netlists = [top] + ([Netlist(arguments.tile)] if arguments.tile else [])
if "rxbf" not in top.modules:
    fail(f"{arguments.top} defines no module rxbf")
defined = set().union(*(netlist.modules for netlist in netlists))
for path in arguments.sram:
    with open(path) as handle:
        defined |= {plain(name) for name in MODULE.findall(handle.read())}

# Rename the nets that share a name with an instance
# Verilog gives the nets and the instances of a module one name space, and Icarus refuses a netlist
# that reuses a name. The top's clock scripts name each buffer's output net after the buffer, and
# the final stage renames those nets (flow/rxbf/final.tcl), so only a netlist written from an
# earlier database holds them. Such a netlist is simulated from a copy with the nets renamed
# when --rename-nets is given, and fails otherwise.
def rename_nets(netlist, renamed, path):
    def lookup(match):
        name = plain(match.group(2))
        if name not in renamed:
            return match.group(0)
        return match.group(1) + escaped(renamed[name]) + match.group(3)

    def assign(match):
        return match.group(1) + re.sub(r"()(" + NAME + r")()", lookup, match.group(2))

    text = re.sub(r"(\.[A-Za-z_][A-Za-z0-9_]*\s*\(\s*)(" + NAME + r")(\s*(?:\[\d+\])?\s*\))", lookup, netlist.text)
    text = re.sub(r"^(\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?)(" + NAME + r")(\s*;)", lookup, text, flags=re.M)
    text = re.sub(r"^(\s*assign\s)(.*)$", assign, text, flags=re.M)
    with open(path, "w") as output:
        output.write(text)


simulated = []
for index, netlist in enumerate(netlists):
    netlist.renamed = {}
    clashes = sorted(netlist.nets & netlist.instances.keys())
    if not clashes:
        simulated.append(netlist.path)
        continue
    if not arguments.rename_nets:
        fail(f"{len(clashes)} nets in {netlist.path} have the name of an instance ({clashes[0]} first), "
             f"set RESET_X_RENAME_NETS=1 to simulate a copy with the nets renamed")
    taken = netlist.nets | netlist.instances.keys()
    for name in clashes:
        new_name = name + "_net"
        while new_name in taken:
            new_name += "_"
        taken.add(new_name)
        netlist.renamed[name] = new_name
    path = os.path.join(arguments.work, ("rxbf", "rxbf_tile")[index] + "_renamed.v")
    rename_nets(netlist, netlist.renamed, path)
    simulated.append(path)
    print(f"reset_x: {len(clashes)} nets in {netlist.path} have the name of an instance ({clashes[0]} first), "
          f"renamed in the copy that is simulated")
with open(os.path.join(arguments.work, "netlists.txt"), "w") as output:
    output.write("".join(path + "\n" for path in simulated))

# Find a model for every master
families = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v")))
families.append(os.path.join(arguments.cells, "empty.v"))
if not all(os.path.isfile(path) for path in families) or len(families) < 6:
    fail(f"ASAP7 cell models not found in {arguments.cells}")
models = {}
for path in families:
    with open(path) as handle:
        for name in MODULE.findall(handle.read()):
            models[name] = path

tiles = top.masters.get("rxbf_tile", 0)
if tiles and "rxbf_tile" not in defined:
    fail(f"{top.path} has {tiles} rxbf_tile instances and no netlist defines rxbf_tile")

thresholds = set()
masters = set()
for netlist in netlists:
    netlist.cells = 0
    netlist.physical = 0
    for master, count in netlist.masters.items():
        if master in defined:
            continue
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", master)
        if not match or match.group(1) + "R" not in models:
            fail(f"no model for {master} in {netlist.path}")
        thresholds.add(match.group(2))
        masters.add(master)
        if models[match.group(1) + "R"].endswith("empty.v"):
            netlist.physical += count
        else:
            netlist.cells += count
tile = netlists[1] if tiles and len(netlists) > 1 else None
total = top.cells + (tiles * tile.cells if tile else 0)
physical = top.physical + (tiles * tile.physical if tile else 0)
print(f"reset_x: {total} cells ({top.cells} in the top, {tiles} tiles) and {physical} physical-only cells, "
      f"{len(masters)} masters, thresholds {' '.join(t for t in THRESHOLDS if t in thresholds)}")

# Write the models of each threshold in use
# The platform has RVT models only. A cell's function is the same at every threshold, so the
# other thresholds get a copy with the cell names renamed. The primitives are guarded by ifdef
# in every file and are defined once.
sources = sorted(set(models.values()))
model_files = []
for threshold in THRESHOLDS:
    if threshold not in thresholds:
        continue
    if threshold == "R":
        model_files += sources
        continue
    path = os.path.join(arguments.work, f"cells_{threshold}.v")
    with open(path, "w") as output:
        output.write(f"// ASAP7 cell models renamed to threshold {threshold}, written by "
                     f"tests/reset_x/prepare_netlist.py\n")
        for source in sources:
            with open(source) as handle:
                output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + threshold, handle.read()))
    model_files.append(path)
with open(os.path.join(arguments.work, "models.txt"), "w") as output:
    output.write("".join(path + "\n" for path in model_files))


# Find each engine output in the top netlist
def register(name):
    found = [instance for instance in top.instances
             if instance == name or instance.startswith(name + "$") or instance == name + "_reg"]
    if len(found) > 1:
        fail(f"{name} matches {len(found)} registers in {top.path}")
    return found[0] if found else None


def register_output(instance):
    pins = top.pins(instance)
    if "QN" in pins:
        return f"~dut.{escaped(instance)}.QN", "QN inverted"
    if "Q" in pins:
        return f"dut.{escaped(instance)}.Q", "Q"
    fail(f"register {instance} has no Q or QN pin")


def write_probes(name, wire, title, probes):
    with open(os.path.join(arguments.work, name), "w") as output:
        output.write(f"// {title} in the netlist, written by tests/reset_x/prepare_netlist.py\n")
        output.write(f"    wire [{len(probes) - 1}:0] {wire} = {{\n")
        output.write(",\n".join(f"        {expression} /* {label} */" for label, expression in probes))
        output.write("\n    };\n")


probes = []
for output, places in ENGINE_OUTPUTS:
    probe = None
    for place in places:
        if place[0] == "register":
            instance = register(place[1])
            if instance is not None:
                expression, read = register_output(instance)
                probe = (expression, f"register {instance}, {read}")
        elif place[0] == "net" and place[1] in top.nets and re.search(
                r"\(\s*" + re.escape(escaped(place[1])) + r"\s*\)", top.text):
            probe = (f"dut.{escaped(top.renamed.get(place[1], place[1]))}", f"net {place[1]}")
        elif place[0] == "pin":
            instance = register(place[1])
            if instance is not None and place[2] in top.pins(instance):
                probe = (f"dut.{escaped(instance)}.{place[2]}", f"pin {instance}/{place[2]}")
        if probe:
            break
    if probe is None:
        leftover = [name for name in top.instances.keys() | top.nets if output in name]
        if output in UNLOADED and not leftover:
            print(f"reset_x: engine {output} is not in the netlist (no load), not judged")
            continue
        fail(f"engine output {output} not found in {top.path}")
    print(f"reset_x: engine {output} from {probe[1]}")
    probes.append((output, probe[0]))
write_probes("engine_control.vh", "engine_control", "Engine outputs", probes)

# Find every bit of the pass control registers
probes = []
for name, width in PASS_CONTROL_REGISTERS:
    bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    found = []
    for bit in bits:
        instance = register("pass_control." + bit)
        if instance is None:
            fail(f"pass control register pass_control.{bit} not found in {top.path}")
        expression, read = register_output(instance)
        probes.append((bit, expression))
        found.append((instance, read))
    reads = ", ".join(sorted({read for _, read in found}))
    if width == 1:
        print(f"reset_x: pass control {name} from register {found[0][0]}, {reads}")
    else:
        print(f"reset_x: pass control {name} from {width} registers pass_control.{name}[{width - 1}:0], {reads}")
write_probes("pass_control_state.vh", "pass_control_state", "Pass control registers", probes)
