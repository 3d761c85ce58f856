import json
import os

import pya

level = os.environ["FLOW_LEVEL"]
build = os.environ["FLOW_BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")

with open(f"designs/{level}.json") as handle:
    design = json.load(handle)
top = design["top"]

# views of every cell and macro, a hardened block's from its own level
lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
streams = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
for macro in design["macros"]:
    if os.path.exists(f"designs/{macro}.json"):
        folder = os.path.abspath(os.path.join(os.path.dirname(build), macro))
        lefs.append(os.path.join(folder, f"{macro}.lef"))
        streams.append(os.path.join(folder, f"{macro}.gds"))
    else:
        lefs.append(os.path.join(srams, "lef", f"{macro}.lef"))
        streams.append(os.path.join(srams, "gds", f"{macro}.gds"))

# The LEF files are named here and none is read from the DEF's folder, which also holds
# this level's own abstract.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False

layout = pya.Layout()
# the level's last database: the final stage's, or the routed ECO's where the level has one
layout.read(os.path.join(build, os.environ["FLOW_LAST_STAGE"] + ".def"), options)
top_index = layout.cell(top).cell_index()

# each cell's abstract is replaced by its drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# Some kit cells are empty in the kit's own stream (the SRAMs' bit-cell corner and edge
# placeholders); only a cell that the streams leave empty but that has layout of its own is missing.
placeholders = set()
for stream in streams:
    source = pya.Layout()
    source.read(stream)
    placeholders.update(cell.name for cell in source.each_cell() if cell.is_empty())
    layout.read(stream)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in placeholders]
kept = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name in placeholders)
if kept:
    print(f"gds: {len(kept)} cells empty in the kit's own streams: {', '.join(kept)}")
if empty:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(empty)[:10])}")
# without timestamps, so that a rebuild gives the same bytes
target = os.path.join(build, f"{level}.gds")
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(target, save)
print(f"gds: {target}, {final.cells()} cells")

# picture of the routed layout
view = pya.LayoutView()
view.load_layout(target, True)
view.load_layer_props(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
picture = os.path.join(build, "reports", f"{level}.png")
view.save_image(picture, 1600, 700)
print(f"gds: {picture}")
print("saved 8_gds")
