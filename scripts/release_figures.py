#!/usr/bin/env python3
"""Before and after table of the sign-off figures of one level.

usage: release_figures.py BEFORE/report.json AFTER/report.json [LABEL_BEFORE LABEL_AFTER]
"""

import json
import sys

ROWS = [
    ("sign-off verdict", "verdict", None),
    ("full-load power, mW", "power_mw", "{:.3f}"),
    ("clock network, mW", "clock_power_mw", "{:.3f}"),
    ("registers, mW", "sequential_power_mw", "{:.3f}"),
    ("combinational, mW", "combinational_power_mw", "{:.3f}"),
    ("leakage, mW", "leakage_power_mw", "{:.4f}"),
    ("setup slack, slow corner, func, ps", "setup_slack_func_{slow}_ns", "ps"),
    ("setup slack, slow corner, shift, ps", "setup_slack_shift_{slow}_ns", "ps"),
    ("hold slack, fast corner, func, ps", "hold_slack_func_{fast}_ns", "ps"),
    ("hold slack, fast corner, shift, ps", "hold_slack_shift_{fast}_ns", "ps"),
    ("mean clock arrival at the registers, slow corner, ps", "clock_arrival_clk_func_{slow}_ns", "ps"),
    ("mean clock arrival at the registers, fast corner, ps", "clock_arrival_clk_func_{fast}_ns", "ps"),
    ("clock skew over all registers, slow corner, ps", "clock_skew_ns", "ps"),
    ("cells synthesized", "synth_cells", "{:,}"),
    ("cells placed, fill aside", "placed_cells", "{:,}"),
    ("registers", "registers", "{:,}"),
    ("wire length, um", "wire_length_um", "{:,.0f}"),
]

def fail(message):
    sys.exit(f"release figures: {message}")


def load(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        fail(f"{path} has no figures")
    slow = "SS" if "setup_slack_func_SS_ns" in figures else "slow_1p08V_125C"
    fast = "FF" if slow == "SS" else "fast_1p32V_m40C"
    figures = dict(figures)
    figures["verdict"] = report.get("verdict", "")
    return figures, {"slow": slow, "fast": fast}


def show(figures, corners, key, style):
    name = key.format(**corners)
    if name not in figures:
        fail(f"figure {name} is missing")
    value = figures[name]
    if style is None:
        return str(value)
    if style == "ps":
        return f"{value * 1000:+.1f}" if "slack" in name else f"{value * 1000:.1f}"
    return style.format(value)


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: release_figures.py BEFORE.json AFTER.json [LABEL_BEFORE LABEL_AFTER]")
    before, before_corners = load(sys.argv[1])
    after, after_corners = load(sys.argv[2])
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]

    rows = [[label, show(before, before_corners, key, style), show(after, after_corners, key, style)]
            for label, key, style in ROWS]
    header = ["figure"] + labels
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
