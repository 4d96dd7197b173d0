#!/usr/bin/env python3
"""Copy a SAIF without the nets that clock gates drive, for the power ratio's bad input.

Usage: saif_drop_gated_clocks.py NETLIST IN.saif OUT.saif
"""

import re
import sys

GATE = re.compile(r"^\s*(ICGx\w+_ASAP7_75t_(?:R|L|SL)|sg13g2_s?lgcp_\d+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.GCLK\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist_file, in_file, out_file = sys.argv[1:]

    with open(netlist_file) as netlist:
        text = netlist.read()
    gated = set()
    for match in GATE.finditer(text):
        output = OUTPUT.search(match.group(3))
        if output:
            gated.add(output.group(1).strip().lstrip("\\"))
    if not gated:
        sys.exit(f"no clock gate output in {netlist_file}")

    dropped = 0
    with open(in_file) as source, open(out_file, "w") as target:
        for line in source:
            net = re.match(r"\s*\((\S+)\s+\(T0", line)
            if net and net.group(1).replace("\\", "") in gated:
                dropped += 1
                continue
            target.write(line)
    if dropped == 0:
        sys.exit(f"none of the {len(gated)} gated clock nets is in {in_file}")
    print(f"dropped {dropped} of {len(gated)} gated clock nets from {in_file}")


if __name__ == "__main__":
    main()
