#!/usr/bin/env python3
"""Scan netlist mutations for the self-test"""

import argparse
import re
import sys
from pathlib import Path

MUTATIONS = ("tie-si", "swap-si", "tie-se")


def own_chains(listing, level):
    """Flop names of each chain of a level, from chains.txt"""
    chains, current = [], None
    for line in Path(listing).read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            current = [] if fields[1] == level else None
            if current is not None:
                chains.append(current)
        elif fields[0] == "flop" and current is not None:
            current.append(line.split(None, 1)[1])
    return chains


def instance_span(text, name):
    """Start and end of the connection list of an instance"""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if match is None:
        raise SystemExit(f"mutate: instance {name} not found")
    end = text.index(");", match.end())
    return match.end(), end


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    # Keep the blank after an escaped net name, which ends the name
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if found is None:
        raise SystemExit(f"mutate: {name} has no pin {pin}")
    return start + found.start(1), start + found.end(1), found.group(1)


def replace(text, spans):
    for start, end, value in sorted(spans, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a scan netlist with one stitching defect")
    parser.add_argument("mutation", choices=MUTATIONS)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.txt of a passing trace")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = [chain for chain in own_chains(args.chains, args.level) if len(chain) >= 4]
    if not chains:
        raise SystemExit(f"mutate: no chain of {args.level} with 4 own flops")
    chain = chains[0]
    middle = len(chain) // 2

    # Pick flops in the middle of the first chain, away from its ends
    if args.mutation == "tie-si":
        start, end, old = pin_connection(text, chain[middle], "SI")
        text = replace(text, [(start, end, "1'b0")])
        note = f"SI of {chain[middle]} tied low (was {old.strip()})"
    elif args.mutation == "swap-si":
        first, second = chain[middle - 2], chain[middle + 1]
        start_a, end_a, net_a = pin_connection(text, first, "SI")
        start_b, end_b, net_b = pin_connection(text, second, "SI")
        text = replace(text, [(start_a, end_a, net_b), (start_b, end_b, net_a)])
        note = f"SI of {first} and {second} swapped"
    else:
        start, end, old = pin_connection(text, chain[middle], "SE")
        text = replace(text, [(start, end, "1'b0")])
        note = f"SE of {chain[middle]} tied low (was {old.strip()})"

    Path(args.out).write_text(text)
    print(f"mutate: {args.mutation}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
