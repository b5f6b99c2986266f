#!/usr/bin/env python3
"""Compare global-route net capacitance with extraction, and fit unit C per layer."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance of each net in fF."""
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    if not unit:
        sys.exit(f"rc_correlate: {path} has no *C_UNIT")
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1000.0, "NF": 1e6}[unit.group(2).upper()]

    names = {}
    section = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.S | re.M)
    if section:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", section.group(1), re.M):
            names[key] = plain(name)

    totals = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)", text, re.M):
        totals[names.get(key, plain(key))] = float(value) * scale
    if not totals:
        sys.exit(f"rc_correlate: no *D_NET in {path}")
    return totals


def read_def_lengths(path):
    """Routed length of each signal net by layer, in um."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        sys.exit(f"rc_correlate: {path} has no UNITS")
    per_um = float(units.group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"rc_correlate: {path} has no NETS section")

    lengths = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or "ROUTED" not in block:
            continue
        layers = defaultdict(float)
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
            layer = re.match(r"\s*(\S+)", wire)
            if not layer:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire)
            last = None
            for x, y in points:
                here = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    layers[layer.group(1)] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / per_um
                last = here
        if layers:
            lengths[plain(head.group(1))] = dict(layers)
    if not lengths:
        sys.exit(f"rc_correlate: no routed nets in {path}")
    return lengths


def read_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and fields[0].startswith("M") and len(fields) >= 3:
            rows[fields[0]] = float(fields[2])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--table", default="flow/layer_rc.tsv")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--fit", help="write the fitted unit C per layer to this file")
    args = parser.parse_args()
    for path in (args.estimate, args.extracted, args.routed, args.table):
        if not Path(path).is_file():
            sys.exit(f"rc_correlate: cannot read {path}")

    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    lengths = read_def_lengths(args.routed)
    table = read_table(args.table)

    nets = sorted(name for name, layers in lengths.items()
                  if sum(layers.values()) > args.min_length and name in estimate and name in extracted
                  and extracted[name] > 0)
    if not nets:
        sys.exit("rc_correlate: no net over the length limit appears in both SPEF files")

    # Global route against extraction, net by net
    errors = numpy.array([(estimate[name] - extracted[name]) / extracted[name] for name in nets])
    within = float(numpy.mean(numpy.abs(errors) <= args.tolerance))
    print(f"nets over {args.min_length:g} um: {len(nets)}")
    print(f"estimate/extracted - 1: median {numpy.median(errors):+.3f}, "
          f"10th {numpy.percentile(errors, 10):+.3f}, 90th {numpy.percentile(errors, 90):+.3f}")
    print(f"within {args.tolerance:.0%}: {within:.1%} (need {args.share:.0%})")

    # Unit C per layer by least squares on the routed lengths, with a constant
    # per net for pins and vias
    layers = sorted({layer for name in nets for layer in lengths[name]}, key=lambda name: int(name[1:]))
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] + [1.0] for name in nets])
    target = numpy.array([extracted[name] for name in nets])
    fitted, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    lines = ["layer\ttable_c\tfitted_c\tlength_um"]
    for index, layer in enumerate(layers):
        length = float(matrix[:, index].sum())
        lines.append(f"{layer}\t{table.get(layer, float('nan')):.4e}\t{fitted[index]:.4e}\t{length:.0f}")
    lines.append(f"per_net\t-\t{fitted[-1]:.4e}\t-")
    print("\n".join(lines))
    if args.fit:
        Path(args.fit).write_text("\n".join(lines) + "\n")

    if within < args.share:
        print("rc_correlate: FAIL, global-route capacitance is off extraction on too many nets")
        sys.exit(1)
    print("rc_correlate: PASS")


if __name__ == "__main__":
    main()
