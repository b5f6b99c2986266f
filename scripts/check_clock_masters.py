#!/usr/bin/env python3
"""Hold the clock tree cells and clock gates of a layout to the masters that the clock tree stage listed."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# A DEF carries no pin directions, so drivers of clock nets are told by their
# output pin: Y of buffers and inverters, GCLK of clock gates.
DRIVER_PINS = {"Y", "GCLK"}
ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")


class ReadError(Exception):
    pass


def read_listing(path):
    masters = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"no clock tree listing: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        masters[words[0]] = words[1]
    if not masters:
        raise ReadError(f"{path}: empty clock tree listing")
    return masters


def read_def(path):
    """Masters of all components, and the clock tree cells: the drivers of
    USE CLOCK nets and every ICG."""
    masters = {}
    clock_cells = set()
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "components" and text.startswith("- "):
                words = text.split()
                masters[words[1]] = words[2]
                if words[2].startswith("ICG"):
                    clock_cells.add(words[1])
            elif section == "nets":
                if text.startswith("- "):
                    net = {"pins": [], "clock": False, "header": True}
                if net is None:
                    continue
                if net["header"]:
                    head = text
                    routing = ROUTING.search(text)
                    if routing:
                        head = text[:routing.start()]
                        net["header"] = False
                    net["pins"].extend(CONNECTION.findall(head))
                    if re.search(r"\+\s*USE\s+CLOCK\b", head):
                        net["clock"] = True
                if text.endswith(";"):
                    if net["clock"]:
                        clock_cells.update(inst for inst, pin in net["pins"] if pin in DRIVER_PINS)
                    net = None
    if not masters:
        raise ReadError(f"{path}: no COMPONENTS section")
    return masters, clock_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="clock tree listing of the clock tree stage (instance and master a line)")
    parser.add_argument("layout", help="DEF of the layout to check, e.g. build/layout/final.def")
    args = parser.parse_args()

    try:
        listed = read_listing(args.listing)
        masters, clock_cells = read_def(args.layout)
    except ReadError as error:
        print(f"check_clock_masters: {error}")
        return 2

    faults = 0
    for name, master in sorted(listed.items()):
        if name not in masters:
            print(f"MISSING {name} {master}")
            faults += 1
        elif masters[name] != master:
            print(f"CHANGED {name} {master}, now {masters[name]}")
            faults += 1
    for name in sorted(clock_cells - listed.keys()):
        print(f"ADDED {name} {masters.get(name, '?')}")
        faults += 1

    print(f"check_clock_masters: {len(listed)} listed, {len(clock_cells)} in {args.layout}, {faults} changed")
    print(f"check_clock_masters: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
