#!/usr/bin/env python3
"""Before and after tables of two power analyses of one level.

Each input is a power analysis record as runs/ keeps it: the output of
scripts/power_units.py followed by that of scripts/power_trace.py. The tables are
written in reStructuredText to standard output.

usage: power_compare.py BEFORE.txt AFTER.txt [LABEL_BEFORE LABEL_AFTER]
"""

import re
import sys


def fail(message):
    sys.exit(f"power compare: {message}")


def read_analysis(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    groups = {}
    units = {}
    windows = None
    edges = None
    tree = {}
    section = None
    for line in lines:
        if line.startswith("group "):
            section = "groups"
            continue
        if line.startswith("unit ") and "cells" in line:
            section = "units"
            continue
        if line.startswith("unit ") and "full" in line:
            section = "windows"
            continue
        if line.startswith("clock tree "):
            section = "tree"
            continue
        if not line.strip():
            section = None
            continue

        match = re.match(r"flow windows on this layout: full ([\d.]+) mW, idle ([\d.]+), partial ([\d.]+)", line)
        if match:
            windows = tuple(float(value) for value in match.groups())
            continue
        match = re.match(r"enabled register edges (\d+) \((\d+) a cycle\), (\d+) of them with D equal to Q "
                         r"\((\d+) a cycle, ([\d.]+)%\), their clock energy ([\d.]+) mW", line)
        if match:
            edges = {
                "enabled a cycle": int(match.group(2)),
                "D = Q a cycle": int(match.group(4)),
                "D = Q share": float(match.group(5)),
                "D = Q clock mW": float(match.group(6)),
            }
            continue

        fields = line.split()
        if section == "groups":
            if len(fields) < 6:
                fail(f"{path}: unparsed group line: {line}")
            name = " ".join(fields[:-6]) if len(fields) > 6 else fields[0]
            groups[name] = float(fields[-3])
        elif section == "units":
            if len(fields) < 7:
                fail(f"{path}: unparsed unit line: {line}")
            units[" ".join(fields[:-6])] = (int(fields[-6]), float(fields[-2]))
        elif section == "tree":
            if line.startswith("registers "):
                section = None
                continue
            if len(fields) < 6:
                fail(f"{path}: unparsed clock tree line: {line}")
            name = " ".join(fields[:-5])
            level = "gates" if name == "gates" else name.split(",")[0]
            tree[level] = tree.get(level, 0.0) + float(fields[-2])

    for name, value in (("group table", groups), ("unit table", units), ("flow windows", windows),
                        ("register edges", edges), ("clock tree table", tree)):
        if not value:
            fail(f"{path}: no {name} found")
    return {"groups": groups, "units": units, "windows": windows, "edges": edges, "tree": tree}


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def change(before, after):
    if before == 0:
        return ""
    return f"{(after - before) / before * 100:+.1f}%"


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: power_compare.py BEFORE.txt AFTER.txt [LABEL_BEFORE LABEL_AFTER]")
    before = read_analysis(sys.argv[1])
    after = read_analysis(sys.argv[2])
    label_before, label_after = sys.argv[3:5] if len(sys.argv) == 5 else ("before", "after")

    rows = []
    for name in before["groups"]:
        if name not in after["groups"]:
            fail(f"group {name} is missing after")
        rows.append([name, f"{before['groups'][name]:.3f}", f"{after['groups'][name]:.3f}",
                     change(before["groups"][name], after["groups"][name])])
    print("Sign-off power by group, mW\n")
    print(table(["group", label_before, label_after, "change"], rows))

    rows = []
    names = sorted(set(before["units"]) | set(after["units"]),
                   key=lambda name: -before["units"].get(name, (0, 0.0))[1])
    for name in names:
        cells_before, power_before = before["units"].get(name, (0, 0.0))
        cells_after, power_after = after["units"].get(name, (0, 0.0))
        if max(power_before, power_after) < 0.005:
            continue
        rows.append([name, f"{power_before:.3f}", f"{power_after:.3f}", f"{power_after - power_before:+.3f}",
                     cells_before, cells_after])
    print("\nSign-off power by unit, mW, with cells\n")
    print(table(["unit", label_before, label_after, "change", "cells before", "cells after"], rows))

    rows = []
    for name in ["gates", "above gates", "below gate"]:
        value_before = before["tree"].get(name, 0.0)
        value_after = after["tree"].get(name, 0.0)
        rows.append([name, f"{value_before:.3f}", f"{value_after:.3f}", change(value_before, value_after)])
    print("\nClock network by place in the tree, mW\n")
    print(table(["part", label_before, label_after, "change"], rows))

    full_before, idle_before, partial_before = before["windows"]
    full_after, idle_after, partial_after = after["windows"]
    rows = [
        ["full load, mW", f"{full_before:.3f}", f"{full_after:.3f}", change(full_before, full_after)],
        ["idle, mW", f"{idle_before:.3f}", f"{idle_after:.3f}", change(idle_before, idle_after)],
        ["partial load, mW", f"{partial_before:.3f}", f"{partial_after:.3f}", change(partial_before, partial_after)],
        ["idle over full load", f"{idle_before / full_before * 100:.1f}%", f"{idle_after / full_after * 100:.1f}%", ""],
        ["partial over full load", f"{partial_before / full_before * 100:.1f}%",
         f"{partial_after / full_after * 100:.1f}%", ""],
    ]
    for name in before["edges"]:
        value_before = before["edges"][name]
        value_after = after["edges"][name]
        text = "{:.1f}%" if "share" in name else ("{:.3f}" if "mW" in name else "{}")
        rows.append([f"register edges, {name}", text.format(value_before), text.format(value_after),
                     "" if "share" in name else change(value_before, value_after)])
    print("\nFlow windows and the trace's register edges\n")
    print(table(["figure", label_before, label_after, "change"], rows))


if __name__ == "__main__":
    main()
