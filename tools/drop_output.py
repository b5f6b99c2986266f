#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output.py NETLIST_IN NETLIST_OUT PORT")
    source, target, port = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_output: {port} is not a port of {source}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
