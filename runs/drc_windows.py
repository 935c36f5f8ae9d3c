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
