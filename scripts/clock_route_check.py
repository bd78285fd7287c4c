#!/usr/bin/env python3
# ============================================================================
# clock_route_check.py : layers and widths of the clock nets above the leaves
# ============================================================================
#
# clock_route_check.py FINAL.def TECH.lef
#
# A clock net is above the leaves when it feeds no register or SRAM and
# feeds at least one buffer or inverter, antenna diodes aside. A net that
# feeds only clock gates is a leaf net of the tree above them, which is not
# checked, and the trace goes on through each gate into the tree below it.
#
# Lists every clock net above the leaves with the layers and widths of its
# wires. Fails on a wire off Metal4 and Metal5, on one narrower than twice the
# layer's minimum width, and on a net without wires, then sums up the
# off-layer wires by layer and length.

import math
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk_chan", "clk_ctrl")
CLOCK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2

# Clock-tree cells: input pin, output pin
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
BUFFER_PINS = {"buf": ("A", "X"), "inv": ("A", "Y")}
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
GATE_PINS = ("CLK", "GCLK")
DIODE = re.compile(r"^sg13g2_antennanp$")

# Off-layer summary
LENGTH_CLASSES = (("up to 3 um", 3.0), ("3 to 10 um", 10.0), ("over 10 um", math.inf))
LONGEST = 5
STACK_RADIUS = 5.0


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

    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))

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
    return dbu, masters, vias, rules, nets


# ----------------------------------------------------------------------------
# Wires of one net
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wires(wiring, vias):
    """Yield (kind, layer, taper, start, end) in DEF units for each wire,
    patch and via. A via gives the tuple of its metal layers as its layer."""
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


def distance(point, other):
    return math.hypot(point[0] - other[0], point[1] - other[1])


def summarize(off_layer):
    columns = [title for title, _ in LENGTH_CLASSES] + ["all"]
    rows = sorted({layer for _, layer, _, _ in off_layer}) + ["all"]
    counts = defaultdict(int)
    totals = defaultdict(float)
    for length, layer, _, _ in off_layer:
        column = next(title for title, limit in LENGTH_CLASSES if length <= limit)
        for key in ((layer, column), (layer, "all"), ("all", column), ("all", "all")):
            counts[key] += 1
            totals[key] += length

    print("\nOff-layer wire faults by layer and length (count, total um)")
    print(f"{'Layer':8}" + "".join(f"{column:>20}" for column in columns))
    for row in rows:
        print(f"{row:8}" + "".join(f"{counts[row, column]:>8}{totals[row, column]:>12.1f}" for column in columns))

    print("\nLongest off-layer wires")
    for length, layer, name, _ in sorted(off_layer, key=lambda fault: -fault[0])[:LONGEST]:
        print(f"{length:10.2f} um  {layer:8} {name}")

    near = sum(1 for fault in off_layer if fault[3])
    print(f"\n{near} of {len(off_layer)} off-layer wire faults lie within {STACK_RADIUS:g} um "
          "of a via stack of their own net down to Metal1")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_route_check.py FINAL.def TECH.lef")
    def_path, lef_path = sys.argv[1:]
    widths, lef_vias, lef_rules = read_lef(lef_path)
    dbu, masters, vias, def_rules, nets = read_def(def_path, lef_vias, widths)
    rules = dict(lef_rules, **def_rules)

    above = clock_nets_above_leaves(masters, nets)
    if not above:
        fail("no clock net above the leaf buffers")

    faults = []
    off_layer = []
    print(f"{'Net':48} {'Rule':12} Layers (width um: length um)")
    for name in sorted(above):
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        if net["rule"] and not rule:
            faults.append(f"{name}: rule {net['rule']} is not defined")
        segments = list(wires(net["wiring"], vias))
        stacks = [start for kind, layer, _, start, _ in segments if kind == "via" and "Metal1" in layer]
        lengths = defaultdict(float)
        patches = defaultdict(int)
        for kind, layer, taper, start, end in segments:
            if kind == "via":
                continue
            if kind == "patch":
                patches[layer] += 1
                continue
            width = widths[layer] if taper or layer not in rule else rule[layer]
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
            lengths[(layer, width)] += length
            where = f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f}) to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f})"
            if layer not in CLOCK_LAYERS:
                faults.append(f"{name}: {length:.2f} um of wire on {layer} at {where}")

                # Pin-access jog: the whole wire lies near one Metal1 via of the net
                near = any(distance(start, stack) <= STACK_RADIUS * dbu and distance(end, stack) <= STACK_RADIUS * dbu
                           for stack in stacks)
                off_layer.append((length, layer, name, near))
            elif width < WIDTH_FACTOR * widths[layer] - 1e-9:
                faults.append(f"{name}: {length:.2f} um of wire on {layer} only {width:.3f} um wide at {where}")
        if not lengths:
            faults.append(f"{name}: no wires")
        layers = ", ".join(f"{layer} {width:.3f}: {length:.1f}" for (layer, width), length in sorted(lengths.items()))
        if patches:
            layers += "; patches " + ", ".join(f"{layer} {count}" for layer, count in sorted(patches.items()))
        print(f"{name:48} {net['rule'] or '-':12} {layers}")

    print(f"\n{len(above)} clock nets above the leaf buffers")
    if faults:
        print(f"FAIL: {len(faults)} faults")
        print("\n".join(faults))
        summarize(off_layer)
        sys.exit(1)
    print(f"PASS: every wire on {' or '.join(CLOCK_LAYERS)}, at least {WIDTH_FACTOR} times the minimum width")


if __name__ == "__main__":
    main()
