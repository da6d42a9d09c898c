#!/usr/bin/env python3
# ----------------------------------------------------------------------
# b1_vias.py
# The pin that each V1 difference of a change serves
# ----------------------------------------------------------------------
"""Lists the V1 vias that a change adds or takes away, each with the
cell pin under it and its net, from the A0 and final DEFs and the
change's record. A via that stands at the same place in both layouts
is no difference in the XOR, so it is not listed. The run fails on a
V1 difference that lies on no pin.

usage: b1_vias.py A0.def FINAL.def CHANGE.txt TECH.lef CELLS.lef,...
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_branch import (cell_pins, components, fail, geometry, net_entries, net_pins, place,  # noqa: E402
                        read_lines, read_nets, statement_shapes, statements_of, touches)


def v1_cuts(lines, names, widths, vias):
    """V1 cut boxes of the named nets, with the net of each."""
    cuts = {}
    entries = net_entries(lines)
    for name in names:
        if name not in entries:
            continue
        first, last = entries[name]
        for _, text in statements_of(lines[first:last + 1]):
            kind, shapes = statement_shapes(text, widths, vias)
            for shape in shapes:
                if shape[0] == "V1":
                    cuts[shape[1:]] = name
    return cuts


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    a0_def, final_def, change, tech_lef, cell_lefs = sys.argv[1:]
    a0 = read_lines(a0_def)
    final = read_lines(final_def)
    touched = read_nets(change)
    dbu, _, _, vias, widths = geometry(final, tech_lef)
    before = v1_cuts(a0, touched, widths, vias)
    after = v1_cuts(final, touched, widths, vias)

    # Cells on the touched nets in either layout
    pins = {}
    for lines in (a0, final):
        entries = net_entries(lines)
        for name in touched:
            if name in entries:
                first, last = entries[name]
                for pin in net_pins(" ".join(line.strip() for line in lines[first:last + 1])):
                    pins.setdefault(pin, set()).add(name)
    placed = components(final, {inst for inst, _ in pins if inst != "PIN"})
    cells = cell_pins(cell_lefs.split(","), dbu, {master for master, _, _ in placed.values()})

    rows = []
    for box in sorted(set(before) ^ set(after)):
        change_kind = "added" if box in after else "taken away"
        net = after.get(box) or before.get(box)
        found = []
        for (inst, pin), nets in pins.items():
            if inst == "PIN" or net not in nets:
                continue
            master, location, orient = placed[inst]
            for rect in cells[master]["pins"].get(pin, []):
                shape = place(rect, orient, location, cells[master]["size"])
                if touches(("M1",) + box, shape):
                    found.append(f"{inst}/{pin}")
                    break
        if not found:
            fail(f"V1 {change_kind} at {box} on {net} lies on no pin of the net")
        rows.append((change_kind, box, net, ", ".join(sorted(set(found)))))
    print(f"{'V1 via':<11} {'at (um)':<18} {'net':<26} pin")
    for change_kind, box, net, found in rows:
        x = (box[0] + box[2]) / 2 / dbu
        y = (box[1] + box[3]) / 2 / dbu
        print(f"{change_kind:<11} {f'{x:.3f} {y:.3f}':<18} {net:<26} {found}")
    added = sum(1 for row in rows if row[0] == "added")
    print(f"b1_vias: {len(rows)} V1 differences, {added} added, {len(rows) - added} taken away, "
          f"each on a pin of its net")


if __name__ == "__main__":
    main()
