# GDS of the block: the final DEF streamed with the platform's layer map, with the cells' own layouts merged in
#
# Run by KLayout with -rd in_def=DEF -rd out_gds=GDS -rd platform=PLATFORM_DIR.

import os

import klayout.db as db

PIN, DRAWN = 251, 0
METALS = {19, 20, 30, 40, 50, 60, 70}

# Kit cells have this in their names. The SRAMs ship no layout, so they stay as their LEF abstracts, which
# sign-off takes as black boxes; vias stay as the DEF gives them.
KIT_CELL = "_ASAP7_75t_"

lef_dir = os.path.join(platform, "lef")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

# The .lyt gives the layer map and reader settings. Its LEF paths count from the DEF's folder, and a DEF
# streamed from elsewhere loses its vias, so the LEF files are named here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_2048x39.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
)]
layout = db.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Cells keep their places as instances; each takes its content from the library's layout.
library = db.Layout()
for path in cell_gds:
    library.read(path)
missing = []
for cell in [layout.cell(index) for index in top.each_child_cell()]:
    if library.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
    elif KIT_CELL in cell.name:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Port shapes are also drawn metal, so that the wire that ends on a pin is whole on the drawn layer.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN and info.layer in METALS:
        top.shapes(layout.layer(info.layer, DRAWN)).insert(top.shapes(index))

layout.write(out_gds)
print(f"gds: {out_gds}, top cell {top.name}, {len(list(top.each_child_cell()))} cells")
