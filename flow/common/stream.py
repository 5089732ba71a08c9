# GDS stream of a routed DEF

import sys

import pya

# Read the DEF with the kit's layer map and every LEF view
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Empty the cells that stand for library cells and macros, so that the kit's GDS fills them; vias stay
views = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        views.add(cell.name)

for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# Stop on a cell that no GDS filled
empty = sorted(name for name in views if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = [name for name in empty if name in used]
if missing:
    print(f"stream: no layout for {' '.join(missing)}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"stream: wrote {out}")
