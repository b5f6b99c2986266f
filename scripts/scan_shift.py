#!/usr/bin/env python3
"""Trace the scan chains of a netlist and prepare its scan shift simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 17
RING_CHAINS = {16}
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELL = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class ScanError(Exception):
    pass


def model_outputs(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = re.sub(r"//[^\n]*", "", match.group(2))
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).replace(",", " ").split()
                names.update(word for word in words if word not in ("logic", "wire", "reg"))
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path):
    """Instances of the first module, with the text span of each statement."""
    text = Path(path).read_text()
    header_end = text.index(";", text.index("module")) + 1
    instances = {}
    position = header_end
    while True:
        end = text.find(";", position)
        if end < 0:
            break
        statement = text[position:end]
        if re.match(r"\s*endmodule", statement):
            break
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            instances[match.group(2).strip()] = (match.group(1), pins, position, end)
        position = end + 1
    return text, instances


def driver_map(instances, outputs):
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        if cell not in outputs:
            if pins:
                raise ScanError(f"no model for cell {cell} of {name}")
            continue
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, pin)
    return drivers


def trace_chain(chain, instances, drivers):
    """Registers of one chain from scan_in to scan_out, and its inversions."""
    inversions = 0
    registers = []
    net = f"scan_out[{chain}]"
    while True:
        if net == f"scan_in[{chain}]":
            break
        if net.startswith("scan_in["):
            raise ScanError(f"chain {chain} begins at {net}")
        if net not in drivers:
            raise ScanError(f"chain {chain}: net {net} after {len(registers)} registers has no driver")
        name, pin = drivers[net]
        cell, pins, _, _ = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            registers.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif PASS_CELL.match(cell):
            net = pins.get("A", "")
        elif INVERT_CELL.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise ScanError(f"chain {chain}: net {net} is driven by {cell} {name}, which no scan path may cross")
        if len(registers) > len(instances):
            raise ScanError(f"chain {chain} loops")
    registers.reverse()
    return registers, inversions % 2


def clock_port(net, instances, drivers):
    """Clock port behind buffers and clock gates, and whether the clock arrives inverted."""
    inverted = False
    for _ in range(64):
        if net in ("clk", "ring_clk"):
            return net, inverted
        if net not in drivers:
            raise ScanError(f"clock net {net} has no driver")
        name, _ = drivers[net]
        cell, pins, _, _ = instances[name]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK", "")
        elif PASS_CELL.match(cell):
            net = pins.get("A", "")
        elif INVERT_CELL.match(cell):
            inverted = not inverted
            net = pins.get("A", "")
        else:
            raise ScanError(f"clock net {net} is driven by {cell} {name}")
    raise ScanError(f"clock net {net} is more than 64 cells from a port")


def write_package(path, chains):
    lengths = ", ".join(str(len(registers)) for registers, _, _ in chains)
    inverts = ", ".join(str(invert) for _, invert, _ in chains)
    path.write_text(
        "// Scan chains traced from the netlist\n"
        "package esh_scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")


def write_dut(path, text):
    """Wrapper that the testbench instantiates as its DUT: the netlist's block
    with every input but the clocks and scan ports held low."""
    top = re.match(r"\s*module\s+(\S+)", text[text.index("module"):])
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;", text, re.M)
    if not top or not ports:
        raise ScanError("no module header with ports in the netlist")
    own = {"clk": "input logic", "ring_clk": "input logic", "scan_en": "input logic",
           "scan_in": f"input logic [{CHAINS - 1}:0]", "scan_out": f"output logic [{CHAINS - 1}:0]"}
    missing = sorted(set(own) - {name for _, _, name in ports})
    if missing:
        raise ScanError(f"the netlist's block has no port {', '.join(missing)}")
    connections = []
    for direction, _, name in ports:
        if name in own:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    header = ", ".join(f"{kind} {name}" for name, kind in own.items())
    path.write_text(
        "// Block of the netlist for the scan shift testbench\n"
        f"module esh_scan_dut ({header});\n"
        f"  {top.group(1)} block ({', '.join(connections)});\n"
        "endmodule\n")


def write_netlist(path, text, instances, changes):
    """Copy of the netlist without unconnected cells (fill and taps), with pin changes."""
    edits = []
    for name, (cell, pins, start, end) in instances.items():
        if not pins:
            edits.append((start, end + 1, ""))
    for name, pin_nets in changes.items():
        cell, pins, start, end = instances[name]
        statement = text[start:end]
        for pin, net in pin_nets.items():
            # An escaped name ends at white space, which strip() took off
            written = f"{net} " if net.startswith("\\") else net
            statement, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                                       lambda _: f".{pin}({written})", statement)
            if count != 1:
                raise ScanError(f"register {name} has no {pin} pin")
        edits.append((start, end, statement))
    edits.sort()
    with open(path, "w") as output:
        position = 0
        for start, end, replacement in edits:
            output.write(text[position:start])
            output.write(replacement)
            position = end
        output.write(text[position:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--tie-enable", nargs=2, type=int, metavar=("CHAIN", "STAGE"),
                        help="tie the scan enable of one register low in the copy")
    parser.add_argument("--swap-stages", nargs=2, type=int, metavar=("CHAIN", "STAGE"),
                        help="swap the scan inputs of a register and the next in the copy")
    args = parser.parse_args()

    outputs = model_outputs(args.models)
    text, instances = read_netlist(args.netlist)
    drivers = driver_map(instances, outputs)

    chains = []
    for chain in range(CHAINS):
        registers, invert = trace_chain(chain, instances, drivers)
        expected_clock = "ring_clk" if chain in RING_CHAINS else "clk"
        for stage, name in enumerate(registers):
            clock, inverted = clock_port(instances[name][1].get("CLK", ""), instances, drivers)
            if clock != expected_clock or inverted:
                raise ScanError(f"chain {chain} stage {stage} ({name}) is clocked by "
                                f"{'inverted ' if inverted else ''}{clock}, not {expected_clock}")
        chains.append((registers, invert, expected_clock))
        print(f"chain {chain:2d}: {len(registers):5d} registers on {expected_clock}, "
              f"{'inverted' if invert else 'true'} at scan_out")

    # Every scan register must sit in exactly one chain
    in_chains = [name for registers, _, _ in chains for name in registers]
    flops = [name for name, (cell, _, _, _) in instances.items() if SCAN_FLOP.match(cell)]
    if len(set(in_chains)) != len(in_chains):
        raise ScanError("a register sits in two chains")
    missing = sorted(set(flops) - set(in_chains))
    if missing:
        raise ScanError(f"{len(missing)} scan registers are in no chain, first {missing[0]}")
    print(f"{len(flops)} scan registers, all in chains")

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_package(out_dir / "esh_scan_chains_pkg.sv", chains)
    write_dut(out_dir / "esh_scan_dut.sv", text)

    # Faults for the self test
    changes = {}
    if args.tie_enable:
        chain, stage = args.tie_enable
        name = chains[chain][0][stage]
        changes[name] = {"SE": "1'b0"}
        print(f"scan enable of chain {chain} stage {stage} ({name}) tied low in the copy")
    if args.swap_stages:
        chain, stage = args.swap_stages
        first, second = chains[chain][0][stage:stage + 2]
        changes[first] = {"SI": instances[second][1]["SI"]}
        changes[second] = {"SI": instances[first][1]["SI"]}
        print(f"scan inputs of chain {chain} stages {stage} and {stage + 1} swapped in the copy")
    write_netlist(out_dir / "netlist.v", text, instances, changes)


if __name__ == "__main__":
    # Exit 1 for a fault in the chains, 2 for a run that could not check them
    try:
        main()
    except ScanError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: cannot check the chains: {error!r}", file=sys.stderr)
        sys.exit(2)
