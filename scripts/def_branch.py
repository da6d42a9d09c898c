#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_branch.py
# Keep touched nets' A0 wires, route only their new branches
# ----------------------------------------------------------------------
"""Cuts and branches for a metal-only change on a routed DEF.

hold:   reads the A0 DEF and the patched DEF (B1's connections, A0's
        wires). On each touched net, every pin that left it is cut at its
        V1 via, and the piece of A0 wire that then serves no pin is
        trimmed on the masks that the change may alter. The rest of the
        net's A0 wiring stays. A pin that joined the net gets a branch
        net of its own in the routing session, from the pin to a tap: a
        block pin laid on the nearest A0 wire of the net on a layer that
        the change may alter. Nets without A0 wires are routed whole.
        Every other wire, the kept A0 wires of touched nets too, is held
        as special wiring. Clock nets with a non-default rule are held
        widened by the rule's extra spacing on the change's layers, so
        that new wires keep the rule's spacing from them.
splice: the patched DEF with each touched net's kept A0 statements, the
        statements that the branch nets were routed with, and the via
        definitions that the router added. Every other line is kept.

usage: def_branch.py hold   A0.def PATCHED.def NETS.txt TECH.lef CELLS.lef,... LAYERS OUT.def PLAN.json ROUNDS.txt
       def_branch.py splice PATCHED.def ROUTED.def PLAN.json TECH.lef OUT.def
       def_branch.py retap  PLAN.json MARKERS.txt ROUNDS.txt
       def_branch.py review PATCHED.def TECH.lef PLAN.json A0_DRC.rpt B1_DRC.rpt ROUNDS.txt
LAYERS lists the masks that the change may alter, comma-separated
(V1,M2,V2,M3). PLAN.json records the cuts, trims, taps and branches.
ROUNDS.txt gathers what earlier rounds gave up: retap adds the taps of
branches that the session's markers name, review the trimmed pieces
near markers of the final database that A0's has not. Both exit 3 when
they add a line, for another round.
"""

import json
import math
import os
import re
import sys


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Reach of a tap over the net's own kept metal, in database units
TAP_WINDOW = 250


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------

def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def section(lines, name):
    """Index of the section's header line and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries between a header and its END: (name, first, last) line
    indexes; an entry starts with '- NAME' and ends at a line ending in
    ';'."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            fail(f"line {index + 1}: expected an entry, read '{line.strip()[:60]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry {match.group(1)} does not end")
        found.append((match.group(1), first, index))
        index += 1
    return found


def read_nets(path):
    names = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "net":
                names.append(fields[1])
    if not names:
        fail(f"{path} names no net")
    return set(names)


# ----------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------

def layer_widths(tech_lef, dbu):
    """Default width of each routing layer in database units."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                layer, routing = fields[1], False
            elif fields[0] == "TYPE" and layer:
                routing = fields[1] == "ROUTING"
            elif fields[0] == "WIDTH" and routing and layer not in widths:
                widths[layer] = round(float(fields[1]) * dbu)
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
                layer = None
    if not widths:
        fail(f"no routing layer widths in {tech_lef}")
    return widths


def rule_widths(lines):
    """Widths of each non-default rule, by rule and layer."""
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return rules
    rule = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            rule = rules.setdefault(match.group(1), {})
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule is not None:
            rule[match.group(1)] = int(match.group(2))
    return rules


# ----------------------------------------------------------------------
# Regular wiring to special wiring
# ----------------------------------------------------------------------

def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def special_wiring(name, tokens, widths, rule):
    """Special wiring statements for the regular wiring tokens of a net
    (from '+ ROUTED' to the end of the entry)."""
    statements = []
    index = 0
    layer = None
    width = None
    point = None

    def take_point():
        nonlocal index
        if tokens[index] != "(":
            fail(f"{name}: expected a point at '{' '.join(tokens[index:index + 6])}'")
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            layer = tokens[index]
            index += 1
            width = rule.get(layer, widths.get(layer)) if rule else widths.get(layer)
            if tokens[index] == "TAPER":
                width = widths.get(layer)
                index += 1
            if width is None:
                fail(f"{name}: no width for layer {layer}")
            if tokens[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                fail(f"{name}: {tokens[index]} is not handled")
            values = take_point()
            if len(values) not in (2, 3) or "*" in values[:2]:
                fail(f"{name}: first point of a path '{values}'")
            point = [int(values[0]), int(values[1])]
            extension = int(values[2]) if len(values) == 3 else width // 2
            point_extension = extension
            last_was_point = True
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    values = take_point()
                    nxt = [point[0] if values[0] == "*" else int(values[0]),
                           point[1] if values[1] == "*" else int(values[1])]
                    extension = int(values[2]) if len(values) == 3 else width // 2
                    statements.append(f"{layer} {width} ( {point[0]} {point[1]} {point_extension} ) "
                                      f"( {nxt[0]} {nxt[1]} {extension} )")
                    point, point_extension = nxt, extension
                elif token == "RECT":
                    index += 1
                    values = take_point()
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    x1, y1, x2, y2 = point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2
                    statements.append(("RECT", layer, x1, y1, x2, y2))
                elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                    fail(f"{name}: {token} is not handled")
                else:
                    # A via at the current point; a path that goes on after
                    # it would change layer, which the router never writes
                    index += 1
                    orient = ""
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = " " + tokens[index]
                        index += 1
                    if index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                        fail(f"{name}: path goes on after via {token}")
                    statements.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}{orient}")
            continue
        fail(f"{name}: unexpected '{token}'")
    return statements


def rect_statement(rect):
    """A patch as a special segment of its own width, ends flush."""
    _, layer, x1, y1, x2, y2 = rect
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if x2 - x1 >= y2 - y1:
        height = y2 - y1 + (y2 - y1) % 2
        middle = (y1 + y2 + 1) // 2
        return f"{layer} {height} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = (x1 + x2 + 1) // 2
    return f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )"


# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

def tech_layers(tech_lef, dbu):
    """Routing and cut layers in order, default spacing of each routing
    layer, and the shapes of every fixed via."""
    order = []
    spacing = {}
    vias = {}
    layer = None
    kind = None
    via = None
    via_layer = None
    with open(tech_lef) as file:
        for line in file:
            line = line.split("#")[0]
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if line.startswith("LAYER ") and via is None:
                layer, kind = fields[1], None
            elif layer and fields[0] == "TYPE":
                kind = fields[1]
                if kind in ("ROUTING", "CUT"):
                    order.append((layer, kind))
            elif layer and fields[0] == "SPACING" and kind == "ROUTING" and len(fields) == 2 \
                    and layer not in spacing:
                spacing[layer] = round(float(fields[1]) * dbu)
            elif layer and fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
                layer = None
            elif line.startswith("VIA ") and layer is None:
                via, via_layer = fields[1], None
                vias[via] = []
            elif via and fields[0] == "LAYER":
                via_layer = fields[1]
            elif via and fields[0] == "RECT" and via_layer:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in fields[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif via and fields[0] == "END" and len(fields) == 2 and fields[1] == via:
                via = None
    return order, spacing, vias


def generated_vias(lines, vias):
    """Shapes of the DEF's own via definitions (via rule form)."""
    start, end = section(lines, "VIAS")
    for name, first, last in entries(lines, start, end):
        text = " ".join(line.strip() for line in lines[first:last + 1])
        match = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                          r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if not match:
            continue
        cut_x, cut_y = int(match.group(1)), int(match.group(2))
        bottom, cut, top = match.group(3), match.group(4), match.group(5)
        space_x, space_y = int(match.group(6)), int(match.group(7))
        enc = [int(match.group(index)) for index in range(8, 12)]
        rows, cols = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if rowcol:
            rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            fail(f"via {name}: origin, offset or pattern is not handled")
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x1, y1 = -width // 2, -height // 2
        x2, y2 = x1 + width, y1 + height
        vias[name] = [(bottom, x1 - enc[0], y1 - enc[1], x2 + enc[0], y2 + enc[1]),
                      (cut, x1, y1, x2, y2),
                      (top, x1 - enc[2], y1 - enc[3], x2 + enc[2], y2 + enc[3])]


def geometry(lines, tech_lef):
    """Database units, routing and cut layers, the kit's spacing, via
    shapes (the kit's and the DEF's own) and default widths."""
    units = next((re.match(r"^UNITS DISTANCE MICRONS (\d+)", line) for line in lines
                  if line.startswith("UNITS DISTANCE")), None)
    if not units:
        fail("no UNITS line")
    dbu = int(units.group(1))
    order, spacing, vias = tech_layers(tech_lef, dbu)
    generated_vias(lines, vias)
    return dbu, order, spacing, vias, layer_widths(tech_lef, dbu)


def cell_pins(lef_paths, dbu, wanted):
    """M1 pin rectangles and size of each wanted cell, in its own frame."""
    cells = {}
    for path in lef_paths:
        macro = pin = None
        in_port = False
        layer = None
        with open(path) as file:
            for line in file:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1] if fields[1] in wanted else None
                    if macro:
                        cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif fields[0] == "SIZE":
                    cells[macro]["size"] = (round(float(fields[1]) * dbu), round(float(fields[3]) * dbu))
                elif fields[0] == "PIN":
                    pin = fields[1]
                    cells[macro]["pins"][pin] = []
                elif fields[0] == "PORT":
                    in_port = True
                elif fields[0] == "LAYER" and in_port:
                    layer = fields[1]
                elif fields[0] == "RECT" and in_port and pin:
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in fields[1:5])
                    cells[macro]["pins"][pin].append((layer, x1, y1, x2, y2))
                elif fields[0] == "POLYGON" and in_port:
                    fail(f"{macro} {pin}: polygon pins are not handled")
                elif fields[0] == "END":
                    if len(fields) == 1:
                        in_port = False
                    elif fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    missing = wanted - set(cells)
    if missing:
        fail(f"cells not in the LEFs: {' '.join(sorted(missing))}")
    return cells


def place(rect, orient, location, size):
    """A cell-frame rectangle in the block's frame."""
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    else:
        fail(f"orientation {orient} is not handled")
    return (layer, location[0] + xs[0], location[1] + ys[0], location[0] + xs[1], location[1] + ys[1])


# ----------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------

def components(lines, names):
    start, end = section(lines, "COMPONENTS")
    found = {}
    for name, first, last in entries(lines, start, end):
        if name not in names:
            continue
        text = " ".join(line.strip() for line in lines[first:last + 1])
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            fail(f"component {name}: no placement")
        found[name] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    missing = names - set(found)
    if missing:
        fail(f"components not in the DEF: {' '.join(sorted(missing))}")
    return found


def net_entries(lines):
    start, end = section(lines, "NETS")
    return {name: (first, last) for name, first, last in entries(lines, start, end)}


def net_pins(text):
    """(instance, pin) pairs of a net entry; a block pin is ('PIN', name)."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|NONDEFAULTRULE|SOURCE)", text, maxsplit=1)[0]
    return set(re.findall(r"\( (\S+) (\S+) \)", head))


def statements_of(entry_lines):
    """The wiring of a net entry as statements: (line index in the
    entry, text from the layer name on). Each line holds one statement,
    as the database writes them."""
    statements = []
    for index, line in enumerate(entry_lines):
        match = re.match(r"^\s*(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$", line)
        if match:
            statements.append((index, match.group(1)))
        elif statements and line.strip() not in ("", ";"):
            fail(f"wiring goes on over a line: '{line.strip()[:60]}'")
    return statements


def statement_shapes(text, widths, vias):
    """Metal and cut rectangles of one statement, and what it is."""
    tokens = tokens_of(text)
    layer = tokens[0]
    width = widths.get(layer)
    if width is None:
        fail(f"no width for layer {layer}")
    index = 1
    points = []
    shapes = []
    kind = "wire"
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if points:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
            else:
                x, y = int(values[0]), int(values[1])
            extension = int(values[2]) if len(values) == 3 else width // 2
            points.append((x, y, extension))
        elif token == "RECT":
            close = tokens.index(")", index + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            x, y, _ = points[-1]
            shapes.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
            kind = "patch"
            index = close + 1
        elif token in vias:
            x, y, _ = points[-1]
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            kind = "via"
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                if tokens[index] != "N":
                    fail(f"via {token} turned {tokens[index]} is not handled")
                index += 1
        else:
            fail(f"statement '{text[:60]}': '{token}' is not handled")
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        half = width // 2
        if y1 == y2:
            low, high = sorted(((x1, e1), (x2, e2)))
            shapes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        elif x1 == x2:
            low, high = sorted(((y1, e1), (y2, e2)))
            shapes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        else:
            fail(f"statement '{text[:60]}': a diagonal segment")
    if not shapes:
        fail(f"statement '{text[:60]}' has no shape")
    return kind, shapes


def touches(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

def neighbours(units, pins):
    """Adjacency of statements (0..n-1) and pins (n..) by touching metal."""
    count = len(units)
    nodes = [shapes for shapes in units] + [shapes for shapes in pins]
    adjacency = [set() for _ in nodes]
    for a in range(len(nodes)):
        for b in range(a + 1, len(nodes)):
            if a >= count and b >= count:
                continue
            if any(touches(p, q) for p in nodes[a] for q in nodes[b]):
                adjacency[a].add(b)
                adjacency[b].add(a)
    return adjacency


def components_of(adjacency, alive):
    seen = set()
    groups = []
    for node in sorted(alive):
        if node in seen:
            continue
        group = {node}
        todo = [node]
        seen.add(node)
        while todo:
            current = todo.pop()
            for other in adjacency[current] & alive:
                if other not in seen:
                    seen.add(other)
                    group.add(other)
                    todo.append(other)
        groups.append(group)
    return groups


def centre(shapes):
    xs = [(shape[1] + shape[3]) / 2 for shape in shapes]
    ys = [(shape[2] + shape[4]) / 2 for shape in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

def unit_layer(kind, shapes, order):
    """The mask that decides whether a statement may go: a via's cut."""
    if kind == "via":
        cuts = [shape[0] for shape in shapes if dict(order).get(shape[0]) == "CUT"]
        return cuts[0]
    return shapes[0][0]


def read_avoid(path):
    """Taps given up and trims taken back in earlier rounds: lines of
    'tap NET STATEMENT' and 'keep NET STATEMENT'."""
    avoid = {}
    if os.path.exists(path):
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split(" ", 2)
                if len(fields) == 3 and fields[0] in ("tap", "keep"):
                    avoid.setdefault((fields[0], fields[1]), set()).add(fields[2])
                elif line.strip():
                    fail(f"{path}: unread line '{line.strip()[:60]}'")
    return avoid


def hold(a0_def, patched_def, nets_file, tech_lef, cell_lefs, layer_list, out, plan_path, avoid_path):
    avoid = read_avoid(avoid_path)
    lines = read_lines(patched_def)
    a0_lines = read_lines(a0_def)
    touched = read_nets(nets_file)
    allowed = [layer for layer in layer_list.split(",") if layer]
    dbu, order, spacing, vias, widths = geometry(lines, tech_lef)
    rules = rule_widths(lines)
    metals = [layer for layer in allowed if layer in widths]
    if not metals:
        fail(f"no routing layer among {layer_list}")

    patched = net_entries(lines)
    a0 = net_entries(a0_lines)

    # Pins of every touched net, old and new
    connections = {}
    instances = set()
    for name in sorted(touched):
        if name not in patched:
            fail(f"net {name} not in {patched_def}")
        first, last = patched[name]
        now = net_pins(" ".join(line.strip() for line in lines[first:last + 1]))
        before = set()
        if name in a0:
            first0, last0 = a0[name]
            before = net_pins(" ".join(line.strip() for line in a0_lines[first0:last0 + 1]))
        connections[name] = (before, now)
        for inst, _ in before | now:
            if inst == "PIN":
                fail(f"net {name}: a block pin on a touched net is not handled")
            instances.add(inst)
    placed = components(lines, instances)
    cells = cell_pins(cell_lefs.split(","), dbu, {master for master, _, _ in placed.values()})

    def pin_shapes(pin):
        master, location, orient = placed[pin[0]]
        cell = cells[master]
        if pin[1] not in cell["pins"]:
            fail(f"{master} has no pin {pin[1]}")
        return [place(rect, orient, location, cell["size"]) for rect in cell["pins"][pin[1]]]

    plan = {"layers": allowed, "nets": {}}
    branch_nets = []
    tap_pins = []
    held_touched = []
    for name in sorted(touched):
        before, now = connections[name]
        leaving = sorted(before - now)
        joining = sorted(now - before)
        staying = sorted(before & now)
        first, last = patched[name]
        entry = lines[first:last + 1]
        statements = statements_of(entry)
        record = {"leaving": [" ".join(p) for p in leaving], "joining": [" ".join(p) for p in joining],
                  "cut": [], "trimmed": [], "kept": [], "branches": []}
        plan["nets"][name] = record

        if not statements:
            # A net with no A0 wire is routed whole
            record["whole"] = True
            branch_nets.append((name, [("pin", p) for p in sorted(now)]))
            continue

        units = []
        kinds = []
        for _, text in statements:
            kind, shapes = statement_shapes(text, widths, vias)
            kinds.append(kind)
            units.append(shapes)
        pins = staying + leaving
        pin_geometry = [pin_shapes(pin) for pin in pins]
        adjacency = neighbours(units, pin_geometry)
        count = len(units)
        pin_node = {pin: count + offset for offset, pin in enumerate(pins)}
        every = set(range(count + len(pins)))

        # Cut each leaving pin at the statements that reach it
        alive = every - {pin_node[pin] for pin in leaving}
        cut_units = set()
        for pin in leaving:
            for unit in sorted(adjacency[pin_node[pin]]):
                if unit >= count:
                    continue
                if any(other in adjacency[unit] for other in (pin_node[p] for p in staying)):
                    fail(f"net {name}: statement {unit} reaches a leaving and a staying pin")
                layer = unit_layer(kinds[unit], units[unit], order)
                if layer not in allowed:
                    fail(f"net {name}: the cut at {' '.join(pin)} is on {layer}")
                alive.discard(unit)
                cut_units.add(unit)
                record["cut"].append(statements[unit][1])

        # Trim what then serves no pin, on the masks that change anyway:
        # from each cut outwards, every piece whose loss leaves the pins
        # joined as they are
        terminals = {pin_node[pin] for pin in staying}
        keep = avoid.get(("keep", name), set())

        def may_trim(unit):
            return unit_layer(kinds[unit], units[unit], order) in allowed and statements[unit][1] not in keep

        def joined(nodes):
            return {frozenset(group & terminals) for group in components_of(adjacency, nodes) if group & terminals}

        base = joined(alive)
        trimmed = set()
        frontier = {other for unit in cut_units for other in adjacency[unit] if other < count}
        while frontier:
            unit = min(frontier)
            frontier.discard(unit)
            if unit in trimmed or unit not in alive or not may_trim(unit):
                continue
            if joined(alive - trimmed - {unit}) == base:
                trimmed.add(unit)
                frontier |= {other for other in adjacency[unit] if other < count and other not in trimmed}
        # A kept via above the change's layers keeps the piece it stands
        # on, or its pad alone breaks the minimum area
        for unit in sorted(trimmed):
            if any(other < count and other not in trimmed and other in alive and not may_trim(other)
                   and kinds[other] == "via" for other in adjacency[unit]):
                trimmed.discard(unit)
        alive -= trimmed
        record["trimmed"] = [statements[unit][1] for unit in sorted(trimmed)]
        kept_units = sorted(unit for unit in alive if unit < count)
        record["kept"] = [statements[unit][0] for unit in kept_units]
        record["floating"] = sum(len(group - terminals) for group in components_of(adjacency, alive)
                                 if not group & terminals)

        # Terminals of the branches: taps on kept wiring, or pins that
        # lost all their wiring
        groups = [group for group in components_of(adjacency, alive) if group & terminals]
        wired = [group for group in groups if any(node < count for node in group)]
        bare = [node for group in groups if not any(n < count for n in group) for node in group]

        def tap_in(group, towards):
            best = None
            for unit in sorted(node for node in group if node < count):
                if kinds[unit] != "wire" or units[unit][0][0] not in metals \
                        or statements[unit][1] in avoid.get(("tap", name), set()):
                    continue
                layer, x1, y1, x2, y2 = units[unit][0]
                length = max(x2 - x1, y2 - y1)
                distance = math.hypot(min(max(towards[0], x1), x2) - towards[0],
                                      min(max(towards[1], y1), y2) - towards[1])
                score = distance + (0 if length >= 4 * widths[layer] else 1e6)
                if best is None or score < best[0]:
                    best = (score, unit)
            if best is not None:
                return ("tap", best[1])
            # With every wire given up, the branch ends on the net's
            # nearest pin, beside the A0 via there
            nearest = min((node for node in group if node >= count),
                          key=lambda node: math.dist(centre(pin_geometry[node - count]), towards))
            return ("pin", pins[nearest - count])

        if not joining and len(wired) + len(bare) <= 1:
            held_touched.append((name, staying, statements, kept_units))
            continue
        taps = set()
        if len(wired) + len(bare) <= 1:
            # Joining pins that tap the same wire share a branch
            by_tap = {}
            for pin in joining:
                if wired:
                    by_tap.setdefault(tap_in(wired[0], centre(pin_shapes(pin))), []).append(pin)
                elif bare:
                    by_tap.setdefault(("pin", pins[bare[0] - count]), []).append(pin)
                else:
                    by_tap.setdefault(("none", 0), []).append(pin)
            for index, (target, group) in enumerate(sorted(by_tap.items(), key=lambda item: str(item[0]))):
                terms = [("pin", pin) for pin in group]
                if target[0] == "tap":
                    taps.add(target[1])
                if target[0] != "none":
                    terms.append(target)
                branch_nets.append((f"{name}__b1_{index}", terms))
                record["branches"].append(f"{name}__b1_{index}")
        else:
            terms = [("pin", pin) for pin in joining] + [("pin", pins[node - count]) for node in bare]
            everything = [shape for group in wired for node in group if node < count for shape in units[node]]
            everything += [shape for pin in joining for shape in pin_shapes(pin)]
            for group in wired:
                others = [shape for other in wired if other is not group for node in other if node < count
                          for shape in units[node]]
                others += [shape for pin in joining for shape in pin_shapes(pin)]
                target = tap_in(group, centre(others or everything))
                if target[0] == "tap":
                    taps.add(target[1])
                terms.append(target)
            branch_nets.append((f"{name}__b1_0", terms))
            record["branches"].append(f"{name}__b1_0")
        # Resolve taps to block pins
        for position, (branch, terms) in enumerate(branch_nets):
            if not branch.startswith(f"{name}__b1_"):
                continue
            resolved = []
            for kind, value in terms:
                if kind == "tap" and isinstance(value, int):
                    # The tap lies on the kept wire, which stays held:
                    # a held net whose wire falls apart is taken as open
                    # and is no longer an obstacle to the router
                    tap = units[value][0]
                    window = (tap[0], tap[1] - TAP_WINDOW, tap[2] - TAP_WINDOW,
                              tap[3] + TAP_WINDOW, tap[4] + TAP_WINDOW)
                    near = []
                    for unit in kept_units:
                        for number, shape in enumerate(units[unit]):
                            if shape[0] in allowed and \
                                    touches((shape[0],) + window[1:], shape):
                                near.append((unit, number, shape))
                    # The pin is the tap's own metal and what joins it on
                    # its layer near it, since a pin in pieces is an open
                    shapes = [tap]
                    grown = True
                    while grown:
                        grown = False
                        for unit, number, shape in near:
                            if shape not in shapes and any(touches(shape, other) for other in shapes):
                                shapes.append(shape)
                                grown = True
                    record.setdefault("taps", {})[branch] = statements[value][1]
                    pin_name = f"b1_tap_{branch}"
                    tap_pins.append((pin_name, branch, tap, shapes))
                    resolved.append(("bterm", pin_name))
                else:
                    resolved.append((kind, value))
            branch_nets[position] = (branch, resolved)
        held_touched.append((name, staying, statements, kept_units))

    write_session(lines, touched, held_touched, branch_nets, tap_pins, widths, rules, spacing, metals,
                  vias, out)
    with open(plan_path, "w") as file:
        json.dump(plan, file, indent=1, sort_keys=True)
    cut = sum(len(record["cut"]) for record in plan["nets"].values())
    trimmed = sum(len(record["trimmed"]) for record in plan["nets"].values())
    whole = sum(1 for record in plan["nets"].values() if record.get("whole"))
    print(f"def_branch: {len(touched)} touched nets, {cut} statements cut, {trimmed} trimmed, "
          f"{len(branch_nets) - whole} branch nets, {whole} nets routed whole, {len(tap_pins)} taps")


# ----------------------------------------------------------------------
# Session DEF
# ----------------------------------------------------------------------

def widened(paths, extra):
    """Special wiring statements with each shape on the change's layers
    widened by its layer's extra spacing on every side."""
    result = []
    for path in paths:
        fields = path.split()
        layer = fields[0]
        if layer not in extra:
            result.append(path)
            continue
        grow = extra[layer]
        match = re.match(r"^(\S+) (\d+) \( (-?\d+) (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) (-?\d+) \)$", path)
        if match:
            width = int(match.group(2)) + 2 * grow
            x1, y1, e1, x2, y2, e2 = (int(match.group(index)) for index in range(3, 9))
            result.append(f"{layer} {width} ( {x1} {y1} {e1 + grow} ) ( {x2} {y2} {e2 + grow} )")
            continue
        result.append(path)
    return result


def via_pads(paths, vias, extra):
    """Widened pads of a clock net's vias on the change's layers."""
    pads = []
    for path in paths:
        match = re.match(r"^(\S+) 0 \( (-?\d+) (-?\d+) \) (\S+)", path)
        if not match:
            continue
        x, y, via = int(match.group(2)), int(match.group(3)), match.group(4)
        for layer, x1, y1, x2, y2 in vias.get(via, []):
            if layer in extra:
                grow = extra[layer]
                pads.append(rect_statement(("RECT", layer, x + x1 - grow, y + y1 - grow,
                                            x + x2 + grow, y + y2 + grow)))
    return pads


def write_session(lines, touched, held_touched, branch_nets, tap_pins, widths, rules, spacing, metals,
                  vias, out):
    net_start, net_end = section(lines, "NETS")
    held = []
    unwired = 0
    widened_nets = 0
    for name, first, last in entries(lines, net_start, net_end):
        if name in touched:
            continue
        text = " ".join(line.strip() for line in lines[first:last + 1])
        where = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
        if not where:
            # Unwired nets (unread outputs, ties inside macros) stay out of
            # the session, since the router would look for their pins
            unwired += 1
            continue
        head = text[:where.start()].strip()
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rules.get(match.group(1), {}) if match else {}
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        statements = special_wiring(name, tokens_of(text[where.start():]), widths, rule)
        paths = [statement if isinstance(statement, str) else rect_statement(statement)
                 for statement in statements]
        if match:
            extra = rule_spacing(lines, match.group(1), spacing, metals)
            if extra:
                paths = widened(paths, extra) + via_pads(paths, vias, extra)
                widened_nets += 1
        held.append(special_entry(head, paths))

    # Kept A0 wiring of the touched nets
    for name, staying, statements, kept_units in held_touched:
        paths = []
        for unit in kept_units:
            paths.extend(special_wiring(name, tokens_of("+ ROUTED " + statements[unit][1]), widths, {}))
        paths = [path if isinstance(path, str) else rect_statement(path) for path in paths]
        if paths:
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in staying)
            held.append(special_entry(f"- {name} {pins} + USE SIGNAL", paths))

    # Branch nets and nets routed whole
    branches = []
    for branch, terms in branch_nets:
        connections = " ".join(f"( {value[0]} {value[1]} )" if kind == "pin" else f"( PIN {value} )"
                               for kind, value in terms)
        branches.append([f"    - {branch} {connections} + USE SIGNAL ;"])

    special_start, special_end = section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    pin_start, pin_end = section(lines, "PINS")
    pin_count = int(lines[pin_start].split()[1])
    output = lines[:pin_start]
    output.append(f"PINS {pin_count + len(tap_pins)} ;")
    output.extend(lines[pin_start + 1:pin_end])
    for pin_name, branch, (_, x1, y1, x2, y2), shapes in tap_pins:
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        output.append(f"    - {pin_name} + NET {branch} + DIRECTION INPUT + USE SIGNAL")
        output.append("      + PORT")
        for layer, sx1, sy1, sx2, sy2 in shapes:
            if layer in widths:
                output.append(f"        + LAYER {layer} ( {sx1 - cx} {sy1 - cy} ) ( {sx2 - cx} {sy2 - cy} )")
        output.append(f"        + FIXED ( {cx} {cy} ) N ;")
    output.extend(lines[pin_end:special_start])
    output.append(f"SPECIALNETS {special_count + len(held)} ;")
    output.extend(lines[special_start + 1:special_end])
    for body in held:
        output.extend(body)
    output.extend(lines[special_end:net_start])
    output.append(f"NETS {len(branches)} ;")
    for body in branches:
        output.extend(body)
    output.extend(lines[net_end:])
    with open(out, "w") as file:
        file.write("\n".join(output))
    print(f"def_branch: {len(held)} nets held, {widened_nets} clock nets widened by their rule, "
          f"{unwired} unwired nets left out")


def rule_spacing(lines, rule_name, spacing, metals):
    """Extra spacing of a non-default rule over the kit's, by layer."""
    start, end = section(lines, "NONDEFAULTRULES")
    extra = {}
    inside = False
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            inside = match.group(1) == rule_name
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
        if inside and match and match.group(1) in metals:
            layer = match.group(1)
            grow = int(match.group(3)) - spacing[layer]
            if grow > 0:
                extra[layer] = grow
    return extra


def special_entry(head, paths):
    body = ["    " + head.strip()]
    for count, path in enumerate(paths):
        body.append(("      + ROUTED " if count == 0 else "      NEW ") + path)
    body[-1] += " ;"
    return body


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def covered(shapes, kept):
    """Whether every shape lies inside one kept shape of its layer."""
    return all(any(other[0] == shape[0] and other[1] <= shape[1] and shape[3] <= other[3]
                   and other[2] <= shape[2] and shape[4] <= other[4] for other in kept)
               for shape in shapes)


def splice(patched_def, routed_def, plan_path, tech_lef, out):
    lines = read_lines(patched_def)
    routed_lines = read_lines(routed_def)
    with open(plan_path) as file:
        plan = json.load(file)
    dbu, _, _, vias, widths = geometry(lines, tech_lef)

    routed = {}
    start, end = section(routed_lines, "NETS")
    for name, first, last in entries(routed_lines, start, end):
        routed[name] = routed_lines[first:last + 1]

    via_start, via_end = section(lines, "VIAS")
    known = {name for name, _, _ in entries(lines, via_start, via_end)}
    added = []
    start, end = section(routed_lines, "VIAS")
    for name, first, last in entries(routed_lines, start, end):
        if name not in known:
            added.extend(routed_lines[first:last + 1])
    new_vias = sum(1 for line in added if re.match(r"^\s*- ", line))

    net_start, net_end = section(lines, "NETS")
    output = lines[:via_start]
    output.append(f"VIAS {len(known) + new_vias} ;")
    output.extend(lines[via_start + 1:via_end])
    output.extend(added)
    output.extend(lines[via_end:net_start + 1])
    spliced = 0
    dropped = 0
    for name, first, last in entries(lines, net_start, net_end):
        entry = lines[first:last + 1]
        record = plan["nets"].get(name)
        if record is None:
            output.extend(entry)
            continue
        spliced += 1
        if record.get("whole"):
            if name not in routed:
                fail(f"net {name} not in the routed DEF")
            output.extend(routed[name])
            continue
        statements = statements_of(entry)
        head_end = statements[0][0] if statements else len(entry)
        head = [line for line in entry[:head_end]]
        if head and head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip()[:-1].rstrip()
        texts = [text for index, text in statements if index in set(record["kept"])]
        kept = [shape for text in texts for shape in statement_shapes(text, widths, vias)[1]]
        for branch in record["branches"]:
            if branch not in routed:
                fail(f"branch {branch} not in the routed DEF")
            branch_statements = statements_of(routed[branch])
            if not branch_statements:
                fail(f"branch {branch} has no wire")
            # A branch wire that the router laid over the tap adds no
            # metal, and the extraction then takes the branch as apart
            # from the net's A0 wire, so it is left out
            for _, text in branch_statements:
                kind, shapes = statement_shapes(text, widths, vias)
                if kind == "wire" and covered(shapes, kept):
                    dropped += 1
                    continue
                texts.append(text)
        body = list(head)
        for count, text in enumerate(texts):
            body.append(("      + ROUTED " if count == 0 else "      NEW ") + text)
        body[-1] += " ;"
        output.extend(body)
    output.extend(lines[net_end:])
    with open(out, "w") as file:
        file.write("\n".join(output))
    print(f"def_branch: {spliced} nets spliced, {new_vias} via definitions added, "
          f"{dropped} branch wires over their taps left out")


# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

def branch_taps(plan):
    taps = {}
    for name, record in plan["nets"].items():
        for branch, statement in record.get("taps", {}).items():
            taps[branch] = (name, statement)
    return taps


def retap(plan_path, markers_path, avoid_path):
    """Gives up the tap of every branch that a counted session marker
    names, so that the next round takes the next nearest wire."""
    with open(plan_path) as file:
        taps = branch_taps(json.load(file))
    added = []
    with open(markers_path) as file:
        for line in file:
            if not line.startswith("counted: "):
                continue
            for name in re.findall(r"net:(\S+)", line):
                if name in taps:
                    added.append(f"tap {taps[name][0]} {taps[name][1]}")
    added = sorted(set(added))
    if not added:
        print("def_branch: the counted markers name no tap that can be given up")
        return 1
    with open(avoid_path, "a") as file:
        file.write("".join(line + "\n" for line in added))
    for line in added:
        print(f"def_branch: {line} given up")
    return 3


def drc_markers(path):
    if not os.path.exists(path):
        fail(f"no report {path}")
    text = open(path).read()
    found = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - "
                       r"\( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)", text)
    if len(found) != text.count("violation type:"):
        fail(f"{path}: {text.count('violation type:')} markers, {len(found)} read")
    return [(kind.strip(), tuple(sorted(sources.split())), tuple(float(v) for v in box), layer)
            for kind, sources, *box, layer in found]


def review(patched_def, tech_lef, plan_path, a0_report, b1_report, avoid_path):
    """Markers of the final database that A0 has not: a trimmed piece of
    a touched net near one is taken back for the next round."""
    lines = read_lines(patched_def)
    with open(plan_path) as file:
        plan = json.load(file)
    dbu, _, _, vias, widths = geometry(lines, tech_lef)
    before = set(drc_markers(a0_report))
    new = [marker for marker in drc_markers(b1_report) if marker not in before]
    added = []
    for kind, sources, box, layer in new:
        x1, y1, x2, y2 = (round(value * dbu) for value in box)
        reach = 300
        for source in sources:
            name = source[4:] if source.startswith("net:") else None
            record = plan["nets"].get(name)
            if not record:
                continue
            for statement in record["trimmed"]:
                _, shapes = statement_shapes(statement, widths, vias)
                if any(shape[1] <= x2 + reach and x1 - reach <= shape[3] and shape[2] <= y2 + reach
                       and y1 - reach <= shape[4] for shape in shapes):
                    added.append(f"keep {name} {statement}")
    for kind, sources, box, layer in new:
        print(f"def_branch: new marker {kind} on {layer} at {box}: {' '.join(sources)}")
    added = sorted(set(added))
    if added:
        with open(avoid_path, "a") as file:
            file.write("".join(line + "\n" for line in added))
        for line in added:
            print(f"def_branch: {line} taken back")
        return 3
    print(f"def_branch: {len(new)} markers that A0 has not")
    return 1 if new else 0


def main():
    if len(sys.argv) == 11 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "retap":
        sys.exit(retap(*sys.argv[2:]))
    elif len(sys.argv) == 8 and sys.argv[1] == "review":
        sys.exit(review(*sys.argv[2:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
