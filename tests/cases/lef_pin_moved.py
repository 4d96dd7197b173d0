#!/usr/bin/env python3
"""Write a deliberately broken input for the views check: a copy of a LEF abstract with the
first shape of one pin moved three M4 tracks (0.144 um) along its edge."""

import re
import sys

SHIFT_UM = 0.144


def main():
    source, pin, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    inside = False
    moved = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["END"] and words[1:2] == [pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = re.match(r"\s*", line).group(0)
            lines[index] = f"{indent}RECT {x0:.3f} {y0 - SHIFT_UM:.3f} {x1:.3f} {y1 - SHIFT_UM:.3f} ;"
            moved = True
            break
    if not moved:
        sys.exit(f"no shape of pin {pin} in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
