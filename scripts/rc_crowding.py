#!/usr/bin/env python3
"""Global-route capacitance scaled by the track use along each net's route.

The unit C of each layer is split into a part to ground and a part that grows
with the share of tracks in use (blockages included) in the gcells that the
net's guides cover on that layer. Signal nets whose route spans the length of
the fit or more are scaled by the ratio of that model to the per-layer table,
with the layers weighted by the net's guide gcells. Clock nets take one factor
for the whole tree, and shorter nets keep the router's estimate. `fit` fits the
model to an extraction, `scale` applies it to the estimate of a session.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LOWEST_FACTOR, HIGHEST_FACTOR = 0.5, 1.5


def fail(message, status=2):
    print(f"rc_crowding: {message}", file=sys.stderr)
    sys.exit(status)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    """Unit C per signal layer from flow/layer_rc.tsv."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] in LAYERS:
            rows[fields[0]] = float(fields[2])
    missing = [layer for layer in LAYERS if layer not in rows]
    if missing:
        fail(f"{path} has no capacitance for {' '.join(missing)}")
    return numpy.array([rows[layer] for layer in LAYERS])


def read_model(path):
    """Ground and crowding C per layer, and the factor of the clock nets, from
    flow/rc_crowding.tsv."""
    rows = {}
    clock = shortest = measure = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#") or line.startswith("layer\t"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "clock":
                clock = float(fields[1])
            elif fields[0] == "shortest":
                shortest = float(fields[1])
            elif fields[0] == "use":
                measure = fields[1]
            else:
                rows[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not a layer and two capacitances, or the clock factor: '{line}'")
    missing = [layer for layer in LAYERS if layer not in rows]
    missing += [name for name, value in (("clock", clock), ("shortest", shortest), ("use", measure)) if value is None]
    if missing:
        fail(f"{path} has no row for {' '.join(missing)}")
    return numpy.array([rows[layer] for layer in LAYERS]), clock, shortest, measure


def read_use(grid_path, guides_path, measure):
    """Gcells and mean track use of every net on each signal layer.

    The grid file holds, for each layer and gcell column, the capacity and use
    of every gcell of the column, as the global router left them. The guide
    file holds one guide box a line.
    """
    columns = None
    capacity, use = {}, {}
    for number, line in enumerate(Path(grid_path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "grid":
            columns = [int(value) for value in fields[1].split(",")]
            rows = [int(value) for value in fields[2].split(",")]
            per_um = float(fields[3])
            continue
        if columns is None or len(fields) != 4:
            fail(f"{grid_path} line {number} is not a grid row")
        layer, column = fields[0], int(fields[1])
        capacity.setdefault(layer, numpy.zeros((len(columns), len(rows))))[column] = \
            [float(value) for value in fields[2].split(",")]
        use.setdefault(layer, numpy.zeros((len(columns), len(rows))))[column] = \
            [float(value) for value in fields[3].split(",")]
    missing = [layer for layer in LAYERS if layer not in capacity]
    if missing:
        fail(f"{grid_path} has no gcells on {' '.join(missing)}")
    share = {layer: use[layer] / numpy.maximum(capacity[layer], 1.0) for layer in LAYERS}
    column_edges = numpy.array(columns[1:])
    row_edges = numpy.array(rows[1:])

    cells = defaultdict(lambda: defaultdict(set))
    clocks = set()
    for number, line in enumerate(Path(guides_path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{guides_path} line {number} is not a net, its type, a layer and a box")
        net, kind, layer = plain(fields[0]), fields[1], fields[2]
        if kind == "CLOCK":
            clocks.add(net)
        if layer not in share:
            continue
        left, bottom, right, top = (int(value) for value in fields[3:])
        first_column, last_column = numpy.searchsorted(column_edges, [left, right - 1], side="right")
        first_row, last_row = numpy.searchsorted(row_edges, [bottom, top - 1], side="right")
        gcells = cells[net][layer]
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                gcells.add((column, row))
    if not cells:
        fail(f"{guides_path} holds no guide on a signal layer")

    # Track use by the nets alone: each net whose guides cover a gcell on a
    # layer takes one of its tracks there.
    if measure == "guides":
        occupied = {layer: numpy.zeros_like(capacity[layer]) for layer in LAYERS}
        for by_layer in cells.values():
            for layer, gcells in by_layer.items():
                occupied[layer][tuple(numpy.array(sorted(gcells)).T)] += 1
        share = {layer: occupied[layer] / numpy.maximum(capacity[layer], 1.0) for layer in LAYERS}
    elif measure != "grid":
        fail(f"unknown track use measure {measure}")

    # Route length of a net: the gcells that its guides cover on any layer,
    # each counted once, times the mean gcell size
    pitch = (columns[-1] - columns[0] + rows[-1] - rows[0]) / (len(columns) + len(rows) - 2) / per_um
    spans = {net: pitch * len(set().union(*by_layer.values())) for net, by_layer in cells.items()}

    counts, shares = {}, {}
    for net, by_layer in cells.items():
        count = numpy.zeros(len(LAYERS))
        mean = numpy.zeros(len(LAYERS))
        for index, layer in enumerate(LAYERS):
            if by_layer.get(layer):
                where = tuple(numpy.array(sorted(by_layer[layer])).T)
                count[index] = len(by_layer[layer])
                mean[index] = share[layer][where].mean()
        counts[net], shares[net] = count, mean
    return counts, shares, clocks, spans


def factor(count, share, table, model):
    """Model over table for one net: the layers weigh by their guide gcells."""
    if count.sum() == 0:
        return 1.0
    weight = count / count.sum()
    value = float(numpy.sum(weight * (model[:, 0] + model[:, 1] * share) / table))
    return min(max(value, LOWEST_FACTOR), HIGHEST_FACTOR)


def spef_totals(path):
    """Total capacitance of each net in fF, and the pins that it connects."""
    names, totals, pins = {}, {}, {}
    scale = None
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if scale is None:
                    fail(f"{path} has a net before its *C_UNIT")
                net = plain(names.get(fields[1], fields[1]))
                totals[net] = float(fields[2]) * scale
                pins[net] = set()
                section = "net"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "net" and (line.startswith("*I ") or line.startswith("*P ")):
                pin = line.split()[1]
                instance, colon, terminal = pin.rpartition(":")
                pins[net].add(plain(f"{names.get(instance, instance)}:{terminal}" if colon else names.get(pin, pin)))
            elif line.startswith("*CAP"):
                section = "cap"
    if not totals:
        fail(f"no *D_NET in {path}")
    return totals, pins


def scale_spef(source, target, factors):
    """Copy a SPEF with every capacitance of a net multiplied by its factor."""
    names = {}
    section = None
    scale = 1.0
    with open(source, errors="replace") as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                scale = factors.get(plain(names.get(fields[1], fields[1])), 1.0)
                line = f"*D_NET {fields[1]} {float(fields[2]) * scale:.6g}\n"
                section = "net"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net"
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


def robust_fit(matrix, target, reach=0.2):
    """Least squares on the relative error, then Tukey weights on it, so that
    nets far off (by their length or layers) do not pull the fit."""
    rows = matrix / target[:, None]
    fitted, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    for _ in range(50):
        error = rows @ fitted - 1
        weight = numpy.sqrt(numpy.where(numpy.abs(error) < reach, (1 - (error / reach) ** 2) ** 2, 0.0))
        fitted, _, _, _ = numpy.linalg.lstsq(rows * weight[:, None], weight, rcond=None)
    return fitted


def fit_rising(matrix, target):
    """Ground and crowding C, with no layer's C falling as its tracks fill.
    A crowding term that comes out negative is taken out and the rest fitted
    again."""
    layers = matrix.shape[1] // 2
    kept = list(range(matrix.shape[1]))
    while True:
        values = robust_fit(matrix[:, kept], target)
        falling = [column for column, value in zip(kept, values) if column >= layers and value < 0]
        if not falling:
            fitted = numpy.zeros(matrix.shape[1])
            fitted[kept] = values
            return fitted
        kept.remove(min(falling, key=lambda column: values[kept.index(column)]))


def routed_lengths(path):
    """Routed length of each net in um, from the DEF's wires."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no UNITS or NETS section")
    per_um = float(units.group(1))
    lengths = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or "ROUTED" not in block:
            continue
        total = 0.0
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                here = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    total += abs(here[0] - last[0]) + abs(here[1] - last[1])
                last = here
        lengths[plain(head.group(1))] = total / per_um
    return lengths


def command_scale(args):
    table = read_table(args.table)
    model, clock, shortest, measure = read_model(args.model)
    counts, shares, clocks, spans = read_use(args.grid, args.guides, measure)
    factors = {}
    for net in counts:
        if net in clocks:
            factors[net] = clock
        elif spans[net] >= shortest:
            factors[net] = factor(counts[net], shares[net], table, model)
    scale_spef(args.spef, args.out, factors)
    values = numpy.array(list(factors.values()))
    print(f"rc_crowding: {len(factors)} of {len(counts)} nets scaled, factor 10th {numpy.percentile(values, 10):.3f}, "
          f"median {numpy.median(values):.3f}, 90th {numpy.percentile(values, 90):.3f}")


def command_fit(args):
    table = read_table(args.table)
    counts, shares, clocks, spans = read_use(args.grid, args.guides, args.use)
    estimate, estimate_pins = spef_totals(args.estimate)
    extracted, extracted_pins = spef_totals(args.extracted)
    lengths = routed_lengths(args.routed)
    same = sorted(net for net in lengths
                  if net in estimate and net in extracted and net in counts
                  and extracted[net] > 0 and estimate_pins[net] == extracted_pins[net])

    # Clock nets, which see fewer neighbours by the tree's own spacing, take
    # one factor on the whole tree.
    clock_nets = [net for net in same if net in clocks]
    if not clock_nets:
        fail("no clock net to fit on")
    clock = sum(extracted[net] for net in clock_nets) / sum(estimate[net] for net in clock_nets)
    clock_error = numpy.array([estimate[net] * clock / extracted[net] - 1 for net in clock_nets
                               if lengths[net] > args.min_length])
    print(f"clock nets: {len(clock_nets)}, factor {clock:.3f}, over {args.min_length:g} um "
          f"{numpy.mean(numpy.abs(clock_error) <= args.tolerance):.1%} within {args.tolerance:.0%}")

    nets = [net for net in same if lengths[net] > args.min_length and net not in clocks]
    if len(nets) < 100:
        fail(f"only {len(nets)} nets to fit on")

    # Each column is the stock estimate spread over the layers by guide gcells
    # and brought back to length by the table's unit C.
    weight = numpy.array([counts[net] / max(counts[net].sum(), 1) for net in nets])
    share = numpy.array([shares[net] for net in nets])
    stock = numpy.array([estimate[net] for net in nets])
    target = numpy.array([extracted[net] for net in nets])
    base = stock[:, None] * weight / table
    matrix = numpy.hstack([base, base * share])

    half = numpy.arange(len(nets)) % 2 == 0
    held_out = matrix[~half] @ fit_rising(matrix[half], target[half]) / target[~half] - 1
    fitted = fit_rising(matrix, target)
    error = matrix @ fitted / target - 1
    before = stock / target - 1
    print(f"signal nets over {args.min_length:g} um: {len(nets)}")
    print(f"within {args.tolerance:.0%}: stock {numpy.mean(numpy.abs(before) <= args.tolerance):.1%}, "
          f"crowding {numpy.mean(numpy.abs(error) <= args.tolerance):.1%}, "
          f"fitted on half and tried on the other {numpy.mean(numpy.abs(held_out) <= args.tolerance):.1%}")
    lines = ["layer\tground_c\tcrowding_c\ttable_c\tmean_use"]
    for index, layer in enumerate(LAYERS):
        used = weight[:, index] > 0
        lines.append(f"{layer}\t{fitted[index]:.4e}\t{fitted[len(LAYERS) + index]:.4e}\t{table[index]:.4e}\t"
                     f"{share[used, index].mean():.3f}")
    lines.append(f"clock\t{clock:.4f}")
    lines.append(f"shortest\t{args.min_length:g}")
    lines.append(f"use\t{args.use}")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    scale = commands.add_parser("scale", help="scale a global-route SPEF by each net's crowding")
    scale.add_argument("--spef", required=True)
    scale.add_argument("--out", required=True)
    scale.add_argument("--grid", required=True, help="gcell capacity and use per layer")
    scale.add_argument("--guides", required=True, help="guide boxes of every net")
    scale.add_argument("--table", default="flow/layer_rc.tsv")
    scale.add_argument("--model", default="flow/rc_crowding.tsv")

    fit = commands.add_parser("fit", help="fit ground and crowding C per layer to an extraction")
    fit.add_argument("--estimate", required=True, help="stock global-route SPEF of the layout")
    fit.add_argument("--extracted", required=True)
    fit.add_argument("--def", dest="routed", required=True, help="routed DEF")
    fit.add_argument("--grid", required=True)
    fit.add_argument("--guides", required=True)
    fit.add_argument("--table", default="flow/layer_rc.tsv")
    fit.add_argument("--min-length", type=float, default=20.0)
    fit.add_argument("--use", choices=["grid", "guides"], default="grid",
                     help="track use from the gcell grid (blockages included) or from the guides of the nets alone")
    fit.add_argument("--tolerance", type=float, default=0.10)
    fit.add_argument("--out", help="write the fitted model here")

    args = parser.parse_args()
    for name in ("spef", "grid", "guides", "table", "model", "estimate", "extracted", "routed"):
        path = getattr(args, name, None)
        if path is not None and not Path(path).is_file():
            fail(f"cannot read {path}")
    {"scale": command_scale, "fit": command_fit}[args.command](args)


if __name__ == "__main__":
    main()
