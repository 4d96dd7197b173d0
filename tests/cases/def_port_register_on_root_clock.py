#!/usr/bin/env python3
"""Write a copy of a DEF after the clock tree in which one register's clock pin is moved from
its leaf net to the clock port's own net, ahead of every buffer and gate, which the clock
tree check must refuse when that register is on a port path.

Usage: def_port_register_on_root_clock.py IN.def OUT.def INSTANCE [CLOCK_NET]
"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    in_file, out_file, instance = sys.argv[1:4]
    clock_net = sys.argv[4] if len(sys.argv) == 5 else "clk"
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    pin = re.compile(r"\(\s*" + re.escape(escaped) + r"\s+CLK\s*\)")

    with open(in_file) as source:
        text = source.read()
    head, nets_start, rest = text.partition("\nNETS ")
    if not nets_start:
        sys.exit(f"no NETS section in {in_file}")
    body, nets_end, tail = rest.partition("\nEND NETS")

    # one net a statement, each ending with a semicolon
    statements = body.split(";")
    moved = 0
    root = None
    for index, statement in enumerate(statements):
        name = re.match(r"\s*(?:\d+\s*)?-\s*(\S+)", statement)
        if not name:
            continue
        if name.group(1) == clock_net:
            root = index
        elif pin.search(statement):
            statements[index] = pin.sub("", statement, count=1)
            moved += 1
    if moved != 1 or root is None:
        sys.exit(f"found {moved} clock pins of {instance} and {'no' if root is None else 'a'} net {clock_net}")

    # the pin joins the connections of the root net, ahead of its wiring
    connections = re.match(r"(\s*-\s*\S+(?:\s*\([^)]*\))*)", statements[root], re.S)
    statements[root] = connections.group(1) + f" ( {escaped} CLK )" + statements[root][connections.end():]

    with open(out_file, "w") as target:
        target.write(head + nets_start + ";".join(statements) + nets_end + tail)
    print(f"moved {instance}/CLK onto net {clock_net}")


if __name__ == "__main__":
    main()
