# DRC windows of the ECO's new wires

import glob
import os
import sys

import klayout.db as db

# The drc check cuts the die into 41 x 28 windows of about 10 um and draws some of them
COLUMNS, ROWS = 41, 28
shapes_file, odb_size = sys.argv[1], sys.argv[2]
width, height = (float(value) for value in odb_size.split("x"))
folders = sys.argv[3:]
pitch_x, pitch_y = width / COLUMNS, height / ROWS


def window(x, y):
    return min(int(x / pitch_x), COLUMNS - 1), min(int(y / pitch_y), ROWS - 1)


# List the windows that the new wires cross
crossed = {}
for line in open(shapes_file):
    net, layer, x1, y1, x2, y2 = line.split()
    (c1, r1), (c2, r2) = window(float(x1), float(y1)), window(float(x2), float(y2))
    for column in range(c1, c2 + 1):
        for row in range(r1, r2 + 1):
            crossed.setdefault((column, row), set()).add(net)
print(f"drc_windows: the new wires cross {len(crossed)} windows")

# Find the window of each drawn GDS
# A window's GDS holds every shape that touches the window, whole, so long wires reach far out.
# The window is the one that holds the centres of most of its small shapes.
covered = {}
for folder in folders:
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        votes = {}
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if box.width() < 1 and box.height() < 1:
                    key = window(box.center().x, box.center().y)
                    votes[key] = votes.get(key, 0) + 1
        if not votes:
            sys.exit(f"drc_windows: no window found in {path}")
        covered.setdefault(max(votes, key=votes.get), []).append(folder)
    print(f"drc_windows: {folder}: {sum(folder in runs for runs in covered.values())} windows drawn")

# Report each crossed window and the runs that drew it
missing = 0
for key in sorted(crossed):
    runs = covered.get(key, [])
    missing += not runs
    print(f"window {key[0]:2d},{key[1]:2d}  x {key[0] * pitch_x:6.1f}  y {key[1] * pitch_y:6.1f}  "
          f"{len(crossed[key]):2d} nets  {'drawn by ' + ', '.join(os.path.basename(os.path.dirname(run.rstrip('/'))) for run in runs) if runs else 'not drawn'}")
print(f"drc_windows: {len(crossed) - missing} of {len(crossed)} windows drawn, {missing} not drawn")
