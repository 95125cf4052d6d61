#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_PATTERN = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
SKIPPED_GROUPS = {"timing", "internal_power", "leakage_power", "pg_pin", "test_cell"}


def liberty_files(flow_home, flavour):
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM", f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")
    files = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
    if not files:
        raise SystemExit(f"cell models: no {flavour} TT Liberty files under {flow_home}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty group parser
# Some kit files end a simple attribute at the line end without a semicolon.
STATEMENT = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>(?:[^)"]|"[^"]*")*)\)\s*;'
    r'|(?P<close>\}))',
    re.S,
)


def skip_group(text, pos):
    depth = 1
    while depth:
        opening = text.find("{", pos)
        closing = text.find("}", pos)
        if closing < 0:
            raise ValueError("unbalanced Liberty group")
        if 0 <= opening < closing:
            depth += 1
            pos = opening + 1
        else:
            depth -= 1
            pos = closing + 1
    return pos


def parse_group(text, pos):
    group = {"attrs": {}, "groups": [], "complex": {}}
    while True:
        while text.startswith("\\", pos) or text[pos:pos + 1].isspace():
            pos += 1
        match = STATEMENT.match(text, pos)
        if not match:
            raise ValueError(f"unparsed Liberty text: {text[pos:pos + 60]!r}")
        pos = match.end()
        if match.group("close"):
            return group, pos
        if match.group("group"):
            name = match.group("group")
            if name in SKIPPED_GROUPS:
                pos = skip_group(text, pos)
                continue
            child, pos = parse_group(text, pos)
            group["groups"].append((name, match.group("group_args").strip().strip('"'), child))
        elif match.group("attr"):
            group["attrs"][match.group("attr")] = match.group("value").strip('"')
        else:
            group["complex"][match.group("complex")] = match.group("complex_args")


def find_cells(text, names):
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        body = text.index("{", start) + 1
        end = skip_group(text, body)
        cell_text = re.sub(r"/\*.*?\*/", "", text[body:end - 1], flags=re.S) + "}"
        cells[name], _ = parse_group(cell_text, 0)
    return cells


# Liberty expressions to Verilog
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def to_verilog(expression, names):
    tokens = []
    pos = 0
    expression = expression.strip()
    while pos < len(expression):
        match = TOKEN.match(expression, pos)
        if not match:
            raise ValueError(f"unknown token in {expression!r}")
        tokens.append(match.group(1))
        pos = match.end()
        while pos < len(expression) and expression[pos].isspace():
            pos += 1
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"~{factor()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise ValueError(f"unbalanced {expression!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = token
        else:
            raise ValueError(f"unknown name {token!r} in {expression!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if peek() is not None:
        raise ValueError(f"trailing text in {expression!r}")
    return result


def edge(expression, names):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", expression)
    if not match or match.group(2) not in names:
        raise ValueError(f"unsupported clock expression {expression!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, cell):
    pins = {}
    for kind, args, child in cell["groups"]:
        if kind == "pin":
            pins[args] = child["attrs"]
        elif kind == "bus":
            raise ValueError(f"{name}: bus pins are not modelled")
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    names = set(pins)
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  reg {pin};" for pin, attrs in pins.items() if attrs.get("direction") == "internal"]

    # State groups
    for kind, args, child in cell["groups"]:
        attrs = child["attrs"]
        if kind == "ff":
            state, inverse = [item.strip() for item in args.split(",")]
            if "clear" in attrs or "preset" in attrs:
                raise ValueError(f"{name}: ff with clear or preset is not modelled")
            names |= {state, inverse}
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @({edge(attrs['clocked_on'], names)})")
            lines.append(f"    {state} <= {to_verilog(attrs['next_state'], names)};")
        elif kind == "latch":
            state, inverse = [item.strip() for item in args.split(",")]
            if "clear" in attrs or "preset" in attrs:
                raise ValueError(f"{name}: latch with clear or preset is not modelled")
            names |= {state, inverse}
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append("  always @*")
            lines.append(f"    if ({to_verilog(attrs['enable'], names)}) {state} = {to_verilog(attrs['data_in'], names)};")
        elif kind == "statetable":
            lines += statetable(name, args, attrs["table"], names)

    for pin in outputs:
        attrs = pins[pin]
        function = attrs.get("function", attrs.get("state_function"))
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def statetable(name, args, table, names):
    inputs, state = [re.findall(r"\w+", part) for part in args.split(",")]
    if len(state) != 1 or state[0] not in names or not set(inputs) <= names:
        raise ValueError(f"{name}: unsupported statetable ({args})")
    state = state[0]
    lines = ["  always @*", f"    casez ({{{', '.join(inputs)}}})"]
    for row in table.replace("\\", " ").split(","):
        values, current, following = [part.split() for part in row.split(":")]
        if len(values) != len(inputs) or current != ["-"] or len(following) != 1:
            raise ValueError(f"{name}: unsupported statetable row {row.strip()!r}")
        pattern = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in values)
        action = {"L": f"{state} = 1'b0;", "H": f"{state} = 1'b1;", "N": ";"}[following[0]]
        lines.append(f"      {len(inputs)}'b{pattern}: {action}")
    lines += ["      default: ;", "    endcase"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of ASAP7 cells")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        wanted = sorted({line.strip() for line in handle if line.strip()})
    by_flavour = {}
    for name in wanted:
        match = CELL_PATTERN.match(name)
        if not match:
            raise SystemExit(f"cell models: {name} is not an ASAP7 cell")
        by_flavour.setdefault(FLAVOURS[match.group(1)], set()).add(name)

    # Build every model from the TT Liberty of its own flavour
    # The kit's Verilog models cover the RVT cells alone. The output is written at
    # run time and never committed.
    models = {}
    for flavour, names in sorted(by_flavour.items()):
        for path in liberty_files(args.flow_home, flavour):
            missing = names - set(models)
            if not missing:
                break
            text = read_text(path)
            for cell_name, cell in find_cells(text, missing).items():
                models[cell_name] = cell_model(cell_name, cell)
    missing = sorted(set(wanted) - set(models))
    if missing:
        raise SystemExit(f"cell models: not in the Liberty files: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/scan/cell_models.py from the ASAP7 TT Liberty files\n\n")
        for name in wanted:
            handle.write(models[name] + "\n\n")
    print(f"cell models: {len(wanted)} cells written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
