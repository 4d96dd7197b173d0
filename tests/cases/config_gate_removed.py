#!/usr/bin/env python3
"""Write a copy of a synthesized netlist in which one configuration bit's AND gate is removed
and the bit's tie drives the gate's output net, which the configuration gate check must refuse."""

import re
import sys

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: config_gate_removed.py GOOD.v BAD.v BIT")
    netlist_path, output_path, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(netlist_path).read()
    instances = [(match, dict(pin_pattern.findall(match.group(3)))) for match in instance_pattern.finditer(text)]

    ties = [(match, pins) for match, pins in instances
            if match.group(2).startswith(f"\\u_decode.u_config_tie_{bit}.") and match.group(1) != "module"]
    for tie, tie_pins in ties:
        tie_pin, tie_net = next(iter(tie_pins.items()))
        readers = [(match, pins) for match, pins in instances if match is not tie and tie_net in pins.values()]
        if len(readers) == 1:
            gate, gate_pins = readers[0]
            break
    else:
        sys.exit(f"config_gate_removed.py: no tie of bit {bit} with one reader in {netlist_path}")
    output_net = next(net for pin, net in gate_pins.items() if pin in ("Y", "X"))
    if output_net.startswith("\\"):
        output_net += " "

    # the tie takes over the gate's output net
    tied = tie.group(0).replace(f".{tie_pin}({tie_net})", f".{tie_pin}({output_net})")
    edits = sorted([(tie.start(), tie.end(), tied), (gate.start(), gate.end(), "")], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    open(output_path, "w").write(text)
    print(f"removed {gate.group(1)} {gate.group(2)} of bit {bit}; {tie.group(2)} drives {output_net}")


if __name__ == "__main__":
    main()
