#!/usr/bin/env python3
"""Compare the port paths that the block's own constraints give with those of
the hand-off files, from the dumps of flow/port_paths.tcl.

The dumps come in pairs, one with the block's constraints and one with the
hand-off file, for each mode and corner. A port with a path in one of a pair
and none in the other, or a session that did not read its constraints as it
should (the helper missing from the block's session or present in the hand-off
session), fails the comparison (exit 1). A dump that cannot be read fails it
too (exit 2). A difference in slack is a figure, not a fault.
"""

import argparse
import math
import re
import sys
from pathlib import Path

from check_views import format_rst

CHECKS = {"max": "setup", "min": "hold"}
KINDS = ("block", "handoff")


class Unreadable(Exception):
    pass


def read_dump(path):
    text = Path(path).read_text()
    head, *sections = re.split(r"\n@ ", text)
    dump = {"path": path, "references": {}, "worst": {}, "slacks": {}}
    for number, line in enumerate(head.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("mode", "corner", "helper") and len(fields) == 2:
            dump[fields[0]] = fields[1]
        elif fields[0] == "constraints" and len(fields) == 3 and fields[1] in KINDS:
            dump["kind"], dump["sdc"] = fields[1:]
        elif fields[0] == "reference" and len(fields) == 3:
            dump["references"][fields[1]] = fields[2]
        elif fields[:2] == ["worst", "slack"] and len(fields) == 4 and fields[2] in CHECKS:
            dump["worst"][fields[2]] = float(fields[3])
        else:
            raise Unreadable(f"{path} line {number} not read: {line!r}")
    missing = [key for key in ("mode", "corner", "kind", "helper") if key not in dump]
    missing += [f"worst {delay} slack" for delay in CHECKS if delay not in dump["worst"]]
    if missing or not dump["references"]:
        raise Unreadable(f"{path}: no {', '.join(missing or ['reference pin'])}")
    if not sections:
        raise Unreadable(f"{path}: no port reports")

    for section in sections:
        title, _, body = section.partition("\n")
        fields = title.split()
        if len(fields) != 3 or fields[0] not in ("input", "output") or fields[2] not in CHECKS:
            raise Unreadable(f"{path}: report heading {title!r} not read")
        direction, port, delay = fields
        paths = []
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[0] != "path":
                raise Unreadable(f"{path}: line {line!r} of {port} {delay} not read")
            start, end = words[2:]
            if (start if direction == "input" else end) != port:
                raise Unreadable(f"{path}: the path reported for {port} runs from {start} to {end}")
            try:
                slack = float(words[1])
            except ValueError:
                slack = math.nan
            if not math.isfinite(slack):
                raise Unreadable(f"{path}: slack {words[1]!r} of {port} {delay} not read")
            paths.append((slack, end if direction == "input" else start))
        key = (port, delay)
        if key in dump["slacks"]:
            raise Unreadable(f"{path}: {port} {delay} reported twice")
        dump["slacks"][key] = (direction, *min(paths, default=(None, None)))
    for port in {port for port, _ in dump["slacks"]}:
        for delay in CHECKS:
            if (port, delay) not in dump["slacks"]:
                raise Unreadable(f"{path}: no {delay} report of {port}")
    return dump


def pair_dumps(dumps):
    pairs = {}
    for dump in dumps:
        key = (dump["mode"], dump["corner"])
        if dump["kind"] in pairs.setdefault(key, {}):
            raise Unreadable(f"two dumps of the {dump['kind']} constraints in {key[0]} mode at the {key[1]} corner")
        pairs[key][dump["kind"]] = dump
    for (mode, corner), pair in pairs.items():
        for kind in KINDS:
            if kind not in pair:
                raise Unreadable(f"no dump of the {kind} constraints in {mode} mode at the {corner} corner")
    return pairs


def compare(mode, corner, block, handoff):
    """(summary row, port rows, faults, checks without a path by port) of one mode and corner."""
    faults = []
    if block["helper"] != "1":
        faults.append(f"{mode} {corner}: the block's constraints were read without the sign-off helper")
    if handoff["helper"] != "0":
        faults.append(f"{mode} {corner}: the hand-off session holds the sign-off helper")
    if set(block["slacks"]) != set(handoff["slacks"]):
        only = sorted({port for port, _ in set(block["slacks"]) ^ set(handoff["slacks"])})
        raise Unreadable(f"{mode} {corner}: ports reported in one session only: {', '.join(only[:10])}")

    rows = []
    pathless = {}
    for (port, delay), (direction, own, own_end) in sorted(block["slacks"].items()):
        _, given, given_end = handoff["slacks"][(port, delay)]
        check = CHECKS[delay]
        if own is None and given is None:
            pathless.setdefault(port, []).append(check)
        elif own is None or given is None:
            having, lacking = ("the block's constraints", "the hand-off file") if given is None \
                else ("the hand-off file", "the block's constraints")
            faults.append(f"{mode} {corner}: {port} has a {check} path with {having} and none with {lacking}")
        else:
            rows.append((mode, corner, direction, port, check, own, given, given - own, own_end, given_end))

    def worst(check, column):
        values = [row[column] for row in rows if row[4] == check]
        return min(values) if values else None

    def both(first, second):
        return " / ".join("none" if value is None else f"{value:.2f}" for value in (first, second))

    largest = max(rows, key=lambda row: abs(row[7]), default=None)
    summary = (mode, corner, len({row[3] for row in rows}),
               both(block["worst"]["max"], handoff["worst"]["max"]),
               both(block["worst"]["min"], handoff["worst"]["min"]),
               both(worst("setup", 5), worst("setup", 6)),
               both(worst("hold", 5), worst("hold", 6)),
               "" if largest is None else f"{largest[7]:+.2f}",
               "" if largest is None else f"{largest[3]} {largest[4]}")
    return summary, rows, faults, pathless


def compact(ports):
    """Port names with the bits of a bus in ranges, scan_in[7:15]."""
    buses = {}
    names = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            names.append(port)
    for bus, bits in buses.items():
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        names += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="dumps of flow/port_paths.tcl, two for each mode and corner")
    parser.add_argument("--cell", default="kedah_esh")
    parser.add_argument("--table", help="write the comparison here as RST")
    parser.add_argument("--details", help="write every port's slacks here as TSV")
    args = parser.parse_args()

    try:
        pairs = pair_dumps([read_dump(path) for path in args.dumps])
        results = {key: compare(*key, pair["block"], pair["handoff"]) for key, pair in pairs.items()}
    except (OSError, Unreadable) as error:
        print(f"compare_port_paths: cannot read the dumps: {error}", file=sys.stderr)
        return 2
    if not any(rows for _, rows, _, _ in results.values()):
        print("compare_port_paths: no port has a path in any dump", file=sys.stderr)
        return 2

    lines = [f"Port paths of {args.cell}: the block's constraints read with the sign-off helper, against the "
             "hand-off file read alone, each in a session of its own at one corner, on the views' netlist and "
             "parasitics. Slacks are given as block's / hand-off, and the difference as hand-off less block's.",
             "",
             format_rst(("Mode", "Corner", "Ports", "Worst setup (ps)", "Worst hold (ps)", "Worst port setup (ps)",
                         "Worst port hold (ps)", "Largest difference (ps)", "At"),
                        [summary for summary, _, _, _ in results.values()]),
             "",
             "The worst setup and hold slacks are over every path of the session, and the port columns over "
             "the worst path from each input and to each output. Ports counts those with a path in both files, "
             "the clock ports left out.", ""]

    # Ports without any path, grouped by the sessions and checks that lack one
    groups = {}
    for (mode, corner), (_, _, _, pathless) in results.items():
        by_checks = {}
        for port, checks in pathless.items():
            by_checks.setdefault(" and ".join(checks), []).append(port)
        for checks, ports in by_checks.items():
            groups.setdefault((checks, tuple(compact(ports))), []).append(f"{mode} {corner}")
    if groups:
        lines += ["Ports without a path in either file:", ""]
        lines += [f"* {', '.join(ports)}: no {checks} path ({', '.join(views)})"
                  for (checks, ports), views in groups.items()]
        lines.append("")

    pins = []
    for mode in dict.fromkeys(mode for mode, _ in pairs):
        clocks = sorted({clock for (other, _), pair in pairs.items() if other == mode
                         for kind in KINDS for clock in pair[kind]["references"]})
        for clock in clocks:
            handoff = {pair["handoff"]["references"].get(clock) for (other, _), pair in pairs.items() if other == mode}
            pins.append((mode, clock, "hand-off file", ", ".join(sorted(pin or "none" for pin in handoff))))
            for (other, corner), pair in pairs.items():
                if other == mode:
                    pins.append((mode, clock, f"helper, {corner}", pair["block"]["references"].get(clock, "none")))
    lines += ["Reference pins", "", format_rst(("Mode", "Clock", "Picked by", "Pin"), pins), ""]

    faults = [fault for _, _, found, _ in results.values() for fault in found]
    lines += [f"* {fault}" for fault in faults[:20]]
    if faults:
        lines.append("")
    report = "\n".join(lines)
    print(report)
    if args.table:
        Path(args.table).write_text(report)
    if args.details:
        with open(args.details, "w") as details:
            details.write("mode\tcorner\tdirection\tport\tcheck\tblock_ps\thandoff_ps\tdifference_ps"
                          "\tblock_other_end\thandoff_other_end\n")
            for _, rows, _, _ in results.values():
                for row in rows:
                    details.write("\t".join(f"{cell:.3f}" if isinstance(cell, float) else str(cell)
                                            for cell in row) + "\n")
    if faults:
        print(f"compare_port_paths: FAIL, {len(faults)} faults")
        return 1
    print("compare_port_paths: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
