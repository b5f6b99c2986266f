#!/usr/bin/env python3
"""Timeline of a CI run from process samples.

Reads lines of 'EPOCH PID CWD ARGS', sampled every few seconds while CI ran
(scripts/ci_samples.sh), keeps the processes whose working folder lies in the
CI checkout, and prints when each part ran and how long each layout check
waited for its lock.
"""

import argparse
import re
import sys
from collections import defaultdict


def part_of(args, cwd):
    if args.startswith("flock "):
        match = re.search(r"--out (\S+)", args)
        return ("lock", match.group(1) if match else args[:60])
    if re.search(r"\bsignoff run\b", args):
        match = re.search(r"--out (\S+)", args)
        early = " --early" if "--early" in args else ""
        return ("sign-off check", (match.group(1) if match else "?") + early)
    match = re.search(r"-exit\s+\S*flow/(\w+)\.tcl", args)
    if match:
        return ("layout", match.group(1))
    if "tools/synth.tcl" in args:
        return ("step", "synthesis")
    if "/equivalence" in cwd:
        return ("step", "equivalence")
    if "merge_gds" in args:
        return ("step", "GDS merge")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("samples")
    parser.add_argument("checkout", help="folder of the CI checkout")
    arguments = parser.parse_args()

    checkout = arguments.checkout.rstrip("/")
    seen = {}
    start = end = None
    with open(arguments.samples) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split(" ", 3)
            if len(fields) != 4 or not fields[0].isdigit():
                sys.exit(f"ci_timeline: {arguments.samples}:{number}: not 'EPOCH PID CWD ARGS'")
            epoch, pid, cwd, args = int(fields[0]), fields[1], fields[2], fields[3]
            if cwd != checkout and not cwd.startswith(checkout + "/"):
                continue
            start = epoch if start is None else min(start, epoch)
            end = epoch if end is None else max(end, epoch)
            part = part_of(args, cwd)
            if part is None:
                continue
            block = "kedah_esh_b1" if "kedah_esh_b1" in args or "/kedah_esh_b1" in cwd else "kedah_esh"
            key = (part[0], part[1], block if part[0] in ("layout", "step") else "")
            first, last = seen.get(key, (epoch, epoch))
            seen[key] = (min(first, epoch), max(last, epoch))
    if start is None:
        sys.exit(f"ci_timeline: no process ran in {checkout}")

    print(f"samples from {checkout}: {(end - start) / 60:.1f} minutes")
    print("| part | kind | block | start (min) | end (min) | minutes |")
    print("|---|---|---|---|---|---|")
    for key, (first, last) in sorted(seen.items(), key=lambda item: item[1][0]):
        kind, name, block = key
        print(f"| {name} | {kind} | {block} | {(first - start) / 60:.1f} | {(last - start) / 60:.1f} | {(last - first) / 60:.1f} |")


if __name__ == "__main__":
    main()
