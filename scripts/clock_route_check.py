#!/usr/bin/env python3
# ============================================================================
# clock_route_check.py : layers, widths and spacing of the upper clock nets
# ============================================================================
#
# clock_route_check.py FINAL.def TECH.lef [CELL.lef]
#
# The cell LEF defaults to $KIT_CELL_LEF, which the Makefile exports.
#
# A clock net is above the leaves when it feeds no register or SRAM and
# feeds at least one buffer or inverter, antenna diodes aside. A net that
# feeds only clock gates is a leaf net of the tree above them, which is not
# checked, and the trace goes on through each gate into the tree below it.
#
# Pin access of a cell on such a net may use Metal2 and Metal3 inside the
# cell's outline: the via stack with its landing pads, and wires of at most
# STUB_LIMIT um in all. A port's pin may carry a via stack. Any other wire,
# via or patch off Metal4 and Metal5, a wire there narrower than twice the
# layer's minimum width, and a net without wires are faults. The report
# lists every net with its driver, layers and result, and ends with its
# verdict.
#
# Every Metal4 and Metal5 shape of these nets (wires with their width and
# end extensions, via pads and patches) must keep twice the layer's minimum
# spacing from the shapes of every other net on the same layer: regular
# wires, vias and patches, special wires and vias (supply straps and fill
# included) and the block's pins. The minimum spacing is the least value
# of the layer's SPACING and SPACINGTABLE in the technology LEF, and a
# non-default rule of these nets that gives another spacing stops the
# check. The gap is measured edge to edge: across the gap where the two
# shapes overlap in one axis, otherwise corner to corner. Shapes that touch
# or overlap are shorts. Cell pins and macro pins and obstructions are not
# read, so they are not checked.

import math
import os
import re
import sys
from collections import defaultdict

from def_wiring import wiring_parts

CLOCK_PORTS = ("clk_chan", "clk_ctrl")
CLOCK_LAYERS = ("Metal4", "Metal5")
ACCESS_LAYERS = ("Metal2", "Metal3")
WIDTH_FACTOR = 2
SPACING_FACTOR = 2

# Grid of the spacing search, in um
BUCKET = 10.0

# Pin-access stub: Metal2 and Metal3 wire at one cell, in um
STUB_LIMIT = 1.0

# Clock-tree cells: input pin, output pin
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
BUFFER_PINS = {"buf": ("A", "X"), "inv": ("A", "Y")}
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
GATE_PINS = ("CLK", "GCLK")
DIODE = re.compile(r"^sg13g2_antennanp$")

# Off-layer summary
LENGTH_CLASSES = (("up to 3 um", 3.0), ("3 to 10 um", 10.0), ("over 10 um", math.inf))
LONGEST = 5
CLOSEST = 20


def fail(message):
    sys.exit(f"clock_route_check.py: {message}")


# ----------------------------------------------------------------------------
# Technology LEF: minimum widths, via layers, non-default rules
# ----------------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            widths[name] = float(width.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        metals = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I) if layer in widths]
        vias[name] = metals
    rules = {}
    for name, body in re.findall(r"^NONDEFAULTRULE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        rules[name] = {layer: float(width) for layer, width in
                       re.findall(r"LAYER (\S+)\s+WIDTH\s+([0-9.]+)\s*;", body)}
    if not widths:
        fail(f"{path} has no routing layers")
    return widths, vias, rules


def read_lef_spacing(path):
    """Minimum spacing of each routing layer, spacing of each non-default
    rule by layer, and the metal rectangles of each via, all in um"""
    text = open(path).read()
    spacings = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body, re.M)
        if table:
            lengths, *rows = re.split(r"\bWIDTH\b", table.group(1))
            columns = len(lengths.split())
            for row in rows:
                entries = row.split()
                if len(entries) != columns + 1:
                    fail(f"{path}: spacing table of {name} has a row of {len(entries) - 1} entries, not {columns}")
                values += [float(value) for value in entries[1:]]
        if values:
            spacings[name] = min(values)

    rule_spacings = {}
    for name, body in re.findall(r"^NONDEFAULTRULE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        rule_spacings[name] = {layer: float(spacing) for layer, spacing in
                               re.findall(r"LAYER (\S+)\s+WIDTH\s+[0-9.]+\s*;\s*SPACING\s+([0-9.]+)\s*;", body)}

    via_rects = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        rects = []
        layer = None
        for keyword, value in re.findall(r"^\s*(LAYER|RECT|POLYGON)\s+([^;]*);", body, re.M):
            if keyword == "LAYER":
                layer = value.split()[0]
            elif keyword == "RECT":
                rects.append((layer, tuple(float(number) for number in value.split()[-4:])))
            elif layer in CLOCK_LAYERS:
                fail(f"{path}: via {name} has a polygon on {layer}, which is not read")
        via_rects[name] = rects
    return spacings, rule_spacings, via_rects


def read_cell_sizes(path):
    text = open(path).read()
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M | re.S)}
    if not sizes:
        fail(f"{path} has no cell sizes")
    return sizes


# ----------------------------------------------------------------------------
# DEF: components, pins, vias and nets
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path, lef_vias, widths):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    dbu = int(units.group(1))

    masters = {}
    places = {}
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        masters[name] = master
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))

    vias = dict(lef_vias)
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            if layers:
                vias[name] = [layers.group(1), layers.group(2)]
            else:
                vias[name] = [layer for layer in re.findall(r"\+ RECT (\S+)", body) if layer in widths]

    rules = {}
    if re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.M | re.S):
            rules[name] = {layer: int(width) / dbu for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}

    ports = {}
    for statement in section(text, "PINS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if name and shape and place:
            ports[name.group(1)] = port_box([int(value) for value in shape.groups()],
                                            int(place.group(1)), int(place.group(2)), place.group(3))

    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", body, maxsplit=1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0].split("+")[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        use = re.search(r"\+ USE (\S+)", head[0])
        wiring = body[len(head[0]):] if len(head) > 1 else ""
        nets[name] = {
            "connections": connections,
            "rule": rule.group(1) if rule else None,
            "use": use.group(1) if use else None,
            "wiring": wiring,
        }
    return dbu, masters, places, ports, vias, rules, nets


def read_def_geometry(path):
    """Metal rectangles of the DEF's vias, spacings of its non-default
    rules, its special nets and the Metal4 and Metal5 shapes of its pins"""
    text = open(path).read()
    via_rects = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
            via_rects[name] = def_via_rects(name, body)

    rule_spacings = {}
    if re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.M | re.S):
            rule_spacings[name] = {layer: int(spacing) for layer, spacing in
                                   re.findall(r"\+ LAYER (\S+) WIDTH \d+(?: DIAGWIDTH \d+)? SPACING (\d+)", body)}

    specials = {}
    if re.search(r"^SPECIALNETS \d+ ;", text, re.M):
        for statement in section(text, "SPECIALNETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                name, body = match.groups()
                wiring = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", body)
                use = re.search(r"\+ USE (\S+)", body[:wiring.start()] if wiring else body)
                specials[name] = {"use": use.group(1) if use else None,
                                  "wiring": body[wiring.start():] if wiring else ""}

    pins = defaultdict(list)
    for statement in section(text, "PINS").split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net:
            continue
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            if re.search(r"\+ (?:POLYGON|VIA) ", port) and re.search(r"\b(?:Metal4|Metal5)\b", port):
                fail(f"pin {net.group(1)} has a polygon or via, which is not read")
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if len(shapes) != len(re.findall(r"\+ LAYER ", port)):
                fail(f"pin {net.group(1)} has a layer shape that is not read")
            for layer, *shape in shapes:
                if layer not in CLOCK_LAYERS:
                    continue
                if not place:
                    fail(f"pin {net.group(1)} has a shape on {layer} but no placement")
                box = port_box([int(value) for value in shape], int(place.group(1)), int(place.group(2)),
                               place.group(3))
                pins[net.group(1)].append((layer, box))
    return via_rects, rule_spacings, specials, pins


def def_via_rects(name, body):
    """Metal rectangles of one DEF via in DEF units, from its RECTs or from
    the cut array and enclosures of its via rule"""
    if "+ VIARULE" not in body:
        if re.search(r"\+ POLYGON (?:Metal4|Metal5)\b", body):
            fail(f"via {name} has a polygon on Metal4 or Metal5, which is not read")
        return [(layer, tuple(int(value) for value in corners)) for layer, *corners in
                re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]

    def numbers(keyword, count, default=None):
        match = re.search(rf"\+ {keyword}" + r" (-?\d+)" * count + r"\b", body)
        if not match:
            if default is None:
                fail(f"via {name} has no {keyword}")
            return default
        return [int(value) for value in match.groups()]

    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
    if not layers:
        fail(f"via {name} has no LAYERS")
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    enclosures = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin = numbers("ORIGIN", 2, [0, 0])
    offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = []
    for index, layer in enumerate(layers.groups()):
        enclose_x, enclose_y = enclosures[2 * index:2 * index + 2]
        centre_x = origin[0] + offsets[2 * index]
        centre_y = origin[1] + offsets[2 * index + 1]
        rects.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                              centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
    return rects


# DEF orientations as maps of a pin shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def port_box(shape, x, y, orient):
    corners = [ORIENTATIONS[orient](*corner) for corner in ((shape[0], shape[1]), (shape[2], shape[3]))]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# ----------------------------------------------------------------------------
# Wires of one net
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wires(wiring, vias):
    """Yield (kind, layer, taper, start, end) in DEF units for each wire,
    patch and via. A patch gives the point it is anchored at, and a via the
    tuple of its metal layers as its layer."""
    for path in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", wiring):
        tokens = TOKEN.findall(path)
        if not tokens or tokens[0] == "+":
            continue
        layer = tokens[0]
        taper = False
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                break
            if token in ("TAPER",):
                taper = True
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                taper = taper or token == "TAPERRULE"
                index += 2
            elif token == "RECT":
                yield "patch", layer, taper, point, point
                index += 7
            elif token == "VIRTUAL":
                index += 5
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                if point is not None and (x, y) != point:
                    yield "wire", layer, taper, point, (x, y)
                point = (x, y)
                index = close + 1
            else:
                metals = vias.get(token)
                if metals is None:
                    fail(f"via {token} is defined neither in the LEF nor in the DEF")
                if point is None:
                    fail(f"via {token} has no position")
                yield "via", tuple(metals), taper, point, point
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                index += 1


# ----------------------------------------------------------------------------
# Metal4 and Metal5 shapes of one net
# ----------------------------------------------------------------------------

def segment_box(name, layer, width, start, start_ext, end, end_ext):
    (x1, y1), (x2, y2) = start, end
    if (x1, y1) > (x2, y2):
        (x1, y1, start_ext), (x2, y2, end_ext) = (x2, y2, end_ext), (x1, y1, start_ext)
    if x1 == x2 and y1 == y2:
        reach = max(width / 2, start_ext, end_ext)
        return (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
    if y1 == y2:
        return (x1 - start_ext, y1 - width / 2, x2 + end_ext, y1 + width / 2)
    if x1 == x2:
        return (x1 - width / 2, y1 - start_ext, x1 + width / 2, y2 + end_ext)
    fail(f"{name}: diagonal wire on {layer}")


def via_shapes(name, via, point, via_rects):
    if via not in via_rects:
        fail(f"{name}: via {via} has no shapes in the LEF or the DEF")
    for layer, box in via_rects[via]:
        if layer in CLOCK_LAYERS:
            yield layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])


def regular_shapes(name, wiring, widths, rule, via_rects):
    """Metal4 and Metal5 shapes of a net's regular wiring, widths and rule in
    DEF units"""
    for part in wiring_parts(name, wiring, widths, rule):
        if part[0] == "wire":
            _, layer, width, start, start_ext, end, end_ext = part
            if layer in CLOCK_LAYERS:
                yield layer, segment_box(name, layer, width, start, start_ext, end, end_ext)
        elif part[0] == "rect":
            if part[1] in CLOCK_LAYERS:
                yield part[1], part[2]
        else:
            yield from via_shapes(name, part[2], part[3], via_rects)


# Keywords of special wiring that take one value
SPECIAL_OPTIONS = ("SHAPE", "STYLE", "MASK")


def special_shapes(name, wiring, vias, via_rects):
    """Metal4 and Metal5 shapes of a net's special wiring, which has no end
    extension unless a point gives one"""
    tokens = TOKEN.findall(wiring)
    layer = width = point = extension = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            keyword = tokens[index + 1] if token == "+" else "NEW"
            index += 1 if token == "NEW" else 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if keyword == "SHIELD":
                    index += 1
                layer, width = tokens[index], int(tokens[index + 1])
                point = extension = None
                index += 2
            elif keyword in SPECIAL_OPTIONS:
                index += 1
            elif keyword == "RECT":
                rect_layer = tokens[index]
                values = [int(value) for value in tokens[index + 1:index + 9] if value not in ("(", ")")]
                if rect_layer in CLOCK_LAYERS:
                    yield rect_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))
                layer = None
                index += 9
            elif keyword in ("POLYGON", "VIA"):
                fail(f"{name}: special {keyword} statements are not read")
            else:
                layer = None
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        elif layer is None:
            fail(f"{name}: special wiring token {token} outside a path")
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            end_extension = int(values[2]) if len(values) > 2 else 0
            if point is not None and layer in CLOCK_LAYERS:
                yield layer, segment_box(name, layer, width, point, extension, (x, y), end_extension)
            point, extension = (x, y), end_extension
            index = close + 1
        else:
            if point is None:
                fail(f"{name}: special via {token} without a point")
            index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < len(tokens) and tokens[index] == "DO":
                columns, rows, step_x, step_y = (int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            for column in range(columns):
                for row in range(rows):
                    yield from via_shapes(name, token, (point[0] + column * step_x, point[1] + row * step_y),
                                          via_rects)
            metals = vias.get(token, [])
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]


# ----------------------------------------------------------------------------
# Clock nets above the leaf buffers
# ----------------------------------------------------------------------------

def clock_nets_above_leaves(masters, nets):
    by_connection = {}
    for name, net in nets.items():
        for connection in net["connections"]:
            by_connection[connection] = name

    queue = [by_connection[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in by_connection]
    if len(queue) != len(CLOCK_PORTS):
        fail(f"clock ports {', '.join(CLOCK_PORTS)} not all found on nets")

    above = []
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        leaf = False
        gate = False
        tree = False
        for instance, pin in nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                fail(f"net {name} connects to {instance}, which is not a component")
            buffer = BUFFER.match(master)
            if buffer:
                input_pin, output_pin = BUFFER_PINS[buffer.group(1)]
                tree = tree or pin == input_pin
            elif GATE.match(master):
                input_pin, output_pin = GATE_PINS
                gate = gate or pin != output_pin
            elif DIODE.match(master):
                continue
            else:
                leaf = True
                continue
            if pin == input_pin and (instance, output_pin) in by_connection:
                queue.append(by_connection[(instance, output_pin)])
        if not leaf and (tree or not gate):
            above.append(name)
    return above


# ----------------------------------------------------------------------------
# Cell outlines and drivers
# ----------------------------------------------------------------------------

ROTATED = ("E", "W", "FE", "FW")


def outlines(net, masters, places, sizes, dbu):
    """Outline of each cell on the net, by instance name"""
    found = {}
    for instance, _ in net["connections"]:
        if instance == "PIN":
            continue
        if instance not in places:
            fail(f"{instance} is not placed")
        if masters[instance] not in sizes:
            fail(f"the cell LEF has no size for {masters[instance]}")
        x, y, orient = places[instance]
        width, height = sizes[masters[instance]]
        if orient in ROTATED:
            width, height = height, width
        found[instance] = (x, y, x + round(width * dbu), y + round(height * dbu))
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cell_holding(start, end, boxes):
    return next((instance for instance, box in boxes.items() if inside(start, box) and inside(end, box)), None)


def driver(net, masters):
    for instance, pin in net["connections"]:
        if instance == "PIN":
            return f"port {pin}"
        master = masters[instance]
        buffer = BUFFER.match(master)
        if (buffer and pin == BUFFER_PINS[buffer.group(1)][1]) or (GATE.match(master) and pin == GATE_PINS[1]):
            return f"{instance}/{pin}"
    return "-"


# ----------------------------------------------------------------------------
# Spacing from other nets
# ----------------------------------------------------------------------------

def net_shapes(names, nets, specials, pins, widths, rules, vias, via_rects):
    """(net, layer, box) of every Metal4 and Metal5 shape of the named nets,
    widths and rules in DEF units"""
    for name in names:
        if name in nets:
            net = nets[name]
            rule = {}
            if net["rule"]:
                if net["rule"] not in rules:
                    fail(f"{name}: rule {net['rule']} is not defined")
                rule = rules[net["rule"]]
            for layer, box in regular_shapes(name, net["wiring"], widths, rule, via_rects):
                yield name, layer, box
        if name in specials:
            for layer, box in special_shapes(name, specials[name]["wiring"], vias, via_rects):
                yield name, layer, box
        for layer, box in pins.get(name, ()):
            yield name, layer, box


def neighbour_kind(name, nets, specials, above):
    use = nets[name]["use"] if name in nets else specials.get(name, {}).get("use")
    if use in ("POWER", "GROUND") or (use is None and name in specials):
        return "supply"
    if use == "CLOCK" or name in above:
        return "clock"
    return "signal"


def buckets(layer, box, size):
    for column in range(math.floor(box[0] / size), math.floor(box[2] / size) + 1):
        for row in range(math.floor(box[1] / size), math.floor(box[3] / size) + 1):
            yield layer, column, row


def gap(first, second):
    """Edge-to-edge distance, zero where the shapes touch or overlap"""
    across_x = max(first[0] - second[2], second[0] - first[2])
    across_y = max(first[1] - second[3], second[1] - first[3])
    if across_x <= 0 and across_y <= 0:
        return 0.0
    if across_x <= 0:
        return float(across_y)
    if across_y <= 0:
        return float(across_x)
    return math.hypot(across_x, across_y)


def between(first, second):
    """The box spanning the gap between two shapes, or their overlap"""
    xs = sorted((max(first[0], second[0]), min(first[2], second[2])))
    ys = sorted((max(first[1], second[1]), min(first[3], second[3])))
    return (xs[0], ys[0], xs[1], ys[1])


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def spacing_faults(clock_shapes, neighbours, above, bounds, size):
    """(clock net, other net, layer, box, least gap) for each group of
    touching gap boxes between two nets on one layer"""
    grid = defaultdict(list)
    for index, (_, layer, box) in enumerate(clock_shapes):
        bound = bounds[layer]
        grown = (box[0] - bound, box[1] - bound, box[2] + bound, box[3] + bound)
        for key in buckets(layer, grown, size):
            grid[key].append(index)

    found = defaultdict(list)
    for name, layer, box in neighbours:
        candidates = set()
        for key in buckets(layer, box, size):
            candidates.update(grid.get(key, ()))
        for index in candidates:
            clock_net, _, clock_box = clock_shapes[index]
            # Two upper clock nets meet from both sides, so one side is kept
            if name == clock_net or (name in above and name < clock_net):
                continue
            distance = gap(clock_box, box)
            if distance < bounds[layer] - 1e-6:
                found[clock_net, name, layer].append((between(clock_box, box), distance))

    faults = []
    for (clock_net, name, layer), pairs in sorted(found.items()):
        parent = list(range(len(pairs)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for index in range(len(pairs)):
            for other in range(index):
                if touching(pairs[index][0], pairs[other][0]):
                    parent[root(index)] = root(other)
        groups = defaultdict(list)
        for index, pair in enumerate(pairs):
            groups[root(index)].append(pair)
        for group in groups.values():
            boxes = [box for box, _ in group]
            box = (min(corner[0] for corner in boxes), min(corner[1] for corner in boxes),
                   max(corner[2] for corner in boxes), max(corner[3] for corner in boxes))
            faults.append((clock_net, name, layer, box, min(distance for _, distance in group)))
    return faults


def check_spacing(def_path, lef_path, dbu, above, nets, widths, rules, vias):
    """Spacing faults of the clock nets above the leaves, the bound and the
    minimum spacing of each layer in um, and the kind of each neighbour"""
    min_spacings, lef_rule_spacings, lef_via_rects = read_lef_spacing(lef_path)
    def_via_rects, def_rule_spacings, specials, pins = read_def_geometry(def_path)
    for layer in CLOCK_LAYERS:
        if layer not in min_spacings:
            fail(f"{lef_path} gives no spacing for {layer}")
    bounds = {layer: SPACING_FACTOR * min_spacings[layer] for layer in CLOCK_LAYERS}

    # The rule's spacing must agree with the bound
    rule_spacings = dict(lef_rule_spacings, **{name: {layer: value / dbu for layer, value in spacing.items()}
                                               for name, spacing in def_rule_spacings.items()})
    for rule in sorted({nets[name]["rule"] for name in above if nets[name]["rule"]}):
        for layer in CLOCK_LAYERS:
            spacing = rule_spacings.get(rule, {}).get(layer)
            if spacing is not None and abs(spacing - bounds[layer]) > 1e-6:
                fail(f"rule {rule} spaces {layer} at {spacing:.3f} um, not {SPACING_FACTOR} times "
                     f"its minimum spacing of {min_spacings[layer]:.3f} um")

    via_rects = {name: [(layer, tuple(round(value * dbu, 6) for value in box)) for layer, box in rects]
                 for name, rects in lef_via_rects.items()}
    via_rects.update(def_via_rects)
    widths_dbu = {layer: round(width * dbu) for layer, width in widths.items()}
    rules_dbu = {name: {layer: round(width * dbu) for layer, width in rule.items()} for name, rule in rules.items()}

    # An undefined rule is already a fault of its upper net, whose wires are
    # then taken at the default width
    for name in above:
        rules_dbu.setdefault(nets[name]["rule"], {})
    upper = set(above)
    clock_shapes = list(net_shapes(sorted(above), nets, specials, pins, widths_dbu, rules_dbu, vias, via_rects))
    everything = dict.fromkeys(list(nets) + list(specials) + list(pins))
    neighbours = net_shapes(everything, nets, specials, pins, widths_dbu, rules_dbu, vias, via_rects)
    faults = spacing_faults(clock_shapes, neighbours, upper, {layer: bound * dbu for layer, bound in bounds.items()},
                            BUCKET * dbu)
    kinds = {name: neighbour_kind(name, nets, specials, upper) for name in {fault[1] for fault in faults}}
    return faults, bounds, min_spacings, kinds


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def summarize(off_layer, stubs):
    columns = [title for title, _ in LENGTH_CLASSES] + ["all"]
    rows = sorted({layer for _, layer, _ in off_layer}) + ["all"]
    counts = defaultdict(int)
    totals = defaultdict(float)
    for length, layer, _ in off_layer:
        column = next(title for title, limit in LENGTH_CLASSES if length <= limit)
        for key in ((layer, column), (layer, "all"), ("all", column), ("all", "all")):
            counts[key] += 1
            totals[key] += length

    print("\nOff-layer wire faults by layer and length (count, total um)")
    print(f"{'Layer':8}" + "".join(f"{column:>20}" for column in columns))
    for row in rows:
        print(f"{row:8}" + "".join(f"{counts[row, column]:>8}{totals[row, column]:>12.1f}" for column in columns))

    print("\nLongest off-layer wire faults")
    for length, layer, name in sorted(off_layer, key=lambda fault: -fault[0])[:LONGEST]:
        print(f"{length:10.2f} um  {layer:8} {name}")

    over = sum(1 for length in stubs.values() if length > STUB_LIMIT + 1e-9)
    print(f"\n{over} of {len(stubs)} pin-access stubs are longer than {STUB_LIMIT:.2f} um")


KINDS = ("signal", "clock", "supply")


def summarize_spacing(spacing, kinds, above, dbu):
    columns = KINDS + ("short",)
    counts = defaultdict(int)
    worst = {}
    layers = defaultdict(set)
    for clock_net, name, layer, box, distance in spacing:
        column = "short" if distance == 0 else kinds[name]
        for net in [clock_net] + ([name] if name in above else []):
            counts[net, column] += 1
            worst[net] = min(worst.get(net, math.inf), distance)
            layers[net].add(layer)
        counts["total", column] += 1
        counts[layer, column] += 1
    worst["total"] = min(fault[4] for fault in spacing)

    print("\nSpacing faults by clock net and neighbour, a fault between two of these nets counted for both")
    print(f"{'Net':48}" + "".join(f"{column.capitalize():>8}" for column in columns) + f"{'Least um':>10}  Layers")
    for net in sorted(worst, key=lambda net: (net == "total", net)):
        print(f"{net:48}" + "".join(f"{counts[net, column]:>8}" for column in columns)
              + f"{worst[net] / dbu:>10.3f}  {' '.join(sorted(layers[net]))}")

    print("\nSpacing faults by layer and neighbour")
    print(f"{'Layer':8}" + "".join(f"{column.capitalize():>8}" for column in columns))
    for layer in CLOCK_LAYERS:
        print(f"{layer:8}" + "".join(f"{counts[layer, column]:>8}" for column in columns))

    print(f"\nClosest spacing faults, {min(CLOSEST, len(spacing))} of {len(spacing)}")
    closest = sorted(spacing, key=lambda fault: (fault[4], fault[2], fault[3]))[:CLOSEST]
    for clock_net, name, layer, box, distance in closest:
        gap_text = "short" if distance == 0 else f"{distance / dbu:.3f} um"
        print(f"{gap_text:>10}  {layer:7} {clock_net} to {name} ({kinds[name]}) at "
              f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f})")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: clock_route_check.py FINAL.def TECH.lef [CELL.lef]")
    def_path, lef_path = sys.argv[1:3]
    cell_lef = sys.argv[3] if len(sys.argv) == 4 else os.environ.get("KIT_CELL_LEF")
    if not cell_lef:
        fail("no cell LEF given and KIT_CELL_LEF is not set")
    widths, lef_vias, lef_rules = read_lef(lef_path)
    sizes = read_cell_sizes(cell_lef)
    dbu, masters, places, ports, vias, def_rules, nets = read_def(def_path, lef_vias, widths)
    rules = dict(lef_rules, **def_rules)

    above = clock_nets_above_leaves(masters, nets)
    if not above:
        fail("no clock net above the leaf buffers")

    spacing, bounds, min_spacings, kinds = check_spacing(def_path, lef_path, dbu, above, nets, widths, rules, vias)
    net_spacing = defaultdict(int)
    for clock_net, name, *_ in spacing:
        net_spacing[clock_net] += 1
        if name in above:
            net_spacing[name] += 1

    faults = []
    off_layer = []
    stubs = {}
    rows = []
    for name in sorted(above):
        net = nets[name]
        net_faults = []
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        if net["rule"] and not rule:
            net_faults.append(f"{name}: rule {net['rule']} is not defined")
        boxes = outlines(net, masters, places, sizes, dbu)
        stacks = dict(boxes, **{f"port {pin}": ports[pin] for instance, pin in net["connections"]
                                if instance == "PIN" and pin in ports})
        stub = defaultdict(float)
        lengths = defaultdict(float)
        patches = defaultdict(int)
        for kind, layer, taper, start, end in wires(net["wiring"], vias):
            where = f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f})"
            if kind == "via":
                if not set(layer) <= set(CLOCK_LAYERS) and cell_holding(start, end, stacks) is None:
                    net_faults.append(f"{name}: via {'-'.join(layer)} at {where} outside the net's cells and ports")
                continue
            if kind == "patch":
                patches[layer] += 1
                if layer not in CLOCK_LAYERS and cell_holding(start, end, stacks) is None:
                    net_faults.append(f"{name}: patch on {layer} at {where} outside the net's cells and ports")
                continue
            width = widths[layer] if taper or layer not in rule else rule[layer]
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
            lengths[(layer, width)] += length
            where += f" to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f})"
            if layer in CLOCK_LAYERS:
                if width < WIDTH_FACTOR * widths[layer] - 1e-9:
                    net_faults.append(f"{name}: {length:.2f} um of wire on {layer} only {width:.3f} um wide at {where}")
                continue
            cell = cell_holding(start, end, boxes) if layer in ACCESS_LAYERS else None
            if cell is None:
                net_faults.append(f"{name}: {length:.2f} um of wire on {layer} at {where}, "
                                  "not a pin-access stub inside one of the net's cells")
                off_layer.append((length, layer, name))
            else:
                stub[cell] += length
        for cell, length in sorted(stub.items()):
            stubs[(name, cell)] = length
            if length > STUB_LIMIT + 1e-9:
                net_faults.append(f"{name}: {length:.2f} um of Metal2 and Metal3 stub at {cell}, "
                                  f"over the {STUB_LIMIT:.2f} um limit")
        if not lengths:
            net_faults.append(f"{name}: no wires")
        layers = ", ".join(f"{layer} {width:.3f}: {length:.1f}" for (layer, width), length in sorted(lengths.items()))
        if patches:
            layers += "; patches " + ", ".join(f"{layer} {count}" for layer, count in sorted(patches.items()))
        count = len(net_faults) + net_spacing[name]
        result = f"FAIL {count}" if count else "pass"
        rows.append((name, driver(net, masters), net["rule"] or "-", result, layers))
        faults += net_faults

    print(f"# Generated by scripts/clock_route_check.py from {os.path.basename(def_path)}; do not edit")
    print(f"\nMetal2 and Metal3 only in pin-access stubs inside the net's cells, "
          f"at most {STUB_LIMIT:.2f} um of wire at each cell")
    bound_text = " and ".join(sorted({f"{bounds[layer]:.3f}" for layer in CLOCK_LAYERS}))
    minimum_text = " and ".join(sorted({f"{min_spacings[layer]:.3f}" for layer in CLOCK_LAYERS}))
    print(f"{' and '.join(CLOCK_LAYERS)} shapes at least {bound_text} um from every other net's wires, vias, "
          f"patches, special wires")
    print(f"and block pins, {SPACING_FACTOR} times the minimum spacing of {minimum_text} um in the technology LEF. "
          "A gap is measured")
    print("across where two shapes overlap in one axis and corner to corner otherwise. Touching shapes are shorts.")
    print("Cell pins, macro pins and macro obstructions are not read, so their spacing is not checked.")
    print("The Result column counts spacing faults with the others.\n")
    print(f"{'Net':48} {'Driver':44} {'Rule':12} {'Result':8} Layers (width um: length um)")
    for row in rows:
        print(f"{row[0]:48} {row[1]:44} {row[2]:12} {row[3]:8} {row[4]}")

    used = [length for length in stubs.values() if length > 0]
    print(f"\n{len(above)} clock nets above the leaf buffers, {len(used)} pin-access stubs, "
          f"{sum(used):.1f} um in all, longest {max(used, default=0):.2f} um")
    shorts = sum(1 for fault in spacing if fault[4] == 0)
    print(f"{len(spacing)} spacing faults on {' and '.join(CLOCK_LAYERS)}, {shorts} of them shorts")
    if faults or spacing:
        print(f"\n{len(faults)} layer, width and pin-access faults")
        if faults:
            print("\n".join(faults))
        summarize(off_layer, stubs)
        if spacing:
            summarize_spacing(spacing, kinds, set(above), dbu)
        failed = sum(1 for row in rows if row[3] != "pass")
        print(f"\nFAIL: {len(faults) + len(spacing)} faults on {failed} of {len(above)} clock nets above the leaf "
              f"buffers, {len(spacing)} of them spacing faults")
        sys.exit(1)
    print(f"\nPASS: every wire on {' or '.join(CLOCK_LAYERS)}, at least {WIDTH_FACTOR} times the minimum width, "
          f"or in a pin-access stub of at most {STUB_LIMIT:.2f} um, and at least {SPACING_FACTOR} times the "
          "minimum spacing from other nets")


if __name__ == "__main__":
    main()
