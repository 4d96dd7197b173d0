#!/usr/bin/env python3
"""Write a broken input for the floorplan check: a copy of a placed DEF in which one spare
logic group is moved, as it stands, into the middle of the notch."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_group_in_notch.py GOOD.def BAD.def")
    text = open(sys.argv[1]).read()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if die is None:
        sys.exit("spare_group_in_notch.py: no rectangular DIEAREA")
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    target_x = x_low + 3 * (x_high - x_low) // 4
    target_y = y_low + 3 * (y_high - y_low) // 4

    cell = re.compile(r"(- u_spares\.logic_group\\\[0\\\]\.\S+ \S+ [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    found = list(cell.finditer(text))
    if not found:
        sys.exit("spare_group_in_notch.py: logic_group[0] is not placed in the DEF")
    origin_x = min(int(match.group(2)) for match in found)
    origin_y = min(int(match.group(3)) for match in found)

    def move(match):
        x = int(match.group(2)) - origin_x + target_x
        y = int(match.group(3)) - origin_y + target_y
        return f"{match.group(1)}{x} {y}{match.group(4)}"

    open(sys.argv[2], "w").write(cell.sub(move, text))
    print(f"spare_group_in_notch.py: {len(found)} cells of logic_group[0] moved to ({target_x}, {target_y})")


if __name__ == "__main__":
    main()
