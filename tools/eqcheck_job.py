#!/usr/bin/env python3
"""Write the equivalence job for a block into a prepared folder."""

import sys
from pathlib import Path

# Physical cells of a placed netlist that carry no logic
IGNORED_CELLS = [f"{base}_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")
                 for base in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                              "DECAPx6", "DECAPx10")]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eqcheck_job.py FOLDER TOP THREADS LIBERTY...")
    folder = Path(sys.argv[1])
    top = sys.argv[2]
    threads = sys.argv[3]
    libraries = sys.argv[4:]
    inputs = folder / "in"
    for name in ("ref.v", "ref.v.boxes", "net.v", "findings.txt"):
        if not (inputs / name).is_file():
            sys.exit(f"eqcheck_job: missing {inputs / name}")

    # An x in the reference may take any value only where the findings show one
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        f"ignored_cells: {quoted(IGNORED_CELLS)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if (inputs / "stages").is_dir():
        lines.append("hints: ['in/stages']")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
