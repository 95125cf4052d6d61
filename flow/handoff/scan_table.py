#!/usr/bin/env python3
# Scan chain table for the hand-off

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "scan_out"}
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDF([HL])\w*_ASAP7")


def fail(message):
    print(f"scan table: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Netlist
class Netlist:
    def __init__(self, path, module):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        found = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not found:
            fail(f"{path} has no module {module}")
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.instances = {}
        for statement in found.group(1).split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                alias = re.fullmatch(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*", statement)
                if not alias:
                    fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                self.aliases[plain(alias.group(1))] = plain(alias.group(2))
            elif words[0] not in ("wire", "inout", "supply0", "supply1"):
                cell = re.fullmatch(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*", statement, re.S)
                if not cell:
                    fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                pins = {pin: plain(net) for pin, net in
                        re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", cell.group(3), re.S)}
                self.instances[plain(cell.group(2))] = (cell.group(1), pins)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)
        print(f"scan table: {path}: {len(self.instances)} instances", flush=True)

    def declare(self, direction, text):
        bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = [plain(name) for name in (bus.group(3) if bus else text).split(",")]
        ports = self.inputs if direction == "input" else self.outputs
        for name in names:
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)

    # Follow a net back to an input port or a cell that is not a buffer, counting inversions
    def trace(self, net, through_gates=False):
        inversions = 0
        for _ in range(200):
            net = self.aliases.get(net, net)
            if net in self.inputs:
                return ("port", net), inversions
            if net not in self.drivers:
                return ("undriven", net), inversions
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                net = pins.get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                return (name, pin), inversions
        fail(f"{self.path}: no end found behind net {net}")


# Scan definition
def read_scandef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the scan definition: {error}")
    declared = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)END SCANCHAINS", text, re.M | re.S)
    if not declared:
        fail(f"{path}: no SCANCHAINS section")
    chains = []
    for entry in re.split(r"^\s*-\s+", declared.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        start = re.search(r"\+\s*START\s+PIN\s+(\S+)", entry)
        stop = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", entry)
        if not start or not stop:
            fail(f"{path}: chain {name} lacks a START or STOP pin")
        elements = [(plain(inst), pin_in, pin_out) for inst, pin_in, pin_out in
                    re.findall(r"^\s*(\S+)\s+\(\s*IN\s+(\w+)\s*\)\s+\(\s*OUT\s+(\w+)\s*\)", entry, re.M)]
        if not elements:
            fail(f"{path}: chain {name} has no elements")
        chains.append((name, start.group(1), stop.group(1), elements))
    if len(chains) != int(declared.group(1)):
        fail(f"{path}: SCANCHAINS gives {declared.group(1)}, {len(chains)} found")
    return chains


# The tile's own table, for chains that run through a tile
def read_tile_table(path):
    try:
        with open(path) as handle:
            rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the tile's scan table: {error}")
    if len(rows) != 2 or rows[0][0] != "chain":
        fail(f"{path}: expected a header and one chain")
    row = dict(zip(rows[0], rows[1]))
    return int(row["flops"]), row["edge"], row["inverts"] == "yes"


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-table", help="the tile's table, for a level whose chains run through np_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_scandef(args.scandef)
    netlist = Netlist(args.netlist, args.level)
    tile = read_tile_table(args.tile_table) if args.tile_table else None

    # Check each chain element by element
    rows = []
    for name, scan_in, scan_out, elements in chains:
        flops = 0
        inversions = 0
        clocks = set()
        previous = ("port", scan_in)
        for inst, pin_in, pin_out in elements:
            if inst not in netlist.instances:
                fail(f"{name}: {inst} is not in the netlist")
            cell, pins = netlist.instances[inst]

            # Follow the scan input back to the element before
            source, link = netlist.trace(pins.get(pin_in, ""))
            if source != previous:
                fail(f"{name}: {pin_in} of {inst} is driven from {source}, the scan definition gives {previous}")
            inversions += link
            previous = (inst, pin_out)

            # Take the element's clock, edge, length and inversion
            if cell == "np_tile" and (pin_in, pin_out) == ("scan_in", "scan_out"):
                if not tile:
                    fail(f"{name} runs through {inst}, but no tile table was given")
                length, tile_edge, tile_inverts = tile
                flops += length
                inversions += tile_inverts
                rising = tile_edge == "rising"
                enable_pin = "scan_en"
                clock_pin = "clk"
            else:
                kind = SCAN_FLOP.match(cell)
                if not kind or (pin_in, pin_out) != ("SI", "QN"):
                    fail(f"{name}: {inst} ({cell}, IN {pin_in}, OUT {pin_out}) is not a scan flop with QN")
                flops += 1
                inversions += 1
                rising = kind.group(1) == "H"
                enable_pin = "SE"
                clock_pin = "CLK"

            # Shift only while scan_en is high
            enable, enable_inversions = netlist.trace(pins.get(enable_pin, ""))
            if enable != ("port", "scan_en") or enable_inversions % 2:
                fail(f"{name}: {enable_pin} of {inst} is driven from {enable}, not from scan_en")

            clock, clock_inversions = netlist.trace(pins.get(clock_pin, ""), through_gates=True)
            if clock[0] != "port":
                fail(f"{name}: the clock of {inst} comes from {clock}, not from a clock port")
            if clock_inversions % 2:
                rising = not rising
            clocks.add((clock[1], "rising" if rising else "falling"))

        # Follow the scan output back to the last element
        source, link = netlist.trace(scan_out)
        if source != previous:
            fail(f"{name}: {scan_out} is driven from {source}, the scan definition gives {previous}")
        inversions += link
        if len(clocks) != 1:
            fail(f"{name} mixes clocks or edges: {sorted(clocks)}")
        clock, edge = clocks.pop()
        through = ",".join(inst for inst, pin_in, _ in elements if pin_in == "scan_in") or "-"
        rows.append([name, scan_in, scan_out, str(flops), clock, edge, "shift",
                     "yes" if inversions % 2 else "no", through])
        print(f"scan table: {name}: {scan_in} to {scan_out}, {flops} flops on {clock} {edge}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)

    # See that no scan flop is left off the chains
    chained = {inst for _, _, _, elements in chains for inst, _, _ in elements}
    loose = sorted(name for name, (cell, _) in netlist.instances.items()
                   if SCAN_FLOP.match(cell) and name not in chained)
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, first {loose[0]}")

    # Write the table
    header = ["chain", "scan_in", "scan_out", "flops", "clock", "edge", "mode", "inverts", "through"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(args.out, "w") as handle:
        handle.write(f"# {args.level} scan chains\n")
        handle.write(f"# Generated by flow/handoff/scan_table.py from the scan definition and the routed netlist.\n")
        handle.write("# Each chain shifts in mode shift, with scan_en held at 1 and both clocks at 10 ns. The library's\n")
        handle.write("# scan flop has only an inverted output, so inverts gives the polarity from scan_in to scan_out.\n")
        for row in [header] + rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"scan table: {len(rows)} chains written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
