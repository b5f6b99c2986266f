#!/usr/bin/env python3
"""Print the signal pins of a DEF as a reStructuredText table, by edge and in
order along each edge (south and north west to east, west and east south to
north), with consecutive bits of a bus on one row."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("south", "north", "west", "east")


def read_pins(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin_table: {path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x_max, y_max = int(die.group(3)) / scale, int(die.group(4)) / scale

    pins = []
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", entry)
        if not head or "USE SIGNAL" not in entry and "USE CLOCK" not in entry and "USE RESET" not in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            sys.exit(f"pin_table: pin {head.group(1)} has no layer or location")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        distances = {"south": y, "north": y_max - y, "west": x, "east": x_max - x}
        edge = min(distances, key=distances.get)
        along = x if edge in ("south", "north") else y
        pins.append((edge, along, head.group(1), layer.group(1)))
    if not pins:
        sys.exit(f"pin_table: no signal pin in {path}")
    return pins


def split_name(name):
    bit = re.match(r"(.*)\[(\d+)\]$", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


def group_rows(pins):
    rows = []
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[1])
        pitches = sorted({round(b[1] - a[1], 3) for a, b in zip(on_edge, on_edge[1:])})
        current = None
        for _, along, name, layer in on_edge:
            base, bit = split_name(name)
            if current and current["base"] == base and current["layer"] == layer and bit is not None \
                    and current["last_bit"] is not None and abs(bit - current["last_bit"]) == 1:
                current.update(last_bit=bit, end=along, count=current["count"] + 1)
                continue
            current = {"edge": edge, "base": base, "first_bit": bit, "last_bit": bit, "layer": layer,
                       "start": along, "end": along, "count": 1, "pitch": pitches}
            rows.append(current)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    rows = group_rows(read_pins(args.def_file))
    table = [("Edge", "Pins", "Layer", "Pitch (um)", "From (um)", "To (um)")]
    for row in rows:
        name = row["base"]
        if row["first_bit"] is not None:
            name = f"{name}[{row['first_bit']}]" if row["count"] == 1 else f"{name}[{row['first_bit']}:{row['last_bit']}]"
        pitch = ", ".join(f"{value:.3f}" for value in row["pitch"])
        table.append((row["edge"], f"``{name}``", row["layer"], pitch, f"{row['start']:.3f}", f"{row['end']:.3f}"))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    for edge in EDGES:
        pitches = next((row["pitch"] for row in rows if row["edge"] == edge), [])
        print(f"pin_table: {edge}: {sum(row['count'] for row in rows if row['edge'] == edge)} pins, "
              f"spacing {', '.join(f'{pitch:.3f}' for pitch in pitches)} um", file=sys.stderr)


if __name__ == "__main__":
    main()
