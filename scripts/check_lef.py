#!/usr/bin/env python3
# ============================================================================
# check_lef.py : abstract LEF against the specification's pin plan
# ============================================================================

import re
import sys
from pathlib import Path

# Signal routing layers of the block. TopMetal1 carries only the supply
# straps, which are pins, and TopMetal2 is the chip's.
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def table_rows(text):
    for line in text.splitlines():
        if line.startswith("|") and not line.startswith("|="):
            yield [cell.strip() for cell in line.strip("|").split("|")]


def port_matches(port, name):
    """A port against a name of the pin table: exact, a bus range or a * pattern"""
    if "*" in name:
        return re.fullmatch(re.escape(name).replace(r"\*", ".*"), port) is not None
    return port in expand(name)


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Specification and integration notes
# ----------------------------------------------------------------------------

def read_plan(specification, integration):
    spec_text = Path(specification).read_text()
    edges = {}
    die = None
    for row in table_rows(spec_text):
        if len(row) >= 4 and row[0].startswith("``") and row[3] in ("north", "south", "east", "west"):
            for port in expand(row[0].strip("`")):
                edges[port] = row[3]
        if len(row) >= 2 and row[0] == "Die":
            size = re.fullmatch(r"([\d,.]+) x ([\d,.]+)", row[1])
            if size:
                die = tuple(float(value.replace(",", "")) for value in size.groups())
    if not edges or die is None:
        sys.exit(f"FAIL: no port table or die size found in {specification}")

    notes_text = Path(integration).read_text()
    # Pin table: one row an edge and layer, whose ports cell may run on over
    # continuation lines (first cell empty) up to the row's separator
    pin_rows = []
    current = None
    supplies = {}
    for line in notes_text.splitlines():
        if not line.startswith("|") or line.startswith("|="):
            current = None
            continue
        row = [cell.strip() for cell in line.strip("|").split("|")]
        if len(row) >= 5 and row[0].lower() in ("north", "south", "east", "west"):
            current = [row[0].lower(), row[1], row[4]]
            pin_rows.append(current)
        elif current is not None and row[0] == "" and len(row) >= 5:
            current[2] += " " + row[4]
        else:
            current = None
        if len(row) >= 6 and row[0] in ("VDD", "VSS") and row[5].isdigit():
            supplies[row[0]] = (row[1], int(row[5]))
    if {edge for edge, _, _ in pin_rows} != {"north", "south", "east", "west"} or set(supplies) != {"VDD", "VSS"}:
        sys.exit(f"FAIL: no pin layer or supply strap table found in {integration}")
    layers = {}
    for port, edge in edges.items():
        named = {layer for row_edge, layer, ports in pin_rows
                 if row_edge == edge and any(port_matches(port, name) for name in re.findall(r"``([^`]+)``", ports))}
        layers[port] = named.pop() if len(named) == 1 else None
    return edges, die, layers, supplies


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL: no SIZE in {path}")
    pins = {}
    antennas = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
        statements = []
        for kind, value, layer in re.findall(r"^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;",
                                            body, re.M):
            try:
                statements.append((kind.lower(), float(value), layer or None))
            except ValueError:
                statements.append((kind.lower(), None, layer or None))
        antennas[match.group(1)] = statements
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
                obstructions.setdefault(layer, [])
            elif line.startswith("RECT"):
                obstructions[layer].append(tuple(float(value) for value in line.split()[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, antennas


def edge_of(rect, die):
    left, bottom, right, top = rect
    width, height = die
    touched = [name for name, hit in (("west", left == 0), ("south", bottom == 0),
                                      ("east", abs(right - width) < 1e-3),
                                      ("north", abs(top - height) < 1e-3)) if hit]
    return touched[0] if len(touched) == 1 else None


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 0 and
            min(first[3], second[3]) - max(first[1], second[1]) > 0)


# ----------------------------------------------------------------------------
# DEF: TopMetal1 outside the supply nets
# ----------------------------------------------------------------------------

def signal_layers(path):
    layers = set()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    if not in_nets:
        sys.exit(f"FAIL: no NETS section in {path}")
    return layers


# ----------------------------------------------------------------------------
# Antenna areas: the cell LEF's figures summed over the port nets of the DEF
# ----------------------------------------------------------------------------

# An area is stated where its sum is not zero, to 0.00001 um2, and must match
# the recomputed sum to this tolerance
ANTENNA_TOLERANCE = 1e-4
ANTENNA_ZERO = 5e-6


def cell_antennas(paths):
    """{master: {pin: [gate, diff]}} from cell LEF text. A pin that states an
    area on several layers counts its largest; gate areas of a model other
    than OXIDE1 (none in the kit) are left out."""
    cells = {}
    for path in paths:
        macro = pin = None
        model = "OXIDE1"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1].replace("\\", "")
                model = "OXIDE1"
                cells[macro][pin] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1].replace("\\", "") == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
            elif pin is not None and words[0] == "ANTENNAMODEL":
                model = words[1]
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                if index == 0 and model != "OXIDE1":
                    continue
                cells[macro][pin][index] = max(cells[macro][pin][index], float(words[1]))
    return cells


def port_connections(path):
    """{port: [(instance, pin)]} and {instance: master} from a DEF's
    COMPONENTS, NETS and SPECIALNETS: a net's connections are the groups
    ( instance pin ) ahead of its first + or ;, ( PIN port ) its ports"""
    masters = {}
    nets = {}
    section = None
    net, connections, group, collecting = None, [], None, False

    # A net may be listed in both NETS and SPECIALNETS, so its connections
    # are a set
    def finish():
        nets.setdefault(net, set()).update(tuple(connection[:2]) for connection in connections
                                           if len(connection) >= 2 and connection[0] != "*")

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if collecting:
                    finish()
                section, collecting = None, False
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    masters[words[1]] = words[2]
                continue
            if words[0] == "-":
                if collecting:
                    finish()
                net, connections, group, collecting = words[1], [], None, True
                words = words[2:]
            elif not collecting:
                continue
            for word in words:
                if group is not None:
                    if word == ")":
                        connections.append(group)
                        group = None
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word in ("+", ";"):
                    finish()
                    collecting = False
                    break
    ports = {}
    for members in nets.values():
        cells = sorted(member for member in members if member[0] != "PIN")
        for kind, name in members:
            if kind == "PIN":
                ports.setdefault(name.replace("\\", ""), []).extend(cells)
    if not masters or not ports:
        sys.exit(f"FAIL: no COMPONENTS or no port nets in {path}")
    return ports, masters


def check_antennas(layout, cell_lefs, pins, antennas):
    """Errors of the abstract's antenna statements against the DEF and the
    cell LEF, and the number of pins with a gate and a diffusion area"""
    errors = []
    cells = cell_antennas(cell_lefs)
    ports, masters = port_connections(layout)
    counted = {"gate": 0, "diff": 0}
    for name, (use, shapes) in sorted(pins.items()):
        statements = antennas.get(name, [])
        if use != "SIGNAL":
            if statements:
                errors.append(f"{name}: antenna areas on a supply pin")
            continue
        if name not in ports:
            errors.append(f"{name}: no port net in {Path(layout).name}, so no antenna areas to hold it to")
            continue
        expected = {"gate": 0.0, "diff": 0.0}
        for instance, pin in ports[name]:
            master = masters.get(instance)
            if master is None:
                errors.append(f"{name}: {instance} on its net is no component of {Path(layout).name}")
            elif master not in cells:
                errors.append(f"{name}: no LEF macro {master} ({instance}) in {' '.join(cell_lefs)}")
            elif pin.replace("\\", "") not in cells[master]:
                errors.append(f"{name}: {master} has no pin {pin} in its LEF")
            else:
                gate, diff = cells[master][pin.replace("\\", "")]
                expected["gate"] += gate
                expected["diff"] += diff
        layers = sorted({layer for layer, _ in shapes})
        for kind in ("gate", "diff"):
            keyword = f"ANTENNA{kind.upper()}AREA"
            stated = [(value, layer) for statement_kind, value, layer in statements if statement_kind == kind]
            if expected[kind] <= ANTENNA_ZERO:
                if stated:
                    errors.append(f"{name}: {keyword} {stated[0][0]}, but no {kind} area on its net")
                continue
            counted[kind] += 1
            for layer in layers:
                on_layer = [value for value, stated_layer in stated if stated_layer == layer]
                if not on_layer:
                    errors.append(f"{name}: no {keyword} on {layer}, {expected[kind]:.5f} um2 on its net")
                elif len(on_layer) > 1:
                    errors.append(f"{name}: {len(on_layer)} {keyword} statements on {layer}")
                elif on_layer[0] is None or abs(on_layer[0] - expected[kind]) > ANTENNA_TOLERANCE:
                    errors.append(f"{name}: {keyword} {on_layer[0]} on {layer}, {expected[kind]:.5f} um2 on its net")
            for value, layer in stated:
                if layer not in layers:
                    errors.append(f"{name}: {keyword} {value} on {layer or 'no layer'}, off the pin's layers")
    return errors, counted


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    cell_lefs = []
    while "--cell-lef" in arguments:
        at = arguments.index("--cell-lef")
        if at + 1 >= len(arguments):
            sys.exit("usage: check_lef.py LEF SPECIFICATION INTEGRATION [ROUTED_DEF] [--cell-lef LEF]...")
        cell_lefs.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) not in (3, 4):
        sys.exit("usage: check_lef.py LEF SPECIFICATION INTEGRATION [ROUTED_DEF] [--cell-lef LEF]...")
    lef, specification, integration = arguments[:3]
    layout = arguments[3] if len(arguments) == 4 else None
    if layout and not cell_lefs:
        sys.exit("FAIL: the antenna areas need the cell LEF (--cell-lef) beside the routed DEF")
    edges, die, layers, supplies = read_plan(specification, integration)
    size, pins, obstructions, antennas = read_lef(lef)
    errors = []

    if abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        errors.append(f"die {size[0]} x {size[1]} um, specified {die[0]} x {die[1]} um")

    signals = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    for port in sorted(set(edges) - set(signals)):
        errors.append(f"{port}: no pin")
    for port in sorted(set(signals) - set(edges)):
        errors.append(f"{port}: pin not in the specification")
    for port in sorted(set(edges) & set(signals)):
        edge = edges[port]
        for layer, rect in signals[port] or [(None, None)]:
            if layers[port] is None:
                errors.append(f"{port}: not named by exactly one row of the pin table of the integration notes")
            elif rect is None or layer != layers[port] or edge_of(rect, size) != edge:
                errors.append(f"{port}: {layer} {rect}, specified {layers[port]} on the {edge} edge")

    for net, (layer, straps) in supplies.items():
        if net not in pins or pins[net][0] != ("POWER" if net == "VDD" else "GROUND"):
            errors.append(f"{net}: no supply pin")
            continue
        shapes = pins[net][1]
        wrong = [shape for shape in shapes if shape[0] != layer]
        full = {rect for shape_layer, rect in shapes if rect[1] == 0 and abs(rect[3] - size[1]) < 1e-3}
        if wrong:
            errors.append(f"{net}: {len(wrong)} shapes off {layer}, first {wrong[0]}")
        if len(full) != straps:
            errors.append(f"{net}: {len(full)} full-height straps on {layer}, specified {straps}")

    if sorted(obstructions) != OBSTRUCTED:
        errors.append(f"obstructions on {' '.join(sorted(obstructions)) or 'no layer'}, expected {' '.join(OBSTRUCTED)}")
    outline = size[0] * size[1]
    for layer, rects in sorted(obstructions.items()):
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        if covered < 0.999 * outline:
            errors.append(f"{layer}: obstructions cover {100 * covered / outline:.2f}% of the outline")
        for name, shapes in signals.items():
            for shape_layer, rect in shapes:
                if shape_layer == layer and any(overlap(rect, obstruction) for obstruction in rects):
                    errors.append(f"{name}: pin under an obstruction on {layer}")

    # Early views from placement have no signal wires yet
    antenna = "antenna areas not checked"
    if layout:
        stray = signal_layers(layout) & {SUPPLY_LAYER, "TopMetal2"}
        if stray:
            errors.append(f"signal wires on {' '.join(sorted(stray))} in {layout}, which the abstract leaves open")
        antenna_errors, counted = check_antennas(layout, cell_lefs, pins, antennas)
        errors += antenna_errors
        antenna = f"gate area at {counted['gate']} and diffusion area at {counted['diff']} pins"
    else:
        print(f"  signal wires on {SUPPLY_LAYER} and antenna areas not checked: no routed DEF")

    for error in errors:
        print(f"  {error}")
    print(f"{'FAIL' if errors else 'PASS'} {Path(lef).name}: {len(signals)} signal pins, "
          f"supply {' '.join(sorted(supplies))}, obstructions {' '.join(sorted(obstructions))}, "
          f"die {size[0]} x {size[1]} um, {antenna}, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
