#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_hold.py
# Hold the wires of a routed DEF while a few nets are routed again
# ----------------------------------------------------------------------
"""Holds every routed net of a DEF in place while the router routes a
named few, and splices the few back.

hold:   every routed net that is not named moves from NETS to SPECIALNETS,
        its wiring written as special wiring of the same shapes (each
        segment with its width and end extensions, each via, each patch),
        so that the router reads it as a fixed obstacle and routes only
        the named nets.
splice: the named nets' entries of the routed DEF replace theirs in the
        patched DEF, and via definitions that the router added join the
        VIAS section. Every other line of the patched DEF is kept as it
        is, so the held nets keep their wires exactly.

Any construct that the script does not know (a mask, a style, a virtual
point, a path that goes on after a via) stops it with an error.

usage: def_hold.py hold   PATCHED.def NETS.txt TECH.lef OUT.def
       def_hold.py splice PATCHED.def ROUTED.def NETS.txt OUT.def
NETS.txt lists the routed-again nets, one 'net NAME' line each (the
change's record).
"""

import re
import sys


def fail(message):
    sys.exit(f"def_hold: {message}")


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


def hold(patched, nets_file, tech_lef, out):
    lines = read_lines(patched)
    routed_again = read_nets(nets_file)
    dbu_match = next((re.match(r"^UNITS DISTANCE MICRONS (\d+)", line) for line in lines
                      if line.startswith("UNITS DISTANCE")), None)
    if not dbu_match:
        fail("no UNITS line")
    widths = layer_widths(tech_lef, int(dbu_match.group(1)))
    rules = rule_widths(lines)

    net_start, net_end = section(lines, "NETS")
    kept = []
    held = []
    found = set()
    for name, first, last in entries(lines, net_start, net_end):
        text = " ".join(line.strip() for line in lines[first:last + 1])
        if name in routed_again:
            found.add(name)
            kept.append(lines[first:last + 1])
            continue
        where = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
        if not where:
            kept.append(lines[first:last + 1])
            continue
        head = text[:where.start()].strip()
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rules.get(match.group(1), {}) if match else {}
        if match and not rule:
            fail(f"{name}: rule {match.group(1)} has no widths")
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        statements = special_wiring(name, tokens_of(text[where.start():]), widths, rule)
        paths = [statement if isinstance(statement, str) else rect_statement(statement)
                 for statement in statements]
        body = ["    " + head]
        for count, path in enumerate(paths):
            body.append(("      + ROUTED " if count == 0 else "      NEW ") + path)
        body[-1] += " ;"
        held.append(body)
    missing = routed_again - found
    if missing:
        fail(f"nets not in the DEF: {' '.join(sorted(missing))}")

    special_start, special_end = section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(held)} ;")
    output.extend(lines[special_start + 1:special_end])
    for body in held:
        output.extend(body)
    output.extend(lines[special_end:net_start])
    output.append(f"NETS {len(kept)} ;")
    for body in kept:
        output.extend(body)
    output.extend(lines[net_end:])
    with open(out, "w") as file:
        file.write("\n".join(output))
    print(f"def_hold: {len(held)} nets held as special wiring, {len(kept)} left in NETS "
          f"({len(found)} to route again)")


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def splice(patched, routed, nets_file, out):
    lines = read_lines(patched)
    routed_lines = read_lines(routed)
    routed_again = read_nets(nets_file)

    new_entries = {}
    start, end = section(routed_lines, "NETS")
    for name, first, last in entries(routed_lines, start, end):
        if name in routed_again:
            new_entries[name] = routed_lines[first:last + 1]
    missing = routed_again - set(new_entries)
    if missing:
        fail(f"nets not in the routed DEF: {' '.join(sorted(missing))}")

    # Via definitions that the router added
    via_start, via_end = section(lines, "VIAS")
    known = {name for name, _, _ in entries(lines, via_start, via_end)}
    added = []
    start, end = section(routed_lines, "VIAS")
    for name, first, last in entries(routed_lines, start, end):
        if name not in known:
            added.extend(routed_lines[first:last + 1])
    via_count = int(lines[via_start].split()[1]) + sum(1 for line in added if re.match(r"^\s*- ", line))

    net_start, net_end = section(lines, "NETS")
    output = lines[:via_start]
    output.append(f"VIAS {via_count} ;")
    output.extend(lines[via_start + 1:via_end])
    output.extend(added)
    output.extend(lines[via_end:net_start + 1])
    replaced = 0
    for name, first, last in entries(lines, net_start, net_end):
        if name in new_entries:
            output.extend(new_entries[name])
            replaced += 1
        else:
            output.extend(lines[first:last + 1])
    output.extend(lines[net_end:])
    with open(out, "w") as file:
        file.write("\n".join(output))
    new_vias = sum(1 for line in added if re.match(r"^\s*- ", line))
    print(f"def_hold: {replaced} nets spliced, {new_vias} via definitions added")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
