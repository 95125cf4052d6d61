#!/usr/bin/env python3
# Break the reset of one flop or clock gate in a copy of a netlist

import re
import sys


def fail(message):
    print(f"break_netlist: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def find_instance(text, name):
    pattern = re.compile(r"(?:^|\s)\\?" + re.escape(name) + r"\s*\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"instance {name} found {len(matches)} times")
    return matches[0]


def connected_net(instance, pin, name):
    found = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", instance.group(1))
    if not found:
        fail(f"{name} has no {pin} connection")
    return found.group(1).strip()


def main():
    if len(sys.argv) != 4:
        fail("usage: break_netlist.py CASE NETLIST OUTPUT")
    case_path, netlist_path, output_path = sys.argv[1:]

    # Read the case
    settings = {}
    with open(case_path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split(None, 1)
                settings[key] = value.strip()
    if "gate" not in settings or ("flop" in settings) == ("enable_from" in settings):
        fail(f"case {case_path} needs a 'gate' line and one 'flop' or 'enable_from' line")

    with open(netlist_path) as stream:
        text = stream.read()
    gate = find_instance(text, settings["gate"])

    # Clock the flop from the gate's output
    if "flop" in settings:
        net = connected_net(gate, "GCLK", settings["gate"])
        target = find_instance(text, settings["flop"])
        pin = "CLK"
        change = f"{settings['flop']} now clocked by {net}"

    # Or drive the gate's enable from another gate's enable
    else:
        net = connected_net(find_instance(text, settings["enable_from"]), "ENA", settings["enable_from"])
        target = gate
        pin = "ENA"
        change = f"{settings['gate']} now enabled by {net}"

    body, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)",
                          lambda match: f".{pin}({net} )", target.group(1))
    if count != 1:
        fail(f"{pin} is connected {count} times on the changed instance")
    start, end = target.span(1)
    text = text[:start] + body + text[end:]

    with open(output_path, "w") as stream:
        stream.write(text)
    print(f"break_netlist: {change} in {output_path}")


if __name__ == "__main__":
    main()
