# ----------------------------------------------------------------------
# gds_xor.py
# XOR of two streams on the base layers
# ----------------------------------------------------------------------
#
# klayout -b -r scripts/gds_xor.py -rd first=A.gds -rd second=B.gds \
#         -rd top=CELL [-rd highest=19]
#
# Both streams are read flat from their top cell. Every layer numbered up
# to `highest` (19 is M1 in the kit's layer map, so the front end, V0 and
# M1) is compared, and the run fails on any difference. The XOR works on
# the hierarchy, which gives the flat result.
#
# The masks above M1 (V1, M2 and up to M9 and V9, each its drawing and
# pin shapes merged) are compared too and listed. Given -rd masks="V1 M2
# ...", the masks that a change may alter, a difference in any other
# mask fails the run as well.

import sys

import klayout.db as db

args = globals()
first = args.get("first")
second = args.get("second")
top_name = args.get("top")
highest = int(args.get("highest", "19"))
allowed = args.get("masks")
if not first or not second or not top_name:
    print("gds_xor: first, second and top are required")
    sys.exit(2)


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds_xor: no cell {top_name} in {path}")
        sys.exit(2)
    return layout, top


layout_a, top_a = load(first)
layout_b, top_b = load(second)
store = db.DeepShapeStore()
store.threads = 4

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

layers = {}
for layout in (layout_a, layout_b):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer <= highest:
            layers[(info.layer, info.datatype)] = True
if not layers:
    print("gds_xor: no base layers in either stream")
    sys.exit(2)

# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

differences = 0
for layer, datatype in sorted(layers):
    shapes = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            shapes.append(db.Region())
        else:
            shapes.append(db.Region(top.begin_shapes_rec(index), store))
    count_a = shapes[0].count()
    count_b = shapes[1].count()
    xor = shapes[0] ^ shapes[1]
    found = xor.count()
    differences += found
    area = xor.area() * layout_a.dbu * layout_a.dbu
    print(f"layer {layer}/{datatype}: {count_a} and {count_b} shapes, {found} differences, {area:.6f} um2")
    if found:
        for polygon in list(xor.each())[:5]:
            print(f"  at {polygon.bbox().to_dtype(layout_a.dbu)}")

# ----------------------------------------------------------------------
# Masks above the base layers
# ----------------------------------------------------------------------

# Layer numbers of the kit's layer map; datatype 0 is drawing, 251 pin
masks = [("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
         ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80),
         ("V8", 85), ("M9", 90), ("V9", 95)]
changed = []
for name, number in masks:
    shapes = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        region = db.Region()
        for datatype in (0, 251):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        shapes.append(region.merged())
    xor = shapes[0] ^ shapes[1]
    found = xor.count()
    area = xor.area() * layout_a.dbu * layout_a.dbu
    verdict = "differs" if found else "same"
    print(f"mask {name} ({number}): {verdict}, {found} differences, {area:.6f} um2")
    if found:
        changed.append(name)
print(f"gds_xor: masks that differ above M1: {' '.join(changed) if changed else 'none'}")
outside = []
if allowed is not None:
    listed = allowed.split()
    unknown = [name for name in listed if name not in dict(masks)]
    if unknown:
        print(f"gds_xor: no such mask: {' '.join(unknown)}")
        sys.exit(2)
    outside = [name for name in changed if name not in listed]
    print(f"gds_xor: masks outside the list ({' '.join(listed)}): {' '.join(outside) if outside else 'none'}")

print(f"gds_xor: {len(layers)} layers through {highest}, {differences} differences, "
      f"{len(outside)} masks outside the list")
sys.exit(1 if differences or outside else 0)
