#!/usr/bin/env python3
# ============================================================================
# def_special.py : routed nets to special nets and back
# ============================================================================
#
# def_special.py special IN.def NETS.txt TECH.lef OUT.def
#     moves each listed net from NETS to SPECIALNETS, its wiring drawn as
#     fixed special wires of explicit width, so that a router keeps it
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

def special_paths(name, wiring, widths, rule):
    """Special paths of one net's regular wiring: a wire keeps its drawn
    extent, as special wires have no end extension"""
    paths = []
    rects = []
    for part in wiring_parts(name, wiring, widths, rule):
        if part[0] == "wire":
            _, layer, width, start, start_extension, end, end_extension = part
            if start != end:
                paths.append(segment(name, layer, width, start, start_extension, end, end_extension))
        elif part[0] == "rect":
            _, layer, box = part
            path_or_rect = patch(layer, box)
            (paths if path_or_rect.startswith(layer) else rects).append(path_or_rect)
        else:
            _, layer, via, point = part
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
    return paths, rects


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


def special_net(name, text, widths, rules):
    """One net's statement in SPECIALNETS, with widths and rules in DEF units"""
    head, separator, wiring = text.partition("+ ROUTED")
    if not separator:
        fail(f"{name} has no routed wiring")
    wiring = wiring.rstrip().rstrip(";")
    connections = re.match(r"\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", head).group(1).split()
    rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = {}
    if rule_name:
        if rule_name.group(1) not in rules:
            fail(f"{name}: rule {rule_name.group(1)} is not in the LEF")
        rule = rules[rule_name.group(1)]
    use = re.search(r"\+ USE (\S+)", head)
    paths, rects = special_paths(name, wiring, widths, rule)
    if not paths:
        fail(f"{name}: no wiring read")
    lines = [f"    - {name} {' '.join(connections)}" + (f" + USE {use.group(1)}" if use else "") + "\n"]
    lines.append(f"      + FIXED {paths[0]}\n")
    lines += [f"      NEW {path}\n" for path in paths[1:]]
    lines += [f"      {rect}\n" for rect in rects]
    lines.append("      ;\n")
    return "".join(lines), len(paths), len(rects)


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

    nets = statements(lines, *section_span(lines, "NETS"))
    specials = statements(lines, *section_span(lines, "SPECIALNETS"))

    kept = []
    moved = []
    paths = rects = 0
    for name, text in nets:
        if name in names:
            special, path_count, rect_count = special_net(name, text, widths, rules)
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
    print(f"def_special.py: {len(moved)} nets made special, {paths} wires and vias, {rects} rectangles")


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
