#!/usr/bin/env python3
# Liberty view against the routed timing

import argparse
import bisect
import re
import sys


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Read a Liberty file into groups
#
# Simple attributes may end at the line end without a semicolon, as write_timing_model writes
# "area". Anything else outside the Liberty syntax stops the check with its line number.
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\r?\n", " ", text)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    position = 0
    line = 1
    size = len(text)

    def fail(message):
        raise Unparsed(f"{path} line {line}: {message}")

    def skip_space():
        nonlocal position, line
        while position < size and text[position] in " \t\r\n":
            if text[position] == "\n":
                line += 1
            position += 1

    def skip_blanks():
        nonlocal position
        while position < size and text[position] in " \t\r":
            position += 1

    identifier = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")

    def read_arguments():
        nonlocal position, line
        start = position
        quoted = False
        while position < size:
            character = text[position]
            if character == '"':
                quoted = not quoted
            elif character == "\n":
                if quoted:
                    fail("a string runs past the line end")
                line += 1
            elif character == ")" and not quoted:
                break
            position += 1
        if position >= size:
            fail("an argument list is not closed")
        body = text[start:position]
        position += 1
        parts = re.findall(r'"[^"]*"|[^,\s][^,]*', body)
        return [part.strip().strip('"').strip() for part in parts]

    def read_group(group):
        nonlocal position, line
        while True:
            skip_space()
            if position >= size:
                if group.kind != "file":
                    fail(f"group {group.kind} from line {group.line} is not closed")
                return
            if text[position] == "}":
                if group.kind == "file":
                    fail("a closing brace has no group")
                position += 1
                return
            match = identifier.match(text, position)
            if not match:
                fail(f"'{text[position:position + 30].splitlines()[0]}' is not a Liberty statement")
            word = match.group(0)
            position = match.end()
            start_line = line
            skip_blanks()
            if position < size and text[position] == ":":
                position += 1
                end = position
                while end < size and text[end] not in ";\n":
                    end += 1
                value = text[position:end].strip()
                if not value:
                    fail(f"attribute {word} has no value")
                group.attributes[word] = value.strip('"')
                position = end + 1 if end < size and text[end] == ";" else end
            elif position < size and text[position] == "(":
                position += 1
                arguments = read_arguments()
                skip_space()
                if position < size and text[position] == "{":
                    position += 1
                    child = Group(word, arguments, start_line)
                    group.groups.append(child)
                    read_group(child)
                elif position < size and text[position] == ";":
                    position += 1
                    group.complex.setdefault(word, []).append(arguments)
                else:
                    fail(f"{word}(...) is followed by neither a group nor a semicolon")
            else:
                fail(f"'{word}' is followed by neither ':' nor '('")

    top = Group("file", [], 1)
    read_group(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Unparsed(f"{path}: one library group expected")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a list of numbers")


class View:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(library.attributes.get("time_unit", "1ns"))
        if self.time_scale is None:
            raise Unparsed(f"{path}: time_unit {library.attributes['time_unit']} is not handled")
        units = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.capacitance_scale = {"ff": 1.0, "pf": 1000.0}.get(units[1].lower()) if len(units) == 2 else None
        if self.capacitance_scale is None:
            raise Unparsed(f"{path}: capacitive_load_unit {units} is not handled")
        self.capacitance_scale *= float(units[0])
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise Unparsed(f"{path}: no cell {cell_name}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name()] = pin

    def timing(self, pin_name, timing_type):
        pin = self.pins.get(pin_name)
        if pin is None:
            return None
        found = [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") == timing_type]
        if len(found) > 1:
            raise Unparsed(f"{self.path} line {pin.line}: pin {pin_name} has {len(found)} {timing_type} groups")
        if not found:
            return None
        timing = found[0]
        related = timing.attributes.get("related_pin", "clk")
        if related != "clk" and timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
            raise Unparsed(f"{self.path} line {timing.line}: {timing_type} of {pin_name} is related to {related}")
        return timing

    def scalar(self, timing, table_name):
        tables = timing.children(table_name)
        if len(tables) != 1:
            raise Unparsed(f"{self.path} line {timing.line}: {len(tables)} {table_name} tables")
        table = tables[0]
        values = numbers(" ".join(" ".join(row) for row in table.complex.get("values", [])), f"{self.path} line {table.line}")
        if len(values) != 1 or "index_1" in table.complex:
            raise Unparsed(f"{self.path} line {table.line}: {table_name} is not a scalar")
        return values[0] * self.time_scale

    def lookup(self, timing, table_name, load):
        tables = timing.children(table_name)
        if len(tables) != 1:
            raise Unparsed(f"{self.path} line {timing.line}: {len(tables)} {table_name} tables")
        table = tables[0]
        where = f"{self.path} line {table.line}"
        template = self.templates.get(table.name())
        if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
                or "variable_2" in template.attributes:
            raise Unparsed(f"{where}: {table_name} is not a table of output load alone")
        index = table.complex.get("index_1") or template.complex.get("index_1")
        if not index:
            raise Unparsed(f"{where}: {table_name} has no index")
        loads = [value * self.capacitance_scale for value in numbers(" ".join(index[0]), where)]
        values = numbers(" ".join(" ".join(row) for row in table.complex.get("values", [])), where)
        if len(loads) != len(values) or len(loads) < 2 or loads != sorted(loads):
            raise Unparsed(f"{where}: {table_name} has {len(values)} values for {len(loads)} loads")
        # Extrapolate from the end segments, as OpenSTA does
        segment = min(max(bisect.bisect_right(loads, load) - 1, 0), len(loads) - 2)
        low, high = loads[segment], loads[segment + 1]
        fraction = (load - low) / (high - low)
        return (values[segment] + fraction * (values[segment + 1] - values[segment])) * self.time_scale


ARC_TYPES = {
    "setup": ("setup_rising", "constraint"),
    "hold": ("hold_rising", "constraint"),
    "clock_to_output": ("rising_edge", "cell"),
    "insertion_min": ("min_clock_tree_path", "cell"),
    "insertion_max": ("max_clock_tree_path", "cell"),
}
ARC_LABELS = {"setup": "setup", "hold": "hold", "clock_to_output": "clk to out",
              "insertion_min": "insertion min", "insertion_max": "insertion max"}


def view_value(view, port, arc, edge, load):
    timing_type, table_kind = ARC_TYPES[arc]
    timing = view.timing(port, timing_type)
    if timing is None:
        return None
    table_name = f"{edge}_constraint" if table_kind == "constraint" else f"cell_{edge}"
    if arc == "clock_to_output":
        return view.lookup(timing, table_name, load)
    return view.scalar(timing, table_name)


def main():
    parser = argparse.ArgumentParser(description="Compare a Liberty view with the routed timing")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()
    check = f"liberty {arguments.corner}"

    def say(text):
        print(f"{check}: {text}", flush=True)

    def give_up(text):
        print(f"{check}: FAIL  {text}", flush=True)
        sys.exit(1)

    # Read the view and the routed figures
    try:
        view = View(arguments.view, arguments.cell)
    except (OSError, Unparsed) as problem:
        give_up(str(problem))
    say(f"{arguments.view}: {len(view.pins)} pins")
    ports = {}
    arcs = []
    try:
        with open(arguments.routed) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif fields[0] == "arc" and len(fields) == 6 and fields[3] in ("rise", "fall") \
                        and fields[2] in ARC_TYPES:
                    routed = None if fields[4] == "none" else float(fields[4])
                    load = None if fields[5] == "-" else float(fields[5])
                    arcs.append((fields[1], fields[2], fields[3], routed, load))
                else:
                    give_up(f"{arguments.routed} line {number} is not understood: {line.strip()}")
    except (OSError, ValueError) as problem:
        give_up(f"routed figures do not read: {problem}")
    if not ports or not arcs:
        give_up(f"{arguments.routed} holds no figures")

    failures = []

    # Compare the port lists
    for port, direction in sorted(ports.items()):
        pin = view.pins.get(port)
        if pin is None:
            failures.append(f"port {port} is not in the view")
        elif direction != "power" and pin.attributes.get("direction") != direction:
            failures.append(f"port {port} is {direction}, the view says {pin.attributes.get('direction')}")
    for pin in sorted(set(view.pins) - set(ports)):
        failures.append(f"view pin {pin} is not a port of the design")

    # Compare every arc of the sample
    rows = []
    for port, arc, edge, routed, load in arcs:
        try:
            value = view_value(view, port, arc, edge, load)
        except Unparsed as problem:
            give_up(str(problem))
        if value is None and routed is None:
            verdict, difference = "none", None
        elif value is None or routed is None:
            verdict, difference = "FAIL", None
            failures.append(f"{port} {ARC_LABELS[arc]} {edge}: {'no arc in the view' if value is None else 'no routed path'}")
        else:
            difference = value - routed
            verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{port} {ARC_LABELS[arc]} {edge}: view {value:.2f} ps, routed {routed:.2f} ps")
        rows.append((port, arc, edge, value, routed, difference, load, verdict))

    def text(value, digits=2):
        if value is None:
            return "-"
        return f"{0.0 if abs(value) < 0.5 * 10 ** -digits else value:.{digits}f}"

    heading = f"{'port':<20} {'corner':<8} {'arc':<20} {'view':>9} {'routed':>9} {'difference':>10}  result"

    def row_text(row):
        port, arc, edge, value, routed, difference, load, verdict = row
        return (f"{port:<20} {arguments.corner:<8} {ARC_LABELS[arc] + ' ' + edge:<20} {text(value):>9} "
                f"{text(routed):>9} {text(difference, 3):>10}  {verdict}")

    try:
        with open(arguments.report, "w") as handle:
            handle.write(f"{arguments.view} against the routed timing, tolerance {arguments.tolerance:g} ps\n")
            handle.write("Times in ps. Clock to output is read from the view at the load given in fF.\n\n")
            handle.write(heading + "   load\n")
            for row in rows:
                handle.write(row_text(row) + ("" if row[6] is None else f"  {row[6]:.3f}") + "\n")
    except OSError as problem:
        give_up(f"report does not write: {problem}")

    # Print the worst row of each arc, then the failures
    print(f"{check}: {heading}", flush=True)
    for arc in ARC_TYPES:
        measured = [row for row in rows if row[1] == arc and row[5] is not None]
        if measured:
            worst = max(measured, key=lambda row: abs(row[5]))
            print(f"{check}: {row_text(worst)}  (worst of {len(measured)})", flush=True)
    for problem in failures[:20]:
        say(f"failure: {problem}")
    if len(failures) > 20:
        say(f"{len(failures) - 20} more failures in {arguments.report}")

    compared = [row for row in rows if row[5] is not None]
    absent = sum(1 for row in rows if row[7] == "none")
    worst = max((abs(row[5]) for row in compared), default=0.0)
    summary = (f"{len(compared)} arcs, worst difference {worst:.3f} ps, tolerance {arguments.tolerance:g} ps"
               + (f", {absent} without an arc in view and design" if absent else ""))
    if not compared:
        give_up("no arc compared")
    if failures:
        print(f"{check}: FAIL  {len(failures)} failures, {failures[0]}", flush=True)
        sys.exit(1)
    print(f"{check}: PASS  {summary}", flush=True)


main()
