#!/usr/bin/env python3
"""Gather the production baseline that the next blocks start from."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

TECH_FILES = [
    ("cells.tcl", "cell lists as the flow reads them, with the SLVT cap (tech_slvt_cap_pct)"),
    ("dont_use.txt", "don't-use patterns, the platform's and our own"),
    ("slvt_cells.txt", "SLVT cells, free only in timing repair"),
    ("cts_cells.txt", "clock tree buffers and inverters"),
    ("hold_cells.txt", "hold repair cells"),
    ("tie_cells.txt", "tie cells and their values"),
    ("fill_cells.txt", "filler and decap cells"),
    ("tap_cell.txt", "tap cell"),
    ("layers.tcl", "signal and clock routing layers"),
    ("rc.tcl", "unit R and C of each layer and via for the stages before extraction"),
    ("rc_against_rules.tsv", "unit C of the table beside the value that the extraction rules give"),
    ("lef/fakeram7_2048x39.lef", "tunnel-state macro abstract with M4 clear along the pin edge"),
]

# Stage, setup variable, hold variable (None where the stage repairs no hold)
MARGINS = [
    ("placement", "setup_guard_band", None),
    ("clock tree", "cts_setup_guard_band", "hold_guard_band"),
    ("global route", "route_setup_guard_band", "route_hold_guard_band"),
    ("post-route repair", "eco_setup_guard_band", "eco_hold_guard_band"),
]


def fail(message):
    print(f"baseline: {message}", file=sys.stderr)
    sys.exit(1)


def settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def correlation(name, verdict_prefix, command, stage_reports, outputs, layout_def, out):
    """Figures of a correlation target, printed again from the outputs it left."""
    for path in stage_reports + outputs:
        if not path.exists():
            fail(f"{name}: no {path}; run make {name} on the layout first")
    for path in outputs:
        if path.stat().st_mtime < layout_def.stat().st_mtime:
            fail(f"{name}: {path} is older than {layout_def}; run make {name} again")
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = re.search(rf"^{verdict_prefix}: (PASS|FAIL)", result.stdout, re.M)
    if result.returncode not in (0, 1) or not verdict:
        fail(f"{name} did not run to its verdict (exit {result.returncode}): {result.stderr.strip()[-300:]}")
    out.write_text(result.stdout)
    return verdict.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="kedah_esh")
    parser.add_argument("--tech-dir", type=Path, required=True)
    parser.add_argument("--layout-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    flow = Path(__file__).resolve().parent
    if args.out.exists():
        shutil.rmtree(args.out)
    (args.out / "tech" / "lef").mkdir(parents=True)
    (args.out / "correlation").mkdir()
    index = []

    # Technology setup
    for name, what in TECH_FILES:
        source = args.tech_dir / name
        if not source.exists():
            fail(f"no {source}; run make tech")
        shutil.copyfile(source, args.out / "tech" / name)
        index.append((f"tech/{name}", what))
    shutil.copyfile(flow / "layer_rc.tsv", args.out / "layer_rc.tsv")
    index.append(("layer_rc.tsv", "unit R and C table that the technology setup turns into tech/rc.tcl"))
    crowding = flow / "rc_crowding.tsv"
    if crowding.exists():
        shutil.copyfile(crowding, args.out / "rc_crowding.tsv")
        index.append(("rc_crowding.tsv", "unit C of the signal layers split into ground and crowding parts, "
                                         "fitted to this block; the global-route stage scales its estimate by it"))

    # Stage margins
    values = settings([flow / "settings.tcl", flow / "route_settings.tcl"])
    lines = ["stage\tsetup_ps\thold_ps\tsetup_variable\thold_variable"]
    for stage, setup, hold in MARGINS:
        for variable in filter(None, (setup, hold)):
            if variable not in values:
                fail(f"no {variable} in the flow's settings")
        lines.append(f"{stage}\t{values[setup]}\t{values[hold] if hold else '-'}\t{setup}\t{hold or '-'}")
    (args.out / "stage_margins.tsv").write_text("\n".join(lines) + "\n")
    index.append(("stage_margins.tsv", "setup and hold margins of each repair stage, as the flow's settings give "
                                       "them; sign-off adds none"))

    # Correlation of the release layout
    layout = args.layout_dir
    layout_def = layout / "final.def"
    if not layout_def.exists():
        fail(f"no {layout_def}")
    estimate = layout / "reports" / "global_route.spef"
    rc_outputs = [layout / "rc" / "extracted.spef", layout / "rc" / "fit.tsv"]
    rc_outputs += [layout / "rc" / f"M{metal}.spef" for metal in range(2, 8)]
    rc_verdict = correlation(
        "rc-correlation", "rc_correlate",
        [sys.executable, "scripts/rc_correlate.py", "--estimate", str(estimate), "--extracted", str(rc_outputs[0]),
         "--def", str(layout_def), "--layer-lengths", str(layout / "rc")],
        [estimate], rc_outputs, layout_def, args.out / "correlation" / "rc_correlation.txt")
    shutil.copyfile(layout / "rc" / "fit.tsv", args.out / "correlation" / "rc_fit.tsv")
    endpoints = layout / "reports" / "global_route.endpoints.tsv"
    signoff_slack = layout / "endpoints" / "signoff.tsv"
    endpoint_verdict = correlation(
        "endpoint-movement", "endpoint_movement",
        [sys.executable, "scripts/endpoint_movement.py", "--global-route", str(endpoints),
         "--signoff", str(signoff_slack)],
        [endpoints], [signoff_slack], layout_def, args.out / "correlation" / "endpoint_movement.txt")
    digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()[:16]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    (args.out / "correlation" / "run.txt").write_text(
        f"layout {layout_def} sha256 {digest}\nflow commit when gathered {commit or 'unknown'}\n"
        f"rc-correlation {rc_verdict}\nendpoint-movement {endpoint_verdict}\n")
    index += [
        ("correlation/rc_correlation.txt", f"global-route capacitance against extraction ({rc_verdict})"),
        ("correlation/rc_fit.tsv", "unit C per layer fitted to that extraction"),
        ("correlation/endpoint_movement.txt", f"slack of the worst global-route endpoints at sign-off ({endpoint_verdict})"),
        ("correlation/run.txt", "the layout these figures belong to"),
    ]

    width = max(len(name) for name, _ in index)
    text = [f"Production baseline of {args.block}. The kit's own LEF and Liberty copies come from make tech.", ""]
    text += [f"{name.ljust(width)}  {what}" for name, what in index]
    (args.out / "index.txt").write_text("\n".join(text) + "\n")
    print(f"baseline: {len(index)} files into {args.out}; rc-correlation {rc_verdict}, "
          f"endpoint-movement {endpoint_verdict}")


if __name__ == "__main__":
    main()
