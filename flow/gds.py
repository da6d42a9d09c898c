# ----------------------------------------------------------------------
# gds.py
# Final DEF merged with the kit's cell layouts
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_in)
gds_file = os.path.abspath(gds_out)
top_name = top

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

memories = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28", "fakeregfile_128x64"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in memories]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# The kit draws no memories, so their cells stay empty and sign-off
# treats them as black boxes by their abstracts
empty_allowed = re.compile(r"^fake(ram|regfile)")

macro_names = set()
for path in lef_files:
    with open(path) as lef:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Paths are given whole, since the layer map's own LEF paths count from
# the DEF's folder, where the partition's abstract also lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Cells keep only their instances' places; their drawing comes from the
# kit's layouts below
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()

for path in gds_files:
    layout.read(path)

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------

missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: cells without a layout: " + " ".join(sorted(missing)))

# No time stamps, so that the same DEF streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top_cell.cell_index())
layout.write(gds_file, save)
print(f"gds: {gds_file}, {len(top_cell.called_cells())} cells under {top_name}")
