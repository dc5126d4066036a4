# ----------------------------------------------------------------------------
# gds.py : GDS of the block from its DEF and the cells' layouts
# ----------------------------------------------------------------------------
# klayout -zz -rd def=DEF -rd gds=OUT -rd platform=DIR -r flow/lib/gds.py

import os
import re
import sys
import pya

# the top cell is the design named in the settings folder that make passes
settings = os.environ.get("FLOW_SETTINGS", "")
if not settings:
    print("gds: FLOW_SETTINGS is not set, make passes the design's settings folder")
    sys.exit(1)
setup = os.path.join(settings, "setup.tcl")
if not os.path.isfile(setup):
    print(f"gds: no setup.tcl in {settings}")
    sys.exit(1)
with open(setup) as stream:
    match = re.search(r"^set design +(\w+)", stream.read(), re.M)
if not match:
    print(f"gds: no design in {setup}")
    sys.exit(1)
top_name = match.group(1)
lef_dir = f"{platform}/lef"
lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeregfile_128x64.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The register file has no layout in the kit, so it stays an empty cell.
allow_empty = re.compile(r"^fake.*")

# ============================================================================
# Technology, with the LEF files given by absolute path
# ============================================================================

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ============================================================================
# DEF, then the cells' layouts in place of their LEF views. The DEF's vias
# are cells of their own and keep their shapes.
# ============================================================================

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: no cell {top_name} in the DEF")
    sys.exit(1)

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for name in cell_gds:
    layout.read(name)

# ============================================================================
# Top cell alone, with every cell checked for a layout
# ============================================================================

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

result.write(gds)
print(f"gds: wrote {gds}, {sum(1 for _ in result.each_cell())} cells")
