# Which windows each DRC draw checked, read from the window GDS files that the sign-off's drc check leaves.
# A window's clip box is the extent of the layers that it cuts, taken per axis, since some layers are kept
# whole along one axis.
import glob
import sys

import klayout.db as db


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 2 * width / columns:
            xs += [box.left, box.right]
        if box.height() < 2 * height / rows:
            ys += [box.bottom, box.top]
    if not xs or not ys:
        return None
    x = (min(xs) + max(xs)) / 2
    y = (min(ys) + max(ys)) / 2
    return int(x // (width / columns)), int(y // (height / rows))


level, columns, rows = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
width, height = float(sys.argv[4]), float(sys.argv[5])
seen = {}
for folder in sys.argv[6:]:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    windows = set()
    unplaced = 0
    for path in files:
        found = window_of(path, columns, rows, width, height)
        if found is None:
            unplaced += 1
        else:
            windows.add(found)
    print(f"{folder}: {len(files)} window files, {len(windows)} distinct windows, {unplaced} not located")
    for window in windows:
        seen.setdefault(window, []).append(folder)
print(f"{level}: {len(seen)} of {columns * rows} windows checked at least once in {len(sys.argv) - 6} draws")
missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in seen]
print(f"not checked: {missing}")

# NOTCH EDGES
# The top's windows that hold a stretch of the notch's west-facing edge (x = 317.52 um, y up to 131.76 um) or of
# its north-facing edge (y = 131.76 um, x from 317.52 um).
if level == "top":
    column_width = width / columns
    row_height = height / rows
    edge_column = int(317.52 // column_width)
    edge_row = int(131.76 // row_height)
    edge = sorted({(edge_column, row) for row in range(edge_row + 1)}
                  | {(column, edge_row) for column in range(edge_column, columns)})
    checked = [window for window in edge if window in seen]
    print(f"notch edges: {len(checked)} of {len(edge)} windows checked: {checked}")
    print(f"notch edges not checked: {[window for window in edge if window not in seen]}")
