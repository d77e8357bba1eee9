#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}

# The latch is open while CLK is low, as in the ICG cell of the library
CLOCK_GATE_MODEL = """module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class NetlistError(Exception):
    pass


def log(message):
    print(f"scan_chains: {message}", flush=True)


def tokenize(text):
    text = re.sub(r"^\s*`.*$", "", text, flags=re.MULTILINE)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Constant net names of a literal, most significant first"""
    if "'" not in text:
        return [f"1'b{b}" for b in format(int(text), "032b")]
    width, body = text.split("'")
    body = body.lstrip("sS")
    base, digits = body[0].lower(), body[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * size if d in "xz?" else format(int(d, 2 ** size), f"0{size}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = ("0" * width + bits)[-width:]
    return [f"1'b{b}" for b in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """Bit keys of a declared name, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    """Structural Verilog as written by OpenROAD and Yosys"""

    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in DECLARATIONS:
                    raise NetlistError(f"{self.path}: ANSI port list in {module.name} is not supported")
                if kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                self.assignment(module)
            elif value in ("reg", "always", "initial", "function", "task", "generate", "specify"):
                raise NetlistError(f"{self.path}: behavioural code in {module.name} ({value})")
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in {module.name}")

    def declaration(self, module, keyword):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        """Bits of a connection, most significant first"""
        kind, value = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation in {module.name}")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: bad expression {value!r} in {module.name}")
        if self.peek()[1] != "[":
            return module.bits_of(value)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [(value, i) for i in range(high, low + step, step)]
        self.take("]")
        return [(value, high)]

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad assign in {module.name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: positional connection on {name} in {module.name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        for module in Parser(tokenize(Path(path).read_text()), path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules


class Connectivity:
    """Nets of one module, with the instance pins on each"""

    def __init__(self, module, modules):
        self.ids = {}
        self.parent = []
        for left, right in module.assigns:
            self.union(self.net(left), self.net(right))

        self.pins = {}
        self.sinks = {}
        for index, (cell, _, connections) in enumerate(module.instances):
            block = modules.get(cell)
            for pin, bits in connections.items():
                formal = block.bits_of(pin) if block is not None else [(pin, None)]
                for formal_bit, actual in zip(reversed(formal), reversed(bits)):
                    net = self.find(self.net(actual))
                    self.pins[(index, formal_bit)] = net
                    self.sinks.setdefault(net, []).append((index, formal_bit))

    def net(self, key):
        identity = self.ids.get(key)
        if identity is None:
            identity = len(self.parent)
            self.ids[key] = identity
            self.parent.append(identity)
        return identity

    def find(self, identity):
        root = identity
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[identity] != root:
            self.parent[identity], identity = root, self.parent[identity]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def port(self, key):
        return self.find(self.net(key))


def trace_module(name, modules, summaries):
    """Follow every scan_in bit of a module to its scan_out bit"""
    module = modules[name]
    started = time.time()
    connectivity = Connectivity(module, modules)
    instances = module.instances
    log(f"{name}: {len(instances)} instances, {len(connectivity.parent)} net names "
        f"({time.time() - started:.1f} s)")

    # Take only scan_out as a chain end, because functional outputs share nets with flop outputs
    ends = {}
    if module.direction.get("scan_out") == "output":
        for bit in module.bits_of("scan_out"):
            ends.setdefault(connectivity.port(bit), []).append(bit)

    def next_stages(net):
        """Scan inputs reached from a net through buffers and inverters"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in ends.get(current, []):
                found.append(("port", bit, inverted))
            for index, formal in connectivity.sinks.get(current, []):
                cell, pin = instances[index][0], formal[0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = connectivity.pins.get((index, ("Y", None)))
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(cell))))
                elif cell in summaries and formal in summaries[cell]:
                    found.append(("block", (index, formal), inverted))
        return found

    def describe(stage):
        kind, target = stage[0], stage[1]
        if kind == "port":
            return f"port {target[0]}[{target[1]}]"
        if kind == "flop":
            return instances[target][1]
        return f"{instances[target[0]][1]}.{target[1][0]}[{target[1][1]}]"

    chains = {}
    on_chain = {}
    scan_in = module.bits_of("scan_in")[::-1] if module.direction.get("scan_in") == "input" else []
    for bit in scan_in:
        label = f"scan_in[{bit[1]}]" if bit[1] is not None else "scan_in"
        net = connectivity.port(bit)
        length, own, inverted, stages = 0, 0, 0, []
        while True:
            found = next_stages(net)
            if not found:
                where = instances[stages[-1][1]][1] if stages else label
                raise NetlistError(f"{name} chain {label} breaks after {length} flops, last {where}")
            if len(found) > 1:
                targets = ", ".join(describe(stage) for stage in found[:4])
                raise NetlistError(f"{name} chain {label} forks after {length} flops into {targets}")
            kind, target, flips = found[0]
            inverted ^= flips

            # Stop at a scan_out bit
            if kind == "port":
                end = target
                break

            # Step over a flop, which inverts because it has QN only
            if kind == "flop":
                if target in on_chain:
                    raise NetlistError(f"{name} chain {label} reaches {instances[target][1]} "
                                       f"a second time (already on {on_chain[target]})")
                on_chain[target] = label
                length += 1
                own += 1
                inverted ^= 1
                stages.append(("flop", target))
                net = connectivity.pins.get((target, ("QN", None)))

            # Step over a traced block such as a tile
            else:
                index, pin_bit = target
                out_bit, block_length, block_inverted = summaries[instances[index][0]][pin_bit]
                length += block_length
                inverted ^= block_inverted
                stages.append(("block", index, pin_bit, out_bit, block_length))
                net = connectivity.pins.get((index, out_bit))
            if net is None:
                raise NetlistError(f"{name} chain {label} has an unconnected output after {length} flops")

        if end != ("scan_out", bit[1]):
            raise NetlistError(f"{name} chain {label} ends at {end[0]}[{end[1]}]")
        chains[bit] = (end, length, inverted, stages, own)
        parts = [f"{instances[stage[1]][1]} {stage[4]}" for stage in stages if stage[0] == "block"]
        split = f" ({' + '.join(parts)} + {own} own)" if parts else ""
        log(f"{name}: chain {label} -> scan_out[{end[1]}], {length} flops{split}, "
            f"{'inverting' if inverted else 'non-inverting'}")

    # Require every scan flop on a chain and no other sequential cell
    flops = [index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)]
    missed = [instances[index][1] for index in flops if index not in on_chain]
    if missed:
        raise NetlistError(f"{name}: {len(missed)} of {len(flops)} scan flip-flops on no chain "
                           f"(first {missed[0]})")
    other = [f"{cell} {instance}" for cell, instance, _ in instances
             if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)]
    if other:
        raise NetlistError(f"{name}: {len(other)} non-scan sequential cells (first {other[0]})")
    if not chains:
        raise NetlistError(f"{name}: no scan_in port")
    log(f"{name}: all {len(flops)} scan flip-flops on {len(chains)} chains")
    return chains


def blocks_of(modules, name):
    return sorted({cell for cell, _, _ in modules[name].instances if cell in modules})


def bottom_up(modules, top):
    order = []

    def visit(name, stack):
        if name in order:
            return
        if name in stack:
            raise NetlistError(f"module {name} instantiates itself")
        for cell in blocks_of(modules, name):
            visit(cell, stack + [name])
        order.append(name)

    visit(top, [])
    return order


def write_models(modules, level, model_files, path):
    """Write clock gate models and empty modules for physical-only cells"""
    known = set()
    for model_file in model_files:
        known |= set(re.findall(r"^module\s+(\S+?)\s*\(", Path(model_file).read_text(), re.MULTILINE))
    used = {}
    for name in bottom_up(modules, level):
        for cell, instance, pins in modules[name].instances:
            if cell not in modules:
                used.setdefault(cell, []).append((instance, pins))

    text = []
    for cell in sorted(used):
        if cell in known:
            continue
        if CLOCK_GATE.match(cell):
            text.append(CLOCK_GATE_MODEL.format(cell=cell))
        elif all(not pins for _, pins in used[cell]):
            text.append(f"module {cell} ();\nendmodule\n")
        else:
            raise NetlistError(f"no simulation model for cell {cell} (instance {used[cell][0][0]})")
    Path(path).write_text("// Generated by scripts/scan_shift/scan_chains.py\n\n" + "\n".join(text))
    return sum(len(instances) for cell, instances in used.items() if CLOCK_GATE.match(cell))


def write_config(path, level, module, ordered):
    """Write the chain table and the design instance for the testbench"""
    lines = [
        "// Generated by scripts/scan_shift/scan_chains.py",
        f"`define SCAN_LEVEL \"{level}\"",
        f"`define SCAN_CHAINS {len(ordered)}",
        f"`define SCAN_LONGEST {max(chain[1] for chain in ordered)}",
        "`define SCAN_LENGTHS '{" + ", ".join(str(chain[1]) for chain in ordered) + "}",
        "`define SCAN_INVERTS '{" + ", ".join(str(int(chain[2])) for chain in ordered) + "}",
        "`define SCAN_DUT \\",
        f"  {level} dut ( \\",
    ]
    connections = []
    for port in module.ports:
        if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.direction.get(port) == "input":
            connections.append(f"    .{port}({len(module.bits_of(port))}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(", \\\n".join(connections) + " \\")
    lines.append("  );")
    Path(path).write_text("\n".join(lines) + "\n")


def write_listing(path, modules, all_chains):
    with open(path, "w") as listing:
        for name, chains in all_chains.items():
            instances = modules[name].instances
            for bit in sorted(chains, key=lambda key: key[1] or 0):
                _, length, inverted, stages, _ = chains[bit]
                listing.write(f"chain {name} {bit[1]} length {length} inverted {int(inverted)}\n")
                for stage in stages:
                    if stage[0] == "flop":
                        listing.write(f"  flop {instances[stage[1]][1]}\n")
                    else:
                        _, index, pin_bit, out_bit, block_length = stage
                        listing.write(f"  block {instances[index][1]} {pin_bit[0]}[{pin_bit[1]}] "
                                      f"{out_bit[0]}[{out_bit[1]}] {block_length}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        # Read every netlist and check that the level and its tiles are defined
        started = time.time()
        modules = read_netlists(args.netlist)
        log(f"read {len(modules)} modules from {len(args.netlist)} files ({time.time() - started:.1f} s)")
        if args.level not in modules:
            raise NetlistError(f"module {args.level} is not in the netlist")
        for cell, instance, _ in modules[args.level].instances:
            if cell == "rxbf_tile" and cell not in modules:
                raise NetlistError(f"rxbf_tile ({instance}) has no definition, so give the tile netlist")

        # Trace blocks before the modules that instantiate them
        summaries = {}
        all_chains = {}
        for name in bottom_up(modules, args.level):
            if modules[name].direction.get("scan_in") != "input":
                continue
            chains = trace_module(name, modules, summaries)
            all_chains[name] = chains
            summaries[name] = {bit: chain[:3] for bit, chain in chains.items()}
        if args.level not in all_chains:
            raise NetlistError(f"{args.level} has no scan_in port")

        # Write the simulation inputs and the chain listing
        gates = write_models(modules, args.level, args.models, out / "extra_models.v")
        log(f"{gates} clock gates modelled")
        level_chains = all_chains[args.level]
        ordered = [level_chains[bit] for bit in modules[args.level].bits_of("scan_in")[::-1]]
        write_config(out / "scan_shift_config.vh", args.level, modules[args.level], ordered)
        write_listing(out / "chains.txt", modules, all_chains)
        (out / "lengths.txt").write_text(" ".join(str(chain[1]) for chain in ordered) + "\n")
        log(f"traced in {time.time() - started:.1f} s")
    except (NetlistError, OSError, ValueError, IndexError) as error:
        log(f"error: {error}")
        (out / "reason.txt").write_text(f"{error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
