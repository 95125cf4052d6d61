#!/usr/bin/env python3
# Four-state cell models and reset flop list for the reset simulation

import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ("fakeram_256x64", "fakeram7_256x32")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}

# Yosys names a flop with a synchronous clear $_SDFF_ or, with an enable below
# the clear, $_SDFFE_, and the flow keeps instance names. $_SDFFCE_ flops clear
# only while enabled, which synthesis also infers for data registers with no
# reset, so they are left out.
RESET_FLOP_NAME = re.compile(r"\$_SDFFE?_")


def fail(message):
    print(f"prepare_netlist: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# Parse Liberty function strings
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            match = self.TOKEN.match(stripped, position)
            if not match:
                raise ValueError(f"cannot parse '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(stripped) and stripped[position] == " ":
                position += 1
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in '{self.text}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and (token == "(" or token == "!" or re.match(r"\w", token)):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = "(~" + self.parse_unary() + ")"
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced '{self.text}'")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected '{token}' in '{self.text}'")
        while self.peek() == "'":
            self.take()
            value = "(~" + value + ")"
        return value


def verilog_of(text):
    return Expression(text).verilog()


# Read the cells that the netlists use from the Liberty files
def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    depth = 0
    cell = None
    inner = None
    with opener(path, "rt") as stream:
        for line in stream:
            opened = line.count("{")
            closed = line.count("}")
            match = group.match(line) if opened else None
            if match and depth == 1 and match.group(1) == "cell":
                name = match.group(2).strip().strip('"')
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None,
                        "order": []} if name in wanted else None
            elif match and depth == 2 and cell is not None:
                kind = match.group(1)
                if kind == "pin":
                    pin = match.group(2).strip().strip('"')
                    inner = cell["pins"].setdefault(pin, {})
                    cell["order"].append(pin)
                elif kind in ("ff", "latch"):
                    variables = [v.strip().strip('"') for v in match.group(2).split(",")]
                    inner = {"variables": variables}
                    cell[kind] = inner
                else:
                    inner = None
            elif cell is not None and depth == 3 and inner is not None:
                found = attribute.match(line)
                if found:
                    inner[found.group(1)] = found.group(2).strip()
            elif cell is not None and depth == 2:
                found = attribute.match(line)
                if found and found.group(1) == "clock_gating_integrated_cell":
                    cell["icg"] = found.group(2).strip()
            depth += opened - closed
            if depth == 2 and closed and not opened:
                inner = None
            if depth == 1 and cell is not None and closed:
                cells[cell["name"]] = cell
                cell = None


def port_lists(cell):
    inputs = []
    outputs = []
    for pin in cell["order"]:
        direction = cell["pins"][pin].get("direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
    return inputs, outputs


def model_of(cell):
    name = cell["name"]
    inputs, outputs = port_lists(cell)
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]

    # Clock gate: the latch is open while the clock is low
    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"clock gate type {cell['icg']}")
        role = {}
        for pin, data in cell["pins"].items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if data.get(key) == "true":
                    role[key] = pin
        clock = role["clock_gate_clock_pin"]
        test = role.get("clock_gate_test_pin")
        enable = role["clock_gate_enable_pin"] + (f" | {test}" if test else "")
        lines += [
            "    reg latched;",
            f"    wire open = {enable};",
            f"    always @({clock} or open) begin",
            f"        if ({clock} === 1'b0) latched = open;",
            f"        else if ({clock} !== 1'b1 && latched !== open) latched = 1'bx;",
            "    end",
            f"    assign {role['clock_gate_out_pin']} = {clock} & latched;",
            "endmodule",
        ]
        return "\n".join(lines)

    # Flop: an edge that may or may not be rising keeps the state only where
    # the next state equals it, and the state starts unknown
    if cell["ff"] is not None:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError("asynchronous clear or preset")
        state, inverse = ff["variables"]
        lines += [
            f"    reg {state};",
            f"    wire {inverse} = ~{state};",
            f"    wire clock_pin = {verilog_of(ff['clocked_on'])};",
            f"    wire next_state = {verilog_of(ff['next_state'])};",
            "    reg clock_last;",
            "    always @(clock_pin) begin",
            "        if (clock_last === 1'b0 && clock_pin === 1'b1)",
            f"            {state} <= next_state;",
            "        else if ((clock_last === 1'b0 && clock_pin !== 1'b0) ||",
            "                 (clock_last !== 1'b0 && clock_last !== 1'b1 && clock_pin === 1'b1))",
            f"            {state} <= ({state} === next_state) ? {state} : 1'bx;",
            "        clock_last = clock_pin;",
            "    end",
        ]
    elif cell["latch"] is not None:
        latch = cell["latch"]
        if "clear" in latch or "preset" in latch:
            raise ValueError("asynchronous clear or preset")
        state, inverse = latch["variables"]
        lines += [
            f"    reg {state};",
            f"    wire {inverse} = ~{state};",
            f"    wire enable_pin = {verilog_of(latch['enable'])};",
            f"    wire data_pin = {verilog_of(latch['data_in'])};",
            "    always @(enable_pin or data_pin) begin",
            f"        if (enable_pin === 1'b1) {state} = data_pin;",
            f"        else if (enable_pin !== 1'b0 && {state} !== data_pin) {state} = 1'bx;",
            "    end",
        ]

    # Outputs from their functions
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"    assign {pin} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Read the modules and instances of a netlist
def read_netlist(path, modules):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    current = None
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            name = header.group(1).lstrip("\\")
            if name in modules:
                fail(f"module {name} is defined twice")
            current = {"instances": [], "aliases": {}}
            modules[name] = current
            continue
        alias = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)$", statement)
        if current is not None and alias:
            current["aliases"][alias.group(1).replace(" ", "")] = alias.group(2).replace(" ", "")
            continue
        word = re.match(r"[\\\w$]+", statement)
        if current is None or word is None or word.group(0) in KEYWORDS:
            continue
        match = instance.match(statement)
        if not match:
            continue
        cell_type = match.group(1).lstrip("\\")
        name = match.group(2)
        pins = {pin: net.replace(" ", "") for pin, net in connection.findall(match.group(3))}
        current["instances"].append((cell_type, name, pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--scope", default="dut")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")

    # Read every netlist, the top's with its tile instances left open
    modules = {}
    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        print(f"prepare_netlist: reading {path}")
        read_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"module {arguments.top} not found")

    # Collect the cell types and whether they are ever connected
    used = {}
    for module in modules.values():
        for cell_type, _, pins in module["instances"]:
            if cell_type in modules:
                continue
            used[cell_type] = used.get(cell_type, False) or bool(pins)
    library_cells = [cell for cell in used if cell not in MACROS]

    # Read the Liberty views of the threshold flavours in use
    flavours = set()
    for cell in library_cells:
        suffix = cell.rsplit("_", 1)[-1]
        if cell.endswith("_ASAP7_75t_" + suffix) and suffix in VT_OF_SUFFIX:
            flavours.add(VT_OF_SUFFIX[suffix])
    cells = {}
    for flavour in sorted(flavours):
        for family in LIBRARY_FAMILIES:
            paths = sorted(glob.glob(os.path.join(
                library_dir, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if not paths:
                fail(f"no Liberty file for {family} {flavour} in {library_dir}")
            print(f"prepare_netlist: reading {os.path.basename(paths[0])}")
            read_liberty(paths[0], set(library_cells), cells)

    # Write one model per cell type, and an empty one for physical cells
    texts = ["// Generated by tb/xreset/prepare_netlist.py from the ASAP7 Liberty files",
             "`timescale 1ps/1ps", ""]
    for cell_type in sorted(library_cells):
        if cell_type in cells:
            try:
                texts.append(model_of(cells[cell_type]))
            except (ValueError, KeyError) as error:
                fail(f"cannot model {cell_type}: {error}")
        elif not used[cell_type]:
            texts.append(f"module {cell_type};\nendmodule")
        else:
            fail(f"cell {cell_type} is connected but has no Liberty view")
        texts.append("")
    with open(arguments.models, "w") as stream:
        stream.write("\n".join(texts))
    print(f"prepare_netlist: {len(library_cells)} cell models written to {arguments.models}")

    # Find whether a clock net comes from a clock gate, through buffers and
    # inverters of the same module
    def clock_is_gated(module, net):
        drivers = module.get("drivers")
        if drivers is None:
            drivers = {}
            for cell_type, _, pins in module["instances"]:
                if cell_type in cells:
                    _, outputs = port_lists(cells[cell_type])
                    for pin in outputs:
                        drivers[pins.get(pin)] = (cell_type, pins)
            module["drivers"] = drivers
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in module["aliases"]:
                net = module["aliases"][net]
                continue
            if net not in drivers:
                return False
            cell_type, pins = drivers[net]
            if cells[cell_type]["icg"] is not None:
                return True
            inputs, _ = port_lists(cells[cell_type])
            if len(inputs) != 1 or cells[cell_type]["ff"] or cells[cell_type]["latch"]:
                return False
            net = pins.get(inputs[0])
        return False

    # List the gated flops with a synchronous clear, from the top down, and
    # the SRAM enables
    checks = []
    ungated = 0
    skipped = 0
    memory_controls = []

    def label_of(path, name):
        return (path[len(arguments.scope):].replace("\\", "").replace(" ", "") + "."
                + name.lstrip("\\")).lstrip(".")

    def walk(module_name, path):
        nonlocal ungated, skipped
        module = modules[module_name]
        for cell_type, name, pins in module["instances"]:
            reference = f"{path}.{name} " if name.startswith("\\") else f"{path}.{name}"
            if cell_type in modules:
                walk(cell_type, reference)
            elif cell_type in MACROS:
                for pin in ("ce_in", "we_in"):
                    memory_controls.append((f"{label_of(path, name)}.{pin}", f"{reference}.{pin}"))
            elif cell_type not in cells or cells[cell_type]["ff"] is None:
                continue
            elif "$_SDFFCE_" in name:
                skipped += 1
            elif not RESET_FLOP_NAME.search(name):
                continue
            elif not clock_is_gated(module, pins.get("CLK")):
                ungated += 1
            else:
                _, outputs = port_lists(cells[cell_type])
                checks.append((label_of(path, name), f"{reference}.{outputs[0]}"))

    walk(arguments.top, arguments.scope)
    if not checks and not ungated and not skipped:
        fail("no flop with a synchronous clear found by name")
    lines = ["// Generated by tb/xreset/prepare_netlist.py", ""]
    lines.append(f"localparam int GATED_FLOPS = {len(checks)};")
    lines.append("")
    lines.append("task automatic count_unknown_gated_flops(output int unknown);")
    lines.append("    unknown = 0;")
    for label, reference in checks:
        lines.append(f"    if ($isunknown({reference})) begin")
        lines.append("        unknown++;")
        lines.append(f"        if (unknown <= 10) $display(\"  unknown gated flop %s\", \"{label}\");")
        lines.append("    end")
    lines.append("endtask")
    lines.append("")

    # The SRAM enables must be known too, or a write of unknown data can land
    lines.append(f"localparam int MEMORY_CONTROLS = {len(memory_controls)};")
    lines.append("")
    lines.append("task automatic count_unknown_memory_controls(output int unknown);")
    lines.append("    unknown = 0;")
    for label, reference in memory_controls:
        lines.append(f"    if ($isunknown({reference})) begin")
        lines.append("        unknown++;")
        lines.append(f"        if (unknown <= 10) $display(\"  unknown SRAM control %s\", \"{label}\");")
        lines.append("    end")
    lines.append("endtask")
    with open(arguments.checks, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"prepare_netlist: {len(checks)} gated flops with a synchronous clear listed in "
          f"{arguments.checks}, {ungated} on the ungated clock and {skipped} that clear only while "
          f"enabled left out")


if __name__ == "__main__":
    main()
