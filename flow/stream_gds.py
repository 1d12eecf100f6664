# GDS of the routed design: the DEF read with the kit's layer map, and the cells' own layouts merged in
#   klayout -zz -r flow/stream_gds.py   with STREAM_DEF, STREAM_GDS, PLATFORM_DIR and FLOW_LEVEL set, and
#   STREAM_MACRO_LEFS and STREAM_MACRO_GDS naming the macros' views and the layouts of hardened blocks
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["FLOW_LEVEL"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
macro_lefs = os.environ.get("STREAM_MACRO_LEFS", "").split()
block_layouts = os.environ.get("STREAM_MACRO_GDS", "").split()

# The SRAM views have no layout in the kit, so they stay empty cells and are black boxes at sign-off
empty_allowed = ("fakeram_256x64", "fakeregfile_128x64")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# The LEF paths of the technology file are relative to the DEF's folder, so they are given in full here
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + macro_lefs

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()

# cell layouts in place of their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# hardened blocks
# A block's GDS holds its own copies of the cells. The cell already read is kept for each of them, so
# no shape is doubled, and the block's cell takes the place of its LEF view under its own name.
skip_known = pya.LoadLayoutOptions()
skip_known.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block_file in block_layouts:
    block_reader = pya.Layout()
    block_reader.read(block_file)
    block_name = block_reader.top_cell().name
    view = layout.cell(block_name)
    if view is None:
        print(f"stream: block {block_name} of {block_file} is not placed in {top_name}")
        sys.exit(1)
    view.name = f"{block_name}$view"
    layout.read(block_file, skip_known)
    block = layout.cell(block_name)
    for parent_index in view.each_parent_cell():
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == view.cell_index():
                instance.cell_index = block.cell_index()
    layout.delete_cell(view.cell_index())
    print(f"stream: merged {block_name} from {block_file}")

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name and cell.name not in empty_allowed:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(1)

# without the writer's dates, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
merged.write(gds_file, options)
print(f"stream: wrote {gds_file} with {merged.cells()} cells")
