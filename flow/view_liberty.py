#!/usr/bin/env python3
"""Finish a Liberty view as the router's model writer leaves it.

The writer times clock-to-output arcs without the constraints' derates, while
its setup and hold arcs carry them. At the fast corner that left the late arcs
about 16 ps short of the block's own timing and the early ones 15 ps long,
which hides misses at the top. The late and early arcs are scaled here by the
constraints' late and early derates, which must then be the same for cells and
nets. The asynchronous inputs lose their setup and hold arcs, since their only
bound is the mode's set_max_delay, which ignores the clock latency that such an
arc would add. The clock tree path arcs stay as written, without derates, as
the nominal insertion delay that the chip's tree builder balances against.
"""

import argparse
import re
import sys
from pathlib import Path


def global_derates(sdc):
    derates = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or any(word.startswith("[") for word in words):
            continue
        side = "late" if "-late" in words else "early" if "-early" in words else None
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        if side is None or len(values) != 1 or not kinds:
            sys.exit(f"view_liberty: cannot read '{line.strip()}'")
        for kind in kinds:
            derates[(side, kind)] = float(values[0])
    result = {}
    for side in ("late", "early"):
        cell = derates.get((side, "-cell_delay"), 1.0)
        net = derates.get((side, "-net_delay"), 1.0)
        if cell != net:
            sys.exit(f"view_liberty: {side} cell derate {cell} and net derate {net} differ; one factor cannot stand for both")
        result[side] = cell
    return result


def scale_values(line, factor):
    def scale(match):
        return ",".join(f"{float(value) * factor:.2f}" for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: '"' + scale(match) + '"', line)


def finish(lines, derates, asynchronous):
    result = []
    pin = None
    position = 0
    counts = {"scaled": 0, "dropped": 0}
    while position < len(lines):
        line = lines[position]
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            group = []
            while True:
                current = lines[position]
                group.append(current)
                depth += current.count("{") - current.count("}")
                position += 1
                if depth == 0:
                    break
            text = "".join(group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text)
            kind = kind.group(1) if kind else ""
            if pin in asynchronous and kind in ("setup_rising", "hold_rising"):
                counts["dropped"] += 1
                continue
            if kind == "rising_edge":
                factor = derates["early"] if "sdf_cond" in text else derates["late"]
                table = None
                for index, current in enumerate(group):
                    opened = re.match(r"\s*(\w+)\(", current)
                    if opened and current.rstrip().endswith("{"):
                        table = opened.group(1)
                    if table in ("cell_rise", "cell_fall") and "values" in current or (
                            table in ("cell_rise", "cell_fall") and current.lstrip().startswith('"')):
                        group[index] = scale_values(current, factor)
                    if current.strip() == "}":
                        table = None
                counts["scaled"] += 1
            result += group
            continue
        result.append(line)
        position += 1
    return result, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="Liberty as the model writer gave it")
    parser.add_argument("out")
    parser.add_argument("--sdc", required=True, help="constraints the view was written with")
    parser.add_argument("--async-inputs", nargs="*", default=[])
    args = parser.parse_args()

    derates = global_derates(args.sdc)
    lines = Path(args.raw).read_text().splitlines(keepends=True)
    result, counts = finish(lines, derates, set(args.async_inputs))
    if counts["scaled"] == 0:
        sys.exit(f"view_liberty: no clock-to-output arc in {args.raw}")
    missing = [port for port in args.async_inputs if not any(f'pin("{port}")' in line for line in lines)]
    if missing:
        sys.exit(f"view_liberty: no pin {', '.join(missing)} in {args.raw}")
    Path(args.out).write_text("".join(result))
    print(f"view_liberty: {counts['scaled']} clock-to-output arcs scaled by {derates['late']} late and "
          f"{derates['early']} early, {counts['dropped']} arcs of asynchronous inputs dropped")


if __name__ == "__main__":
    main()
