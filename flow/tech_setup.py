#!/usr/bin/env python3
"""Technology setup for kedah_esh, generated from the installed ASAP7 kit at build time."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT = PDK_ROOT / "asap7"
RC_TABLE = Path(__file__).resolve().parent / "layer_rc.tsv"

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_2048x39", "fakeram7_64x28"]

# Bars added to the platform's own
EXTRA_DONT_USE = [
    # DFFHQx4 has no scan twin, so every register must map to DFFHQN, whose twin is SDFH
    "DFFHQx4_ASAP7_75t_*",
    # every register is rising edge
    "DFFLQ*_ASAP7_75t_*",
    # no asynchronous set or reset, since the scan flops have none
    "DFFASRHQN*_ASAP7_75t_*",
    # the design has no latches
    "DHLx*_ASAP7_75t_*",
    "DLLx*_ASAP7_75t_*",
]

CTS_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"]
CTS_ROOT_BUFFER = "BUFx12_ASAP7_75t_L"
CTS_INVERTERS = ["CKINVDCx5p33_ASAP7_75t_L", "CKINVDCx8_ASAP7_75t_L", "CKINVDCx10_ASAP7_75t_L"]
# The HB delay cells fall under the platform's *xp* bar: free them in hold repair only
HOLD_CELLS = ["BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
              "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
TIE_HIGH = ("TIEHIx1_ASAP7_75t_R", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_R", "L")
FILL_BASES = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
TAP_CELL = "TAPCELL_ASAP7_75t_R"

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
WIRE_RC_SIGNAL = ["M2", "M3", "M4", "M5"]
WIRE_RC_CLOCK = ["M5"]
SLVT_CAP_PCT = 35


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.exists():
        fail(f"missing kit file {path}")
    return path


def copy_plain(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as out:
            shutil.copyfileobj(packed, out)
    else:
        shutil.copyfile(source, target)
    return target


def cell_names(liberty):
    text = liberty.read_text(errors="replace")
    return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)


def platform_dont_use():
    config = need(PLATFORM / "config.mk").read_text()
    patterns = []
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*(\+?=|\?=)\s*(.*)$", config, re.M):
        patterns += match.group(2).split()
    if not patterns:
        fail("no DONT_USE_CELLS in the platform's config.mk")
    return patterns


def liberty_source(group, vt, corner):
    stamp = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}[group]
    name = f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{stamp}.lib"
    plain = PLATFORM / "lib" / "NLDM" / name
    return plain if plain.exists() else need(plain.with_name(name + ".gz"))


def read_rc_table():
    rows = {}
    for line in need(RC_TABLE).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "layer":
            continue
        if len(fields) < 3:
            fail(f"{RC_TABLE.name}: short row '{line}'")
        rows[fields[0]] = (float(fields[1]), None if fields[2] == "-" else float(fields[2]))
    return rows


def rules_unit_rc(rules_path):
    """Unit R and C of each metal from the extraction rules.

    C is the mean of two neighbourhoods on the layer's own track pitch, both
    neighbours at minimum spacing and both one track away, with the layers
    just below and above present. R is the rules' own value at minimum width.
    """
    lines = rules_path.read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        head = lines[index].strip()
        if index + 1 < len(lines) and lines[index + 1].startswith("DIST") and head.startswith("Metal"):
            rows = []
            index += 2
            while not lines[index].startswith("END"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables.setdefault(head, rows)
        index += 1

    result = {}
    for metal in range(1, 10):
        resistance_rows = tables.get(f"Metal {metal} RESOVER 0")
        if metal == 1:
            cap_rows = tables.get("Metal 1 UNDER 2")
        elif metal == 9:
            cap_rows = tables.get("Metal 9 OVER 8")
        else:
            cap_rows = tables.get(f"Metal {metal} OVER {metal - 1} UNDER {metal + 1}")
        if not resistance_rows or not cap_rows:
            fail(f"extraction rules lack the tables of metal {metal}")
        spacing = cap_rows[0][0]
        track_gap = 3 * spacing

        def total(distance):
            row = min(cap_rows, key=lambda entry: abs(entry[0] - distance))
            return 2 * row[1] + row[2]

        # rules are per nm; set_layer_rc takes kohm and fF per um
        capacitance = 1000.0 * (total(spacing) + total(track_gap)) / 2
        result[f"M{metal}"] = (resistance_rows[0][3], capacitance)
    return result


# The tunnel-state macro lies a quarter turn, so its M4 pins face north or south
# and can only be reached by a via from M5. The kit's abstract covers M4 up to
# the pin edge and starts the supply stripes 48 nm from it, so every such via
# overlaps the obstruction. The run-time copy keeps M4 free for 0.2 um along
# the pin edge, the access clearance that a production memory abstract gives.
TURNED_MACRO = "fakeram7_2048x39"
PIN_EDGE_CLEARANCE = 0.2


def trim_pin_edge(lef, clearance):
    lines = lef.read_text().splitlines(keepends=True)
    result = []
    layer = None
    trimmed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer == "M4" and words[:1] == ["RECT"] and float(words[1]) < clearance:
            left, bottom, right, top = (float(value) for value in words[1:5])
            if right > clearance:
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT {clearance:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n"
                trimmed += 1
        result.append(line)
    if trimmed == 0:
        sys.exit(f"tech_setup: no M4 shape of {lef.name} reaches its pin edge; the abstract has changed")
    lef.write_text("".join(result))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="output folder, normally build/tech")
    parser.add_argument("--rules-table", action="store_true",
                        help="print the unit R and C that the extraction rules give, and stop")
    args = parser.parse_args()

    rules = need(PLATFORM / "rcx_patterns.rules")
    if args.rules_table:
        for layer, (resistance, capacitance) in rules_unit_rc(rules).items():
            print(f"{layer}\t{resistance:.4e}\t{capacitance:.4e}")
        return

    need(KIT / "README.md")
    out = Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # LEF
    tech_lef = copy_plain(need(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"), out / "lef" / "asap7_tech.lef")
    cell_lefs = [copy_plain(need(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"),
                            out / "lef" / f"asap7sc7p5t_28_{vt}.lef") for vt in VTS]
    macro_lefs = [copy_plain(need(PLATFORM / "lef" / f"{macro}.lef"), out / "lef" / f"{macro}.lef")
                  for macro in MACROS]
    trim_pin_edge(out / "lef" / f"{TURNED_MACRO}.lef", PIN_EDGE_CLEARANCE)

    # Extraction rules, for the RC correlation
    rcx_rules = copy_plain(rules, out / "rcx_patterns.rules")

    # Liberty by corner, macros last
    libs = {}
    for folder, corner in CORNERS.items():
        libs[folder] = []
        for vt in VTS:
            for group in CELL_GROUPS:
                source = liberty_source(group, vt, corner)
                target = out / "lib" / folder / source.name.removesuffix(".gz")
                libs[folder].append(copy_plain(source, target))
    macro_libs = []
    for macro in MACROS:
        source = need(PLATFORM / "lib" / "NLDM" / f"{macro}.lib")
        for folder in CORNERS:
            copied = copy_plain(source, out / "lib" / folder / source.name)
            libs[folder].append(copied)
            if folder == "typical":
                macro_libs.append(copied)

    # Cell lists
    cells = sorted({name for lib in libs["slow"] if "fake" not in lib.name for name in cell_names(lib)})
    dont_use = platform_dont_use() + EXTRA_DONT_USE
    slvt = [cell for cell in cells if cell.endswith("_ASAP7_75t_SL")]
    fill = [f"{base}_ASAP7_75t_{vt}" for vt in VTS for base in FILL_BASES]
    named = CTS_BUFFERS + CTS_INVERTERS + HOLD_CELLS + [TIE_HIGH[0], TIE_LOW[0]]
    for cell in named:
        if cell not in cells:
            fail(f"cell {cell} is not in the slow Liberty")
    for cell in CTS_BUFFERS + CTS_INVERTERS + [TIE_HIGH[0], TIE_LOW[0]]:
        if any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in dont_use):
            fail(f"{cell} is both a listed cell and barred")
    lef_text = "".join(path.read_text() for path in cell_lefs)
    for cell in fill + [TAP_CELL]:
        if f"MACRO {cell}" not in lef_text:
            fail(f"physical cell {cell} is not in the cell LEF")

    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "slvt_cells.txt").write_text("\n".join(slvt) + "\n")
    (out / "cts_cells.txt").write_text("\n".join(CTS_BUFFERS + CTS_INVERTERS) + "\n")
    (out / "hold_cells.txt").write_text("\n".join(HOLD_CELLS) + "\n")
    (out / "tie_cells.txt").write_text(f"{TIE_HIGH[0]} {TIE_HIGH[1]}\n{TIE_LOW[0]} {TIE_LOW[1]}\n")
    (out / "fill_cells.txt").write_text("\n".join(fill) + "\n")
    (out / "tap_cell.txt").write_text(TAP_CELL + "\n")

    def tcl_list(items):
        return "{" + " ".join(items) + "}"

    (out / "cells.tcl").write_text("\n".join([
        "# Production cell lists",
        f"set tech_dont_use {tcl_list(dont_use)}",
        "",
        f"# SLVT is free only in timing repair, and at most {SLVT_CAP_PCT}% of instances",
        f"set tech_slvt_cells {tcl_list(slvt)}",
        f"set tech_slvt_cap_pct {SLVT_CAP_PCT}",
        "",
        "# Clock tree",
        f"set tech_cts_buffers {tcl_list(CTS_BUFFERS)}",
        f"set tech_cts_root_buffer {CTS_ROOT_BUFFER}",
        f"set tech_cts_inverters {tcl_list(CTS_INVERTERS)}",
        "",
        "# Hold repair, which must unset the don't-use of these",
        f"set tech_hold_cells {tcl_list(HOLD_CELLS)}",
        "",
        "# Physical cells",
        f"set tech_tie_high {tcl_list(TIE_HIGH)}",
        f"set tech_tie_low {tcl_list(TIE_LOW)}",
        f"set tech_fill_cells {tcl_list(fill)}",
        f"set tech_tap_cell {TAP_CELL}",
        "",
    ]))

    # Routing layers
    (out / "layers.tcl").write_text("\n".join([
        "# Signals stay on M2 to M7, since M8 and M9 carry power only. M1 is reached only for pin access.",
        f"set tech_min_signal_layer {SIGNAL_LAYERS[0]}",
        f"set tech_max_signal_layer {SIGNAL_LAYERS[1]}",
        f"set tech_min_clock_layer {CLOCK_LAYERS[0]}",
        f"set tech_max_clock_layer {CLOCK_LAYERS[1]}",
        f"set_routing_layers -signal {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} -clock {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        "",
    ]))

    # Unit RC for the stages before extraction
    table = read_rc_table()
    rule_values = rules_unit_rc(rules)
    rc_lines = [f"# Unit RC from {RC_TABLE.name}, kohm and fF per um"]
    compare = ["layer\ttable_r\trules_r\ttable_c\trules_c"]
    for layer, (resistance, capacitance) in table.items():
        if layer.startswith("M"):
            if capacitance is None:
                fail(f"{RC_TABLE.name}: {layer} needs a capacitance")
            rc_lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.4e} -capacitance {capacitance:.4e}")
            rules_r, rules_c = rule_values[layer]
            compare.append(f"{layer}\t{resistance:.4e}\t{rules_r:.4e}\t{capacitance:.4e}\t{rules_c:.4e}")
        else:
            rc_lines.append(f"set_layer_rc -via {layer} -resistance {resistance:.4e}")
    for layer in WIRE_RC_SIGNAL + WIRE_RC_CLOCK:
        if layer not in table:
            fail(f"{RC_TABLE.name} has no row for {layer}")
    for role, layers in (("signal", WIRE_RC_SIGNAL), ("clock", WIRE_RC_CLOCK)):
        # -layers needs both directions among its layers, so one layer goes by -layer
        if len(layers) == 1:
            rc_lines.append(f"set_wire_rc -{role} -layer {layers[0]}")
        else:
            rc_lines.append(f"set_wire_rc -{role} -layers {tcl_list(layers)}")
    (out / "rc.tcl").write_text("\n".join(rc_lines) + "\n")
    (out / "rc_against_rules.tsv").write_text("\n".join(compare) + "\n")

    # File sets for make and Tcl
    def relative(paths):
        return [str(path) for path in paths]

    variables = {
        "tech_lef": [tech_lef],
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "slow_libs": libs["slow"],
        "fast_libs": libs["fast"],
        "typical_libs": libs["typical"],
        "macro_libs": macro_libs,
        "rcx_rules": [rcx_rules],
    }
    (out / "files.tcl").write_text("".join(
        f"set {name} {tcl_list(relative(paths))}\n" for name, paths in variables.items()))
    (out / "files.mk").write_text("".join(
        f"{name.upper()} := {' '.join(relative(paths))}\n" for name, paths in variables.items()))

    print(f"tech_setup: {len(cells)} cells, {len(dont_use)} don't-use patterns, "
          f"{len(slvt)} SLVT cells, {len(table)} RC rows into {out}")


if __name__ == "__main__":
    main()
