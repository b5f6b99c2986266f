#!/usr/bin/env python3
"""Hold each stage checkpoint's setup slack to its guard band."""
import argparse
import sys
from pathlib import Path

# Setup guard band of each checkpoint, in ps
GUARD_BANDS = {
    "place_repair": 70.0,
    "cts": 45.0,
    "global_route": 25.0,
    "final": 0.0,
}


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder with the stage summaries, e.g. build/layout/reports")
    args = parser.parse_args()

    failures = 0
    for stage, band in GUARD_BANDS.items():
        path = args.reports / f"{stage}.summary.rpt"
        try:
            figures = read_summary(path)
            slack = figures["wns_ps"]
            hold = figures["hold_wns_ps"]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_guard_bands: {stage}: {error}")
            failures += 1
            continue
        verdict = "PASS" if slack >= band else "FAIL"
        print(f"check_guard_bands: {stage:13s} setup {slack:8.1f} ps, guard band {band:5.1f} ps, hold {hold:7.1f} ps  {verdict}")
        if verdict == "FAIL":
            failures += 1
    print(f"check_guard_bands: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
