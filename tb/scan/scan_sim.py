#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan-sim: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Netlists
class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {}
        self.nets = {}
        self.assigns = {}
        self.drivers = {}
        self.edits = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", self.text, re.S):
            instances = {}
            nets = set()
            assigns = {}
            body_start = match.start(2)
            offset = 0
            for statement in match.group(2).split(";"):
                start = body_start + offset
                offset += len(statement) + 1
                words = statement.split(None, 1)
                if words and words[0] == "assign":
                    alias = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
                    if not alias:
                        fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                    assigns[plain(alias.group(1))] = plain(alias.group(2))
                if words and words[0] in KEYWORDS and words[0] != "assign":
                    names = re.sub(r"\[[^\]]*\]\s", " ", " " + words[1]) if len(words) > 1 else ""
                    nets |= {plain(name) for name in re.split(r"[\s,]+", names) if name.strip()}
                if not words or words[0] in KEYWORDS:
                    continue
                found = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                pins = {pin: plain(net) for pin, net in
                        re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", found.group(3), re.S)}
                instances[plain(found.group(2))] = {
                    "cell": found.group(1),
                    "name": found.group(2),
                    "pins": pins,
                    "span": (start, start + len(statement)),
                }
            self.modules[match.group(1)] = instances
            self.nets[match.group(1)] = nets
            self.assigns[match.group(1)] = assigns
        if not self.modules:
            fail(f"{path}: no module found")

    # Rename every instance that shares its name with a net, which Verilator refuses
    def rename_clashes(self):
        count = 0
        for module, instances in self.modules.items():
            for name in sorted(set(instances) & self.nets[module]):
                instance = instances[name]
                start, end = instance["span"]
                statement = self.edits.get((start, end), self.text[start:end])
                at = statement.index(instance["name"])
                self.edits[(start, end)] = statement[:at] + f"{name}_instance " + statement[at + len(instance["name"]):]
                count += 1
        return count

    def write_copy(self, path):
        pieces = []
        last = 0
        for (start, end), statement in sorted(self.edits.items()):
            pieces += [self.text[last:start], statement]
            last = end
        pieces.append(self.text[last:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))
        self.path = path


def write_netlist_from_database(database, path, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    print(f"scan-sim: writing the netlist of {database}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode or not os.path.isfile(path):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not write the netlist of {database}")
    return path


def netlist_file(path, work, name):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    if path.endswith(".odb"):
        return write_netlist_from_database(path, os.path.join(work, f"{name}.v"), work)
    return path


# Scan definitions
def read_scandef(path):
    if not os.path.isfile(path):
        fail(f"scan definition {path} not found")
    with open(path) as handle:
        text = handle.read()
    declared = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;", text, re.M)
    if not declared:
        fail(f"{path}: no SCANCHAINS section")
    section = text[declared.end():text.index("END SCANCHAINS")]
    chains = {}
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        start = re.search(r"\+\s*START\s+PIN\s+(\S+)", entry)
        stop = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", entry)
        if not start or not stop:
            fail(f"{path}: chain '{entry.split()[0]}' lacks a START or STOP pin")
        start_index = re.fullmatch(r"scan_in(?:\[(\d+)\])?", start.group(1))
        stop_index = re.fullmatch(r"scan_out(?:\[(\d+)\])?", stop.group(1))
        if not start_index or not stop_index or start_index.group(1) != stop_index.group(1):
            fail(f"{path}: chain '{entry.split()[0]}' runs from {start.group(1)} to {stop.group(1)}")
        index = int(start_index.group(1) or 0)
        elements = []
        for line in entry.splitlines():
            element = re.match(r"\s*(\S+)\s+\(\s*IN\s+(\w+)\s*\)\s+\(\s*OUT\s+(\w+)\s*\)", line)
            if element:
                elements.append((plain(element.group(1)), element.group(2), element.group(3)))
            elif line.strip() and not line.strip().startswith("+") and line.strip() != entry.split()[0]:
                fail(f"{path}: unparsed line '{line.strip()}'")
        if not elements:
            fail(f"{path}: chain {index} has no elements")
        if index in chains:
            fail(f"{path}: chain {index} appears twice")
        chains[index] = elements
    if len(chains) != int(declared.group(1)):
        fail(f"{path}: SCANCHAINS gives {declared.group(1)}, {len(chains)} found")
    return chains


def chain_figures(elements, tile):
    length = 0
    inversions = 0
    for name, pin_in, pin_out in elements:
        if (pin_in, pin_out) == ("SI", "QN"):
            length += 1
            inversions += 1
        elif (pin_in, pin_out) == ("SI", "Q"):
            length += 1
        elif (pin_in, pin_out) == ("scan_in", "scan_out") and tile:
            length += tile[0]
            inversions += tile[1]
        else:
            fail(f"scan element {name} ( IN {pin_in} ) ( OUT {pin_out} ) has no known length")
    return length, inversions % 2


# Netlist against scan definition
def check_flops(netlist, module, chains, tile_module=None):
    instances = netlist.modules.get(module)
    if instances is None:
        fail(f"{netlist.path} has no module {module}")
    listed = set()
    for index, elements in sorted(chains.items()):
        for name, pin_in, _ in elements:
            instance = instances.get(name)
            if instance is None:
                fail(f"chain {index}: {name} is not in {netlist.path}")
            if pin_in == "scan_in":
                if instance["cell"] != tile_module:
                    fail(f"chain {index}: {name} is a {instance['cell']}, not a tile")
                continue
            if not instance["cell"].startswith("SDF"):
                fail(f"chain {index}: {name} is a {instance['cell']}, not a scan flop")
            if name in listed:
                fail(f"chain {index}: {name} is on a chain twice")
            listed.add(name)
    scan_flops = {name for name, instance in instances.items() if instance["cell"].startswith("SDF")}
    plain_flops = sorted(name for name, instance in instances.items() if re.match(r"DFF|DHL|DLL", instance["cell"]))
    if plain_flops:
        fail(f"{module}: {len(plain_flops)} flops or latches without scan, first {plain_flops[0]}")
    if scan_flops != listed:
        missing = sorted(scan_flops - listed)
        fail(f"{module}: {len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"scan-sim: {module}: all {len(listed)} scan flops of the netlist are on the scan definition's chains", flush=True)


# Trace every chain link back through buffers and inverters
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "scan_out"}


def trace_back(netlist, module, net):
    drivers = netlist.drivers.setdefault(module, {})
    if not drivers:
        for name, instance in netlist.modules[module].items():
            for pin, driven in instance["pins"].items():
                if pin in OUTPUT_PINS or pin.startswith("result_"):
                    drivers[driven] = (name, pin)
    inversions = 0
    for _ in range(1000):
        if net in netlist.assigns[module]:
            net = netlist.assigns[module][net]
            continue
        if net not in drivers:
            return net, None, inversions
        name, pin = drivers[net]
        cell = netlist.modules[module][name]["cell"]
        if re.match(r"(BUF|HB)\w+_ASAP7", cell):
            net = netlist.modules[module][name]["pins"].get("A")
        elif re.match(r"(INV|CKINV)\w+_ASAP7", cell):
            net = netlist.modules[module][name]["pins"].get("A")
            inversions += 1
        else:
            return name, pin, inversions
    fail(f"{module}: buffer loop at {net}")


def check_links(netlist, module, chains):
    problems = []
    inverters = {}
    for index, elements in sorted(chains.items()):
        suffix = f"[{index}]" if module == "dugong_np" else ""
        previous = (f"scan_in{suffix}", None)
        count = 0
        links = [(name, pin_in) for name, pin_in, _ in elements] + [(None, f"scan_out{suffix}")]
        for position, (name, pin_in) in enumerate(links):
            net = netlist.modules[module][name]["pins"].get(pin_in) if name else pin_in
            source, pin, inversions = trace_back(netlist, module, net) if net else (None, None, 0)
            count += inversions
            if (source, pin) != previous:
                where = f"{pin_in} of {name}" if name else pin_in
                found = f"{pin} of {source}" if pin else f"net {source}"
                wanted = f"{previous[1]} of {previous[0]}" if previous[1] else f"port {previous[0]}"
                problems.append(f"scan link: FAIL, chain {index}: {where} is driven from {found}, "
                                f"the scan definition puts {wanted} before it")
            if name:
                previous = (name, elements[position][2])
        inverters[index] = count
    for problem in problems[:20]:
        print(problem, flush=True)
    if not problems:
        print(f"scan link: PASS, every link of the {len(chains)} chains of {module} follows the scan definition", flush=True)
    return problems, inverters


# Bad case
def read_case(path):
    case = {"expect": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "expect":
                case["expect"].append(value.strip())
            elif key in ("level", "chain", "bypass", "scan_en_low"):
                case[key] = value.strip()
            else:
                fail(f"{path}: unknown key '{key}'")
    if "level" not in case:
        fail(f"{path}: no 'level' line")
    if ("chain" in case) != ("bypass" in case):
        fail(f"{path}: a bypass needs both a 'chain' and a 'bypass' line")
    if "bypass" not in case and "scan_en_low" not in case:
        fail(f"{path}: no 'bypass' or 'scan_en_low' line")
    if "scan_en_low" in case:
        pulse = case["scan_en_low"].split()
        if len(pulse) != 2 or not all(re.fullmatch(r"\d+(\.\d+)?", word) for word in pulse):
            fail(f"{path}: 'scan_en_low' takes a start and a width in ns, not '{case['scan_en_low']}'")
        case["scan_en_low"] = pulse
    if not case["expect"]:
        fail(f"{path}: no 'expect' line")
    return case


def bypass_flop(netlist, module, chains, case):
    chain = int(case["chain"])
    position = int(case["bypass"])
    elements = chains.get(chain)
    if elements is None or not 1 <= position < len(elements):
        fail(f"bad case: chain {chain} has no flop {position} with a successor")
    skipped, following = elements[position - 1][0], elements[position][0]
    instances = netlist.modules[module]
    for name in (skipped, following):
        if "SI" not in instances[name]["pins"]:
            fail(f"bad case: {name} has no SI connection")
    start, end = instances[skipped]["span"]
    net = re.search(r"\.SI\s*\(\s*(.*?)\s*\)\s*(?:,|\)\s*$)", netlist.text[start:end], re.S).group(1)
    span = instances[following]["span"]
    statement = netlist.edits.get(span, netlist.text[span[0]:span[1]])
    edited = re.sub(r"\.SI\s*\(\s*.*?\s*\)(?=\s*(?:,|\)\s*$))", lambda _: f".SI({net})", statement, count=1, flags=re.S)
    if edited == statement:
        fail(f"bad case: could not rewire {following}")
    netlist.edits[span] = edited
    instances[following]["pins"]["SI"] = plain(net)
    print(f"scan-sim: bad case: flop {position} of chain {chain} ({skipped}) is bypassed, "
          f"{following} now takes SI from {net}", flush=True)


# Cell models
def cell_types(netlists, defined):
    used = {}
    for netlist in netlists:
        for instances in netlist.modules.values():
            for instance in instances.values():
                connected = any(instance["pins"].values())
                used[instance["cell"]] = used.get(instance["cell"], False) or connected
    return {cell: connected for cell, connected in used.items() if cell not in defined}


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a gate netlist")
    parser.add_argument("--level", choices=["np_tile", "dugong_np"], required=True)
    parser.add_argument("--netlist", required=True, help="gate netlist (.v) or database (.odb) of the level")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist or database, for the top")
    parser.add_argument("--tile-scandef", help="the tile's scan definition, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="bad case file: a chain edit and the failure it must cause")
    parser.add_argument("--threads", type=int, default=4, help="build jobs")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    began = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    tools = ["verilator"]
    if any(path and path.endswith(".odb") for path in (args.netlist, args.tile_netlist)):
        tools.append("openroad")
    for tool in tools:
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")

    # Read the scan definitions and the netlists
    chains = read_scandef(args.scandef)
    netlists = []
    tile = None
    tile_problems = []
    if args.level == "dugong_np":
        if not args.tile_netlist or not args.tile_scandef:
            fail("the top needs --tile-netlist and --tile-scandef")
        tile_chains = read_scandef(args.tile_scandef)
        if sorted(tile_chains) != [0]:
            fail(f"{args.tile_scandef}: the tile must have exactly one chain")
        tile_netlist = Netlist(netlist_file(args.tile_netlist, work, "np_tile"))
        check_flops(tile_netlist, "np_tile", tile_chains)
        tile_problems, inverters = check_links(tile_netlist, "np_tile", tile_chains)
        length, invert = chain_figures(tile_chains[0], None)
        tile = (length, (invert + inverters[0]) % 2)
        netlists.append(tile_netlist)
        expected = list(range(16))
    else:
        expected = [0]
    if sorted(chains) != expected:
        fail(f"{args.scandef}: chains {sorted(chains)}, expected {expected}")
    netlist = Netlist(netlist_file(args.netlist, work, args.level))
    check_flops(netlist, args.level, chains, "np_tile")

    # Break the chain that the bad case names, in a copy of the netlist, or pulse scan_en later
    case = None
    if args.case:
        case = read_case(args.case)
        if case["level"] != args.level:
            fail(f"{args.case} is a case for {case['level']}, not {args.level}")
        if "bypass" in case:
            bypass_flop(netlist, args.level, chains, case)
    netlists.append(netlist)

    # Follow every link, and take the length and polarity of each chain
    # Each SDFH inverts, and so does every inverter that the flow put on a link.
    problems, inverters = check_links(netlist, args.level, chains)
    problems += tile_problems
    figures = {}
    for index, elements in sorted(chains.items()):
        length, invert = chain_figures(elements, tile)
        figures[index] = (length, (invert + inverters[index]) % 2)
        print(f"scan-sim: chain {index}: {length} flops, {inverters[index]} inverters on its links, "
              f"{'inverting' if figures[index][1] else 'not inverting'}", flush=True)

    # Write simulation copies where a netlist needs an edit
    for item in netlists:
        renamed = item.rename_clashes()
        if renamed:
            print(f"scan-sim: {os.path.basename(item.path)}: {renamed} instances share their names with nets "
                  f"and are renamed for Verilator", flush=True)
        if item.edits:
            item.write_copy(os.path.join(work, re.sub(r"\.(v|odb)$", "", os.path.basename(item.path)) + "_sim.v"))

    # Generate the cell models
    memories = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    defined = set()
    for path in memories:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    for item in netlists:
        defined |= set(item.modules)
    used = cell_types(netlists, defined)
    unknown = sorted(cell for cell in used if not re.match(r"\w+_ASAP7_75t_(L|R|SL)$", cell))
    if unknown:
        fail(f"no model for {' '.join(unknown)}")
    cells_path = os.path.join(work, "cells.txt")
    with open(cells_path, "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in sorted(used) if used[cell]))
    physical = sorted(cell for cell in used if not used[cell])
    models = os.path.join(work, "cells.v")
    result = subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), "--flow-home", args.flow_home,
                             "--cells", cells_path, "--out", models])
    if result.returncode:
        fail("the cell models could not be generated")
    with open(models, "a") as handle:
        for cell in physical:
            handle.write(f"// No connection in the netlist\nmodule {cell} ();\nendmodule\n\n")
    if physical:
        print(f"scan-sim: unconnected cell types get empty models: {' '.join(physical)}", flush=True)

    # Build the simulation
    # The model runs on one thread. The shift takes seconds either way, and
    # a threaded top model takes minutes longer and 3 GB more to build.
    build_began = time.time()
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(args.threads), "--threads", "1", "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_sim"]
    if args.level == "dugong_np":
        command.append("-DSCAN_DUGONG_NP")
    command += [os.path.join(HERE, "scan_shift_tb.sv"), models] + memories + [item.path for item in netlists]
    print(f"scan-sim: building the {args.level} simulation with Verilator", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        os.system(f"grep -m20 -E '%Error' {os.path.join(work, 'build.log')}")
        fail(f"Verilator could not build the simulation, see {os.path.join(work, 'build.log')}")
    build_time = time.time() - build_began

    # Shift every chain
    run_began = time.time()
    plusargs = ["+verilator+seed+17", "+verilator+rand+reset+2"]
    for index, (length, invert) in sorted(figures.items()):
        plusargs += [f"+length{index}={length}", f"+invert{index}={invert}"]
    if case and "scan_en_low" in case:
        start, width = case["scan_en_low"]
        plusargs += [f"+scan_en_low_ns={start}", f"+scan_en_low_width_ns={width}"]
        print(f"scan-sim: bad case: scan_en is pulsed low for {width} ns at {start} ns", flush=True)
    log_path = os.path.join(work, "scan_sim.log")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen([os.path.join(objects, "scan_sim")] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            print(line, end="", flush=True)
            log.write(line)
            lines.append(line.rstrip("\n"))
        status = process.wait()
    run_time = time.time() - run_began
    passed = status == 0 and f"scan shift: PASS, {len(figures)} of {len(figures)} chains" in lines
    passed = passed and sum(line.startswith("scan chain ") and ": PASS," in line for line in lines) == len(figures)
    passed = passed and any(line.startswith("scan_en rule: PASS,") for line in lines)
    lines += problems
    if problems:
        print(f"scan-sim: {len(problems)} links do not follow the scan definition", flush=True)
        passed = False
    timing = f"build {build_time:.0f} s, shift {run_time:.0f} s, total {time.time() - began:.0f} s"

    # Judge the run, or the bad case
    if case is None:
        print(f"scan-sim: {args.level}: {'PASS' if passed else 'FAIL'}, {len(figures)} chains ({timing})", flush=True)
        return 0 if passed else 1
    missing = [pattern for pattern in case["expect"] if not any(re.search(pattern, line) for line in lines)]
    if passed:
        print(f"scan-sim: bad case: FAIL, the check passed on the broken netlist ({timing})", flush=True)
        return 1
    if missing:
        print(f"scan-sim: bad case: FAIL, the check failed, but not as expected: no line matches '{missing[0]}' ({timing})", flush=True)
        return 1
    print(f"scan-sim: bad case: PASS, the check fails on the bad case as it must ({timing})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
