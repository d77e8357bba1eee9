#!/usr/bin/env python3
# Register cones of a functional ECO

import argparse
import collections
import gzip
import hashlib
import re
import sys


def log(message):
    print(f"cone: {message}", flush=True)


# Read pin directions and uses from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": "", "pins": {}, "clock": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    if words[1].rstrip(";") == "CLOCK":
                        master["clock"].add(pin)
                    elif words[1].rstrip(";") in ("POWER", "GROUND"):
                        master["pins"].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Patterns of the random simulation, and the digest that gives each leaf its own
PATTERNS = 1 << 14


def pattern(leaf):
    seed = hashlib.sha256(leaf.encode()).digest()
    return int.from_bytes(hashlib.shake_256(seed).digest(PATTERNS // 8), "little")


# A Liberty pin function, compiled to integer operations over all patterns at once
class Function:
    def __init__(self, text):
        self.text = text
        self.words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.inputs = []
        code = self.sum()
        if self.position != len(self.words):
            raise SystemExit(f"cone: cannot read the Liberty function {text!r}")
        self.code = compile(code, text, "eval")

    def next(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def sum(self):
        terms = [self.product()]
        while self.next() in ("+", "|"):
            self.position += 1
            terms.append(self.product())
        return "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while self.next() not in (None, "+", "|", ")"):
            if self.next() in ("*", "&"):
                self.position += 1
            factors.append(self.exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.unary()]
        while self.next() == "^":
            self.position += 1
            factors.append(self.unary())
        return "(" + " ^ ".join(factors) + ")"

    def unary(self):
        word = self.next()
        self.position += 1
        if word == "!":
            result = f"(~{self.unary()} & mask)"
        elif word == "(":
            result = self.sum()
            if self.next() != ")":
                raise SystemExit(f"cone: unbalanced Liberty function {self.text!r}")
            self.position += 1
        elif word in ("0", "1"):
            result = "mask" if word == "1" else "0"
        elif word is not None and re.match(r"[A-Za-z_]", word):
            if word not in self.inputs:
                self.inputs.append(word)
            result = f"value[{word!r}]"
        else:
            raise SystemExit(f"cone: cannot read the Liberty function {self.text!r}")
        while self.next() == "'":
            self.position += 1
            result = f"(~{result} & mask)"
        return result

    def evaluate(self, value, mask):
        return eval(self.code, {}, {"value": value, "mask": mask})


# Read the function of every output pin from Liberty
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = Function(match.group(1))
    return functions


# Split a Yosys netlist into tokens
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bB][01xXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cone: cannot read the netlist at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as source:
            self.stream = list(tokens(source.read()))
        self.index = 0
        self.parse()
        del self.stream

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        kind, value = self.stream[self.index]
        self.index += 1
        if expected is not None and value != expected:
            raise SystemExit(f"cone: {self.path}: {expected!r} expected, {value!r} found")
        return value

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise SystemExit(f"cone: {self.path}: assign of unequal widths")
                for target, value in zip(left, right):
                    self.aliases[target] = value
            else:
                self.instance(word)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name, msb=None, lsb=None):
        width = self.widths.get(name)
        if width is None:
            if msb is not None:
                raise SystemExit(f"cone: {self.path}: {name} has no range")
            return [(name, None)]
        if msb is None:
            msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    # One connection, as bits from the most significant down
    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        self.take()
        if "'" in word:
            size, digits = word.split("'")
            digits = digits[1:].replace("_", "").rjust(int(size), "0")
            return [("'const", digit) for digit in digits]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return self.bits(word, msb, lsb)
        return self.bits(word)

    def instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if master not in self.masters:
            raise SystemExit(f"cone: {self.path}: no LEF for {master} ({name})")
        self.cells[name] = (master, self.pin_bits(master, name, pins))

    # Name each bit by its pin in the LEF, so that a macro's bus reads as its pins
    def pin_bits(self, master, name, pins):
        known = self.masters[master]["pins"]
        result = {}
        for pin, bits in pins.items():
            if len(bits) == 1 and pin in known:
                result[pin] = bits[0]
                continue
            for position, bit in enumerate(bits):
                bit_pin = f"{pin}[{len(bits) - 1 - position}]"
                if bit_pin not in known:
                    raise SystemExit(f"cone: {self.path}: {master} has no pin {bit_pin} ({name})")
                result[bit_pin] = bit
        return result

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                raise SystemExit(f"cone: {self.path}: assign loop at {bit}")
        return bit

    # Drivers and loads of every bit
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits(name):
                    self.driver[bit] = ("port", name_of(bit))
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master]["pins"]
            for pin, bit in pins.items():
                bit = self.resolve(bit)
                pins[pin] = bit
                if directions.get(pin) == "OUTPUT":
                    if bit in self.driver:
                        raise SystemExit(f"cone: {self.path}: {name_of(bit)} has two drivers")
                    self.driver[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append((name, pin))

    def is_leaf_cell(self, name):
        master = self.masters[self.cells[name][0]]
        return master["class"] == "BLOCK" or bool(master["clock"])

    # Pins whose cones are compared: register and macro inputs other than clocks, and outputs
    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            info = self.masters[master]
            for pin, bit in pins.items():
                if info["pins"].get(pin) != "OUTPUT" and pin not in info["clock"]:
                    result[(name, pin)] = bit
        for name, kind in self.ports.items():
            if kind == "output":
                for bit in self.bits(name):
                    result[("port", name_of(bit))] = self.resolve(bit)
        return result

    # Simulate every endpoint on the same random patterns at the leaves (register and macro
    # outputs, ports), as one integer of PATTERNS bits for each net
    def simulate(self, functions):
        mask = (1 << PATTERNS) - 1
        values = {}

        def leaf_value(bit):
            if bit[0] == "'const":
                return mask if bit[1] == "1" else 0
            source = self.driver.get(bit)
            if source is None:
                return 0
            if source[0] == "port":
                return pattern("port " + source[1])
            if self.is_leaf_cell(source[1]):
                return pattern(f"{source[1]}/{source[2]}")
            return None

        def evaluate(start):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                leaf = leaf_value(bit)
                if leaf is not None:
                    values[bit] = leaf
                    stack.pop()
                    continue
                _, name, out_pin = self.driver[bit]
                master, pins = self.cells[name]
                function = functions.get((master, out_pin))
                if function is None:
                    raise SystemExit(f"cone: no Liberty function for {master}/{out_pin} ({name})")
                waiting = [pins[pin] for pin in function.inputs if pins.get(pin) not in values]
                if any(pin not in pins for pin in function.inputs):
                    raise SystemExit(f"cone: {self.path}: {name} leaves an input of {master} open")
                if waiting:
                    if len(stack) > 2 * len(self.driver) + 10:
                        raise SystemExit(f"cone: {self.path}: combinational loop through {name}")
                    stack.extend(waiting)
                    continue
                values[bit] = function.evaluate({pin: values[pins[pin]] for pin in function.inputs}, mask)
                stack.pop()
            return values[start]

        return {key: evaluate(bit) for key, bit in self.endpoints().items()}

    # The combinational cells behind some bits, in order from the leaves, and the leaves
    def cone(self, bits):
        members = set()
        leaves = set()
        inputs = {}
        stack = list(bits)
        while stack:
            bit = stack.pop()
            source = self.driver.get(bit)
            if bit[0] == "'const" or source is None:
                raise SystemExit(f"cone: {self.path}: {name_of(bit)} in a cone is a constant or undriven")
            if source[0] == "port" or self.is_leaf_cell(source[1]):
                leaves.add(bit)
                continue
            name = source[1]
            if name in members:
                continue
            members.add(name)
            master, pins = self.cells[name]
            inputs[name] = [value for pin, value in sorted(pins.items())
                            if self.masters[master]["pins"].get(pin) != "OUTPUT"]
            stack.extend(inputs[name])

        # Order the cells from the leaves, ties by name
        waiting = {name: sum(1 for value in inputs[name] if self.driver[value][0] == "cell"
                             and self.driver[value][1] in members) for name in members}
        ready = sorted(name for name, count in waiting.items() if count == 0)
        cells = []
        while ready:
            name = ready.pop(0)
            cells.append(name)
            for load, _ in self.fanout_cells(name):
                if load in waiting and waiting[load] > 0:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
            ready.sort()
        if len(cells) != len(members):
            raise SystemExit(f"cone: {self.path}: combinational loop in a cone")
        return cells, leaves

    def fanout_cells(self, name):
        master, pins = self.cells[name]
        result = []
        for pin, bit in pins.items():
            if self.masters[master]["pins"].get(pin) == "OUTPUT":
                result += self.loads.get(bit, [])
        return result


def name_of(bit):
    name, index = bit
    if name == "'const":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs "
                                     "between two syntheses and write their new cones.")
    parser.add_argument("--release", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every standard cell")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="registers of the RTL that must be exactly those changed")
    parser.add_argument("--output", required=True, help="cone file for the database edit")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    functions = read_liberty(args.liberty)
    log(f"{len(masters)} masters from {len(args.lef)} LEF files, "
        f"{len(functions)} pin functions from {len(args.liberty)} Liberty files")
    netlists = {}
    for label, path in (("release", args.release), ("patched", args.patched)):
        netlist = Netlist(path, masters)
        netlist.connect()
        netlists[label] = netlist
        log(f"{label}: {len(netlist.cells)} cells in {path}")
    release, patched = netlists["release"], netlists["patched"]

    # Compare every endpoint's next state on the same patterns
    old_values = release.simulate(functions)
    new_values = patched.simulate(functions)
    changed = sorted(key for key in old_values.keys() | new_values.keys()
                     if old_values.get(key) != new_values.get(key))
    log(f"{len(old_values)} endpoints simulated on {PATTERNS} random patterns, {len(changed)} differ")
    problems = []
    for key in changed:
        if key not in old_values or key not in new_values:
            problems.append(f"{key[0]}/{key[1]} is in one netlist only")
        elif key[0] == "port":
            problems.append(f"output {key[1]} changes its cone")
        elif not release.masters[release.cells[key[0]][0]]["clock"]:
            problems.append(f"macro input {key[0]}/{key[1]} changes its cone")
        else:
            log(f"  {key[0]}/{key[1]}")
    for problem in problems:
        log(f"error: {problem}")
    if problems:
        return 1
    registers = sorted({key[0] for key in changed})
    if not registers:
        log("error: no register changes its next state")
        return 1
    found = sorted({name.split("$")[0] for name in registers})
    if args.expect is not None and sorted(args.expect) != found:
        log(f"error: the changed registers are {' '.join(found)}, not {' '.join(sorted(args.expect))}")
        return 1

    # The new cones from the patched netlist
    starts = [patched.cells[name][1][pin] for name, pin in changed]
    cells, leaves = patched.cone(starts)
    old_cells, _ = release.cone([release.cells[name][1][pin] for name, pin in changed])

    # Count the old cells that feed nothing but the changed registers and one another
    dead = set()
    ends = set(changed)
    for name in reversed(old_cells):
        if all(load in ends or load[0] in dead for load in release.fanout_cells(name)):
            dead.add(name)
    log(f"new cones: {len(cells)} cells and {len(leaves)} leaves; old cones: {len(old_cells)} cells, "
        f"{len(dead)} of them feeding only these registers")

    # Number the new nets and cells, leaves first
    net_names = {}
    for bit in sorted(leaves) + [patched.cells[name][1][pin] for name in cells
                                  for pin in sorted(patched.cells[name][1])]:
        net_names.setdefault(bit, f"eco_net_{len(net_names) + 1}")
    with open(args.output, "w") as out:
        out.write(f"# {len(registers)} registers, {len(cells)} cells, {len(leaves)} leaves; "
                  f"{len(dead)} old cells feed only these registers\n")
        out.write(f"# written by eco/cone.py from {args.release} and {args.patched}\n")
        for name, pin in changed:
            out.write(f"register {name} {pin} {net_names[patched.cells[name][1][pin]]}\n")
        for bit in sorted(leaves):
            source = patched.driver[bit]
            if source[0] == "port":
                out.write(f"leaf {net_names[bit]} port {source[1]}\n")
            else:
                out.write(f"leaf {net_names[bit]} {source[1]} {source[2]} {patched.cells[source[1]][0]}\n")
        for number, name in enumerate(cells, 1):
            master, pins = patched.cells[name]
            connections = " ".join(f"{pin}={net_names[bit]}" for pin, bit in sorted(pins.items()))
            out.write(f"cell eco_cell_{number} {master} {connections}\n")
        out.write(f"old {len(old_cells)} {len(dead)}\n")
    log(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
