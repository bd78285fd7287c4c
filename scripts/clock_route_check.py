#!/usr/bin/env python3
# ============================================================================
# clock_route_check.py : layers and widths of the clock nets above the leaves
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

import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk_chan", "clk_ctrl")
CLOCK_LAYERS = ("Metal4", "Metal5")
ACCESS_LAYERS = ("Metal2", "Metal3")
WIDTH_FACTOR = 2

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
        wiring = body[len(head[0]):] if len(head) > 1 else ""
        nets[name] = {
            "connections": connections,
            "rule": rule.group(1) if rule else None,
            "wiring": wiring,
        }
    return dbu, masters, places, ports, vias, rules, nets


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
        result = f"FAIL {len(net_faults)}" if net_faults else "pass"
        rows.append((name, driver(net, masters), net["rule"] or "-", result, layers))
        faults += net_faults

    print(f"# Generated by scripts/clock_route_check.py from {os.path.basename(def_path)}; do not edit")
    print(f"\nMetal2 and Metal3 only in pin-access stubs inside the net's cells, "
          f"at most {STUB_LIMIT:.2f} um of wire at each cell\n")
    print(f"{'Net':48} {'Driver':44} {'Rule':12} {'Result':8} Layers (width um: length um)")
    for row in rows:
        print(f"{row[0]:48} {row[1]:44} {row[2]:12} {row[3]:8} {row[4]}")

    used = [length for length in stubs.values() if length > 0]
    print(f"\n{len(above)} clock nets above the leaf buffers, {len(used)} pin-access stubs, "
          f"{sum(used):.1f} um in all, longest {max(used, default=0):.2f} um")
    if faults:
        print(f"\n{len(faults)} faults")
        print("\n".join(faults))
        summarize(off_layer, stubs)
        failed = sum(1 for row in rows if row[3] != "pass")
        print(f"\nFAIL: {len(faults)} faults on {failed} of {len(above)} clock nets above the leaf buffers")
        sys.exit(1)
    print(f"\nPASS: every wire on {' or '.join(CLOCK_LAYERS)}, at least {WIDTH_FACTOR} times the minimum width, "
          f"or in a pin-access stub of at most {STUB_LIMIT:.2f} um")


if __name__ == "__main__":
    main()
