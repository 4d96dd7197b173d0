"""Which windows of the die the kit's deck ran on, over several sign-off drc runs.

usage: drc_windows.py FINAL.DEF WINDOW_UM RUN_FOLDER...

Each run folder holds the drc/window*.gds files that the sign-off command cut out of the
final GDS. A window file holds every shape that touches its window enlarged by the cut
margin, and a few taps beyond it for the latch-up rule, so the window is the grid square
that the most shapes touch, at least 99% of them. A file without shapes, or whose best
square falls short of that, fails the script.
"""

import glob
import math
import os
import re
import sys

import klayout.db as db

MARGIN_UM = 0.6

definition, window_um, *folders = sys.argv[1:]
window_um = float(window_um)
text = open(definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
left, bottom, right, top = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
columns = math.ceil((right - left) / window_um)
lines = math.ceil((top - bottom) / window_um)
xs = [left + (right - left) * index / columns for index in range(columns + 1)]
ys = [bottom + (top - bottom) * index / lines for index in range(lines + 1)]
step_x = (right - left) / columns
step_y = (top - bottom) / lines
squares = {(i, j): db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]).enlarged(MARGIN_UM) for i in range(columns) for j in range(lines)}

checked = set()
failed = False
for folder in folders:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc windows: no window files in {folder}/drc")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        cell = layout.top_cell()
        touched = dict.fromkeys(squares, 0)
        shapes = 0
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                box = shape.dbbox()
                first_column = max(0, math.floor((box.left - MARGIN_UM - left) / step_x))
                last_column = min(columns - 1, math.floor((box.right + MARGIN_UM - left) / step_x))
                first_line = max(0, math.floor((box.bottom - MARGIN_UM - bottom) / step_y))
                last_line = min(lines - 1, math.floor((box.top + MARGIN_UM - bottom) / step_y))
                for i in range(first_column, last_column + 1):
                    for j in range(first_line, last_line + 1):
                        if squares[i, j].touches(box):
                            touched[i, j] += 1
                shapes += 1
        best = max(touched, key=touched.get)
        if shapes == 0 or touched[best] < 0.99 * shapes:
            print(f"drc windows: {path} holds {shapes} shapes, of which {touched[best]} touch square {best}")
            failed = True
            continue
        found.add(best)
    checked |= found
    print(f"drc windows: {folder}: {len(files)} windows, {len(found)} placed, {len(checked)} of {columns * lines} checked so far")

print(f"drc windows: {len(checked)} of {columns * lines} windows checked ({100.0 * len(checked) / (columns * lines):.1f}%)")
unchecked = sorted(set(squares) - checked)
print("drc windows: not checked (column, row from the southwest): " + " ".join(f"{i},{j}" for i, j in unchecked))
sys.exit(1 if failed else 0)
