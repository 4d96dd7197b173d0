#!/usr/bin/env python3
"""Write a deliberately broken input for the floorplan check: a copy of a placed DEF with
the pin of issue_valid moved three tracks south along the west edge. The pin stays on its
edge and in its order, so only a comparison of pin shapes can refuse it, with the release
table of the level or, for vex_asap7_1ghz, with vex_asap7."""

import re
import sys

PIN = "issue_valid"
TRACKS_MOVED = 3


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_along_edge.py GOOD.def BAD.def")
    lines = open(sys.argv[1]).read().split("\n")

    start = None
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {PIN} \+ NET {PIN} ", line):
            start = index
            break
    if start is None:
        sys.exit(f"pin_along_edge.py: no pin {PIN}")

    layer = None
    for index in range(start + 1, len(lines)):
        if re.match(r"\s*- ", lines[index]):
            sys.exit(f"pin_along_edge.py: {PIN} is not placed")
        shape = re.match(r"\s*\+ LAYER (\S+) ", lines[index])
        if shape:
            layer = shape.group(1)
        placed = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", lines[index])
        if placed:
            break
    else:
        sys.exit(f"pin_along_edge.py: {PIN} is not placed")
    if layer is None:
        sys.exit(f"pin_along_edge.py: {PIN} has no shape")

    # the west edge runs in y, so the pin moves by the pitch of its layer's y tracks
    step = None
    for line in lines:
        tracks = re.match(rf"TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", line)
        if tracks:
            step = int(tracks.group(1))
            break
    if step is None:
        sys.exit(f"pin_along_edge.py: no y tracks on {layer}")

    x = int(placed.group(2))
    y = int(placed.group(3)) - TRACKS_MOVED * step
    lines[index] = f"{placed.group(1)}{x} {y}{placed.group(4)}"
    open(sys.argv[2], "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
