#!/usr/bin/env python3
"""Hold a floorplan and placed DEF of a block to its floorplan and scan targets."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

UPRIGHT = {"N", "FN"}
TURNED = {"E": "R270", "W": "R90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")


class ParseError(Exception):
    pass


def read_settings(paths):
    """Plain settings of the flow's Tcl files, later files over earlier ones.
    A braced value may span lines and is read as a list."""
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^{}]*\}|[^\s\[{]\S*)[ \t]*$", text, re.MULTILINE):
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    needed = ["die_area", "core_area", "core_utilization", "macro_halo", "scan_flop_master", "state_ram_master",
              "heap_ram_masters", "profile_ram_master", "scan_chains_clk", "scan_chains_ring_clk",
              "async_input_ports", "bank_patterns", "heap_level_counts", "state_ram_patterns", "state_ram_orient",
              "profile_ram_patterns", "south_pins", "north_pins", "west_pins", "east_pins", "spare_cells",
              "spare_count_range", "revision_tie_pattern", "revision_bits"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise ParseError(f"{' '.join(paths)}: no setting {', '.join(missing)}")
    return settings


def read_signal_layers(path):
    text = open(path).read()
    match = re.search(r"set_routing_layers\s+.*-signal\s+(M\d)-(M\d)", text)
    if not match:
        raise ParseError(f"{path}: no set_routing_layers -signal")
    return match.group(1), match.group(2)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise ParseError("no MACRO sizes in the LEF files")
    return sizes, classes


def read_lef_inputs(paths):
    """Signal and clock input pins of every LEF macro."""
    inputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = []
            elif macro and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                    inputs[macro].append(pin)
                pin = None
    return inputs


def read_spare_list(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    fields = {"name", "master", "x_um", "y_um", "orientation"}
    if not rows or not fields <= set(rows[0]):
        raise ParseError(f"{path}: no spare cells with {', '.join(sorted(fields))}")
    return rows


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.MULTILINE)
    if not rows:
        raise ParseError(f"{path}: no ROW statements")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count_x) * int(step_x) / scale))
    design["rows"] = boxes
    heights = sorted({round(b[1], 6) for b in boxes})
    if len(heights) < 2:
        raise ParseError(f"{path}: fewer than two rows")
    design["row_height"] = min(upper - lower for lower, upper in zip(heights, heights[1:]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS")
    components = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: cannot read component {' '.join(words[:4])}")
        name, master = plain(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ParseError(f"{path}: no PINS")
    pins = {}
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if not words:
            continue
        if "+ SPECIAL" in entry:
            continue
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        pins[plain(words[1])] = {
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "layer": layer.group(1) if layer else None,
        }
    design["pins"] = pins

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    design["placement_blockages"] = section.group(1).count("- PLACEMENT") if section else 0

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ParseError(f"{path}: no NETS")
    nets = {}
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if not words:
            continue
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    design["nets"] = nets
    return design


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, what):
        (self.passes if condition else self.misses).append(what)


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + design["row_height"])


def check_outline(check, design, settings, sizes, classes):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(abs(width / height - 2.0) <= 0.005 * 2.0,
                 f"die {width:.2f} x {height:.2f} um is 2:1")
    frozen_die = [float(value) for value in settings["die_area"]]
    check.expect(all(abs(a - b) < 0.0005 for a, b in zip(design["die"], frozen_die)),
                 f"die {x0:g} {y0:g} {x1:g} {y1:g} is the frozen outline {' '.join(settings['die_area'])}")

    core = design["core"]
    frozen_core = [float(value) for value in settings["core_area"]]
    check.expect(all(abs(a - b) < 0.0005 for a, b in zip(core, frozen_core)),
                 f"core rows span {' '.join(f'{value:g}' for value in core)}, the frozen core "
                 f"{' '.join(settings['core_area'])}")

    # The outline is frozen, so the utilization is whatever the netlist gives.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise ParseError(f"no LEF size for {component['master']}")
        if classes.get(component["master"], "").startswith("CORE SPACER"):
            continue
        w, h = sizes[component["master"]]
        used += w * h
    target = 100.0 * float(settings["core_utilization"])
    print(f"check_floorplan: utilization at the floorplan {100.0 * used / core_area:.1f}% "
          f"in the frozen outline ({target:.0f}% at RTL freeze)")


def check_macros(check, design, settings, sizes):
    components = design["components"]
    core = design["core"]
    heap_masters = settings["heap_ram_masters"]
    state_master = settings["state_ram_master"]
    profile_master = settings["profile_ram_master"]
    macro_masters = list(heap_masters) + [state_master, profile_master]
    level_counts = settings["heap_level_counts"]
    heap_count = len(settings["bank_patterns"]) * sum(int(count) for count in level_counts[1::2])
    state_count = len(settings["state_ram_patterns"])
    profile_count = len(settings["profile_ram_patterns"])
    macro_count = heap_count + state_count + profile_count
    macros = {name: c for name, c in components.items() if c["master"] in macro_masters}
    check.expect(len(macros) == macro_count, f"{macro_count} macros found ({len(macros)})")
    for name, macro in macros.items():
        check.expect(macro["status"] in ("FIXED", "FIRM"), f"macro {name} is fixed")
        halo = macro["halo"]
        check.expect(halo is not None and min(halo) >= float(settings["macro_halo"]) - 1e-6,
                     f"macro {name} has a halo")
    check.expect(design["placement_blockages"] > 0, "placement keep-outs are present")

    # Heap row
    heap = {name: c for name, c in macros.items() if c["master"] in heap_masters}
    check.expect(len(heap) == heap_count, f"{heap_count} heap macros ({len(heap)})")
    spans = []
    for name, macro in heap.items():
        w, h = sizes[macro["master"]]
        check.expect(macro["orient"] in UPRIGHT, f"heap macro {name} stands upright ({macro['orient']})")
        check.expect(abs(macro["y"] + h - core[3]) <= 1.0, f"heap macro {name} is in the north row")
        spans.append((macro["x"], macro["x"] + w, name, macro["orient"]))
    spans.sort()
    # A row with an odd count has one macro alone at its deep end, with its
    # back to the core edge.
    edge_room = float(settings["macro_halo"]) + 0.5
    for index, (left, right, name, orient) in enumerate(spans):
        # N has its pins on the west edge, FN on the east edge
        back = index + 1 if orient == "N" else index - 1
        front = index - 1 if orient == "N" else index + 1
        if 0 <= back < len(spans):
            gap = spans[back][0] - right if orient == "N" else left - spans[back][1]
            check.expect(gap <= 0.5, f"heap macro {name} stands back to back with its neighbour")
        else:
            gap = core[2] - right if orient == "N" else left - core[0]
            check.expect(gap <= edge_room, f"heap macro {name} has a neighbour or the core edge behind it")
        if 0 <= front < len(spans):
            gap = left - spans[front][1] if orient == "N" else spans[front][0] - right
            check.expect(gap >= 2.0, f"pin edge of heap macro {name} faces a channel")

    # Tunnel-state macros
    state = sorted((c["y"], name, c) for name, c in macros.items() if c["master"] == state_master)
    check.expect(len(state) == state_count, f"{state_count} {state_master} ({len(state)})")
    for _, name, macro in state:
        check.expect(macro["orient"] in TURNED, f"{name} is turned a quarter ({macro['orient']})")
    if sorted(settings["state_ram_orient"]) == ["R270", "R90"] and len(state) == 2:
        lower, upper = state[0][2], state[1][2]
        check.expect(lower["orient"] == "E", f"lower {state_master} is R270, pins north ({lower['orient']})")
        check.expect(upper["orient"] == "W", f"upper {state_master} is R90, pins south ({upper['orient']})")
        lower_top = lower["y"] + sizes[state_master][0]
        check.expect(lower_top < upper["y"], f"a root strip lies between the two {state_master}")
    profiles = [c for c in macros.values() if c["master"] == profile_master]
    check.expect(len(profiles) == profile_count, f"{profile_count} {profile_master} ({len(profiles)})")


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    edges = {"south": [], "north": [], "west": [], "east": []}
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            check.misses.append(f"pin {name} is placed")
            continue
        distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
        edge = min(distances, key=distances.get)
        edges[edge].append((pin["x"] if edge in ("south", "north") else pin["y"], name))

    def group(name, patterns):
        # First pattern of the edge's list that the port matches
        for number, pattern in enumerate(patterns):
            if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern):
                return number
        return None

    def index(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else -1

    for edge in ("north", "west", "east"):
        allowed = settings[f"{edge}_pins"]
        strays = [name for _, name in edges[edge] if group(name, allowed) is None]
        check.expect(not strays, f"{edge} edge holds only its own ports {strays[:4]}")
        for number, pattern in enumerate(allowed):
            found = [name for _, name in edges[edge] if group(name, allowed) == number]
            check.expect(bool(found), f"{pattern} is on the {edge} edge")

    south_order = settings["south_pins"]
    south = [name for _, name in sorted(edges["south"])]
    keys = []
    for name in south:
        number = group(name, south_order)
        if number is None:
            check.misses.append(f"south edge holds only the wide interfaces ({name})")
            continue
        keys.append((number, index(name)))
    interfaces = ", ".join(dict.fromkeys(re.sub(r"_.*", "", pattern) for pattern in south_order))
    check.expect(keys == sorted(keys) and len(set(keys)) == len(keys),
                 f"south pins run west to east as {interfaces}, bits ascending")
    check.expect({key[0] for key in keys} == set(range(len(south_order))), "every wide interface is on the south edge")
    if edges["south"]:
        positions = [position for position, _ in edges["south"]]
        middle = (min(positions) + max(positions)) / 2.0
        centre = (x0 + x1) / 2.0
        check.expect(abs(middle - centre) <= 0.1 * (x1 - x0), "south pins form a central group")


def check_layers(check, signal_layers):
    low, high = signal_layers
    check.expect(high == "M7", f"signals end at M7 ({high})")
    check.expect(LAYER_ORDER.index(low) <= LAYER_ORDER.index(high), f"signal layers {low}-{high} are in order")


def check_scan(check, design, settings):
    components = design["components"]
    # Timing repair may resize a scan flop or move it to another threshold
    # voltage, so every cell of the scan flop's family counts.
    scan_master = settings["scan_flop_master"]
    scan_family = scan_master.split("x")[0]
    flops = {name for name, c in components.items() if c["master"].startswith(scan_family)}
    check.expect(len(flops) > 0, f"scan flops {scan_master} are present")
    pin_net = {}
    net_of_port = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port[pin] = net
            else:
                pin_net[(inst, pin)] = net

    def is_buffer(inst):
        # Repair puts buffers and inverter pairs on scan links
        return inst in components and components[inst]["master"].startswith(("BUF", "INV", "CKINV", "HB"))

    def ports_ahead(net, depth=0):
        # Ports that this net reaches through buffers
        found = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        if depth < 32:
            for inst, pin in design["nets"].get(net, []):
                if is_buffer(inst) and pin == "A":
                    found += ports_ahead(pin_net.get((inst, "Y")), depth + 1)
        return found

    def port_source(net):
        # Port that drives this net through buffers
        for _ in range(32):
            connections = design["nets"].get(net, [])
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [inst for inst, pin in connections if pin == "Y" and is_buffer(inst)]
            if not drivers:
                return None
            net = pin_net.get((drivers[0], "A"))
        return None

    reader_memo = {}

    def si_readers(net):
        # Scan inputs on this net, through repair buffers and inverter pairs
        if net not in reader_memo:
            reader_memo[net] = []
            found = [inst for inst, pin in design["nets"].get(net, []) if pin == "SI" and inst in flops]
            for inst, pin in design["nets"].get(net, []):
                if is_buffer(inst) and pin == "A":
                    found += si_readers(pin_net.get((inst, "Y")))
            reader_memo[net] = found
        return reader_memo[net]

    asynchronous = set(settings["async_input_ports"])
    total = int(settings["scan_chains_clk"]) + int(settings["scan_chains_ring_clk"])
    seen = set()
    lengths = []
    for chain in range(total):
        start = net_of_port.get(f"scan_in[{chain}]")
        if start is None:
            check.misses.append(f"scan_in[{chain}] drives a chain")
            continue
        net = start
        length = 0
        last = None
        while True:
            readers = si_readers(net)
            if len(readers) != 1 or readers[0] in seen:
                break
            last = readers[0]
            seen.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
            if net is None:
                break
        ends = ports_ahead(net) if net else []
        check.expect(ends == [f"scan_out[{chain}]"], f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]")
        if last is not None:
            source = port_source(pin_net.get((last, "D"), ""))
            check.expect(source not in asynchronous, f"chain {chain} does not end on a synchronizer's first stage")
        lengths.append(length)
    check.expect(len(seen) == len(flops), f"every scan flop is in a chain ({len(seen)} of {len(flops)})")
    clock_chains = sorted(lengths)[-int(settings["scan_chains_clk"]):]
    if clock_chains:
        spread = max(clock_chains) - min(clock_chains)
        check.expect(spread <= max(4, 0.01 * max(clock_chains)),
                     f"the {len(clock_chains)} core-clock chains are balanced ({min(clock_chains)} to {max(clock_chains)})")


def check_scan_enable(check, design):
    components = design["components"]
    pin_net = {}
    start = None
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and pin == "scan_en":
                start = net
            elif inst in components:
                pin_net[(inst, pin)] = net
    if start is None:
        check.misses.append("port scan_en drives a net")
        return

    def repeater(inst):
        return components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV"))

    # Fan-out of the port, level by level through buffers and inverters
    level = [start]
    seen = {start}
    loads_per_level = []
    widest = 0
    inverters = []
    flops = gates = 0
    while level:
        following = []
        loads = 0
        for net in level:
            # A routed DEF also gives wire points in brackets, which name no cell.
            net_loads = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                         if inst in components and not (pin == "Y" and repeater(inst))]
            loads += len(net_loads)
            widest = max(widest, len(net_loads))
            for inst, pin in net_loads:
                master = components[inst]["master"]
                if repeater(inst) and pin == "A":
                    if master.startswith(("INV", "CKINV")):
                        inverters.append(inst)
                    output = pin_net.get((inst, "Y"))
                    if output is not None and output not in seen:
                        seen.add(output)
                        following.append(output)
                elif pin == "SE" and master.startswith("ICG"):
                    gates += 1
                elif pin == "SE":
                    flops += 1
        loads_per_level.append(loads)
        level = following
    print(f"check_floorplan: scan_en loads per level {' '.join(str(count) for count in loads_per_level)}, "
          f"at most {widest} on a net, {flops} flops and {gates} clock gates, {len(inverters)} inverters")
    check.expect(not inverters, f"no inverter between scan_en and the scan enable pins "
                                f"({len(inverters)} found, {sorted(inverters)[:2]})")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_spares(check, design, settings, sizes, classes, inputs, listed):
    components = design["components"]
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    cell_list = settings["spare_cells"]
    wanted = {}
    for function, master, count in zip(cell_list[0::3], cell_list[1::3], cell_list[2::3]):
        for number in range(1, int(count) + 1):
            wanted[f"{function}_{number}"] = master

    # Clusters by lattice site
    clusters = defaultdict(dict)
    for name, spare in spares.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1, 2)][f"{match.group(3)}_{match.group(4)}"] = name
        else:
            check.misses.append(f"spare {name} is named spare_COLUMN_ROW_FUNCTION_N")
    low, high = (int(value) for value in settings["spare_count_range"])
    check.expect(low <= len(clusters) <= high, f"{len(clusters)} spare clusters, {low} to {high} for this block")
    for (column, row), cells in sorted(clusters.items()):
        found = {cell: components[name]["master"] for cell, name in cells.items()}
        check.expect(found == wanted, f"spare cluster {column}_{row} holds the {len(wanted)} cells of a cluster")

    # Places
    loose = sorted(name for name, spare in spares.items() if spare["status"] != "FIXED")
    check.expect(not loose, f"every spare cell is fixed ({len(loose)} not, {loose[:2]})")
    keepouts = []
    taps = defaultdict(list)
    for component in components.values():
        if component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if component["halo"] is not None:
            left, bottom, right, top = component["halo"]
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        elif classes.get(component["master"]) == "CORE WELLTAP":
            taps[round(component["y"], 3)].append(box)
    covered = []
    for name, spare in sorted(spares.items()):
        if spare["x"] is None:
            continue
        width, height = sizes[spare["master"]]
        box = (spare["x"], spare["y"], spare["x"] + width, spare["y"] + height)
        if any(overlaps(box, keepout) for keepout in keepouts + taps[round(spare["y"], 3)]):
            covered.append(name)
    check.expect(not covered, f"no spare cell stands over a macro, its halo or a tap cell ({len(covered)} do, {covered[:2]})")

    # Against the spares stage's list
    moved = []
    for row in listed:
        spare = spares.get(row["name"])
        if spare is None or spare["master"] != row["master"] or spare["orient"] != row["orientation"] \
                or abs(spare["x"] - float(row["x_um"])) > 5e-4 or abs(spare["y"] - float(row["y_um"])) > 5e-4:
            moved.append(row["name"])
    check.expect(not moved, f"every spare cell of the spares stage's list is there as listed "
                            f"({len(moved)} of {len(listed)} missing, moved or resized, {moved[:2]})")
    unlisted = sorted(set(spares) - {row["name"] for row in listed})
    check.expect(not unlisted, f"every spare cell is in the spares stage's list ({len(unlisted)} not, {unlisted[:2]})")

    # Ties: every gate input and the flop's D on the cluster's tie-low net,
    # every other gate pin and the tie-high output open
    pins = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in spares:
                pins[inst][pin] = net
    badly_tied = []
    for (column, row), cells in sorted(clusters.items()):
        tie_low = cells.get("tielo_1")
        tie_nets = set(pins[tie_low].values()) if tie_low else set()
        if len(tie_nets) != 1:
            badly_tied.append(f"{column}_{row}")
            continue
        for cell, name in cells.items():
            connected = pins[name]
            if cell.startswith("flop_"):
                good = connected.get("D") in tie_nets
            elif cell.startswith("tiehi_"):
                good = not connected
            elif cell.startswith("tielo_"):
                good = True
            else:
                good = set(connected) == set(inputs.get(components[name]["master"], [])) \
                    and set(connected.values()) <= tie_nets
            if not good:
                badly_tied.append(name)
    check.expect(not badly_tied, f"every spare input is on its cluster's tie-low net and every gate output open "
                                 f"({len(badly_tied)} not, {badly_tied[:2]})")


def check_revision_ties(check, design, settings, sizes):
    pattern = " ".join(settings["revision_tie_pattern"])
    bits = defaultdict(list)
    for name, component in design["components"].items():
        if fnmatch.fnmatchcase(name, pattern):
            bits[name.rsplit(".", 1)[0]].append(component)
    count = int(settings["revision_bits"])
    check.expect(len(bits) == count, f"{len(bits)} revision bits have tie cells matching {pattern} ({count})")
    for bit, cells in sorted(bits.items()):
        beside = len(cells) == 2 and all(cell["status"] == "FIXED" for cell in cells)
        if beside:
            left, right = sorted(cells, key=lambda cell: cell["x"])
            beside = abs(left["y"] - right["y"]) < 5e-4 and left["orient"] == right["orient"] \
                and abs(left["x"] + sizes[left["master"]][0] - right["x"]) < 5e-4
        check.expect(beside, f"both tie cells of {bit} are fixed side by side on one row")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="shared settings, then the block's")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement and repair, or of a later stage")
    parser.add_argument("--spares", required=True, help="list of spare cells that the spares stage wrote")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        signal_layers = read_signal_layers(args.layers)
        sizes, classes = read_lef_sizes(args.lef)
        inputs = read_lef_inputs(args.lef)
        listed = read_spare_list(args.spares)
        floorplan = read_def(args.floorplan)
        placed = floorplan if args.placed == args.floorplan else read_def(args.placed)
        for design in (floorplan, placed):
            design["core"] = core_box(design)
        check = Checker()
        check_outline(check, floorplan, settings, sizes, classes)
        check_macros(check, placed, settings, sizes)
        check_pins(check, placed, settings)
        check_layers(check, signal_layers)
        check_scan(check, placed, settings)
        check_scan_enable(check, placed)
        check_spares(check, placed, settings, sizes, classes, inputs, listed)
        check_revision_ties(check, placed, settings, sizes)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2

    for line in check.misses:
        print(f"MISS {line}")
    print(f"check_floorplan: {len(check.passes)} held, {len(check.misses)} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
