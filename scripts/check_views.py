#!/usr/bin/env python3
"""Check the hand-off views of the block against the routed block itself.

Each Liberty view's port arcs are evaluated at the input transitions and
output loads of a timing dump of the routed block at the same corner, and the
abstract's outline and pins are compared with the final DEF. Every difference
over the tolerance fails the check (exit 1); an input that cannot be read
fails it too (exit 2).
"""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Parse the body of a group from position up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    while position < len(items):
        word = items[position]
        if word == "}":
            return group, position + 1
        name = word
        position += 1
        if position >= len(items):
            break
        if items[position] == ":":
            value = items[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
        elif items[position] == "(":
            close = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 1:close] if item != ","]
            position = close + 1
            if position < len(items) and items[position] == "{":
                child, position = parse_group(items, position + 1)
                child["kind"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
                if position < len(items) and items[position] == ";":
                    position += 1
        else:
            raise Unreadable(f"unexpected '{items[position]}' after '{name}'")
    raise Unreadable("group not closed")


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, **point):
        if not self.indices:
            return self.values[0]
        axes = [point[variable] for variable in self.variables]
        if len(axes) == 1:
            return interpolate(self.indices[0], self.values, axes[0])
        width = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * width:(row + 1) * width], axes[1])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, axes[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (x - x0) / (x1 - x0)


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != "library":
        raise Unreadable(f"{path}: no library group")
    library, _ = parse_group(items, items.index("{") + 1)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            attributes = group["attributes"]
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            indices = [numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes]
            templates[group["arguments"][0]] = (variables, indices)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")

    arcs = {}
    directions = {}
    capacitances = {}
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            if any(child["kind"] == "timing" for child in group["groups"]):
                raise Unreadable(f"{path}: bus {group['arguments'][0]} has timing of its own")
            pins += [child for child in group["groups"] if child["kind"] == "pin"]
    for pin in pins:
        name = pin["arguments"][0]
        directions[name] = pin["attributes"].get("direction")
        capacitances[name] = float(pin["attributes"].get("capacitance", 0.0))
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "clock_to_output_min" if "sdf_cond" in timing["attributes"] else "clock_to_output_max"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_name in names.items():
                tables = [group for group in timing["groups"] if group["kind"] == table_name]
                if not tables:
                    continue
                table = tables[0]
                template = table["arguments"][0]
                variables, indices = templates.get(template, ([], []))
                own = [numbers(table["attributes"][key]) for key in ("index_1", "index_2")
                       if key in table["attributes"]]
                values = numbers(table["attributes"].get("values", []))
                arcs[(name, related, check, edge)] = Table(variables, own or indices, values)
    return arcs, directions, capacitances


# Timing dump of the routed block

def read_port_timing(path):
    text = Path(path).read_text()
    header = re.match(r"corner (\S+)", text)
    if not header:
        raise Unreadable(f"{path}: no corner line")
    corner = header.group(1)
    loads = {}
    results = {}
    for chunk in re.split(r"\n@ ", text)[1:]:
        head, _, body = chunk.partition("\n")
        fields = head.split()
        if fields[0] == "load":
            loads[fields[1]] = float(fields[2])
            continue
        if len(fields) != 5:
            raise Unreadable(f"{path}: bad header '{head}'")
        direction, port, edge, delay, slew = fields
        body = body.strip()
        checks = []
        if body:
            try:
                checks = json.loads(body)["checks"]
            except (ValueError, KeyError) as error:
                raise Unreadable(f"{path}: report of {port} {edge} {delay} not read: {error}")
        for check in checks:
            value = reference_value(direction, port, delay, check)
            if value is None:
                continue
            clock, kind, time = value
            key = (port, clock, kind, edge, float(slew))
            if key not in results or time > results[key][0]:
                results[key] = (time, check["type"])
    return corner, loads, results


def reference_value(direction, port, delay, check):
    """(clock, check, ps) that the block's own path gives the port."""
    ps = 1e12
    if check["type"] == "path_delay":
        # An exception bounds the path from the port, not a clock
        return check.get("source_clock"), "exception", check["data_arrival_time"] * ps
    if direction == "input":
        start = check["source_path"][0]
        if start["pin"] != port:
            raise Unreadable(f"path of {port} starts at {start['pin']}")
        data = (check["data_arrival_time"] - start["arrival"]) * ps
        latency = check["target_clock_path"][-1]["arrival"] * ps if check.get("target_clock_path") else 0.0
        margin = check["margin"] * ps
        crpr = check.get("crpr", 0.0) * ps
        if delay == "max":
            return check["target_clock"], "setup", data + margin - latency - crpr
        # the report gives the hold time of the register with its sign turned
        return check["target_clock"], "hold", latency - margin - crpr - data
    kind = "clock_to_output_max" if delay == "max" else "clock_to_output_min"
    return check["source_clock"], kind, check["data_arrival_time"] * ps


def compare_timing(liberty, dump, tolerance):
    arcs, directions, capacitances = read_liberty(liberty)
    corner, loads, reference = read_port_timing(dump)
    rows = []
    seen = set()
    for (port, clock, kind, edge, slew), (time, path_type) in sorted(reference.items()):
        if kind == "exception":
            rows.append((corner, kind, port, clock, edge, slew, None, time, None, "bounded by the mode's constraints"))
            continue
        table = arcs.get((port, clock, kind, edge))
        if table is None:
            rows.append((corner, kind, port, clock, edge, slew, None, time, None, "no arc in the view"))
            continue
        seen.add((port, clock, kind, edge))
        if kind.startswith("clock_to_output"):
            if port not in loads:
                raise Unreadable(f"{dump}: no load for {port}")
            load = loads[port] + capacitances.get(port, 0.0)
            model = table.at(input_net_transition=slew, total_output_net_capacitance=load)
        else:
            model = table.at(related_pin_transition=slew, constrained_pin_transition=slew)
        difference = model - time
        rows.append((corner, kind, port, clock, edge, slew, model, time, difference,
                     "over" if abs(difference) > tolerance else ""))
    for key in sorted(set(arcs) - seen):
        port, clock, kind, edge = key
        rows.append((corner, kind, port, clock, edge, None, None, None, None, "no path in the block"))
    return corner, rows


# LEF against DEF

def read_lef(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = set()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        obstructions = set(re.findall(r"LAYER (\S+)", obs.group(1)))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not (layer and place):
            # Supply pins of the special nets carry no placed shape here
            pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
            continue
        lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        orient = place.group(3)
        if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise Unreadable(f"{path}: pin {name.group(1)} has orientation {orient}")
        corners = [orient_point(orient, x, y) for x, y in ((lx, ly), (ux, uy))]
        xs = sorted(px + x for x, _ in corners)
        ys = sorted(py + y for _, y in corners)
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                               "shapes": [(layer.group(1), (xs[0] / scale, ys[0] / scale,
                                                            xs[1] / scale, ys[1] / scale))]}
    supply = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for net in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
            net_name = net.split()[0]
            for wire in re.finditer(r"(?:NEW|ROUTED) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                    net):
                layer, width = wire.group(1), int(wire.group(2))
                sx, sy = int(wire.group(3)), int(wire.group(4))
                ex = sx if wire.group(5) == "*" else int(wire.group(5))
                ey = sy if wire.group(6) == "*" else int(wire.group(6))
                half = width / 2
                if sx == ex:
                    box = (sx - half, min(sy, ey), sx + half, max(sy, ey))
                else:
                    box = (min(sx, ex), sy - half, max(sx, ex), sy + half)
                supply.setdefault(net_name, []).append((layer, tuple(value / scale for value in box)))
    return (x1 - x0, y1 - y0), pins, supply


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def edge_of(box, size, grain=0.001):
    lx, ly, ux, uy = box
    width, height = size
    if ly <= grain:
        return "south"
    if uy >= height - grain:
        return "north"
    if lx <= grain:
        return "west"
    if ux >= width - grain:
        return "east"
    return "inside"


def edge_order(pins, size):
    order = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            continue
        box = pin["shapes"][0][1]
        edge = edge_of(box, size)
        along = box[0] if edge in ("south", "north") else box[1]
        order.setdefault(edge, []).append((round(along, 4), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in order.items()}


def compare_abstract(lef, def_file, cell, obstruct, supply_layer):
    lef_size, lef_pins, obstructions = read_lef(lef, cell)
    def_size, def_pins, supply = read_def(def_file)
    rows = []

    def row(item, view, block, good):
        rows.append((item, view, block, "" if good else "differs"))

    row("outline (um)", f"{lef_size[0]:g} x {lef_size[1]:g}", f"{def_size[0]:g} x {def_size[1]:g}",
        all(abs(a - b) < 0.0005 for a, b in zip(lef_size, def_size)))
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    row("signal pins", str(len(lef_signals)), str(len(def_signals)), len(lef_signals) == len(def_signals))
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    row("pins only in the DEF", ", ".join(missing[:5]) or "none", "", not missing)
    row("pins only in the LEF", ", ".join(extra[:5]) or "none", "", not extra)

    lef_order = edge_order(lef_signals, lef_size)
    def_order = edge_order(def_signals, def_size)
    for edge in ("south", "north", "west", "east", "inside"):
        view, block = lef_order.get(edge, []), def_order.get(edge, [])
        if not view and not block:
            continue
        row(f"{edge} edge pins, in order", str(len(view)), str(len(block)), view == block)

    moved = [name for name in lef_signals if name in def_signals
             and [(layer, tuple(round(v, 3) for v in box)) for layer, box in lef_signals[name]["shapes"]]
             != [(layer, tuple(round(v, 3) for v in box)) for layer, box in def_signals[name]["shapes"]]]
    row("pins of another shape or layer", ", ".join(sorted(moved)[:5]) or "none", "", not moved)
    for edge in ("south", "north", "west", "east"):
        view = sorted({lef_signals[name]["shapes"][0][0] for name in lef_order.get(edge, [])})
        block = sorted({def_signals[name]["shapes"][0][0] for name in def_order.get(edge, [])})
        if view or block:
            row(f"{edge} edge pin layers", " ".join(view), " ".join(block), view == block)

    for net in ("VDD", "VSS"):
        view = sorted(tuple(round(v, 3) for v in box) for layer, box in lef_pins.get(net, {"shapes": []})["shapes"]
                      if layer == supply_layer)
        block = sorted(tuple(round(v, 3) for v in box) for layer, box in supply.get(net, []) if layer == supply_layer)
        others = [layer for layer, _ in lef_pins.get(net, {"shapes": []})["shapes"] if layer != supply_layer]
        row(f"{net} straps on {supply_layer}", str(len(view)), str(len(block)), view == block and bool(view) and not others)

    row("obstructed layers", " ".join(sorted(obstructions)), " ".join(obstruct), sorted(obstructions) == sorted(obstruct))
    return rows


def compare_spef(view, signoff):
    def body(path):
        lines = Path(path).read_text().splitlines()
        return [line for line in lines if not line.startswith("*DATE")]
    return body(view) == body(signoff)


# Report

def format_rst(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def timing_summary(rows, tolerance):
    summary = {}
    for corner, kind, port, clock, edge, slew, model, time, difference, note in rows:
        if kind == "exception":
            continue
        key = (corner, kind)
        entry = summary.setdefault(key, {"arcs": 0, "worst": 0.0, "where": "", "over": 0, "unpaired": 0})
        if difference is None:
            entry["unpaired"] += 1
            continue
        entry["arcs"] += 1
        if entry["arcs"] == 1 or abs(difference) > abs(entry["worst"]):
            entry["worst"] = difference
            entry["where"] = f"{port} {edge} at {slew:g} ps"
        if abs(difference) > tolerance:
            entry["over"] += 1
    order = {"setup": 0, "hold": 1, "clock_to_output_max": 2, "clock_to_output_min": 3}
    names = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, late",
             "clock_to_output_min": "clock to output, early"}
    corners = list(dict.fromkeys(row[0] for row in rows))
    table = []
    for (corner, kind), entry in sorted(summary.items(),
                                        key=lambda item: (corners.index(item[0][0]), order.get(item[0][1], 9))):
        table.append((corner, names.get(kind, kind), entry["arcs"], f"{entry['worst']:+.1f}", entry["where"],
                      entry["over"], entry["unpaired"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty views, one a corner")
    parser.add_argument("--port-timing", nargs="+", default=[], help="timing dumps of the block, in the same order")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--cell", default="kedah_esh")
    parser.add_argument("--obstruct", nargs="+", default=[f"M{layer}" for layer in range(1, 9)])
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--spef", help="parasitics of the views")
    parser.add_argument("--signoff-spef", help="parasitics of the last sign-off run, compared when given")
    parser.add_argument("--table", help="write the comparison here as RST tables")
    parser.add_argument("--details", help="write every arc here as TSV")
    args = parser.parse_args()

    if len(args.liberty) != len(args.port_timing):
        print("check_views: give one timing dump for each Liberty view", file=sys.stderr)
        return 2
    try:
        timing_rows = []
        for liberty, dump in zip(args.liberty, args.port_timing):
            corner, rows = compare_timing(liberty, dump, args.tolerance)
            if f"_{corner}." not in Path(liberty).name:
                raise Unreadable(f"{dump} is the {corner} corner, {liberty} is not")
            timing_rows += rows
        abstract_rows = compare_abstract(args.lef, args.routed, args.cell, args.obstruct, args.supply_layer)
        spef_note = None
        if args.spef and not args.signoff_spef:
            spef_note = "not compared, since no sign-off run is newer than the layout"
        elif args.spef:
            if not Path(args.spef).exists():
                raise Unreadable(f"no parasitics {args.spef}")
            if not Path(args.signoff_spef).exists():
                spef_note = f"no sign-off parasitics at {args.signoff_spef}, not compared"
            elif compare_spef(args.spef, args.signoff_spef):
                spef_note = "the same as the sign-off run's, line for line but the date"
            else:
                spef_note = "differs from the sign-off run's"
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"check_views: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    if not timing_rows:
        print("check_views: no port timing compared", file=sys.stderr)
        return 2

    summary = timing_summary(timing_rows, args.tolerance)
    timing_table = format_rst(("Corner", "Check", "Points", "Worst (ps)", "At", "Over", "Unpaired"), summary)
    exceptions = sorted({(port, clock) for _, kind, port, clock, *_ in timing_rows if kind == "exception"})
    unpaired = [row for row in timing_rows if row[-1] in ("no arc in the view", "no path in the block")]
    over = [row for row in timing_rows if row[-1] == "over"]
    abstract_table = format_rst(("Item", "Abstract", "Routed block", "Result"), abstract_rows)
    abstract_bad = [row for row in abstract_rows if row[-1]]
    spef_bad = spef_note == "differs from the sign-off run's"

    slews = sorted({row[5] for row in timing_rows if row[5] is not None})
    lines = [f"Liberty arcs against the routed block (view minus block, tolerance {args.tolerance:g} ps)", "",
             timing_table, "",
             "Each point is one port, edge and input transition (" + ", ".join(f"{slew:g}" for slew in slews)
             + " ps at the data and clock ports), at the output loads of the constraints.", ""]
    if exceptions:
        lines.append("Ports whose only path is bounded by an exception of the constraints, not by a clock, "
                     "and so have no arc to compare: " + ", ".join(sorted({port for port, _ in exceptions})) + ".")
        lines.append("")
    for corner, kind, port, clock, edge, slew, model, time, difference, note in over[:20] + unpaired[:20]:
        shown = "" if difference is None else f" view {model:.1f} block {time:.1f} ps"
        lines.append(f"* {corner} {kind} {port} ({clock}, {edge}{'' if slew is None else f', {slew:g} ps'}):{shown} {note}")
    if over or unpaired:
        lines.append("")
    lines += ["Abstract against the final DEF", "", abstract_table, ""]
    if spef_note:
        lines += [f"Parasitics: {spef_note}.", ""]
    report = "\n".join(lines)
    print(report)
    if args.table:
        Path(args.table).write_text(report)
    if args.details:
        with open(args.details, "w") as details:
            details.write("corner\tcheck\tport\tclock\tedge\tslew_ps\tview_ps\tblock_ps\tdifference_ps\tnote\n")
            for row in timing_rows:
                details.write("\t".join("" if cell is None else (f"{cell:.2f}" if isinstance(cell, float) else str(cell))
                                        for cell in row) + "\n")

    failed = len(over) + len(unpaired) + len(abstract_bad) + int(spef_bad)
    if failed:
        print(f"check_views: FAIL, {len(over)} arcs over {args.tolerance:g} ps, {len(unpaired)} unpaired, "
              f"{len(abstract_bad)} abstract items differ{', parasitics differ' if spef_bad else ''}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
