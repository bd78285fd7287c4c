#!/usr/bin/env python3
# ============================================================================
# def_special.py : routed nets to special nets and back
# ============================================================================
#
# def_special.py special IN.def NETS.txt TECH.lef OUT.def
#     moves each listed net from NETS to SPECIALNETS, its wiring drawn as
#     fixed special wires of explicit width, so that a router keeps it.
#     Where the net's rule asks for more than the layer's minimum spacing,
#     its wires and via pads there are grown by the difference.
# def_special.py splice ROUTED.def SOURCE.def NETS.txt OUT.def
#     puts each listed net back into NETS with its regular wiring and its
#     port pins from SOURCE.def, and adds the vias of SOURCE.def that
#     ROUTED.def lacks

import re
import sys

from clock_route_check import read_lef
from def_wiring import fail, wiring_parts


# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------

def section_span(lines, name):
    """Index of the section's head line and of its END line"""
    head = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if head is None:
        fail(f"no {name} section")
    end = next(index for index in range(head, len(lines)) if lines[index].startswith(f"END {name}"))
    return head, end


def statements(lines, head, end):
    """(name, text) of each statement of a section, in order"""
    found = []
    current = None
    for line in lines[head + 1:end]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                fail(f"statement expected, found: {line.strip()[:80]}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            found.append((current[0], current[1]))
            current = None
    if current is not None:
        fail(f"statement {current[0]} has no end")
    return found


def write_section(name, entries):
    return [f"{name} {len(entries)} ;\n"] + [text for _, text in entries] + [f"END {name}\n"]


def replace_sections(lines, sections):
    """The DEF's lines with each named section's statements replaced"""
    out = []
    start = 0
    for (head, end), name in sorted((section_span(lines, name), name) for name in sections):
        out += lines[start:head] + write_section(name, sections[name])
        start = end + 1
    return out + lines[start:]


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} lists no nets")
    return set(names)


# ----------------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------------

def special_paths(name, wiring, widths, rule, margins, pads):
    """Special paths of one net's regular wiring: a wire keeps its drawn
    extent, as special wires have no end extension. A wire or patch on a
    layer with a margin is grown by it on every side, and each pad of a via
    there is added as a grown patch."""
    paths = []
    rects = []

    def add_patch(layer, box):
        path_or_rect = patch(layer, box)
        (paths if path_or_rect.startswith(layer) else rects).append(path_or_rect)

    for part in wiring_parts(name, wiring, widths, rule):
        if part[0] == "wire":
            _, layer, width, start, start_extension, end, end_extension = part
            margin = margins.get(layer, 0)
            if start != end:
                paths.append(segment(name, layer, width + 2 * margin, start, start_extension + margin,
                                     end, end_extension + margin))
        elif part[0] == "rect":
            _, layer, box = part
            add_patch(layer, grown(box, margins.get(layer, 0)))
        else:
            _, layer, via, point = part
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
            for pad_layer, (x1, y1, x2, y2) in pads.get(via, []):
                if margins.get(pad_layer, 0) > 0:
                    box = (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                    add_patch(pad_layer, grown(box, margins[pad_layer]))
            if via not in pads and any(margins.values()):
                fail(f"{name}: via {via} not in the LEF, its pads cannot be grown")
    return paths, rects


def grown(box, margin):
    """A box grown on every side. A grown box with two odd sides is made
    1 unit wider, so that it can still be drawn as a wire."""
    if margin == 0:
        return box
    x1, y1, x2, y2 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        x2 += 1
    return x1, y1, x2, y2


def segment(name, layer, width, start, start_ext, end, end_ext):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        fail(f"{name}: diagonal wire on {layer}")
    if (x1, y1) > (x2, y2):
        (x1, y1, start_ext), (x2, y2, end_ext) = (x2, y2, end_ext), (x1, y1, start_ext)
    if y1 == y2:
        x1, x2 = x1 - start_ext, x2 + end_ext
    else:
        y1, y2 = y1 - start_ext, y2 + end_ext
    return f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )"


def patch(layer, box):
    """A patch as a wire along one side, with the other side, which must
    be even for the centre line to lie on the grid, as its width. A patch
    with two odd sides is a RECT, which a DEF read and written back by
    OpenROAD lost."""
    x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    if height % 2 == 0 and (width >= height or width % 2):
        return f"{layer} {height} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"
    if width % 2 == 0:
        return f"{layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"
    return f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"


def special_net(name, text, widths, rules, margins, pads):
    """One net's statement in SPECIALNETS, with widths, rules and margins in
    DEF units"""
    head, separator, wiring = text.partition("+ ROUTED")
    if not separator:
        fail(f"{name} has no routed wiring")
    wiring = wiring.rstrip().rstrip(";")
    connections = re.match(r"\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", head).group(1).split()
    rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = {}
    margin = {}
    if rule_name:
        if rule_name.group(1) not in rules:
            fail(f"{name}: rule {rule_name.group(1)} is not in the LEF")
        rule = rules[rule_name.group(1)]
        margin = margins.get(rule_name.group(1), {})
    use = re.search(r"\+ USE (\S+)", head)
    paths, rects = special_paths(name, wiring, widths, rule, margin, pads)
    if not paths:
        fail(f"{name}: no wiring read")
    lines = [f"    - {name} {' '.join(connections)}" + (f" + USE {use.group(1)}" if use else "") + "\n"]
    lines.append(f"      + FIXED {paths[0]}\n")
    lines += [f"      NEW {path}\n" for path in paths[1:]]
    lines += [f"      {rect}\n" for rect in rects]
    lines.append("      ;\n")
    return "".join(lines), len(paths), len(rects)


# ----------------------------------------------------------------------------
# Spacing margins and via pads from the LEF
# ----------------------------------------------------------------------------

def rule_margins(lef_path, dbu):
    """For each rule, the layers where its spacing exceeds the layer's
    minimum spacing, with the difference in DEF units"""
    text = open(lef_path).read()
    minimum = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH[\s0-9.]*WIDTH\s+[0-9.]+\s+([0-9.]+)", body, re.M)
        plain = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        if not (table or plain):
            fail(f"{lef_path}: no minimum spacing for {name}")
        minimum[name] = round(dbu * float((table or plain).group(1)))
    margins = {}
    for rule, body in re.findall(r"^NONDEFAULTRULE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        margins[rule] = {}
        for layer, spacing in re.findall(r"LAYER (\S+)\s+WIDTH\s+[0-9.]+\s*;\s*SPACING\s+([0-9.]+)\s*;", body):
            if layer not in minimum:
                fail(f"{lef_path}: rule {rule} names {layer}, which is not a routing layer")
            margin = round(dbu * float(spacing)) - minimum[layer]
            if margin > 0:
                margins[rule][layer] = margin
    return margins


def via_pads(lef_path, dbu):
    """Each LEF via's metal rectangles in DEF units, as (layer, box)"""
    text = open(lef_path).read()
    routing = set(re.findall(r"^LAYER (\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, re.M))
    pads = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        layer = None
        pads[name] = []
        for keyword, value in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", body, re.M):
            if keyword == "LAYER":
                layer = value.strip()
            elif layer in routing:
                pads[name].append((layer, tuple(round(dbu * float(number)) for number in value.split())))
    return pads


def make_special(def_path, names_path, lef_path, out_path):
    names = read_names(names_path)
    lines = open(def_path).readlines()
    units = next((re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line) for line in lines
                  if line.startswith("UNITS DISTANCE")), None)
    if not units:
        fail(f"{def_path} has no UNITS")
    dbu = int(units.group(1))
    lef_widths, _, lef_rules = read_lef(lef_path)
    widths = {layer: round(dbu * width) for layer, width in lef_widths.items()}
    rules = {rule: {layer: round(dbu * width) for layer, width in layers.items()}
             for rule, layers in lef_rules.items()}
    margins = rule_margins(lef_path, dbu)
    pads = via_pads(lef_path, dbu)

    nets = statements(lines, *section_span(lines, "NETS"))
    specials = statements(lines, *section_span(lines, "SPECIALNETS"))

    kept = []
    moved = []
    paths = rects = 0
    for name, text in nets:
        if name in names:
            special, path_count, rect_count = special_net(name, text, widths, rules, margins, pads)
            moved.append((name, special))
            paths += path_count
            rects += rect_count
        else:
            kept.append((name, text))
    missing = names - {name for name, _ in moved}
    if missing:
        fail(f"{len(missing)} listed nets not in NETS: {sorted(missing)[:5]}")

    out = replace_sections(lines, {"SPECIALNETS": specials + moved, "NETS": kept})
    open(out_path, "w").writelines(out)
    grown_layers = sorted({f"{layer} {margin}" for layers in margins.values() for layer, margin in layers.items()})
    print(f"def_special.py: {len(moved)} nets made special, {paths} wires, vias and pads, {rects} rectangles, "
          f"grown by rule margins: {', '.join(grown_layers) or 'none'}")


# ----------------------------------------------------------------------------
# Special nets back to regular wiring
# ----------------------------------------------------------------------------

def splice(routed_path, source_path, names_path, out_path):
    names = read_names(names_path)
    routed = open(routed_path).readlines()
    source = open(source_path).readlines()

    source_nets = dict(statements(source, *section_span(source, "NETS")))
    missing = names - source_nets.keys()
    if missing:
        fail(f"{len(missing)} listed nets not in {source_path}: {sorted(missing)[:5]}")

    vias = statements(routed, *section_span(routed, "VIAS"))
    known = dict(vias)
    added = []
    for name, text in statements(source, *section_span(source, "VIAS")):
        if name not in known:
            added.append((name, text))
        elif known[name].split() != text.split():
            fail(f"via {name} differs between {routed_path} and {source_path}")

    specials = statements(routed, *section_span(routed, "SPECIALNETS"))
    nets = statements(routed, *section_span(routed, "NETS"))
    kept = [(name, text) for name, text in specials if name not in names]
    if len(specials) - len(kept) != len(names):
        fail(f"{len(specials) - len(kept)} of {len(names)} listed nets found in SPECIALNETS")
    clash = names & {name for name, _ in nets}
    if clash:
        fail(f"{len(clash)} listed nets are also regular nets in {routed_path}: {sorted(clash)[:5]}")
    nets += [(name, source_nets[name]) for name in sorted(names)]

    # The route session writes the ports of held nets as special pins, so
    # each such pin statement is taken from SOURCE.def again
    source_pins = dict(statements(source, *section_span(source, "PINS")))
    pins = []
    restored = 0
    for name, text in statements(routed, *section_span(routed, "PINS")):
        net = re.search(r"\+ NET (\S+)", text)
        if net and net.group(1) in names:
            if name not in source_pins:
                fail(f"pin {name} of {net.group(1)} not in {source_path}")
            text = source_pins[name]
            restored += 1
        pins.append((name, text))

    out = replace_sections(routed, {"VIAS": vias + added, "PINS": pins, "SPECIALNETS": kept, "NETS": nets})
    open(out_path, "w").writelines(out)
    print(f"def_special.py: {len(names)} nets spliced back, {len(added)} vias added, {restored} port pins restored")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "special":
        make_special(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: def_special.py special IN.def NETS.txt TECH.lef OUT.def | "
             "splice ROUTED.def SOURCE.def NETS.txt OUT.def")


if __name__ == "__main__":
    main()
