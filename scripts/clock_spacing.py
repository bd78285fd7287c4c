#!/usr/bin/env python3
# ============================================================================
# clock_spacing.py : router markers classified and judged by the kit
# ============================================================================
#
# clock_spacing.py WORK FINAL.gds OUT.rpt
#
# WORK holds two passes of scripts/clock_spacing.tcl: the router's report
# (PASS.rpt), the count of each rule's markers in the database
# (PASS.counts), the net of each pin that the report names (PASS.pins),
# the tiles (PASS.tiles), and the nets with their rules (nets.tsv). A marker found by both passes stands. One found by a single
# pass within EDGE_UM of that pass's tile edges is counted apart as a tile
# artefact, and any other is kept.
#
# Each standing marker on a metal layer is judged on the GDS against the
# width, space and notch rules of the kit's DRC deck for that layer, in a
# window around the marker. A marker where the deck finds an error is a
# real fault. A marker where it finds none is a false marker of the rule
# spacing: either the gap at the marker keeps the kit's space and not
# the net's rule spacing, or the marked shapes merge into one, which the
# router checks shape by shape. The exit status is 1 for a real
# fault or a same-net marker that cannot be judged, and 2 for a report
# that cannot be read.

import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

PASSES = ("pass0", "pass1")
EDGE_UM = 3.0
WINDOW_UM = 2.0
TOUCH_UM = 0.01

# GDS layers of the routing metals
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

DECK_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# Deck keys of each layer: width, space or notch, and the wide-line spaces
# as (space, width, parallel run)
DECK_KEYS = {
    "Metal1": ("M1_a", "M1_b", (("M1_e", "M1_e_w", "M1_e_cr"), ("M1_f", "M1_f_w", "M1_f_cr"))),
    "TopMetal1": ("TM1_a", "TM1_b", ()),
}
METALN_KEYS = ("Mn_a", "Mn_b", (("Mn_e", "Mn_e_w", "Mn_e_cr"), ("Mn_f", "Mn_f_w", "Mn_f_cr")))

HEAD = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^\tbbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - \((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer (\S+)$")


def fail(message, status=2):
    print(f"clock_spacing.py: {message}")
    sys.exit(status)


# ----------------------------------------------------------------------------
# Router report and database markers
# ----------------------------------------------------------------------------

def read_report(path):
    """(rule, layer, box in um, sources) of each marker of the router's text report"""
    if not path.is_file():
        fail(f"{path}: missing, the router check did not run")
    lines = path.read_text().splitlines()
    markers = []
    index = 0
    while index < len(lines):
        head = HEAD.match(lines[index])
        if not head:
            fail(f"{path}:{index + 1}: marker expected, found: {lines[index][:80]}")
        if index + 1 >= len(lines) or not lines[index + 1].startswith("\tsrcs:"):
            fail(f"{path}:{index + 2}: no srcs line")
        sources = lines[index + 1][len("\tsrcs:"):].split()
        index += 2
        if index < len(lines) and lines[index].startswith("\tcomment: "):
            index += 1
        box = BOX.match(lines[index]) if index < len(lines) else None
        if not box:
            fail(f"{path}:{index + 1}: no bbox line")
        markers.append((head[1], box[5], tuple(round(float(value), 4) for value in box.group(1, 2, 3, 4)),
                        tuple(sources)))
        index += 1
    return markers


def read_pins(path):
    if not path.is_file():
        fail(f"{path}: missing, the router check did not finish")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: cannot read: {line[:80]}")
        pins[fields[0]] = fields[1]
    return pins


def read_counts(path):
    if not path.is_file():
        fail(f"{path}: missing, the router check did not finish")
    counts = Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot read: {line[:80]}")
        counts[fields[1]] += int(fields[0])
    return counts


def classify_sources(sources, pins, where):
    """Nets and other objects of a marker's sources"""
    nets = []
    objects = []
    for source in sources:
        kind, _, name = source.partition(":")
        if kind == "net" and name:
            nets.append(name)
        elif kind in ("iterm", "bterm") and name:
            if source not in pins:
                fail(f"{where}: no net for {source}")
            objects.append(f"{'pin' if kind == 'iterm' else 'port'} {name}")
            if pins[source] != "-":
                nets.append(pins[source])
        elif kind == "inst" and name:
            objects.append(f"cell {name}")
        elif kind == "obstruction" and not name:
            objects.append("obstruction")
        else:
            fail(f"{where}: unknown source {source}")
    return sorted(set(nets)), objects


def read_tiles(path):
    facts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        facts[fields[0]] = [int(value) for value in fields[1:]]
    if any(key not in facts for key in ("dbu", "die", "x", "y")):
        fail(f"{path}: no dbu, die, x or y line")
    scale = facts["dbu"][0]
    die = facts["die"]
    edges = []
    for axis, (low, high) in (("x", (die[0], die[2])), ("y", (die[1], die[3]))):
        origin, count, step = facts[axis]
        # Tiles of seven cells; the first and last cells reach the die's edges
        lines = [origin + index * step for index in range(7, count, 7)]
        edges.append([value / scale for value in lines])
    return scale, edges


def edge_distance(box, edges):
    """Distance in um from a marker to the nearest tile edge of either axis"""
    distances = []
    for (low, high), lines in zip(((box[0], box[2]), (box[1], box[3])), edges):
        for line in lines:
            distances.append(0.0 if low <= line <= high else min(abs(low - line), abs(high - line)))
    return min(distances) if distances else float("inf")


# ----------------------------------------------------------------------------
# Kit rules at each marker
# ----------------------------------------------------------------------------

def deck_rules():
    try:
        values = json.loads(DECK_RULES.read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {DECK_RULES}: {error}")
    rules = {}
    for layer in METALS:
        width, space, wide = DECK_KEYS.get(layer, METALN_KEYS)
        try:
            rules[layer] = {"width": float(values[width]), "space": float(values[space]),
                            "wide": [(float(values[s]), float(values[w]), float(values[r])) for s, w, r in wide],
                            "keys": (width, space) + tuple(s for s, _, _ in wide)}
        except KeyError as error:
            fail(f"{DECK_RULES}: no rule {error}")
    return rules


def judge(markers, gds, rules, rule_spacing):
    """Kit errors and the least gap at each marker, on the GDS"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    for marker in markers:
        layer = marker["layer"]
        if layer not in METALS:
            marker["judged"] = False
            continue
        rule = rules[layer]
        x1, y1, x2, y2 = (um(value) for value in marker["box"])
        near = db.Box(x1, y1, x2, y2).enlarged(um(TOUCH_UM), um(TOUCH_UM))
        window = db.Box(x1, y1, x2, y2).enlarged(um(WINDOW_UM), um(WINDOW_UM))
        index = layout.find_layer(METALS[layer], 0)
        if index is None:
            fail(f"{gds}: no layer {METALS[layer]}/0 for {layer}")
        region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        region.merge()

        def touching(pairs):
            return [pair for pair in pairs.each() if pair.bbox().touches(near)]

        errors = []
        for name, pairs in (("width", region.width_check(um(rule["width"]))),
                            ("space", region.space_check(um(rule["space"])))):
            found = touching(pairs)
            if found:
                errors.append(f"{name} {min(pair.distance() for pair in found) * dbu:.3f} < {rule[name]:g}")
        for space, width, run in rule["wide"]:
            wide = region.sized(-um(width / 2)).sized(um(width / 2))
            found = touching(region.separation_check(wide, um(space), False, db.Region.Euclidian, None,
                                                     um(run) + 1, None))
            if found:
                errors.append(f"wide space {min(pair.distance() for pair in found) * dbu:.3f} < {space:g}")
        spacing = max([rule_spacing.get((net, layer), rule["space"]) for net in marker["nets"]] + [rule["space"]])
        gaps = [pair.distance() * dbu for pair in touching(region.space_check(um(spacing) + 1))]
        marker["judged"] = True
        marker["pieces"] = sum(1 for polygon in region.each() if polygon.touches(near))
        marker["errors"] = errors
        marker["gap"] = min(gaps) if gaps else None
        marker["rule_spacing"] = spacing


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        fail("usage: clock_spacing.py WORK FINAL.gds OUT.rpt")
    work, gds, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])

    passes = {}
    scale = None
    for name in PASSES:
        scale, edges = read_tiles(work / f"{name}.tiles")
        text = read_report(work / f"{name}.rpt")
        counts = read_counts(work / f"{name}.counts")
        if Counter(rule for rule, _, _, _ in text) != counts:
            fail(f"{name}: the router's report gives {len(text)} markers, the database {sum(counts.values())}")
        pins = read_pins(work / f"{name}.pins")
        markers = []
        for rule, layer, box, sources in text:
            nets, objects = classify_sources(sources, pins, f"{name}.rpt")
            markers.append({"rule": rule, "layer": layer, "box": box, "nets": nets, "objects": objects,
                            "edge": edge_distance(box, edges)})
        passes[name] = markers

    rules_of = {}
    spacing_of = {}
    nets_path = work / "nets.tsv"
    if not nets_path.is_file():
        fail(f"{nets_path}: missing")
    for number, line in enumerate(nets_path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            fail(f"{nets_path}:{number}: cannot read: {line[:80]}")
        rules_of[fields[0]] = fields[1]
        for item in fields[2:]:
            layer, _, value = item.partition("=")
            if not value.isdigit():
                fail(f"{nets_path}:{number}: cannot read {item}")
            spacing_of[fields[0], layer] = int(value) / scale

    def key(marker):
        return marker["rule"], marker["layer"], marker["box"], tuple(marker["nets"]), tuple(marker["objects"])

    second = Counter(key(marker) for marker in passes["pass1"])
    first = Counter(key(marker) for marker in passes["pass0"])
    standing, artefacts, single = [], [], []
    for marker in passes["pass0"]:
        if second[key(marker)] > 0:
            standing.append(marker)
        elif marker["edge"] <= EDGE_UM:
            artefacts.append(("pass0", marker))
        else:
            single.append(("pass0", marker))
    for marker in passes["pass1"]:
        if first[key(marker)] == 0:
            (artefacts if marker["edge"] <= EDGE_UM else single).append(("pass1", marker))
    judged = standing + [marker for _, marker in single]

    rules = deck_rules()
    judge(judged, gds, rules, spacing_of)

    for marker in judged:
        others = [item for item in marker["objects"] if not item.startswith(("pin ", "port "))]
        if len(marker["nets"]) == 1 and not others:
            marker["scope"] = "one net"
        elif len(marker["nets"]) >= 2:
            marker["scope"] = "two nets"
        else:
            marker["scope"] = "net and object"
        marker["rule_names"] = sorted({rules_of[net] for net in marker["nets"] if net in rules_of})
        if not marker["judged"]:
            marker["verdict"] = "not judged"
        elif marker["errors"]:
            marker["verdict"] = "real fault"
        elif marker["gap"] is not None and marker["gap"] < marker["rule_spacing"] - 1e-6:
            marker["verdict"] = "kit rules met, gap under the rule spacing"
        elif marker["pieces"] == 1:
            marker["verdict"] = "kit rules met, inside one merged shape"
        else:
            marker["verdict"] = "kit rules met, no gap under the rule spacing"

    lines = ["Router markers of the final layout", "==================================", ""]
    lines.append(f"Router check (drt::check_drc) in two passes, tiles moved by {os.environ.get('SPACING_SHIFT', '3')} "
                 f"routing cells in the second. Markers:")
    lines.append(f"  pass0 {len(passes['pass0'])}, pass1 {len(passes['pass1'])}, in both {len(standing)}, "
                 f"one pass at a tile edge {len(artefacts)}, one pass elsewhere {len(single)}")
    lines.append("")

    lines += ["Classes", "-------", ""]
    classes = Counter((marker["scope"], marker["rule"], marker["layer"],
                       ",".join(marker["rule_names"]) or "no rule", marker["verdict"]) for marker in judged)
    lines.append(f"{'Scope':13s} {'Rule':22s} {'Layer':8s} {'NDR':12s} {'Verdict':44s} {'Count':>5s}")
    for (scope, rule, layer, ndr, verdict), count in sorted(classes.items()):
        lines.append(f"{scope:13s} {rule:22s} {layer:8s} {ndr:12s} {verdict:44s} {count:5d}")
    lines.append("")
    scopes = Counter(marker["scope"] for marker in judged)
    lines.append("Totals: " + ", ".join(f"{scope} {count}" for scope, count in sorted(scopes.items())))
    same = [marker for marker in judged if marker["scope"] == "one net"]
    real_same = [marker for marker in same if marker["verdict"] == "real fault"]
    unjudged_same = [marker for marker in same if marker["verdict"] == "not judged"]
    false_same = [marker for marker in same if marker["verdict"].startswith("kit rules met")]
    real_all = [marker for marker in judged if marker["verdict"] == "real fault"]
    gaps = [marker["gap"] for marker in same if marker.get("gap") is not None]
    lines.append(f"Within one net: {len(same)} markers, {len(real_same)} real faults by the kit's rules, "
                 f"{len(false_same)} false markers of the rule spacing, {len(unjudged_same)} not judged")
    if gaps:
        lines.append(f"Within one net, gaps under the rule spacing: least {min(gaps):.3f} um, most {max(gaps):.3f} um")
    lines.append(f"Any scope: {len(real_all)} real faults by the kit's rules")
    lines.append("")

    lines += ["Kit rules applied", "-----------------", ""]
    for layer in sorted({marker["layer"] for marker in judged if marker["layer"] in rules}):
        rule = rules[layer]
        wide = "; ".join(f"{space:g} um beside lines over {width:g} um for runs over {run:g} um"
                         for space, width, run in rule["wide"])
        lines.append(f"{layer}: width {rule['width']:g} um, space or notch {rule['space']:g} um"
                     f"{'; ' + wide if wide else ''} ({', '.join(rule['keys'])})")
    lines.append("")

    lines += ["Markers", "-------", ""]
    lines.append(f"{'Scope':13s} {'Rule':22s} {'Layer':8s} {'Box (um)':44s} {'Gap':>7s}  Verdict; nets and objects")
    for marker in sorted(judged, key=lambda marker: (marker["scope"], marker["layer"], marker["box"])):
        box = "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*marker["box"])
        gap = f"{marker['gap']:.3f}" if marker.get("gap") is not None else "-"
        detail = "; ".join(marker.get("errors", []))
        lines.append(f"{marker['scope']:13s} {marker['rule']:22s} {marker['layer']:8s} {box:44s} {gap:>7s}  "
                     f"{marker['verdict']}{' (' + detail + ')' if detail else ''}; "
                     f"{' '.join(marker['nets'] + marker['objects'])}")
    lines.append("")
    if artefacts:
        lines += ["Tile artefacts", "--------------", ""]
        for name, marker in artefacts:
            box = "({:.3f}, {:.3f}) ({:.3f}, {:.3f})".format(*marker["box"])
            lines.append(f"{name} {marker['rule']:22s} {marker['layer']:8s} {box:44s} edge {marker['edge']:.3f} um; "
                         f"{' '.join(marker['nets'] + marker['objects'])}")
        lines.append("")

    failed = len(real_all) + len(unjudged_same)
    lines.append(f"{'FAIL' if failed else 'PASS'}: {len(judged)} markers, {len(same)} within one net, "
                 f"{len(real_all)} real faults, {len(unjudged_same)} same-net markers not judged")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("one net ", "two nets ", "net and object "))))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
