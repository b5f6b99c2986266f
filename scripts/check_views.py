#!/usr/bin/env python3
"""Check the hand-off views of the block against the routed block itself.

Each Liberty view's port arcs are evaluated at the input transitions and
output loads of a timing dump of the routed block in the same mode and at the
same corner, and the abstract's outline and pins are compared with the final
DEF. The hand-off constraints are read in a timer session of their own, with
the views' netlist and parasitics and the cell libraries only, where every
warning or error about them counts. Every difference over the tolerance and
every constraint that is not read cleanly fails the check (exit 1); an input
that cannot be read, or a timer session that does not finish, fails it too
(exit 2).
"""

import argparse
import bisect
import json
import re
import shutil
import subprocess
import sys
import tempfile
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
    mode = re.search(r"^mode (\S+)$", text, re.M)
    mode = mode.group(1) if mode else "func"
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
            earlier = kind == "clock_to_output_min"
            if key not in results or (time < results[key][0] if earlier else time > results[key][0]):
                results[key] = (time, check["type"])
    return corner, mode, loads, results


def reference_value(direction, port, delay, check):
    """(clock, check, ps) that the block's own path gives the port."""
    ps = 1e12
    if check["type"] == "path_delay":
        # An exception bounds the path from the port, not a clock
        return check.get("source_clock"), "exception", check["data_arrival_time"] * ps
    # The Liberty arcs have no common path with the chip's clock. A path that
    # carries the credit was ranked by it, and so need not be the port's
    # earliest or latest arrival or its largest margin.
    if check.get("crpr", 0.0):
        raise Unreadable(f"the {delay} path of {port} carries {check['crpr'] * ps:.2f} ps of common-path credit; "
                         "the block must be timed without it")
    if direction == "input":
        start = check["source_path"][0]
        if start["pin"] != port:
            raise Unreadable(f"path of {port} starts at {start['pin']}")
        data = (check["data_arrival_time"] - start["arrival"]) * ps
        latency = check["target_clock_path"][-1]["arrival"] * ps if check.get("target_clock_path") else 0.0
        margin = check["margin"] * ps
        if delay == "max":
            return check["target_clock"], "setup", data + margin - latency
        # the report gives the hold time of the register with its sign turned
        return check["target_clock"], "hold", latency - margin - data
    kind = "clock_to_output_max" if delay == "max" else "clock_to_output_min"
    return check["source_clock"], kind, check["data_arrival_time"] * ps


def compare_timing(liberty, dump, tolerance):
    arcs, directions, capacitances = read_liberty(liberty)
    corner, mode, loads, reference = read_port_timing(dump)
    view = f"{mode} {corner}"
    rows = []
    seen = set()
    for (port, clock, kind, edge, slew), (time, path_type) in sorted(reference.items()):
        if kind == "exception":
            rows.append((view, kind, port, clock, edge, slew, None, time, None, "bounded by the mode's constraints"))
            continue
        table = arcs.get((port, clock, kind, edge))
        if table is None:
            rows.append((view, kind, port, clock, edge, slew, None, time, None, "no arc in the view"))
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
        rows.append((view, kind, port, clock, edge, slew, model, time, difference,
                     "over" if abs(difference) > tolerance else ""))
    for key in sorted(set(arcs) - seen):
        port, clock, kind, edge = key
        rows.append((view, kind, port, clock, edge, None, None, None, None, "no path in the block"))
    return corner, mode, rows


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


# Hand-off constraints in a clean timer session

# What only the sign-off installation's port budget helper provides
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")

# The session reads the cell libraries, the netlist and the parasitics, then
# one constraints file, and writes what the timer said while reading it and
# while timing the block with it. A session reads one file only, since the
# timer can't take back an input delay with a reference pin.
SDC_SESSION = """
foreach lib $liberty {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
if {$spef ne ""} {
  read_spef $spef
}
set ::sdc_file $sdc
set error [with_output_to_variable said {read_sdc $::sdc_file}]
set out [open $result/read.txt w]
puts -nonewline $out $said
close $out
set out [open $result/error.txt w]
puts -nonewline $out $error
close $out
set error [with_output_to_variable said {
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}]
set out [open $result/timing.txt w]
puts -nonewline $out "$said\n$error"
close $out
set out [open $result/helper.txt w]
puts $out [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
  [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]
close $out
"""


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        raise Unreadable(f"{text!r} cannot be passed to the timer")
    return "{" + text + "}"


def start_sdc_session(sdc, args, work):
    result = work / Path(sdc).stem
    if result.exists():
        shutil.rmtree(result)
    result.mkdir(parents=True)
    script = result / "session.tcl"
    settings = [
        f"set liberty [list {' '.join(tcl_word(str(Path(lib).resolve())) for lib in args.sdc_liberty)}]",
        f"set netlist {tcl_word(str(Path(args.sdc_netlist).resolve()))}",
        f"set top {tcl_word(args.cell)}",
        f"set spef {tcl_word(str(Path(args.sdc_spef).resolve()) if args.sdc_spef else '')}",
        f"set sdc {tcl_word(str(Path(sdc).resolve()))}",
        f"set result {tcl_word(str(result.resolve()))}",
    ]
    script.write_text("\n".join(settings) + "\n" + SDC_SESSION)
    log = open(result / "session.log", "w")
    process = subprocess.Popen([args.timer, "-no_init", "-no_splash", "-exit", str(script)],
                               stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    return process, log, result


def judge_sdc(sdc, process, log, result, timeout):
    """(rows, faults) of one constraints file after its session."""
    name = Path(sdc).name
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Unreadable(f"the timer session of {name} did not end within {timeout} s")
    finally:
        log.close()
    text = Path(sdc).read_text()
    commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if any(word in line for word in HELPER_WORDS):
            faults.append(f"line {number} names the sign-off helper: {line.strip()}")
        elif re.match(r"\s*source\b", line):
            faults.append(f"line {number} sources another file: {line.strip()}")
    needed = ["read.txt", "error.txt", "timing.txt", "helper.txt"]
    if status != 0 or not all((result / part).exists() for part in needed):
        tail = (result / "session.log").read_text().splitlines()[-5:]
        raise Unreadable(f"the timer session of {name} ended with {status} before reading it: " + " | ".join(tail))
    said = (result / "read.txt").read_text().splitlines()
    faults += [f"read: {line.strip()}" for line in said if re.search(r"warning|error", line, re.I)]
    error = (result / "error.txt").read_text().strip()
    if error:
        faults.append(f"read stopped: {error}")
    timing = (result / "timing.txt").read_text()
    faults += [f"timing: {line.strip()}" for line in timing.splitlines() if re.search(r"warning|error", line, re.I)]
    helper = (result / "helper.txt").read_text().split()
    if helper:
        faults.append(f"the session holds the helper's {', '.join(helper)} after reading it")
    slacks = dict(re.findall(r"worst slack (max|min) (\S+)", timing))
    if len(slacks) != 2 and not faults:
        raise Unreadable(f"no worst slack of {name} in {result / 'timing.txt'}")
    setup, hold = slacks.get("max", ""), slacks.get("min", "")
    row = (name, len(commands), len(faults), setup, hold, "fails" if faults else "")
    return row, [f"{name}: {fault}" for fault in faults]


def check_sdc(args):
    if not (args.sdc_netlist and args.sdc_liberty):
        raise Unreadable("--sdc needs --sdc-netlist and --sdc-liberty")
    if shutil.which(args.timer) is None:
        raise Unreadable(f"no timer {args.timer}")
    for path in [*args.sdc, args.sdc_netlist, *args.sdc_liberty] + ([args.sdc_spef] if args.sdc_spef else []):
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
    work = Path(args.sdc_work) if args.sdc_work else Path(tempfile.mkdtemp(prefix="check_views_"))
    sessions = [(sdc, *start_sdc_session(sdc, args, work)) for sdc in args.sdc]
    rows = []
    faults = []
    try:
        for sdc, process, log, result in sessions:
            row, found = judge_sdc(sdc, process, log, result, args.timeout)
            rows.append(row)
            faults += found
    finally:
        for _, process, log, _ in sessions:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    return rows, faults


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
    for view, kind, port, clock, edge, slew, model, time, difference, note in rows:
        if kind == "exception":
            continue
        key = (view, kind)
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
    views = list(dict.fromkeys(row[0] for row in rows))
    table = []
    for (view, kind), entry in sorted(summary.items(),
                                      key=lambda item: (views.index(item[0][0]), order.get(item[0][1], 9))):
        table.append((view, names.get(kind, kind), entry["arcs"], f"{entry['worst']:+.1f}", entry["where"],
                      entry["over"], entry["unpaired"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty views, one a mode and corner")
    parser.add_argument("--port-timing", nargs="+", default=[], help="timing dumps of the block, in the same order")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="routed")
    parser.add_argument("--cell", default="kedah_esh")
    parser.add_argument("--obstruct", nargs="+", default=[f"M{layer}" for layer in range(1, 9)])
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--spef", help="parasitics of the views")
    parser.add_argument("--signoff-spef", help="parasitics of the last sign-off run, compared when given")
    parser.add_argument("--sdc", nargs="+", default=[], help="hand-off constraints, one a mode")
    parser.add_argument("--sdc-netlist", help="netlist of the views, for reading the constraints")
    parser.add_argument("--sdc-liberty", nargs="+", default=[], help="cell libraries of one corner")
    parser.add_argument("--sdc-spef", help="parasitics read before the constraints")
    parser.add_argument("--sdc-work", help="folder of the timer sessions (a temporary one if not given)")
    parser.add_argument("--timer", default="sta", help="timer command, started with -no_init")
    parser.add_argument("--timeout", type=int, default=900, help="s, for each timer session")
    parser.add_argument("--table", help="write the comparison here as RST tables")
    parser.add_argument("--details", help="write every arc here as TSV")
    args = parser.parse_args()

    if len(args.liberty) != len(args.port_timing):
        print("check_views: give one timing dump for each Liberty view", file=sys.stderr)
        return 2
    if bool(args.lef) != bool(args.routed):
        print("check_views: give the abstract and the final DEF together", file=sys.stderr)
        return 2
    if not (args.liberty or args.lef or args.sdc):
        print("check_views: nothing to check", file=sys.stderr)
        return 2
    try:
        timing_rows = []
        pairs = []
        for liberty, dump in zip(args.liberty, args.port_timing):
            corner, mode, rows = compare_timing(liberty, dump, args.tolerance)
            pairs.append((Path(liberty).name, mode, corner))
            timing_rows += rows
        modes = {mode for _, mode, _ in pairs}
        for name, mode, corner in pairs:
            tag = f"_{corner}." if mode == "func" else f"_{mode}_{corner}."
            others = [other for other in modes if other != mode and other != "func" and f"_{other}_" in name]
            if tag not in name or others:
                raise Unreadable(f"the dump paired with {name} is of the {mode} mode at the {corner} corner")
        if len(set(pairs)) != len(pairs) or len({(mode, corner) for _, mode, corner in pairs}) != len(pairs):
            raise Unreadable("two views of the same mode and corner")
        abstract_rows = compare_abstract(args.lef, args.routed, args.cell, args.obstruct, args.supply_layer) \
            if args.lef else []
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
        sdc_rows, sdc_faults = check_sdc(args) if args.sdc else ([], [])
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"check_views: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    if args.liberty and not timing_rows:
        print("check_views: no port timing compared", file=sys.stderr)
        return 2

    lines = []
    over = [row for row in timing_rows if row[-1] == "over"]
    unpaired = [row for row in timing_rows if row[-1] in ("no arc in the view", "no path in the block")]
    if timing_rows:
        summary = timing_summary(timing_rows, args.tolerance)
        timing_table = format_rst(("View", "Check", "Points", "Worst (ps)", "At", "Over", "Unpaired"), summary)
        exceptions = sorted({(port, clock) for _, kind, port, clock, *_ in timing_rows if kind == "exception"})
        slews = sorted({row[5] for row in timing_rows if row[5] is not None})
        lines += [f"Liberty arcs against the routed block (view minus block, tolerance {args.tolerance:g} ps)", "",
                  timing_table, "",
                  "Each point is one port, edge and input transition (" + ", ".join(f"{slew:g}" for slew in slews)
                  + " ps at the data and clock ports), at the output loads of the mode's constraints.", ""]
        if exceptions:
            lines.append("Ports whose only path is bounded by an exception of the constraints, not by a clock, "
                         "and so have no arc to compare: " + ", ".join(sorted({port for port, _ in exceptions})) + ".")
            lines.append("")
        for view, kind, port, clock, edge, slew, model, time, difference, note in over[:20] + unpaired[:20]:
            shown = "" if difference is None else f" view {model:.1f} block {time:.1f} ps"
            lines.append(f"* {view} {kind} {port} ({clock}, {edge}{'' if slew is None else f', {slew:g} ps'}):"
                         f"{shown} {note}")
        if over or unpaired:
            lines.append("")
    abstract_bad = [row for row in abstract_rows if row[-1]]
    if abstract_rows:
        lines += ["Abstract against the final DEF", "",
                  format_rst(("Item", "Abstract", "Routed block", "Result"), abstract_rows), ""]
    if spef_note:
        lines += [f"Parasitics: {spef_note}.", ""]
    if sdc_rows:
        lines += [f"Hand-off constraints read alone in {args.timer}, with {Path(args.sdc_netlist).name}"
                  + (f", {Path(args.sdc_spef).name}" if args.sdc_spef else "")
                  + f" and {len(args.sdc_liberty)} cell libraries", "",
                  format_rst(("File", "Commands", "Faults", "Setup slack (ps)", "Hold slack (ps)", "Result"),
                             sdc_rows), ""]
        lines += [f"* {fault}" for fault in sdc_faults[:20]]
        if sdc_faults:
            lines.append("")
    spef_bad = spef_note == "differs from the sign-off run's"
    report = "\n".join(lines)
    print(report)
    if args.table:
        Path(args.table).write_text(report)
    if args.details:
        with open(args.details, "w") as details:
            details.write("view\tcheck\tport\tclock\tedge\tslew_ps\tview_ps\tblock_ps\tdifference_ps\tnote\n")
            for row in timing_rows:
                details.write("\t".join("" if cell is None else (f"{cell:.2f}" if isinstance(cell, float) else str(cell))
                                        for cell in row) + "\n")

    failed = len(over) + len(unpaired) + len(abstract_bad) + int(spef_bad) + len(sdc_faults)
    if failed:
        print(f"check_views: FAIL, {len(over)} arcs over {args.tolerance:g} ps, {len(unpaired)} unpaired, "
              f"{len(abstract_bad)} abstract items differ{', parasitics differ' if spef_bad else ''}, "
              f"{len(sdc_faults)} faults in the hand-off constraints")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
