#!/usr/bin/env python3
# Netlist with one register's reset cut

import argparse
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


parser = argparse.ArgumentParser()
parser.add_argument("--register", required=True, help="register name in the netlist, without the suffix")
parser.add_argument("--out", required=True, help="folder for the changed netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--tile", required=True)
arguments = parser.parse_args()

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
