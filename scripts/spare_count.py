#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_count.py
# Spare cells that a metal-only change takes
# ----------------------------------------------------------------------
"""Compares the netlist of a metal-only revision with the one it starts
from. A spare cell (instance spare_*) is taken when any of its pins has
another net. The run fails when more than LIMIT spares are taken, or when
a cell is added, removed or given another master, since a metal-only
change may only rewire.

usage: spare_count.py BEFORE.v AFTER.v [--limit 30]
"""

import argparse
import re
import sys


def read_cells(path):
    """Instance name -> (master, {pin: net}) of a flat netlist."""
    text = re.sub(r"//.*", "", open(path).read())
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: " ".join(net.split()) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=30)
    args = parser.parse_args()

    before = read_cells(args.before)
    after = read_cells(args.after)
    if not before or not after:
        print("spare_count: a netlist holds no cells")
        return 2

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    spares = sorted(name for name in before if name.startswith("spare_"))
    if not spares:
        print("spare_count: no spare cells in the first netlist")
        return 2

    taken = [name for name in spares if name in after and before[name][1] != after[name][1]]
    rewired = [name for name in set(before) & set(after)
               if not name.startswith("spare_") and before[name][1] != after[name][1]]

    for name in taken:
        changed = [pin for pin in sorted(set(before[name][1]) | set(after[name][1]))
                   if before[name][1].get(pin) != after[name][1].get(pin)]
        print(f"spare {name:<20} {after[name][0]:<24} pins {' '.join(changed)}")
    print(f"cells: {len(after)}, added {len(added)}, removed {len(removed)}, other master {len(resized)}")
    print(f"rewired cells other than spares: {len(rewired)}")
    print(f"spare cells taken: {len(taken)} of {len(spares)} (at most {args.limit})")

    failed = False
    for label, names in (("added", added), ("removed", removed), ("with another master", resized)):
        if names:
            print(f"spare_count: FAIL, cells {label}: {' '.join(names[:10])}")
            failed = True
    if len(taken) > args.limit:
        print(f"spare_count: FAIL, {len(taken)} spare cells taken, over {args.limit}")
        failed = True
    if not failed:
        print("spare_count: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
