#!/usr/bin/env python3
# Register copy count in a synthesised netlist

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Copy registers of each level, by module
COPIES = {
    "rxbf": [
        ("top_lane_feeder", ["lane_kind", "lane_last", "cal_reference", "tile_reset_n", "lane_valid", "lane_commit"]),
        ("top_reset_distribution", ["logic_reset_n"]),
    ],
    "rxbf_tile": [
        ("tile_band", ["band_select"]),
    ],
}

FLIP_FLOP = re.compile(r"DFF|^SDF")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl(module, rtl):
    path = rtl / f"{module}.v"
    try:
        return strip_comments(path.read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def register_bits(text, module, register):
    found = re.findall(r"\breg\b\s*(\[[^\]]*\])?\s*" + register + r"\s*[,;)=]", text)
    if len(found) != 1:
        raise Unreadable(f"{module}: {len(found)} declarations of register {register}")
    if not found[0]:
        return [register]
    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", found[0])
    if not bounds:
        raise Unreadable(f"{module}: the range {found[0]} of {register} is not a pair of numbers")
    low, high = sorted(int(value) for value in bounds.groups())
    return [f"{register}[{bit}]" for bit in range(low, high + 1)]


def instance_paths(parent_text, parent, module):
    """Flat path of every instance of module in parent, with generate loops unrolled."""
    instances = list(re.finditer(r"\b" + module + r"\s+(\w+)\s*\(", parent_text))
    if len(instances) != 1:
        raise Unreadable(f"{parent}: {len(instances)} instances of {module}")
    name = instances[0].group(1)

    # Unroll a generate loop around the instance
    loop_pattern = (r"\bfor\s*\(\s*(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*"
                    r"begin\s*:\s*(\w+)(.*?)\bend\b")
    for loop in re.finditer(loop_pattern, parent_text, flags=re.S):
        if loop.start(5) <= instances[0].start() < loop.end(5):
            first, limit, label = int(loop.group(2)), int(loop.group(3)), loop.group(4)
            return [f"{label}[{index}].{name}" for index in range(first, limit)]
    return [name]


def expected_groups(level, rtl):
    parent_text = read_rtl(level, rtl)
    groups = []
    for module, registers in COPIES[level]:
        text = read_rtl(module, rtl)
        paths = instance_paths(parent_text, level, module)
        for path in paths:
            for register in registers:
                groups.append((f"{path}.{register}", [f"{path}.{bit}" for bit in register_bits(text, module, register)]))
    return groups


def flip_flops(netlist, level):
    """Count of flip-flops by register bit, with Yosys's cell type suffix taken off the name."""
    try:
        text = netlist.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {netlist}: {error}")
    text = strip_comments(re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S))

    modules = re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", text, flags=re.M)
    if level not in modules:
        raise Unreadable(f"{netlist}: no module {level} (modules: {', '.join(modules) or 'none'})")
    if text.count("endmodule") != len(modules):
        raise Unreadable(f"{netlist}: {len(modules)} modules but {text.count('endmodule')} endmodule lines")

    # Take the level's own module only
    start = re.search(r"^\s*module\s+\\?" + re.escape(level) + r"\s*[(;]", text, flags=re.M).start()
    body = text[start:text.index("endmodule", start)]

    cells = 0
    bits = {}
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
        cell_type, name = match.groups()
        if cell_type in KEYWORDS:
            continue
        cells += 1
        if not FLIP_FLOP.search(cell_type):
            continue
        name = name.removeprefix("\\")
        bit = name.split("$", 1)[0]
        bits[bit] = bits.get(bit, 0) + 1
    if cells == 0:
        raise Unreadable(f"{netlist}: no cell instances in module {level}")
    if not bits:
        raise Unreadable(f"{netlist}: no flip-flops among {cells} cells of module {level}")
    return cells, bits


def bit_list(names):
    """Missing bits as index ranges (3-5 7), empty for a register without a range."""
    indices = [int(match.group(1)) for name in names if (match := re.search(r"\[(\d+)\]$", name))]
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return " ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in ranges)


def main():
    parser = argparse.ArgumentParser(description="Count the register copies that synthesis kept.")
    parser.add_argument("level", choices=sorted(COPIES))
    parser.add_argument("--netlist", type=Path, help="default: the level's 1_2_yosys.v")
    parser.add_argument("--report", type=Path, help="default: synth_copies.txt in the level's report folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    args = parser.parse_args()

    level = args.level
    base = ROOT / "build" / "flow" / level
    netlist = args.netlist or base / "results" / "asap7" / level / "base" / "1_2_yosys.v"
    report = args.report or base / "reports" / "asap7" / level / "base" / "synth_copies.txt"

    lines = [f"synth_copies: {level}, {netlist}"]
    status = 0
    try:
        groups = expected_groups(level, args.rtl)
        bit_count = sum(len(names) for _, names in groups)
        print(f"synth_copies: {level} copy registers from {args.rtl}, groups: {len(groups)}, bits: {bit_count}",
              flush=True)
        print(f"synth_copies: reading {netlist}", flush=True)
        if not netlist.is_file():
            raise Unreadable(f"no netlist {netlist}")
        cells, bits = flip_flops(netlist, level)
    except Unreadable as error:
        lines.append(f"synth_copies: FAIL  {error}")
        status = 2
    else:
        width = max(len("group"), *(len(group) for group, _ in groups))
        lines.append(f"{'group':<{width}}  expected  found  status")
        short = 0
        expected_total = 0
        found_total = 0
        for group, names in groups:
            found = sum(bits.get(name, 0) for name in names)
            missing = [name for name in names if name not in bits]
            if missing:
                verdict = f"short, missing bits {bit_list(missing)}" if bit_list(missing) else "short"
            elif found != len(names):
                verdict = "extra flip-flops"
            else:
                verdict = "ok"
            short += verdict != "ok"
            lines.append(f"{group:<{width}}  {len(names):>8}  {found:>5}  {verdict}")
            expected_total += len(names)
            found_total += found
        lines.append(f"{'total':<{width}}  {expected_total:>8}  {found_total:>5}")
        flip_flop_count = sum(bits.values())
        if short:
            lines.append(f"synth_copies: FAIL  {short} of {len(groups)} groups short, {found_total} of "
                         f"{expected_total} copies, {flip_flop_count} flip-flops and {cells} cells in the netlist")
            status = 1
        else:
            lines.append(f"synth_copies: PASS  every group complete, {found_total} of {expected_total} "
                         f"copies, {flip_flop_count} flip-flops and {cells} cells in the netlist")

    print("\n".join(lines[1:]))
    try:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"synth_copies: FAIL  cannot write {report}: {error}")
        return status or 2
    print(f"synth_copies: report {report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
