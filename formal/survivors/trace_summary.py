#!/usr/bin/env python3
"""Counterexample summary: the miter's inputs and differing outputs by step."""

import sys


def read_vcd(path):
    names = {}
    scope = []
    time = None
    values = {}
    times = []
    for line in open(path):
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            names.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
        elif line.startswith("#"):
            time = int(line[1:])
            times.append(time)
        elif time is None or not line:
            continue
        elif line[0] == "b":
            value, code = line[1:].split()
            for name in names.get(code, []):
                values.setdefault(name, {})[time] = value
        elif line[0] in "01xz":
            for name in names.get(line[1:], []):
                values.setdefault(name, {})[time] = line[0]
    return times, values


def history(changes, times):
    current = "x"
    result = []
    for time in times:
        current = changes.get(time, current)
        result.append(current)
    return result


def main():
    times, values = read_vcd(sys.argv[1])
    prefixes = sys.argv[2:] or ["in_", "gold_", "gate_"]

    # Keep rising edges of the clock only
    clock = history(values.get("in_clk", {}), times)
    steps = [t for t, level in zip(times, clock) if level == "1"] or times
    print(f"trace: {len(steps)} cycles")
    for name in sorted(values):
        if "." in name or name == "in_clk" or not name.startswith(tuple(prefixes)):
            continue
        trace = [history(values[name], times)[times.index(t)] for t in steps]
        if name.startswith("gold_"):
            other = values.get("gate_" + name[5:])
            if other is None:
                continue
            other_trace = [history(other, times)[times.index(t)] for t in steps]
            if trace == other_trace:
                continue
            print(f"  {name[5:]:24s} original {' '.join(trace)}")
            print(f"  {'':24s} mutant   {' '.join(other_trace)}")
        elif name.startswith("in_") and len(set(trace)) > 1 or name.startswith("in_") and trace[0].strip("0"):
            print(f"  {name[3:]:24s} input    {' '.join(trace)}")


if __name__ == "__main__":
    main()
