import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# CELL LAYOUTS
# The cells and the SRAMs are taken from the kit's own layouts, never from their LEF abstracts.
cell_layouts = []
for path in [os.environ["STDCELL_GDS"]] + [f"{sram_dir}/gds/{sram}.gds" for sram in srams]:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH EXPLICIT LEF FILES
# The LEF files are named here, because the technology's default looks for them beside the DEF and would
# drop every via of a DEF written elsewhere.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + \
    [f"{sram_dir}/lef/{sram}.lef" for sram in srams]
config.map_file = f"{platform}/sg13g2.map"
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# EVERY PLACED MASTER HAS A LAYOUT
# The SRAMs' bit-cell kit holds a few empty cells by design, so only the masters that the DEF places are checked.
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        continue
    if child.is_empty() or child.bbox().empty():
        empty.append(child.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

if top.name != "vfb":
    sys.exit(f"top cell is {top.name}, not vfb")

# STREAM OUT
# Every date is written as zero, so that two writes of one DEF are equal byte for byte.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"{gds_file}: top {top.name}, {len(list(top.each_child_cell()))} masters, "
      f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
