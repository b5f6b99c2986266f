#!/usr/bin/env python3
"""Fail when SLVT cells exceed their share of the standard-cell instances."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*_ASAP7_75t_(SL|L|R)$")
# Fill, decap and tap cells carry no logic and are left out, which makes the share stricter
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters(path):
    text = path.read_text(errors="replace")
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"check_vt: {path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    if not args.design.is_file():
        sys.exit(f"check_vt: cannot read {args.design}")

    flavours = Counter()
    for master in masters(args.design):
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"check_vt: no standard cells found in {args.design}")

    share = 100.0 * flavours["SL"] / total
    print(f"check_vt: {total} cells, RVT {flavours['R']}, LVT {flavours['L']}, "
          f"SLVT {flavours['SL']} ({share:.1f}%, limit {args.max_pct:.0f}%)")
    if share > args.max_pct:
        print("check_vt: FAIL, SLVT share over the limit")
        sys.exit(1)
    print("check_vt: PASS")


if __name__ == "__main__":
    main()
