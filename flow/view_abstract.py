#!/usr/bin/env python3
"""Set the obstructions of the block's abstract.

The router's abstract blocks every layer in use, M8 and M9 and the threshold
implants included, and so covers the M9 supply pins that the chip joins. The
hand-off blocks the routing layers given here over the whole outline and
leaves M9 to the supply pins.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract as the router wrote it")
    parser.add_argument("out")
    parser.add_argument("--cell", default="kedah_esh")
    parser.add_argument("--layers", nargs="+", required=True, help="layers to block over the outline")
    args = parser.parse_args()

    text = Path(args.raw).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstructions = re.search(r"^  OBS\s*\n.*?^  END\s*\n", text, re.S | re.M)
    if not size or not obstructions:
        sys.exit(f"view_abstract: no SIZE or OBS in {args.raw}")
    if not re.search(rf"^MACRO {re.escape(args.cell)}\s*$", text, re.M):
        sys.exit(f"view_abstract: no MACRO {args.cell} in {args.raw}")
    width, height = size.groups()

    blocked = ["  OBS\n"]
    for layer in args.layers:
        blocked.append(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n")
    blocked.append("  END\n")
    result = text[:obstructions.start()] + "".join(blocked) + text[obstructions.end():]
    Path(args.out).write_text(result)
    print(f"view_abstract: {args.cell} {width} x {height} um, blocked {' '.join(args.layers)}")


if __name__ == "__main__":
    main()
