import sys

import klayout.db as db

# Arguments from klayout -rd: def_file, lef_files, gds_files, tech_file, top, out
lef_list = lef_files.split()
gds_list = gds_files.split()

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so the full list is given here instead.
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")

# CELL LAYOUTS
# The LEF abstracts of the cells are emptied and filled from the kit's GDS, which merges cells by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_list:
    layout.read(gds)

missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# Other top cells from the kit's files are dropped, so the design's cell is the only top.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

# The GDS carries no dates, so that the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge_gds: wrote {out} with {len(list(top_cell.called_cells()))} cells below {top}")
