# ----------------------------------------------------------------------
# gds.py
# Top DEF merged with partition and cell layouts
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
view_root = os.path.abspath(views)
partitions = partitions.split()
block_gds = [os.path.abspath(path) for path in blocks.split()]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
# A revision's partitions sit in folders with its suffix (_b1)
suffix = globals().get("suffix", "")
lef_files += [os.path.join(view_root, name + suffix, name + ".lef") for name in partitions]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Memories have no drawing in the kit, so they stay empty inside the
# partitions and are judged by their abstracts
empty_allowed = re.compile(r"^fake(ram|regfile)")


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))


kit_cells = set()
for path in lef_files[1:-len(partitions)]:
    kit_cells.update(lef_macros(path))

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# LEF paths are given whole, since the layer map's own paths count from
# the DEF's folder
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

# Cells and partitions keep only their places here; their drawing comes
# from the kit's layouts and the partitions' own streams below
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name in partitions:
        cell.clear()

for path in cell_gds:
    layout.read(path)

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# A partition's stream holds its own copies of the kit's cells, which
# are emptied so that the merge by name does not draw them twice. Its
# other cells, vias among them, take the partition's name in front, so
# that none can merge with a cell of the top of the same name.
for name, path in zip(partitions, block_gds):
    part = pya.Layout()
    part.read(path)
    part_top = part.cell(name)
    if part_top is None:
        sys.exit(f"gds: no cell {name} in {path}")
    for cell in part.each_cell():
        if cell.name in kit_cells or empty_allowed.match(cell.name):
            cell.clear()
        elif cell.cell_index() != part_top.cell_index():
            cell.name = f"{name}_{cell.name}"
    staged = os.path.join(os.path.dirname(gds_file), f"{name}_staged.gds")
    part.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"gds: {name} from {path}")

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

# No time stamps, so that the same inputs stream to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top_cell.cell_index())
layout.write(gds_file, save)
print(f"gds: {gds_file}, {len(top_cell.called_cells())} cells under {top_name}")
