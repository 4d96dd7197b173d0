"""Placed cells coloured by the unit whose guide box they start in.

usage: unit_picture.py PLACED.DEF PICTURE.PNG CELL.LEF...

The unit patterns follow the guides of flow/place.tcl. Cells whose names carry no unit
(the flat netlist names only registers and gates) are drawn in grey.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

units = [
    ("spare cells and tie pairs", r"^u_spares[./]|u_config_tie_", 0x000000),
    ("bank 0 to 3", r"^u_bank[0-3][./]", 0x1f77b4),
    ("ALU slot 0", r"^(u_alu0[./]|u_sequencer[./]g_slot\\?\[0\\?\][./](operand|ex)_)", 0xff7f0e),
    ("ALU slot 1", r"^(u_alu1[./]|u_sequencer[./]g_slot\\?\[1\\?\][./](operand|ex)_)", 0xffbb78),
    ("memory unit", r"^u_memory[./]", 0x2ca02c),
    ("issue buffer, decode", r"^u_(issue_buffer|decode)[./]", 0x9467bd),
    ("sequencer", r"^u_sequencer[./]", 0xc5b0d5),
    ("completion tracker", r"^u_tracker[./]", 0x8c564b),
    ("accumulator", r"^u_mul[./].*accumulator", 0xd62728),
    ("multiplier slice 0", r"^u_mul[./](u_slice0|g_lane\\?\[0\\?\])[./]", 0xe377c2),
    ("multiplier slice 1", r"^u_mul[./](g_second|g_lane\\?\[1\\?\])[./]", 0x17becf),
    ("multiplier, other", r"^u_mul[./]", 0xbcbd22),
]
other_colour = 0xc8c8c8

definition, picture, *lefs = sys.argv[1:]

sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not placed:
    sys.exit(f"unit picture: no placed cell in {definition}")

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("placed")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
counts = [0] * (len(units) + 1)
missing = set()
for name, master, x, y, orient in placed:
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    group = next((index for index, (_, pattern, _) in enumerate(units) if re.search(pattern, name)), len(units))
    counts[group] += 1
    box = db.Box(int(x), int(y), int(x) + int(width * scale), int(y) + int(height * scale))
    top.shapes(layers[group]).insert(box)
if missing:
    sys.exit(f"unit picture: no size for {sorted(missing)[:5]}")
left, bottom, right, upper = [int(value * scale) for value in die]
corners = [db.Point(left, bottom), db.Point(right, bottom), db.Point(right, upper), db.Point(left, upper), db.Point(left, bottom)]
top.shapes(layers[-1]).insert(db.Path(corners, int(0.002 * (right - left))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = [colour for _, _, colour in units] + [other_colour]
for index, colour in enumerate(colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = f"{len(units) + 2}/0"
outline.frame_color = 0x000000
outline.fill_color = 0x000000
outline.dither_pattern = 0
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
aspect = (die[3] - die[1]) / (die[2] - die[0])
view.save_image(picture, 1600, max(400, int(1600 * aspect)))

for (label, _, colour), count in zip(units, counts):
    print(f"unit picture: {label:22s} #{colour:06x} {count:6d} cells")
print(f"unit picture: {'unnamed':22s} #{other_colour:06x} {counts[-1]:6d} cells")
