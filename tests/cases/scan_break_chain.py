#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which the scan data input of one chain's middle
flop is tied low, which the scan shift check must refuse."""

import re
import sys

SCAN_DATA_PINS = ("SI", "SCD")
OUTPUT_PINS = ("Q", "QN")

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_break_chain.py GOOD.v BAD.v CHAIN")
    netlist_path, output_path, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(netlist_path).read()

    # scan flops by the net on their scan data input, and buffers and hold delay cells that the
    # repair put in between
    by_scan_net = {}
    buffered = {}
    for match in instance_pattern.finditer(text):
        pins = dict(pin_pattern.findall(match.group(3)))
        scan_pin = next((pin for pin in SCAN_DATA_PINS if pin in pins), None)
        output_pin = next((pin for pin in OUTPUT_PINS if pin in pins), None)
        if scan_pin is not None and output_pin is not None:
            by_scan_net.setdefault(pins[scan_pin], []).append((match, scan_pin, pins[output_pin]))
        elif re.search(r"buf|inv|^HB\d|dlygate", match.group(1), re.I) and "A" in pins:
            outputs = [pins[pin] for pin in ("X", "Y") if pin in pins]
            buffered.setdefault(pins["A"], []).extend(outputs)

    # walk the chain from its port
    order = []
    net = f"scan_in[{chain}]"
    while True:
        reached = []
        pending = [net]
        while pending:
            current = pending.pop()
            reached.extend(by_scan_net.get(current, []))
            pending.extend(buffered.get(current, []))
        if not reached:
            break
        if len(reached) != 1 or len(order) > len(by_scan_net):
            sys.exit(f"scan_break_chain: chain {chain} does not form a simple path at {net}")
        order.append(reached[0])
        net = reached[0][2]
    if len(order) < 3:
        sys.exit(f"scan_break_chain: chain {chain} holds {len(order)} flops")

    match, scan_pin, _ = order[len(order) // 2]
    body = re.sub(r"\." + scan_pin + r"\(\s*(\\\S+|[^()\s]+)\s*\)", "." + scan_pin + "(1'b0)", match.group(0), count=1)
    with open(output_path, "w") as output:
        output.write(text[:match.start()] + body + text[match.end():])
    print(f"scan_break_chain: chain {chain} of {len(order)} flops cut at flop {len(order) // 2} ({match.group(2).strip()})")


if __name__ == "__main__":
    main()
