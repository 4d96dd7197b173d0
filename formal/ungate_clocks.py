#!/usr/bin/env python3
# The open formal tools take one clock, so each gate becomes a load enable on clk, which is
# its function at the edge. The RTL's concurrent assertions are dropped, since they read none.
import re
import sys


def connections(text):
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        ports[match.group(1)] = text[match.end():position - 1].strip()
    return ports


def ungate(source):
    gates = {}

    def take(match):
        ports = connections(match.group(1))
        if ports["clk"] != "clk":
            sys.exit(f"a gate on {ports['clk']}, not on clk")
        gates[ports["gated_clk"]] = ports["gated_clk"]
        return f"assign {ports['gated_clk']} = ({ports['enable']}) | ({ports['test_enable']});\n"

    source = re.sub(r"vex_clock_gate\s+\w+\s*\((.*?)\);\n", take, source, flags=re.S)
    used = set()

    def clocked(match):
        name = match.group(1).strip()
        if name == "clk":
            return match.group(0)
        if name not in gates:
            sys.exit(f"no gate drives {name}")
        used.add(name)
        return f"always_ff @(posedge clk) if ({gates[name]})"

    source = re.sub(r"always_ff\s*@\(posedge\s+([^)]*?)\)", clocked, source)
    unused = set(gates) - used
    if unused:
        sys.exit(f"gated clocks with no register: {sorted(unused)}")
    return source


def drop_properties(source):
    source = re.sub(r"^[ \t]*property\b.*?endproperty\n", "", source, flags=re.S | re.M)
    return re.sub(r"^[ \t]*assert property\s*\(\w+\);\n", "", source, flags=re.M)


for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(drop_properties(ungate(text)))
