#!/usr/bin/env python3
# ECO netlist comparison

import argparse
import fnmatch
import hashlib
import re
import sys
import threading

STD_OUTPUTS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}


def fail(message):
    print(f"eco1 netlist: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def odb_name(name):
    # odb keeps the brackets of an escaped Verilog name as \[ and \]
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def register_base(name):
    # Drop Yosys's flop type suffix, such as $_SDFF_PP0_ or $_SDFFE_PN0P_
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", plain(name))


def cell_function(cell):
    found = re.match(r"^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$", cell)
    return found.group(1) if found else cell


# Netlists
class Netlist:
    def __init__(self, path, macro_outputs):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.top = module.group(1)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        for statement in module.group(2).split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                rest = words[1].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = [plain(n) for n in re.split(r"[\s,]+", width.group(3) if width else rest) if n.strip()]
                bits = []
                for name in names:
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits.append(name)
                (self.inputs if words[0] == "input" else self.outputs).update(bits)
                continue
            if words[0] in ("wire", "inout", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                alias = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
                if not alias:
                    fail(f"{path}: unparsed assign '{statement.strip()[:80]}'")
                self.assigns[plain(alias.group(1))] = plain(alias.group(2))
                continue
            found = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                fail(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            cell, name, body = found.group(1), found.group(2), found.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body, re.S):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part for part in re.split(r"\s*,\s*", value.strip("{} \n")) if part]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = plain(part)
                elif value:
                    pins[pin] = plain(value)
            self.instances[plain(name)] = {"cell": cell, "name": name.strip(), "pins": pins}
        self.macro_outputs = macro_outputs
        self.drivers = {}
        self.loads = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if self.is_output(instance["cell"], pin):
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"eco1 netlist: {path}: {len(self.instances)} instances, {len(self.drivers)} driven nets", flush=True)

    def is_output(self, cell, pin):
        if cell in self.macro_outputs:
            return re.sub(r"\[\d+\]$", "", pin) in self.macro_outputs[cell]
        return pin in STD_OUTPUTS

    def kind(self, name):
        cell = self.instances[name]["cell"]
        if cell in self.macro_outputs:
            return "macro"
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            return "flop"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith("TIE"):
            return "tie"
        if cell.startswith("BUF"):
            return "buffer"
        return "logic"

    def flops(self):
        return sorted(name for name in self.instances if self.kind(name) == "flop")

    def resolve(self, net):
        for _ in range(100):
            if net in self.assigns:
                net = self.assigns[net]
            else:
                return net
        fail(f"{self.path}: assign loop at {net}")


def macro_directions(lefs):
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                    outputs[macro].add(pin)
    return {macro: pins for macro, pins in outputs.items() if pins}


# Structural hashes
class Hasher:
    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.memo = {}

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        found = re.fullmatch(r"\d+'[bh]([01])", net)
        if found:
            key = ("const", found.group(1))
        elif net in self.netlist.drivers:
            name, pin = self.netlist.drivers[net]
            instance = self.netlist.instances[name]
            kind = self.netlist.kind(name)
            if kind == "flop":
                key = ("flop", self.register_names(name), pin)
            elif kind == "macro":
                key = ("macro", name, pin)
            elif kind == "tie":
                key = ("const", instance["cell"][:6])
            elif kind == "buffer":
                return self.memo.setdefault(net, self.net(instance["pins"]["A"]))
            else:
                inputs = tuple((input_pin, self.net(value)) for input_pin, value in sorted(instance["pins"].items())
                               if not self.netlist.is_output(instance["cell"], input_pin))
                key = (cell_function(instance["cell"]), pin, inputs)
        elif net in self.netlist.inputs:
            key = ("port", net)
        else:
            key = ("undriven", net)
        digest = hashlib.sha1(repr(key).encode()).hexdigest()
        self.memo[net] = digest
        return digest

    # Hash every endpoint: flop inputs, clock gate inputs, macro inputs and output ports
    def endpoints(self):
        found = {}
        for name, instance in self.netlist.instances.items():
            kind = self.netlist.kind(name)
            if kind in ("logic", "buffer", "tie"):
                continue
            label = self.register_names(name) if kind == "flop" else name
            for pin, net in instance["pins"].items():
                if not self.netlist.is_output(instance["cell"], pin):
                    found[(kind, label, pin)] = self.net(net)
        for port in self.netlist.outputs:
            found[("port", port, "")] = self.net(port)
        return found


def run_deep(function):
    # Hash cones in a thread with a large stack, since adder chains nest deeply
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = {}
    thread = threading.Thread(target=lambda: result.setdefault("value", function()))
    thread.start()
    thread.join()
    if "value" not in result:
        fail("cone hashing stopped")
    return result["value"]


# Register comparison
def compare_registers(old, new, allowed, report_path, map_path):
    old_flops = old.flops()
    new_flops = new.flops()
    old_bases = {register_base(name): name for name in old_flops}
    new_bases = {register_base(name): name for name in new_flops}
    if len(old_bases) != len(old_flops) or len(new_bases) != len(new_flops):
        fail("two registers share a name without their type suffix")
    same = sorted(set(old_bases) & set(new_bases))
    renamed = [base for base in same if old_bases[base] != new_bases[base]]
    removed = sorted(set(old_bases) - set(new_bases))
    added = sorted(set(new_bases) - set(old_bases))
    added_allowed = [base for base in added if fnmatch.fnmatchcase(base, allowed)]
    added_other = [base for base in added if base not in added_allowed]
    problems = []
    if removed:
        problems.append(f"{len(removed)} registers of 1.1 are missing, first {removed[0]}")
    if added_other:
        problems.append(f"{len(added_other)} new registers other than {allowed}, first {added_other[0]}")
    if len(added_allowed) != 1:
        problems.append(f"{len(added_allowed)} new registers match {allowed}, exactly one is expected")

    # Group the renamed registers by their change of suffix
    changes = {}
    for base in renamed:
        key = (old_bases[base][len(base):], new_bases[base][len(base):])
        changes.setdefault(key, []).append(base)
    map_lines = [f"{new_bases[base]} {old_bases[base]}\n" for base in same]
    map_lines += [f"{new_bases[base]} {new_bases[base]}\n" for base in added]
    map_text = "".join(map_lines)
    with open(report_path, "w") as handle:
        handle.write("# dugong_np ECO register comparison\n")
        handle.write(f"old netlist {old.path}: {len(old_flops)} registers\n")
        handle.write(f"new netlist {new.path}: {len(new_flops)} registers\n")
        handle.write(f"same name: {len(same) - len(renamed)}\n")
        handle.write(f"type suffix only, 1.1's instance kept: {len(renamed)}\n")
        for (before, after), bases in sorted(changes.items()):
            groups = sorted({re.sub(r"\[\d+\]", "[*]", base) for base in bases})
            handle.write(f"  {before} to {after}: {len(bases)} ({', '.join(groups)})\n")
        handle.write(f"missing from the new netlist: {len(removed)}\n")
        for base in removed:
            handle.write(f"  {old_bases[base]}\n")
        handle.write(f"new registers: {len(added)}\n")
        for base in added:
            handle.write(f"  {new_bases[base]}{'' if base in added_allowed else ' (not allowed)'}\n")
        handle.write(f"register map digest: {hashlib.sha1(map_text.encode()).hexdigest()}\n")
        handle.write(f"result: {'FAIL, ' + '; '.join(problems) if problems else 'PASS'}\n")
    with open(report_path) as handle:
        print(handle.read(), end="", flush=True)
    if problems:
        fail("; ".join(problems))
    if not _exists(map_path) or open(map_path).read() != map_text:
        with open(map_path, "w") as handle:
            handle.write(map_text)
    return 0


def read_map(path):
    mapping = {}
    with open(path) as handle:
        for line in handle:
            new_name, old_name = line.split()
            mapping[new_name] = old_name
    return mapping


def tcl_word(text):
    return "{" + text + "}"


# Cone comparison and the edit list
def compare_cones(old, new, mapping, database_netlist, scope, report_path, edits_path):
    old_hasher = Hasher(old, register_base)
    new_hasher = Hasher(new, register_base)
    old_ends = old_hasher.endpoints()
    new_ends = new_hasher.endpoints()
    print(f"eco1 cones: {len(old_ends)} endpoints in the old netlist, {len(new_ends)} in the new", flush=True)

    # Find the endpoints whose cone changed
    # A new register takes only its data cone from the copy; its clock is
    # chosen in the database, and must come from the clk port itself.
    old_bases = {register_base(name) for name in old.flops()}
    added = sorted(name for name in new.flops() if register_base(name) not in old_bases)
    added_bases = {register_base(name) for name in added}
    for name in added:
        if new_hasher.net(new.instances[name]["pins"]["CLK"]) != new_hasher.net("clk"):
            fail(f"new register {name} is not clocked from the clk port")
    # ABC maps the flat design at once, so cones whose RTL is unchanged come
    # out restructured as well. Only the registers in the patched module's
    # scope are copied; a change elsewhere is counted and left as 1.1 has it.
    differing = sorted(key for key in new_ends if old_ends.get(key) != new_ends[key]
                       and not (key[1] in added_bases and key[2] != "D"))
    changed = [key for key in differing if key[0] == "flop" and fnmatch.fnmatchcase(key[1], scope)]
    outside = [key for key in differing if key not in changed]
    vanished = sorted(key for key in old_ends if key not in new_ends)
    problems = []
    for key in vanished:
        problems.append(f"endpoint {key[0]} {key[1]} {key[2]} is gone")
    flop_pins = sorted({key[2] for key in changed if key[0] == "flop"})
    if set(flop_pins) - {"D"}:
        problems.append(f"register pins other than D changed: {' '.join(flop_pins)}")
    if problems:
        for problem in problems[:20]:
            print(f"eco1 cones: {problem}", flush=True)
        fail(f"{len(problems)} cone changes that a copy of register cones cannot make")

    # Take the old netlist's gates that the database still holds, by hash
    database = {}
    with open(database_netlist) as handle:
        for line in handle:
            found = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(", line)
            if found:
                database[plain(found.group(2))] = found.group(1)
    reusable = {}
    for net, (name, pin) in old.drivers.items():
        if old.kind(name) != "logic":
            continue
        cell = database.get(name)
        if cell is None or cell_function(cell) != cell_function(old.instances[name]["cell"]):
            continue
        reusable.setdefault(old_hasher.net(net), (name, pin))

    # Name a register of the new netlist as the database does: a matched one
    # keeps 1.1's instance, a new one its own name
    def database_name(name):
        if name in added:
            return odb_name(new.instances[name]["name"])
        if name not in mapping:
            fail(f"register {name} of the new netlist has no match in the register map")
        return odb_name(old.instances[mapping[name]]["name"])

    # Copy each changed cone back to the nets that the database already has
    new_flops = {register_base(name): name for name in new.flops()}
    signals = {}
    gates = []
    reused = set()
    counter = [0]

    def signal(net):
        net = new.resolve(net)
        if net in signals:
            return signals[net]
        digest = new_hasher.net(net)
        found = re.fullmatch(r"\d+'[bh]([01])", net)
        if found:
            fail(f"constant {net} in a changed cone; a tie cell is expected")
        if net not in new.drivers:
            if net in new.inputs:
                value = f"port {tcl_word(net)}"
            else:
                fail(f"net {net} of a changed cone has no driver")
        else:
            name, pin = new.drivers[net]
            kind = new.kind(name)
            if kind == "flop":
                value = f"pin {tcl_word(database_name(name))} {pin}"
            elif kind == "macro":
                value = f"pin {tcl_word(odb_name(new.instances[name]['name']))} {tcl_word(pin)}"
            elif kind == "buffer":
                value = signal(new.instances[name]["pins"]["A"])
            elif kind == "logic" and digest in reusable:
                old_name, old_pin = reusable[digest]
                reused.add(old_name)
                value = f"pin {tcl_word(odb_name(old.instances[old_name]['name']))} {old_pin}"
            elif kind in ("logic", "tie"):
                instance = new.instances[name]
                inputs = []
                for input_pin, value_net in sorted(instance["pins"].items()):
                    if not new.is_output(instance["cell"], input_pin):
                        inputs.append(f"{input_pin} {{{signal(value_net)}}}")
                counter[0] += 1
                gates.append(f"eco1_gate eco1_cell_{counter[0]} {instance['cell']} {pin} eco1_net_{counter[0]} "
                             f"{tcl_word(' '.join(inputs))}")
                value = f"net eco1_net_{counter[0]}"
            else:
                fail(f"{net} of a changed cone is driven by {name}, a {kind}")
        signals[net] = value
        return value

    connects = []
    for kind, label, pin in changed:
        new_name = new_flops[label]
        value = signal(new.instances[new_name]["pins"][pin])
        connects.append(f"eco1_connect {tcl_word(database_name(new_name))} {pin} {{{value}}}")

    # Count the copied cells by function
    functions = {}
    for line in gates:
        function = cell_function(line.split()[2])
        functions[function] = functions.get(function, 0) + 1
    groups = {}
    for kind, label, pin in changed:
        group = re.sub(r"\[\d+\]", "[*]", label)
        groups[group] = groups.get(group, 0) + 1
    with open(report_path, "w") as handle:
        handle.write("# dugong_np ECO cone comparison\n")
        handle.write("Each gate is hashed by its function and its inputs back to registers, ports, macro pins and\n")
        handle.write("constants, buffers passed through, in both synthesized netlists.\n")
        handle.write(f"endpoints: {len(old_ends)} old, {len(new_ends)} new, {len(differing)} differ\n")
        handle.write(f"outside {scope}, restructured by ABC and kept as in 1.1: {len(outside)}\n")
        handle.write(f"registers in {scope} whose cone differs, copied: {len(changed)}\n")
        in_scope = sum(1 for key in new_ends if key[0] == "flop" and key[2] == "D" and fnmatch.fnmatchcase(key[1], scope))
        handle.write(f"registers in {scope}: {in_scope}\n")
        for group, count in sorted(groups.items()):
            handle.write(f"  {group}: {count}\n")
        handle.write(f"gates copied: {len(gates)}\n")
        for function, count in sorted(functions.items()):
            handle.write(f"  {function}: {count}\n")
        handle.write(f"gates of 1.1 reused by hash: {len(reused)}\n")
        handle.write(f"new registers: {' '.join(added) if added else 'none'}\n")
    with open(report_path) as handle:
        print(handle.read(), end="", flush=True)
    text = "# dugong_np ECO edits, written by flow/dugong_np/eco1_netlist.py\n"
    text += "".join(f"eco1_new_flop {tcl_word(database_name(name))}\n" for name in added)
    text += "".join(line + "\n" for line in gates)
    text += "".join(line + "\n" for line in connects)
    old_text = open(edits_path).read() if _exists(edits_path) else None
    if text != old_text:
        with open(edits_path, "w") as handle:
            handle.write(text)
    print(f"eco1 cones: {len(gates)} gates, {len(connects)} register inputs, edits "
          f"{'written' if text != old_text else 'unchanged'} in {edits_path}", flush=True)
    return 0


def _exists(path):
    try:
        open(path).close()
        return True
    except OSError:
        return False


def main():
    parser = argparse.ArgumentParser(description="Compare the registers and register cones of two synthesized netlists.")
    parser.add_argument("step", choices=["registers", "cones"])
    parser.add_argument("--old", required=True, help="1.1's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched synthesis")
    parser.add_argument("--lef", nargs="*", default=[], help="macro abstracts, for their pin directions")
    parser.add_argument("--allowed", default="u_registers.*freeze*", help="pattern of the one register the patch adds")
    parser.add_argument("--map", required=True, help="register map, new name then 1.1's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--database-netlist", help="netlist of 1.1's final database")
    parser.add_argument("--scope", default="u_registers.*", help="registers whose cones may change")
    parser.add_argument("--edits", help="edit list for the database")
    args = parser.parse_args()

    outputs = macro_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    if args.step == "registers":
        return compare_registers(old, new, args.allowed, args.report, args.map)
    if not args.database_netlist or not args.edits:
        fail("the cone step needs --database-netlist and --edits")
    mapping = read_map(args.map)
    return run_deep(lambda: compare_cones(old, new, mapping, args.database_netlist, args.scope,
                                          args.report, args.edits))


if __name__ == "__main__":
    sys.exit(main())
