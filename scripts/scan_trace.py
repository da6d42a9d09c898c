# ----------------------------------------------------------------------
# scan_trace.py
# Scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------
#
# Usage: scan_trace.py NETLIST [PARTITION=TRACE.json ...] [MODEL.v ...] > TRACE.json

import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$",
                      re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
MODEL_CLOCK = re.compile(r"\binput\s+(?:wire\s+)?(\w*clk)\b")


def bits(connection):
    """Nets of one pin connection, least significant bit first."""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [part.strip() for part in connection[1:-1].split(",")]
        return list(reversed(parts))
    return [connection]


def main():
    netlist = open(sys.argv[1]).read()
    partitions = {}
    partition_memories = {}
    models = {}
    for argument in sys.argv[2:]:
        if "=" in argument:
            name, path = argument.split("=", 1)
            trace = json.load(open(path))
            partitions[name] = {chain["index"]: chain for chain in trace["chains"]}
            partition_memories[name] = trace["memories"]
        else:
            for name, header in MODEL.findall(open(argument).read()):
                models[name] = MODEL_CLOCK.findall(header)

    module = re.search(r"^module\s+(\w+)", netlist, re.MULTILINE).group(1)
    ports = [{"direction": direction, "name": name,
              "width": int(high) - int(low) + 1 if high else 1}
             for direction, high, low, name in PORT.findall(netlist)]
    body = netlist[netlist.index(");") + 2:]

    # Drivers of every net
    drivers = {}
    for lhs, rhs in ASSIGN.findall(body):
        drivers[lhs] = ("assign", None, rhs)
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "assign", "input", "output", "wire"):
            continue
        pins = {pin: bits(net) for pin, net in PIN.findall(connections)}
        instances[name] = (cell, pins)
        if cell in partitions:
            for index, net in enumerate(pins.get("scan_out", [])):
                drivers[net] = ("partition", name, index)
        elif cell.startswith("SDF"):
            drivers[pins["QN"][0]] = ("flop", name, None)
        elif "Y" not in pins:
            continue
        elif cell.startswith(("BUF", "HB")):
            drivers[pins["Y"][0]] = ("buffer", name, pins["A"][0])
        elif cell.startswith(("INV", "CKINV")):
            # Repair may drive a chain's net with a clock inverter
            drivers[pins["Y"][0]] = ("inverter", name, pins["A"][0])

    # Memory macros and their clock pins, those of the partitions below
    # included, each as a path of instance names
    memories = []
    problems = []
    for name, (cell, pins) in instances.items():
        if cell in models:
            unconnected = [pin for pin in models[cell] if not pins.get(pin, [""])[0]]
            if not models[cell]:
                problems.append(f"memory {name} of {cell} has no clock pin in its model")
            for pin in unconnected:
                problems.append(f"memory {name} has clock pin {pin} unconnected")
            memories.append({"path": [name], "cell": cell, "clocks": models[cell]})
        elif cell in partition_memories:
            for memory in partition_memories[cell]:
                memories.append(dict(memory, path=[name] + memory["path"]))

    # Walk every chain back from its output to its input
    width = next(port["width"] for port in ports if port["name"] == "scan_out")
    chains = []
    for index in range(width):
        net = f"scan_out[{index}]" if width > 1 else "scan_out"
        length = 0
        inversions = 0
        clocks = set()
        error = None
        seen = set()
        while True:
            if re.fullmatch(r"scan_in(\[\d+\])?", net):
                source = int(net[8:-1]) if "[" in net else 0
                break
            if net in seen or net not in drivers:
                error = f"chain {index} stops at net {net}"
                break
            seen.add(net)
            kind, name, following = drivers[net]
            if kind in ("assign", "buffer"):
                net = following
            elif kind == "inverter":
                inversions += 1
                net = following
            elif kind == "flop":
                cell, pins = instances[name]
                length += 1
                inversions += 1
                clocks.add(pins["CLK"][0])
                net = pins["SI"][0]
            else:
                cell, pins = instances[name]
                inner = partitions[cell][following]
                length += inner["length"]
                inversions += inner["inversions"]
                net = pins["scan_in"][inner["source"]]
        chains.append({"index": index, "source": None if error else source,
                       "length": length, "inversions": inversions,
                       "clocks": sorted(clocks), "error": error})

    # Chain k runs from scan_in[k] to scan_out[k], and every scan flop of
    # this level sits on exactly one chain
    flops = sum(1 for cell, pins in instances.values() if cell.startswith("SDF"))
    inner = sum(chain["length"] for cell, pins in instances.values() if cell in partitions
                for chain in partitions[cell].values())
    own = sum(chain["length"] for chain in chains) - inner
    for chain in chains:
        if not chain["error"] and chain["source"] != chain["index"]:
            chain["error"] = f"chain {chain['index']} starts at scan_in[{chain['source']}]"
    problems += [chain["error"] for chain in chains if chain["error"]]
    if own != flops:
        problems.append(f"{own} flops on the chains, {flops} scan flops in the netlist")

    json.dump({"module": module, "ports": ports, "chains": chains, "scan_flops": flops,
               "memories": memories, "problems": problems}, sys.stdout, indent=1)
    print()
    for problem in problems:
        print(f"scan_trace: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
