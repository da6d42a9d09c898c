#!/usr/bin/env python3
# ----------------------------------------------------------------------
# function_nets.py
# Find netlist nets by their logic function
# ----------------------------------------------------------------------
"""Finds the nets of a gate-level netlist that carry a given function.

Every register output, memory output and input port gets a random word,
the combinational cells are evaluated bit-parallel from their Liberty
functions, and each net is compared with the functions that a target file
computes from the same words. A net that matches a target, or its
complement, on every pattern is written out as a Tcl list. The match is a
strong hint, not a proof: the equivalence proof of the changed netlist is.

usage: function_nets.py NETLIST TARGETS OUT.tcl [--patterns N] [--seed N]
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Maps a cell to {output pin: function} and marks sequential cells."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions, sequential


def compile_function(text, mask):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & {mask}")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",") if name.strip()]
    return [text]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns ports {name: direction}, and instances {name: (cell, {pin: [nets]})}."""
    text = re.sub(r"//.*", "", open(path).read())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)", body):
            pins[pin] = [clean(net) for net in split_nets(nets)] if nets else []
        instances[clean(name)] = (cell, pins)
    return ports, instances


# ----------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------


def evaluate(ports, instances, functions, sequential, patterns, seed):
    mask = (1 << patterns) - 1
    generator = random.Random(seed)
    values = {"1'b0": 0, "1'b1": mask}
    drivers = {}
    compiled = {}

    for port, direction in ports.items():
        if direction == "input":
            values[port] = generator.getrandbits(patterns)

    # Cut points: registers, clock gates, memories and unknown cells
    gates = []
    for name, (cell, pins) in sorted(instances.items()):
        outputs = functions.get(cell)
        if outputs is None or cell in sequential or not outputs:
            for pin, nets in pins.items():
                for net in nets:
                    if net not in values and (outputs is None or pin in outputs):
                        values[net] = generator.getrandbits(patterns)
            continue
        gates.append(name)
        for pin in outputs:
            for net in pins.get(pin, []):
                drivers[net] = name

    # Topological order by depth-first search
    order = []
    state = {}
    for start in gates:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if pin in functions[cell]:
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver is not None and not state.get(driver):
                        stack.append((driver, False))

    for name in order:
        cell, pins = instances[name]
        inputs = {pin: values.get(nets[0], 0) for pin, nets in pins.items() if nets and pin not in functions[cell]}
        for pin, text in functions[cell].items():
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(text, mask)
            for net in pins.get(pin, []):
                values[net] = compiled[key](inputs)
    return values, mask


# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------


class CutPoints:
    """Register and memory values as the target file sees them."""

    def __init__(self, instances, values, mask):
        self.instances = instances
        self.values = values
        self.mask = mask

    def register(self, name):
        """The RTL value of a register, from its instance's Q or QN."""
        matches = [key for key in self.instances if key == name or key.startswith(name + "$")]
        if len(matches) != 1:
            raise SystemExit(f"function_nets: register {name} matches {len(matches)} instances")
        cell, pins = self.instances[matches[0]]
        if "Q" in pins:
            return self.values[pins["Q"][0]]
        return ~self.values[pins["QN"][0]] & self.mask

    def pin(self, instance, pin, index=0):
        """Bit `index` of a bus pin, least significant first."""
        nets = self.instances[instance][1][pin]
        return self.values[nets[len(nets) - 1 - index]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("targets")
    parser.add_argument("out")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    libraries = [path for path in glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_SS_*"))
                 if "_SRAM_" not in path and "FAKE" not in path]
    if not libraries:
        raise SystemExit(f"function_nets: no Liberty files in {args.liberty}")
    functions, sequential = read_liberty(libraries)
    ports, instances = read_netlist(args.netlist)
    if not instances:
        raise SystemExit(f"function_nets: no instances in {args.netlist}")
    values, mask = evaluate(ports, instances, functions, sequential, args.patterns, args.seed)

    scope = {}
    exec(open(args.targets).read(), scope)
    targets = scope["targets"](CutPoints(instances, values, mask))

    lines = [f"# Written by scripts/function_nets.py from {os.path.basename(args.netlist)}"]
    missing = []
    for name, word in targets.items():
        word &= mask
        if word in (0, mask):
            raise SystemExit(f"function_nets: target {name} is constant over the patterns")
        found = []
        for net, value in sorted(values.items()):
            if net.startswith("1'b"):
                continue
            if value == word:
                found.append(f"{{{net}}} 1")
            elif value == ~word & mask:
                found.append(f"{{{net}}} 0")
        print(f"{name}: {len(found) // 1} nets")
        if not found:
            missing.append(name)
        lines.append(f"set function_nets({name}) [list {' '.join('[list ' + entry + ']' for entry in found)}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if missing:
        raise SystemExit(f"function_nets: no net carries {', '.join(missing)}")


if __name__ == "__main__":
    sys.exit(main())
