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


def read_name_map(text):
    """Net and instance names of a SPEF by their index."""
    names = {}
    section = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.S | re.M)
    if section:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", section.group(1), re.M):
            names[key] = plain(name)
    return names


def read_spef(path):
    """Total capacitance of each net in fF, and the pins that it connects."""
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    if not unit:
        sys.exit(f"rc_correlate: {path} has no *C_UNIT")
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1000.0, "NF": 1e6}[unit.group(2).upper()]

    names = read_name_map(text)

    def pin_name(pin):
        instance, colon, terminal = pin.rpartition(":")
        return f"{names.get(instance, plain(instance))}:{terminal}" if colon else names.get(pin, plain(pin))

    totals = {}
    pins = {}
    for key, value, body in re.findall(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)(.*?)^\*END", text, re.S | re.M):
        net = names.get(key, plain(key))
        totals[net] = float(value) * scale
        connections = body.split("*CAP")[0]
        pins[net] = frozenset(pin_name(pin) for pin in re.findall(r"^\*[IP]\s+(\S+)", connections, re.M))
    if not totals:
        sys.exit(f"rc_correlate: no *D_NET in {path}")
    return totals, pins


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


def robust_fit(lengths, extracted, reach=0.2):
    """Unit C per layer that centres the relative error of the nets near the
    band: least squares first, then Tukey weights on the relative error, so
    that nets far off (mostly by their neighbours) do not pull the fit."""
    rows = lengths / extracted[:, None]
    fitted, _, _, _ = numpy.linalg.lstsq(lengths, extracted, rcond=None)
    for _ in range(50):
        error = rows @ fitted - 1
        weight = numpy.sqrt(numpy.where(numpy.abs(error) < reach, (1 - (error / reach) ** 2) ** 2, 0.0))
        fitted, _, _, _ = numpy.linalg.lstsq(rows * weight[:, None], weight, rcond=None)
    return fitted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--layer-lengths", help="folder of one SPEF per signal layer with 1 fF/um on that layer alone")
    parser.add_argument("--table", default="flow/layer_rc.tsv")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--fit", help="write the fitted unit C per layer to this file")
    args = parser.parse_args()
    for path in (args.estimate, args.extracted, args.routed, args.table):
        if not Path(path).is_file():
            sys.exit(f"rc_correlate: cannot read {path}")

    estimate, estimate_pins = read_spef(args.estimate)
    extracted, extracted_pins = read_spef(args.extracted)
    lengths = read_def_lengths(args.routed)
    table = read_table(args.table)

    # A net that the post-route repair split or joined is no longer the net
    # that was estimated, so it is left out and counted.
    long_nets = sorted(name for name, layers in lengths.items()
                       if sum(layers.values()) > args.min_length and name in estimate and name in extracted
                       and extracted[name] > 0)
    nets = [name for name in long_nets if estimate_pins[name] == extracted_pins[name]]
    if not nets:
        sys.exit("rc_correlate: no net over the length limit appears in both SPEF files")

    # Global route against extraction, net by net
    errors = numpy.array([(estimate[name] - extracted[name]) / extracted[name] for name in nets])
    within = float(numpy.mean(numpy.abs(errors) <= args.tolerance))
    print(f"nets over {args.min_length:g} um: {len(nets)}, and {len(long_nets) - len(nets)} left out "
          f"whose pins changed after global route")
    print(f"estimate/extracted - 1: median {numpy.median(errors):+.3f}, "
          f"10th {numpy.percentile(errors, 10):+.3f}, 90th {numpy.percentile(errors, 90):+.3f}")
    print(f"within {args.tolerance:.0%}: {within:.1%} (need {args.share:.0%})")
    routed = numpy.array([sum(lengths[name].values()) for name in nets])
    for low, high in ((20, 40), (40, 80), (80, 160), (160, float("inf"))):
        chosen = (routed > max(low, args.min_length)) & (routed <= high)
        if chosen.any():
            print(f"  {low:g} to {high:g} um: {int(chosen.sum())} nets, "
                  f"{numpy.mean(numpy.abs(errors[chosen]) <= args.tolerance):.1%} within")

    # Unit C per layer, fitted on the lengths that the estimate itself gives
    # each layer, so that the layer assignment of the detailed router does not
    # enter the fit.
    if args.layer_lengths:
        folder = Path(args.layer_lengths)
        files = sorted(folder.glob("M*.spef"), key=lambda path: int(path.stem[1:]))
        if not files:
            sys.exit(f"rc_correlate: no layer SPEF in {folder}")
        layers = [path.stem for path in files]
        by_layer = [read_spef(path)[0] for path in files]
        missing = [name for name in nets if any(name not in lengths_of for lengths_of in by_layer)]
        if missing:
            sys.exit(f"rc_correlate: {len(missing)} nets lack a layer length, first {missing[0]}")
        matrix = numpy.array([[lengths_of[name] for lengths_of in by_layer] for name in nets])
        target = numpy.array([extracted[name] for name in nets])
        fitted = robust_fit(matrix, target)
        fitted_errors = matrix @ fitted / target - 1
        print(f"with the fitted table: median {numpy.median(fitted_errors):+.3f}, "
              f"10th {numpy.percentile(fitted_errors, 10):+.3f}, 90th {numpy.percentile(fitted_errors, 90):+.3f}, "
              f"{numpy.mean(numpy.abs(fitted_errors) <= args.tolerance):.1%} within")
        lines = ["layer\ttable_c\tfitted_c\tlength_um"]
        for index, layer in enumerate(layers):
            lines.append(f"{layer}\t{table.get(layer, float('nan')):.4e}\t{fitted[index]:.4e}\t"
                         f"{matrix[:, index].sum():.0f}")
        print("\n".join(lines))
        if args.fit:
            Path(args.fit).write_text("\n".join(lines) + "\n")

    if within < args.share:
        print("rc_correlate: FAIL, global-route capacitance is off extraction on too many nets")
        sys.exit(1)
    print("rc_correlate: PASS")


if __name__ == "__main__":
    main()
