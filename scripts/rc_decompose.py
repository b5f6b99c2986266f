#!/usr/bin/env python3
"""Split the global-route capacitance error of each net over 20 um into its parts.

The ratio of estimate to extraction is the product of: the crowding model
(estimate over the router's own estimate), the router's estimate over its own
wire (its length on each layer times the table's unit C), the router's own
scaling of C by gcell use (that wire over the route's drawn length at the
table's unit C), wire length (global over detailed route), layer assignment
(mean table C of the global route's layers over that of the detailed route's),
vias (a C per via fitted to the extraction), and the neighbours (table C on
the detailed route's layers and vias over the extracted C). The parts are
printed as log ratios, with the share of the nets outside the tolerance that
each one dominates.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

from rc_correlate import plain, read_def_lengths, read_name_map, read_spef, read_table, robust_fit


def read_def_vias(path):
    """Number of vias of each routed net."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"rc_decompose: {path} has no NETS section")
    vias = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if head and "ROUTED" in block:
            vias[plain(head.group(1))] = len(re.findall(r"\)\s+(?!RECT\b|NEW\b|MASK\b)[A-Za-z]\w*", block))
    return vias


def read_spef_lengths(path):
    """Length of each net in um, from a SPEF written with 1 kohm/um on one
    layer and no via resistance."""
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"^\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    if not unit:
        sys.exit(f"rc_decompose: {path} has no *R_UNIT")
    per_um = 1000.0 / (float(unit.group(1)) * {"OHM": 1.0, "KOHM": 1000.0}[unit.group(2).upper()])
    names = read_name_map(text)
    lengths = {}
    for key, body in re.findall(r"^\*D_NET\s+(\S+)\s+\S+(.*?)^\*END", text, re.S | re.M):
        resistors = body.split("*RES")[1] if "*RES" in body else ""
        values = re.findall(r"^\d+\s+\S+\s+\S+\s+([\d.eE+-]+)", resistors, re.M)
        lengths[names.get(key, plain(key))] = sum(float(value) for value in values) / per_um
    if not lengths:
        sys.exit(f"rc_decompose: no *D_NET in {path}")
    return lengths


def read_clock_nets(path):
    """Clock nets from the guide file of the global-route stage."""
    clocks = set()
    with open(path) as guides:
        for line in guides:
            fields = line.split("\t", 2)
            if len(fields) > 1 and fields[1] == "CLOCK":
                clocks.add(plain(fields[0]))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route checkpoint")
    parser.add_argument("--stock", help="SPEF of the router's own estimate, where the checkpoint scaled it")
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--layer-lengths", required=True,
                        help="folder of one SPEF per layer at 1 fF/um, and of one at 1 kohm/um in its length folder")
    parser.add_argument("--guides", help="guide file of the global-route stage, to split clock and signal nets")
    parser.add_argument("--table", default="flow/layer_rc.tsv")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()
    for path in (args.estimate, args.stock, args.extracted, args.routed, args.table, args.guides):
        if path and not Path(path).is_file():
            sys.exit(f"rc_decompose: cannot read {path}")

    estimate, estimate_pins = read_spef(args.estimate)
    stock = read_spef(args.stock)[0] if args.stock else estimate
    extracted, extracted_pins = read_spef(args.extracted)
    lengths = read_def_lengths(args.routed)
    vias = read_def_vias(args.routed)
    table = read_table(args.table)
    files = sorted(Path(args.layer_lengths).glob("M*.spef"), key=lambda path: int(path.stem[1:]))
    if not files:
        sys.exit(f"rc_decompose: no layer SPEF in {args.layer_lengths}")
    layers = [path.stem for path in files]
    if any(layer not in table for layer in layers):
        sys.exit(f"rc_decompose: {args.table} lacks one of {' '.join(layers)}")
    by_layer = [read_spef(path)[0] for path in files]
    drawn_files = [path.parent / "length" / path.name for path in files]
    if not all(path.is_file() for path in drawn_files):
        sys.exit(f"rc_decompose: no route lengths in {args.layer_lengths}/length, run rc-correlation again")
    drawn_by_layer = [read_spef_lengths(path) for path in drawn_files]
    clocks = read_clock_nets(args.guides) if args.guides else set()

    nets = sorted(name for name, per_layer in lengths.items()
                  if sum(per_layer.values()) > args.min_length and name in estimate and name in stock
                  and name in extracted and extracted[name] > 0 and estimate_pins[name] == extracted_pins[name]
                  and all(name in lengths_of for lengths_of in by_layer + drawn_by_layer))
    if not nets:
        sys.exit("rc_decompose: no net to compare")

    unit = numpy.array([table[layer] for layer in layers])
    route = numpy.array([[lengths_of[name] for lengths_of in by_layer] for name in nets])
    drawn = numpy.array([[lengths_of[name] for lengths_of in drawn_by_layer] for name in nets])
    routed = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in nets])
    count = numpy.array([vias.get(name, 0) for name in nets], dtype=float)
    checkpoint = numpy.array([estimate[name] for name in nets])
    own = numpy.array([stock[name] for name in nets])
    truth = numpy.array([extracted[name] for name in nets])

    # C per via from the extraction, beside the wire at the table's unit C
    wire = routed @ unit
    per_via = robust_fit(numpy.column_stack([wire, count]), truth)[1]
    with_vias = wire + per_via * count

    on_route = route @ unit
    on_drawn = drawn @ unit
    parts = {
        "crowding model": numpy.log(checkpoint / own),
        "estimate over its wire": numpy.log(own / on_route),
        "router's gcell scaling": numpy.log(on_route / on_drawn),
        "length": numpy.log(drawn.sum(1) / routed.sum(1)),
        "layers": numpy.log((on_drawn / drawn.sum(1)) / (wire / routed.sum(1))),
        "vias": numpy.log(wire / with_vias),
        "neighbours": numpy.log(with_vias / truth),
    }
    total = numpy.log(checkpoint / truth)
    outside = numpy.abs(checkpoint / truth - 1) > args.tolerance
    stack = numpy.array(list(parts.values()))
    agreeing = numpy.where(numpy.sign(stack) == numpy.sign(total), numpy.abs(stack), -1.0)
    dominant = numpy.argmax(agreeing, axis=0)

    print(f"nets over {args.min_length:g} um: {len(nets)}, {outside.sum()} outside {args.tolerance:.0%} "
          f"({outside.mean():.1%}); fitted C per via {per_via * 1000:.2f} aF")
    groups = [("all", numpy.ones(len(nets), bool))]
    if clocks:
        is_clock = numpy.array([name in clocks for name in nets])
        groups += [("clock", is_clock), ("signal", ~is_clock)]
    for group, chosen in groups:
        print(f"\n{group} nets: {chosen.sum()}, {numpy.mean(~outside[chosen]):.1%} within {args.tolerance:.0%}")
        print("part                        median   10th    90th    sd     dominant  brought in")
        for index, (name, part) in enumerate(parts.items()):
            alone = numpy.abs(numpy.exp(total - part) - 1) <= args.tolerance
            mask = chosen & outside
            print(f"{name:26s} {numpy.median(part[chosen]):+.3f}  {numpy.percentile(part[chosen], 10):+.3f}  "
                  f"{numpy.percentile(part[chosen], 90):+.3f}  {numpy.std(part[chosen]):.3f}  "
                  f"{numpy.mean(dominant[mask] == index):8.1%}  {numpy.mean(alone[mask]):8.1%}")
        print(f"{'total':26s} {numpy.median(total[chosen]):+.3f}  {numpy.percentile(total[chosen], 10):+.3f}  "
              f"{numpy.percentile(total[chosen], 90):+.3f}  {numpy.std(total[chosen]):.3f}")


if __name__ == "__main__":
    main()
