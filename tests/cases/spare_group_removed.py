#!/usr/bin/env python3
"""Write a broken input for the floorplan check: a copy of a placed DEF without one spare
logic group, its cells gone from the components and their pins from the nets."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_group_removed.py GOOD.def BAD.def")
    text = open(sys.argv[1]).read()

    indices = sorted({int(index) for index in re.findall(r"- u_spares\.logic_group\\\[(\d+)\\\]\.", text)})
    if not indices:
        sys.exit("spare_group_removed.py: no spare logic group in the DEF")
    index = indices[len(indices) // 2]
    prefix = re.escape(f"u_spares.logic_group\\[{index}\\].")

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = text[start:end]
    components, removed = re.subn(r"\n\s*- " + prefix + r"[^;]*;", "", components)
    components = re.sub(r"COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - removed} ;", components, count=1)
    rest, pins = re.subn(r"\( " + prefix + r"\S+ \S+ \)", "", text[end:])
    open(sys.argv[2], "w").write(text[:start] + components + rest)
    print(f"spare_group_removed.py: logic_group[{index}] removed, {removed} cells and {pins} net pins")


if __name__ == "__main__":
    main()
