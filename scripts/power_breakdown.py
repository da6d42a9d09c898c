#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Power of one level by unit and cell class
# ----------------------------------------------------------------------
"""Usage: power_breakdown.py UNITS.tsv INSTANCES.tsv REPORT.json NETLIST.v

UNITS.tsv is the unit map of scripts/unit_map.tcl, INSTANCES.tsv and
REPORT.json come from the level's sign-off power run, and NETLIST.v is the
level's final netlist, whose register names keep their kind of register.
"""

import json
import re
import sys
from collections import defaultdict

FIGURES = ["clock", "sequential", "combinational", "internal", "switching", "leakage", "macro"]
CLASSES = ["clock tree", "clock gate", "register", "hold buffer", "repair buffer", "logic", "spare", "macro"]


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "class", "unit"]:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            name, cell, cls, unit = line.rstrip("\n").split("\t")
            units[name.replace("\\", "")] = (cell, cls, unit)
    return units


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            row = dict(zip(header, fields))
            power[row["instance"]] = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_figures(path):
    report = json.load(open(path))
    figures = report.get("figures", report)
    found = {}
    for name in FIGURES + ["power"]:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        if key not in figures:
            fail(f"{path}: no figure {key}")
        found[name] = float(figures[key])
    return found


# Register kinds by the name suffix that synthesis gives them: an
# enable ($_DFFE_, $_SDFFE_, $_SDFFCE_) means a load in some cycles only
REGISTER = re.compile(r"^\s*(?:SDF|DFF|DHL|DLL)\w*\s+\\?(\S+)\s*\(\s*\.CLK\(([^)]*)\)")


def read_registers(path):
    registers = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = REGISTER.search(statement)
        if not match:
            continue
        name, clock = match.group(1), match.group(2).strip()
        kind = re.search(r"\$_(\w+?)_", name)
        registers[name.replace("\\", "")] = (kind.group(1) if kind else "other", clock)
    if not registers:
        fail(f"{path}: no registers")
    return registers


def main():
    if len(sys.argv) != 5:
        fail("usage: power_breakdown.py UNITS.tsv INSTANCES.tsv REPORT.json NETLIST.v")
    units = read_units(sys.argv[1])
    power = read_instances(sys.argv[2])
    figures = read_figures(sys.argv[3])
    registers = read_registers(sys.argv[4])

    missing = [name for name in power if name not in units and power[name][3] > 0]
    if missing:
        fail(f"{len(missing)} powered instances have no unit, first {missing[0]}")

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_class = defaultdict(float)
    for name, (internal, switching, leakage, total) in power.items():
        if name not in units:
            continue
        cell, cls, unit = units[name]
        for table, key in ((by_unit, unit), (by_class, cls)):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
            entry[4] += total * 1e3
        by_unit_class[(unit, cls)] += total * 1e3

    total = sum(entry[4] for entry in by_unit.values())
    print("Sign-off figures (mW)")
    print("  " + "  ".join(f"{name}={figures[name]:.3f}" for name in FIGURES + ["power"]))
    print(f"  instances summed: {total:.3f} mW")
    print()

    print(f"{'Unit':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][4]):
        print(f"{unit:28s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {entry[4]:8.3f} {100 * entry[4] / total:5.1f}%")
    print()

    print(f"{'Class':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for cls in CLASSES:
        if cls in by_class:
            entry = by_class[cls]
            print(f"{cls:28s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {entry[4]:8.3f} {100 * entry[4] / total:5.1f}%")
    print()

    header = "".join(f"{cls[:10]:>11s}" for cls in CLASSES)
    print(f"{'Unit by class (mW)':28s}{header}")
    for unit in sorted(by_unit, key=lambda key: -by_unit[key][4]):
        print(f"{unit:28s}" + "".join(f"{by_unit_class[(unit, cls)]:11.3f}" for cls in CLASSES))
    print()

    # Registers that load in some cycles only, against their clock
    census = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, (kind, clock) in registers.items():
        if name.startswith("spare_") or name not in units:
            continue
        unit = units[name][2]
        entry = census[unit]
        entry[0] += 1
        enabled = "E" in kind
        if enabled:
            entry[1] += 1
            entry[3] += power.get(name, (0, 0, 0, 0))[3] * 1e3
        else:
            entry[4] += power.get(name, (0, 0, 0, 0))[3] * 1e3
        if not clock.startswith("clknet_") and not clock.startswith("clk"):
            entry[2] += 1
    print(f"{'Registers by unit':28s} {'all':>6s} {'enable':>7s} {'share':>6s} {'enable mW':>10s} {'other mW':>9s}")
    for unit, entry in sorted(census.items(), key=lambda item: -item[1][1]):
        share = 100 * entry[1] / entry[0] if entry[0] else 0
        print(f"{unit:28s} {entry[0]:6d} {entry[1]:7d} {share:5.1f}% {entry[3]:10.3f} {entry[4]:9.3f}")
    all_registers = sum(entry[0] for entry in census.values())
    enabled = sum(entry[1] for entry in census.values())
    print(f"{'all units':28s} {all_registers:6d} {enabled:7d} {100 * enabled / all_registers:5.1f}%")


if __name__ == "__main__":
    main()
