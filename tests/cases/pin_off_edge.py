#!/usr/bin/env python3
"""Write a copy of a placed DEF with the pin of issue_valid moved from the west edge to
the south edge, which the floorplan check must refuse."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_off_edge.py GOOD.def BAD.def")
    lines = open(sys.argv[1]).read().split("\n")

    die = None
    for line in lines:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
    if die is None:
        sys.exit("pin_off_edge.py: no DIEAREA")

    start = None
    for index, line in enumerate(lines):
        if re.match(r"\s*- issue_valid \+ NET issue_valid ", line):
            start = index
            break
    if start is None:
        sys.exit("pin_off_edge.py: no pin issue_valid")

    rectangle = None
    for index in range(start + 1, len(lines)):
        if re.match(r"\s*- ", lines[index]):
            sys.exit("pin_off_edge.py: issue_valid has no placement in orientation N")
        layer = re.match(r"\s*\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines[index])
        if layer:
            rectangle = [int(value) for value in layer.groups()]
        placed = re.match(r"(\s*\+ )(PLACED|FIXED)( \( )(-?\d+) (-?\d+)( \) )N( ;)", lines[index])
        if placed:
            if rectangle is None:
                sys.exit("pin_off_edge.py: issue_valid has no shape")
            x = (die[0] + die[2]) // 4
            y = die[1] - rectangle[1]
            lines[index] = f"{placed.group(1)}{placed.group(2)}{placed.group(3)}{x} {y}{placed.group(6)}N{placed.group(7)}"
            break
    else:
        sys.exit("pin_off_edge.py: issue_valid is not placed")

    open(sys.argv[2], "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
