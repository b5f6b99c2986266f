#!/usr/bin/env python3
"""Cell power of a sign-off power run, summed by kind, unit and register group.

Reads the instance table of the sign-off command's power check
(power/instances.tsv) and prints Markdown-style tables. Standard-cell figures
leave out the macros, whose placeholder Liberty charges every clock edge and
a fixed leakage.
"""

import argparse
import re
import sys
from collections import defaultdict

MACRO_PREFIXES = ("fakeram", "fakeregfile")
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload")
VT_SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != expected:
                raise TableError(f"{path}: header {header} is not {expected}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise TableError(f"{path}:{number}: {len(fields)} fields")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError as error:
                    raise TableError(f"{path}:{number}: {error}")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        raise TableError(str(error))
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def vt_of(cell):
    base = re.sub(r"_ASAP7_75t", "", cell)
    for suffix, name in VT_SUFFIXES:
        if base.endswith(suffix):
            return name
    return None


def kind_of(name, cell):
    if cell.startswith(MACRO_PREFIXES):
        return "macro"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(CLOCK_TREE_PREFIXES):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("rebuffer", "input", "output", "load_slew", "split", "wire")):
        return "repair buffer"
    return "logic"


def unit_of(name, kind):
    if kind not in ("register", "clock gate"):
        return kind
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 1:
        parts = parts[1:]
    if parts[0] == "g_bank1" and len(parts) > 1:
        parts = ["u_bank1"] + parts[2:] if parts[1] == "u_bank1" else parts
    if parts[0] in ("u_bank0", "u_bank1") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def group_of(name):
    group = re.sub(r"\[\d+\]", "", name)
    group = re.sub(r"\$_[A-Z0-9_]+_$", "", group)
    group = re.sub(r"_\d+_$", "", group)
    return group


def mw(value):
    return value * 1e3


def print_table(title, header, rows):
    print(f"\n{title}\n")
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(str(cell) for cell in row) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--groups", type=int, default=25, help="register groups to list")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except TableError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    vts = defaultdict(lambda: [0, 0.0])
    cells_total = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell)
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind in ("macro", "fill", "spare"):
            continue
        cells_total += 1
        unit = units[unit_of(name, kind)]
        unit[0] += 1
        unit[1] += total
        unit[2] += leakage
        if kind == "register":
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += total
        vt = vt_of(cell)
        if vt:
            vts[vt][0] += 1
            vts[vt][1] += leakage

    cell_power = sum(entry[4] for kind, entry in kinds.items() if kind != "macro")
    cell_leakage = sum(entry[3] for kind, entry in kinds.items() if kind != "macro")
    macro = kinds["macro"]

    print(f"standard cells: {cells_total} instances, {mw(cell_power):.3f} mW, leakage {mw(cell_leakage):.4f} mW")
    print(f"macros: {macro[0]} instances, {mw(macro[4]):.3f} mW from their Liberty, leakage {mw(macro[3]):.4f} mW")

    print_table("By kind", ["kind", "instances", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"],
                [(kind, entry[0], f"{mw(entry[1]):.3f}", f"{mw(entry[2]):.3f}", f"{mw(entry[3]):.4f}",
                  f"{mw(entry[4]):.3f}")
                 for kind, entry in sorted(kinds.items(), key=lambda item: -item[1][4]) if kind != "fill"])

    print_table("Registers and clock gates by unit, other cells by kind", ["unit", "instances", "total (mW)", "leakage (mW)"],
                [(unit, entry[0], f"{mw(entry[1]):.3f}", f"{mw(entry[2]):.4f}")
                 for unit, entry in sorted(units.items(), key=lambda item: -item[1][1])])

    print_table(f"Register groups, the {arguments.groups} largest", ["group", "flops", "total (mW)", "per flop (uW)"],
                [(group, entry[0], f"{mw(entry[1]):.3f}", f"{entry[1] / entry[0] * 1e6:.2f}")
                 for group, entry in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.groups]])

    print_table("Threshold voltage", ["Vt", "instances", "share (%)", "leakage (mW)", "leakage share (%)"],
                [(vt, vts[vt][0], f"{100 * vts[vt][0] / cells_total:.1f}", f"{mw(vts[vt][1]):.4f}",
                  f"{100 * vts[vt][1] / cell_leakage:.1f}" if cell_leakage else "0.0")
                 for vt in ("SLVT", "LVT", "RVT")])

    tree = kinds["clock tree"]
    registers = kinds["register"][0]
    gates = kinds["clock gate"][0]
    print(f"\nclock tree: {tree[0]} buffers, {mw(tree[4]):.3f} mW, for {registers} registers and {gates} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
