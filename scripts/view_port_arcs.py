#!/usr/bin/env python3
"""Print the worst port arcs of a block's functional Liberty views for each
interface, beside the bounds that the port budgets leave them."""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_views import Unreadable, format_rst, read_liberty, tokens

INTERFACES = (("backlog", "bl"), ("feedback", "fb"), ("grants", "gnt_"), ("configuration ring", "ring_"))
SLEWS = (0.0, 30.0)
KINDS = {"setup": "setup", "hold": "hold", "clock_to_output_max": "late", "clock_to_output_min": "early"}


def fail(message):
    sys.exit(f"view_port_arcs: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_view(path, load_rules):
    """Every port arc of the view at each input transition, as
    (port, kind) -> [(value, clock)], kind setup, hold, late or early."""
    items = tokens(read_text(path))
    if items[:1] != ["library"] or "{" not in items:
        raise Unreadable("no library group")
    if items.count("{") != items.count("}") or items.count("(") != items.count(")"):
        raise Unreadable("groups or parentheses not closed, the file may be cut short")
    tables, _, capacitances = read_liberty(path)

    arcs = {}
    for (port, clock, check, edge), table in tables.items():
        kind = KINDS[check]
        size = 1
        for index in table.indices:
            size *= len(index)
        if len(table.indices) != len(table.variables) or not table.values or len(table.values) != size:
            raise Unreadable(f"{port} {check} {edge}: {len(table.values)} values for indices of "
                             f"{[len(index) for index in table.indices]}")

        # The load axis counts the port's own capacitance, as the view check does
        load = None
        if kind in ("late", "early"):
            loads = [value for matcher, value in load_rules if matcher.fullmatch(port)]
            if not loads:
                raise Unreadable(f"no set_load for output {port} in the constraints")
            load = loads[-1] + capacitances[port]
        for slew in SLEWS:
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew, "total_output_net_capacitance": load}
            arcs.setdefault((port, kind), []).append((table.at(**point), clock))
    return arcs


def port_matcher(patterns):
    parts = ["".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
             for pattern in patterns.split()]
    return re.compile("|".join(parts))


def read_constraints(path):
    text = read_text(path)
    periods = {name: float(period) for period, name in
               re.findall(r"^create_clock\s+-name\s+\S+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]", text, re.M)}
    loads = []
    for value, patterns in re.findall(r"^set_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M):
        loads.append((port_matcher(patterns), float(value)))
    budgets = []
    for command, value, patterns in re.findall(
            r"^set_(input|output)_delay\s.*-max\s+([\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M):
        budgets.append((command, port_matcher(patterns), float(value)))
    if not periods or not loads or not budgets:
        fail(f"{path}: no create_clock, set_load or set_input_delay -max with get_ports")
    return periods, loads, budgets


def read_latency(path):
    try:
        with open(path) as handle:
            return {row["clock"]: float(row["mean_ps"]) for row in csv.DictReader(handle, delimiter="\t")
                    if row["sinks"] == "registers"}
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: not a clock latency table ({error})")


def budget_of(budgets, direction, ports, name):
    values = {value for command, matcher, value in budgets if command == direction
              for port in ports if matcher.fullmatch(port)}
    if len(values) != 1:
        fail(f"{name}: {len(values)} {direction} budgets in the constraints, expected one")
    return values.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="functional view at the slow corner")
    parser.add_argument("fast", help="functional view at the fast corner")
    parser.add_argument("--sdc", required=True, help="hand-off constraints of the functional mode")
    parser.add_argument("--latency", required=True, help="clock latency table of the slow corner")
    args = parser.parse_args()

    periods, load_rules, budgets = read_constraints(args.sdc)
    latency = read_latency(args.latency)
    views = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        try:
            views[corner] = read_view(path, load_rules)
        except Unreadable as error:
            fail(f"{path}: {error}")
        except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
            fail(f"{path}: cannot parse the Liberty ({error!r})")

    rows = []
    for name, prefix in INTERFACES:
        figures = {}
        for corner, check, pick in (("slow", "setup", max), ("fast", "hold", max),
                                    ("slow", "late", max), ("fast", "early", min)):
            values = [entry for (port, kind), entries in views[corner].items()
                      if port.startswith(prefix) and kind == check for entry in entries]
            if not values:
                fail(f"no {check} arc of the {name} ports ({prefix}*) in the {corner} view")
            figures[check] = pick(values)
        clocks = sorted({clock for _, clock in figures.values()})
        clock = clocks[0] if len(clocks) == 1 else None
        if clock not in periods or clock not in latency:
            fail(f"{name}: arcs on clocks {', '.join(clocks)}, expected one clock of the constraints "
                 "and of the latency table")
        ports = {port for port, _ in views["slow"] if port.startswith(prefix)}
        period, mean = periods[clock], latency[clock]
        setup_bound = period - budget_of(budgets, "input", ports, name) - mean
        late_bound = mean + period - budget_of(budgets, "output", ports, name)
        rows.append((name, f"{figures['setup'][0]:,.1f}", f"{setup_bound:,.1f}", f"{figures['hold'][0]:,.1f}",
                     f"{figures['late'][0]:,.1f}", f"{late_bound:,.1f}", f"{figures['early'][0]:,.1f}"))

    print(format_rst(("Interface", "Setup, slow", "Bound", "Hold, fast", "Clock to output late, slow", "Bound",
                      "Clock to output early, fast"), rows))


if __name__ == "__main__":
    main()
