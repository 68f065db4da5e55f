"""GDS of the routed block from its DEF (run by klayout -zz -r)."""
import os
import sys

import pya

# platform, design, def_file and gds_file are set by klayout -rd
# LEFs by absolute path, so that nothing depends on the folder the DEF is read from
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from LEF are emptied and filled from the library GDS. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds",
             "asap7sc7p5t_28_R_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Only the design's own tree is written, with every cell kept as an instance
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# fakeram_256x128 has no layout and stays an empty black box
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != "fakeram_256x128":
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
# Without timestamps, so that two builds of one commit give the same file byte for byte
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(gds_file, options)
print(f"wrote {gds_file}: {streamed.cells()} cells")

sys.exit(1 if errors else 0)
