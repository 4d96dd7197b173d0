#!/usr/bin/env python3
"""Write a deliberately broken input for the floorplan check: a copy of a placed DEF in
which the rows cut short at the notch are lengthened to end 1 um inside the notch. The
notch then leaves less than the stated spare around the TCM array."""

import math
import re
import sys

INTO_NOTCH_UM = 1.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: notch_into_halo.py GOOD.def BAD.def")
    lines = open(sys.argv[1]).read().split("\n")

    unit = None
    die = None
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            unit = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if found:
            die = [int(value) for value in found.groups()]
    if unit is None or die is None:
        sys.exit("notch_into_halo.py: no UNITS or rectangular DIEAREA")
    notch_x = (die[0] + die[2]) // 2
    end = notch_x + round(INTO_NOTCH_UM * unit)

    row = re.compile(r"(ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)")
    rows = [(index, row.match(line)) for index, line in enumerate(lines) if row.match(line)]
    if not rows:
        sys.exit("notch_into_halo.py: no rows")
    longest = max(int(found.group(4)) for _, found in rows)

    lengthened = 0
    for index, found in rows:
        origin_x = int(found.group(2))
        step = int(found.group(6))
        if int(found.group(4)) == longest or origin_x + int(found.group(4)) * step > notch_x:
            continue
        sites = math.ceil((end - origin_x) / step)
        lines[index] = f"{found.group(1)}{sites}{found.group(5)}"
        lengthened += 1
    if lengthened == 0:
        sys.exit("notch_into_halo.py: no row is cut at the notch")

    open(sys.argv[2], "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
