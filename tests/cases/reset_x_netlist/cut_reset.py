#!/usr/bin/env python3
# Netlist or RTL with one register's reset cut

import argparse
import glob
import os
import re
import sys

NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PIN = r"\.{pin}\s*\(\s*({name}(?:\s*\[\d+\])?)\s*\)"


def fail(message):
    print(f"cut_reset: {message}")
    sys.exit(1)


def find(text, register):
    found = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name == register or name.startswith(register + "$") or name == register + "_reg":
            found.append((name, match.end()))
    return found


def cut_rtl(register, folder, out):
    # Find the module of the instance in rxbf
    if register.count(".") != 1:
        fail(f"{register} is not INSTANCE.REGISTER of an instance in rxbf")
    instance, name = register.split(".")
    with open(os.path.join(folder, "rxbf.v")) as handle:
        top = handle.read()
    modules = re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?" + re.escape(instance) + r"\s*\(", top, re.M)
    if len(modules) != 1:
        fail(f"instance {instance} found {len(modules)} times in {folder}/rxbf.v")
    sources = [path for path in sorted(glob.glob(os.path.join(folder, "*.v")))
               if re.search(r"^\s*module\s+" + modules[0] + r"\b", open(path).read(), re.M)]
    if len(sources) != 1:
        fail(f"module {modules[0]} defined in {len(sources)} files of {folder}")
    with open(sources[0]) as handle:
        text = handle.read()

    # Delete the assignment in the reset branch, so that the register holds its start value in reset
    assignment = re.compile(r"^[ \t]*" + re.escape(name) + r"\s*<=[^;]*;[ \t]*\n", re.M)
    cuts = []
    for branch in re.finditer(r"if\s*\(\s*!\s*\w*(?:rst|reset)\w*\s*\)\s*begin(.*?)\bend\b", text, re.S):
        cuts += [match.span() for match in assignment.finditer(text, branch.start(1), branch.end(1))]
    if len(cuts) != 1:
        fail(f"{name} has {len(cuts)} reset assignments in {sources[0]}")
    start, end = cuts[0]
    target = os.path.join(out, os.path.basename(sources[0]))
    with open(target, "w") as handle:
        handle.write(text[:start] + text[end:])
    print(f"cut_reset: {register} in {sources[0]}: reset assignment '{text[start:end].strip()}' "
          f"deleted, written to {target}")


parser = argparse.ArgumentParser()
parser.add_argument("--register", required=True, help="register name in the netlist without the suffix, or INSTANCE.REGISTER")
parser.add_argument("--out", required=True, help="folder for the changed netlist or RTL file")
parser.add_argument("--top")
parser.add_argument("--tile")
parser.add_argument("--rtl", help="RTL folder, to cut the reset in a copy of the RTL instead of a netlist")
arguments = parser.parse_args()

if arguments.rtl:
    cut_rtl(arguments.register, arguments.rtl, arguments.out)
    sys.exit(0)
if not arguments.top or not arguments.tile:
    fail("give --top and --tile, or --rtl")

# Find the one netlist that holds the register
hits = []
for module, path in (("rxbf", arguments.top), ("rxbf_tile", arguments.tile)):
    with open(path) as handle:
        text = handle.read()
    for name, start in find(text, arguments.register):
        hits.append((module, path, text, name, start))
if len(hits) != 1:
    fail(f"{arguments.register} matches {len(hits)} registers in {arguments.top} and {arguments.tile}")
module, path, text, name, start = hits[0]
end = text.index(";", start)
statement = text[start:end]

# Feed D from the register's own output, so that it keeps its unknown start value
output = re.search(PIN.format(pin="QN", name=NAME), statement) or re.search(PIN.format(pin="Q", name=NAME), statement)
data = re.search(PIN.format(pin="D", name=NAME), statement)
if not output or not data:
    fail(f"{name} has no D and Q or QN pins")
changed = statement[:data.start(1)] + output.group(1) + statement[data.end(1):]

os.makedirs(arguments.out, exist_ok=True)
target = os.path.join(arguments.out, module + ".v")
with open(target, "w") as handle:
    handle.write(text[:start] + changed + text[end:])
print(f"cut_reset: {name} in {path}: D from {output.group(1).strip()} (its own output) "
      f"instead of {data.group(1).strip()}, written to {target}")
