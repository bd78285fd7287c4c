#!/usr/bin/env python3
# ============================================================================
# fill_timing.py : fill rules, metal density and the fill report
# ============================================================================
#
# fill_timing.py rules FILL.toml OUT.json LAYER...
# fill_timing.py density BARE.gds FILLS.txt RULES.json FILLED.gds DENSITY.json
# fill_timing.py spef BARE.spef OTHER.spef OUT.json
# fill_timing.py report WORK SIGNOFF_PREFIX OUT.rpt
# fill_timing.py grounded SIGNOFF_FOLDER LEAST_NS
# fill_timing.py deck REPORT.json

import json
import os
import re
import sys
import tomllib
from pathlib import Path

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
LAYOUTS = ("bare", "filled", "grounded")
DRAWN_DATATYPE = 0
FILL_DATATYPE = 22

# Density rules of the kit's DRC deck: global least and most, and the
# least and most of any window
DECK_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
GLOBAL_KEYS = {"Metal1": ("M1_j", "M1_k"), "TopMetal1": ("TM1_c", "TM1_d")}
WINDOW_KEYS = ("MFil_h", "MFil_k", "MFil_h_w")
WINDOW_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# Sign-off checks and figures quoted with and without fill
CHECKS = ("slack", "electrical")
FIGURES = ("setup_slack_ns", "hold_slack_ns")
SLACK = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns")
WORST = re.compile(r"; worst \S+ (-?\d+(?:\.\d+)?(?:e-?\d+)?) ")
SPEF_NAME = "parasitics/slow_1p08V_125C.spef"
SETUP_CORNER = "timing/func/slow_1p08V_125C/sta.tsv"

METHOD = """\
1. density_fill -rules fill_rules.json on a copy of 6_final.odb, the rules file written as density_fill's
   JSON, each layer's sizes tried largest first. The fill is written as fill shapes of the database
   (layout folder filled/), and the same shapes are added to the GDS on the fill datatype.
2. The same shapes as wires of one special net FILL_GROUNDED of type GROUND, the fill shapes removed
   (layout folder grounded/, the filled GDS).
3. signoff run --only slack,electrical on bare/ (the unfilled database), filled/ and grounded/, each with
   its own --out ({prefix}-LAYOUT). Sign-off extracts each database afresh.
4. The total capacitance of each net in sign-off's own {spef} of filled/ and grounded/ is compared with
   that of bare/.

Sign-off's extractor reads the wires of nets, the supply nets' among them, as neighbours. Grounded fill
is the upper bound of the fill's effect: floating fill couples a wire to its neighbours through the
fill's own capacitance in series, which is smaller. The grounded layout's slacks therefore bound the
timing loss from fill, and the filled layout's slacks show what sign-off itself reports for it.\
"""


def fail(message):
    sys.exit(f"fill_timing.py: {message}")


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Fill rules for the block's layers
# ----------------------------------------------------------------------------

def rules(source, out, layers):
    try:
        content = tomllib.loads(Path(source).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {source}: {error}")
    found = content.get("layers", {})
    missing = [layer for layer in layers if layer not in found]
    if missing:
        fail(f"{source} has no rules for {' '.join(missing)}")
    extra = sorted(set(found) - set(layers))
    if extra:
        fail(f"{source} fills {' '.join(extra)}, which the block leaves to the chip")
    converted = {}
    for layer in layers:
        entry = found[layer]
        keys = ("layer", "sizes", "space_to_fill", "space_to_metal")
        if any(key not in entry for key in keys) or set(entry) - set(keys):
            fail(f"{source}: {layer} needs exactly {', '.join(keys)}")
        sizes = [float(size) for size in entry["sizes"]]
        if not sizes or sizes != sorted(sizes, reverse=True):
            fail(f"{source}: {layer} sizes must be given largest first")
        converted[layer] = {
            "layer": int(entry["layer"]), "datatype": DRAWN_DATATYPE, "name": layer, "space_to_outline": 0,
            "non-opc": {"datatype": FILL_DATATYPE, "width": sizes, "height": sizes,
                        "space_to_fill": float(entry["space_to_fill"]),
                        "space_to_non_fill": float(entry["space_to_metal"])},
        }
    outline = content.get("outline", {})
    if set(outline) != {"layer", "datatype"}:
        fail(f"{source}: outline needs layer and datatype")
    Path(out).write_text(json.dumps({"layers": converted, "outline": outline}, indent=2) + "\n")
    print(f"rules: {' '.join(layers)} from {source}")


# ----------------------------------------------------------------------------
# Filled GDS and density per layer
# ----------------------------------------------------------------------------

def deck_limits():
    values = read_json(DECK_RULES).get("drc_rules", {})
    limits = {}
    for layer in LAYERS:
        low, high = GLOBAL_KEYS.get(layer, ("Mn_j", "Mn_k"))
        if low not in values or high not in values:
            fail(f"{DECK_RULES}: no {low} or {high}")
        limits[layer] = {"global": [float(values[low]), float(values[high])]}
        if layer in WINDOW_LAYERS:
            if any(key not in values for key in WINDOW_KEYS):
                fail(f"{DECK_RULES}: no {' or '.join(WINDOW_KEYS)}")
            limits[layer]["window"] = [float(values["MFil_h"]), float(values["MFil_k"])]
            limits[layer]["window_um"] = float(values["MFil_h_w"])
    return limits


def windows(die, size, step):
    """Windows of size stepped from the die's lower-left corner, with a last
    row and column flush with the top and right edges"""
    def starts(low, high):
        if high - low <= size:
            return [low]
        found = list(range(low, high - size + 1, step))
        if found[-1] + size < high:
            found.append(high - size)
        return found
    return [(x, y, min(x + size, die[2]), min(y + size, die[3]))
            for x in starts(die[0], die[2]) for y in starts(die[1], die[3])]


def density(bare_gds, fills_path, rules_path, filled_gds, out):
    import klayout.db as db

    fill_rules = read_json(rules_path)["layers"]
    layout = db.Layout()
    layout.read(bare_gds)
    top = layout.top_cell()
    scale = None
    die = None
    fills = {layer: [] for layer in LAYERS}
    for number, line in enumerate(Path(fills_path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["dbu"] and len(fields) == 2:
            scale = layout.dbu * int(fields[1])
        elif fields[:1] == ["die"] and len(fields) == 5:
            die = [int(value) for value in fields[1:]]
        elif len(fields) == 5 and fields[0] in fills:
            fills[fields[0]].append([int(value) for value in fields[1:]])
        else:
            fail(f"{fills_path}:{number}: cannot read: {line[:80]}")
    if scale is None or die is None:
        fail(f"{fills_path}: no dbu or die line")

    # Database units of the odb to those of the GDS
    ratio = 1.0 / scale
    if abs(ratio - round(ratio)) > 1e-9:
        fail(f"{fills_path}: database unit {scale} of the GDS unit does not divide evenly")
    ratio = round(ratio)
    die = [value * ratio for value in die]
    die_box = db.Box(*die)
    die_area = die_box.area()
    limits = deck_limits()

    table = {"die_um": [value * layout.dbu for value in die], "layers": {}}
    for layer in LAYERS:
        number = int(fill_rules[layer]["layer"])
        drawn = layout.layer(number, int(fill_rules[layer]["datatype"]))
        filler = layout.layer(number, int(fill_rules[layer]["non-opc"]["datatype"]))
        before = db.Region(top.begin_shapes_rec(drawn))
        before.insert(db.Region(top.begin_shapes_rec(filler)))
        before.merge()
        added = db.Region()
        for box in fills[layer]:
            added.insert(db.Box(*[value * ratio for value in box]))
        top.shapes(filler).insert(added)
        after = before + added
        after.merge()
        entry = {"fill_shapes": len(fills[layer]), "limits": limits[layer]}
        for name, region in (("before", before), ("after", after)):
            figures = {"die_pct": 100.0 * region.area(die_box) / die_area}
            if layer in WINDOW_LAYERS:
                size = round(limits[layer]["window_um"] / layout.dbu)
                shares = []
                for window in windows(die, size, size // 2):
                    box = db.Box(*window)
                    shares.append((100.0 * region.area(box) / box.area(), [value * layout.dbu for value in window]))
                low = min(shares)
                high = max(shares)
                figures.update({"windows": len(shares), "window_min_pct": low[0], "window_min_at_um": low[1],
                                "window_max_pct": high[0], "window_max_at_um": high[1]})
            entry[name] = figures
        table["layers"][layer] = entry
        print(f"density: {layer:10s} {entry['before']['die_pct']:6.2f}% to {entry['after']['die_pct']:6.2f}% "
              f"of the die, {len(fills[layer])} fill shapes")
    layout.write(filled_gds)
    Path(out).write_text(json.dumps(table, indent=2) + "\n")


# ----------------------------------------------------------------------------
# Extracted capacitance, one SPEF against another
# ----------------------------------------------------------------------------

def spef_totals(path):
    totals = {}
    scale = None
    names = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper())
                if len(fields) != 3 or unit is None:
                    fail(f"{path}: cannot read {line.strip()}")
                scale = float(fields[1]) * unit
            elif line.startswith("*") and re.match(r"^\*\d+ \S+$", line.strip()):
                index, name = line.split()
                names[index] = name
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    fail(f"{path}: cannot read {line.strip()}")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * scale
    if not totals:
        fail(f"{path}: no *D_NET")
    return totals


def spef(bare_path, other_path, out):
    bare = spef_totals(bare_path)
    other = spef_totals(other_path)
    common = sorted(set(bare) & set(other))
    if len(common) < 0.99 * len(bare):
        fail(f"{other_path}: {len(common)} of the {len(bare)} nets of {bare_path}")
    changes = sorted(((other[name] - bare[name], name) for name in common), reverse=True)
    increases = [(change / bare[name], name) for change, name in changes if bare[name] > 0]
    result = {
        "nets": len(common),
        "bare_total_ff": sum(bare[name] for name in common),
        "other_total_ff": sum(other[name] for name in common),
        "nets_changed": sum(1 for change, _ in changes if abs(change) > 1e-6),
        "largest_ff": [[name, bare[name], other[name]] for _, name in changes[:5]],
        "largest_pct": [[name, 100.0 * share] for share, name in sorted(increases, reverse=True)[:5]],
    }
    Path(out).write_text(json.dumps(result, indent=2) + "\n")
    print(f"spef: {other_path}: {result['nets_changed']} of {len(common)} nets changed, total "
          f"{result['bare_total_ff']:.1f} fF to {result['other_total_ff']:.1f} fF")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def signoff_items(folder):
    """Verdict, figures and each item of the slack and electrical checks"""
    report = read_json(Path(folder) / "report.json")
    try:
        figures = report["figures"]
        checks = {name: report["checks"][name] for name in CHECKS}
    except (KeyError, TypeError) as error:
        fail(f"{folder}/report.json: no {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json: no figure {' '.join(missing)}")
    items = {}
    for name, check in checks.items():
        if not check.get("items"):
            fail(f"{folder}/report.json: the {name} check has no items")
        for item in check["items"]:
            if not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
                fail(f"{folder}/report.json: {name} item without name, status or text: {str(item)[:80]}")
            # An electrical item without a worst pin, such as the port buffers, is quoted by its status
            value = (SLACK if name == "slack" else WORST).search(item["text"])
            if value is None and name == "slack":
                fail(f"{folder}/report.json: cannot read the slack of item {item['name']}: {item['text'][:80]}")
            items[f"{name}:{item['name']}"] = (item["status"], float(value[1]) if value else None, item["text"])
    return {"verdict": report.get("verdict"), "checks": {name: checks[name]["status"] for name in CHECKS},
            "figures": figures, "items": items}


def deck(path):
    """Each item of sign-off's drc check on the filled copy"""
    report = read_json(path)
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or not check.get("items"):
        fail(f"{path}: no drc check with items")
    print(f"drc {check.get('status', '?')}, verdict {report.get('verdict', '?')}")
    for item in check["items"]:
        if not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
            fail(f"{path}: drc item without name, status or text: {str(item)[:80]}")
        print(f"{item['status']:6s} {item['name']:24s} {item['text']}")


def report(work, prefix, out):
    work = Path(work)
    table = read_json(work / "density.json")
    runs = {layout: signoff_items(f"{prefix}-{layout}") for layout in LAYOUTS}
    extraction = {layout: read_json(work / f"spef_{layout}.json") for layout in LAYOUTS[1:]}
    for layout, result in extraction.items():
        if any(key not in result for key in ("nets", "nets_changed", "bare_total_ff", "other_total_ff", "largest_pct")):
            fail(f"{work}/spef_{layout}.json: incomplete")

    lines = ["Metal fill and timing", "=====================", ""]
    lines.append(f"Layout {os.environ.get('FILL_SOURCE', '?')}/6_final.odb, filled by the rules of "
                 f"{os.environ.get('FILL_RULES', '?')} on {', '.join(LAYERS)}. TopMetal2 is left to the chip.")
    lines.append("")
    rules_table = read_json(work / "fill_rules.json").get("layers", {})
    lines += ["Rules", "-----", "", "Square fill shapes of the sizes given, tried largest first, and their least "
              "spacing to other fill and to the layer's drawn shapes.", ""]
    lines.append(f"{'Layer':10s} {'Sizes um':>22s} {'To fill um':>11s} {'To metal um':>12s}")
    for layer in LAYERS:
        entry = rules_table.get(layer, {}).get("non-opc")
        if entry is None:
            fail(f"{work}/fill_rules.json: no {layer}")
        sizes = ", ".join(f"{size:g}" for size in entry["width"])
        lines.append(f"{layer:10s} {sizes:>22s} {entry['space_to_fill']:11.2f} {entry['space_to_non_fill']:12.2f}")
    lines.append("")

    # Density
    lines += ["Density", "-------", ""]
    die = table["die_um"]
    lines.append(f"Share of the die ({die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um) and of the least and most "
                 f"covered window, drawn metal and fill merged, from the GDS. Windows are those of the kit's window "
                 f"rule, stepped by half their size from the die's lower-left corner, the last row and column flush "
                 f"with the die's edges. Limits are the kit deck's.")
    lines.append("")
    lines.append(f"{'Layer':10s} {'Fill':>7s} {'Die':>7s} {'Die':>7s} {'Global':>8s} {'Window min':>10s} "
                 f"{'Window min':>10s} {'Window max':>10s} {'Window max':>10s} {'Window':>8s}")
    lines.append(f"{'':10s} {'shapes':>7s} {'before':>7s} {'after':>7s} {'limit':>8s} {'before':>10s} "
                 f"{'after':>10s} {'before':>10s} {'after':>10s} {'limit':>8s}")
    for layer in LAYERS:
        entry = table["layers"].get(layer)
        if entry is None:
            fail(f"{work}/density.json: no {layer}")
        before, after, limits = entry["before"], entry["after"], entry["limits"]
        low, high = limits["global"]
        row = (f"{layer:10s} {entry['fill_shapes']:7d} {before['die_pct']:6.1f}% {after['die_pct']:6.1f}% "
               f"{100 * low:4.0f}-{100 * high:.0f}%")
        if "window" in limits:
            window_low, window_high = limits["window"]
            row += "".join(f" {value:9.1f}%" for value in (before["window_min_pct"], after["window_min_pct"],
                                                           before["window_max_pct"], after["window_max_pct"]))
            row += f" {100 * window_low:4.0f}-{100 * window_high:.0f}%"
        else:
            row += f" {'no window rule':>43s}"
        lines.append(row)
    lines.append("")
    window_count = table["layers"][WINDOW_LAYERS[0]]["after"]["windows"]
    lines.append(f"{window_count} windows of {table['layers'][WINDOW_LAYERS[0]]['limits']['window_um']:g} um. "
                 f"Least covered window after fill:")
    for layer in WINDOW_LAYERS:
        after = table["layers"][layer]["after"]
        at = ", ".join(f"{value:.1f}" for value in after["window_min_at_um"])
        lines.append(f"  {layer:10s} ({at}) um")
    lines.append("")

    # Extraction
    lines += ["Extraction", "----------", ""]
    lines.append(f"Sign-off's own extraction of each layout ({SPEF_NAME}), total capacitance of the nets it wrote:")
    lines.append("")
    lines.append(f"{'Layout':10s} {'Nets':>7s} {'Changed':>8s} {'Bare fF':>12s} {'This fF':>12s} {'Change':>8s}")
    for layout, result in extraction.items():
        share = 100.0 * (result["other_total_ff"] / result["bare_total_ff"] - 1.0)
        lines.append(f"{layout:10s} {result['nets']:7d} {result['nets_changed']:8d} {result['bare_total_ff']:12.1f} "
                     f"{result['other_total_ff']:12.1f} {share:7.2f}%")
    lines.append("")
    seen = extraction["filled"]["nets_changed"] > 0
    grounded_seen = extraction["grounded"]["nets_changed"] > 0
    lines.append(f"Sign-off's extraction sees the fill as density_fill writes it (fill shapes of the database): "
                 f"{'yes' if seen else 'no'}.")
    lines.append(f"It sees the same shapes as wires of a grounded special net: {'yes' if grounded_seen else 'no'}.")
    if extraction["grounded"]["largest_pct"]:
        lines.append("Largest increases with grounded fill:")
        for name, share in extraction["grounded"]["largest_pct"]:
            lines.append(f"  {name}  {share:+.1f}%")
        for name, bare, other in extraction["grounded"]["largest_ff"][:3]:
            lines.append(f"  {name}  {bare:.2f} fF to {other:.2f} fF")
    lines.append("")

    # Timing
    lines += ["Sign-off timing", "---------------", ""]
    lines.append("signoff run --only slack,electrical on each layout folder. Worst slack of each item in ns, "
                 "electrical items by their worst pin.")
    lines.append("")
    for check in CHECKS:
        lines.append(f"{check:9s}" + "".join(f" {layout} {runs[layout]['checks'][check]}," for layout in LAYOUTS).rstrip(","))
    lines.append("")
    lines.append(f"{'Item':46s}" + "".join(f"{layout:>15s}" for layout in LAYOUTS) + f"{'grounded-bare':>15s}")
    for name in runs["bare"]["items"]:
        cells = []
        for layout in LAYOUTS:
            item = runs[layout]["items"].get(name)
            if item is None:
                fail(f"{prefix}-{layout}/report.json: no item {name}")
            cells.append(item)
        values = [value for _, value, _ in cells]
        if None in values:
            lines.append(f"{name:46s}" + "".join(f"{'-':>10s} {status:4s}" for status, _, _ in cells))
            continue
        lines.append(f"{name:46s}" + "".join(f"{value:10.4f} {status:4s}" for status, value, _ in cells)
                     + f"{values[2] - values[0]:+15.4f}")
    lines.append("")
    changed = [name for name in runs["bare"]["items"]
               if len({runs[layout]["items"][name][0] for layout in LAYOUTS}) > 1]
    lines.append(f"Items whose status differs between the layouts: {len(changed) or 'none'}")
    for name in changed:
        for layout in LAYOUTS:
            status, _, text = runs[layout]["items"][name]
            lines.append(f"  {name} {layout}: {status}, {text}")
    lines.append("")
    lines.append(f"{'Figure':46s}" + "".join(f"{layout:>15s}" for layout in LAYOUTS) + f"{'grounded-bare':>15s}")
    for name in FIGURES:
        values = [runs[layout]["figures"][name] for layout in LAYOUTS]
        lines.append(f"{name:46s}" + "".join(f"{value:15.4f}" for value in values) + f"{values[2] - values[0]:+15.4f}")
    lines.append("")

    lines += ["Method", "------", ""]
    lines += METHOD.format(prefix=prefix, spef=SPEF_NAME).splitlines()
    lines.append("")
    Path(out).write_text("\n".join(lines))
    print("\n".join(lines))


# ----------------------------------------------------------------------------
# Setup margin with the fill grounded
# ----------------------------------------------------------------------------

def setup_ends(path):
    """Late-side slack of every end in one sta.tsv of sign-off"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ends = []
    worst = None
    closed = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line has {len(fields)} fields, not 7")
            if fields[1] == "max":
                try:
                    ends.append((float(fields[4]), fields[5], fields[6], fields[2]))
                except ValueError:
                    fail(f"{path}:{number}: cannot read the slack '{fields[4]}'")
        elif fields[0] == "worst" and fields[1:2] == ["max"]:
            try:
                worst = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read the worst-slack line")
        elif fields[0] == "end":
            closed = True
    if not closed:
        fail(f"{path}: ends before its closing 'end' line")
    if not ends or worst is None:
        fail(f"{path}: no setup end or no worst max slack")
    if abs(min(ends)[0] - worst) > 1e-6:
        fail(f"{path}: worst max slack {worst} is not that of the ends ({min(ends)[0]})")
    # An end listed more than once keeps its worst slack
    least = {}
    for row in sorted(ends, reverse=True):
        least[row[1]] = row
    return list(least.values())


def grounded(folder, least):
    """The grounded copy passes its slack and electrical checks, and every
    end on the late side of every mode and corner keeps LEAST ns"""
    try:
        least = float(least)
    except ValueError:
        fail(f"least slack '{least}' is not a number")
    folder = Path(folder)
    run = signoff_items(folder)
    files = sorted(folder.glob("timing/*/*/sta.tsv"))
    if folder / SETUP_CORNER not in files:
        fail(f"{folder}: no {SETUP_CORNER}")
    ends = []
    for path in files:
        place = f"{path.parent.parent.name} {path.parent.name}"
        ends += [(slack, end, start, role, place) for slack, end, start, role in setup_ends(path)]
    ends.sort()
    short = [row for row in ends if row[0] < least]
    faults = [f"{name} check {status}" for name, status in run["checks"].items() if status != "pass"]
    faults += [f"{end} {slack:+.4f} ns ({role} from {start}, {place})" for slack, end, start, role, place in short[:10]]
    if len(short) > 10:
        faults.append(f"and {len(short) - 10} more ends under {least:+.3f} ns")

    slack, end, start, role, place = ends[0]
    print(f"grounded: slack {run['checks']['slack']}, electrical {run['checks']['electrical']}")
    roles = ", ".join(sorted({row[3] for row in ends}))
    print(f"grounded: {len(ends)} late ends ({roles}) in {len(files)} mode and corner tables, worst {slack:+.4f} ns at {end} "
          f"({role} from {start}, {place}), least allowed {least:+.3f} ns, {len(short)} under it")
    if faults:
        print("FAIL grounded fill\n" + "\n".join(faults))
        sys.exit(1)
    print("PASS grounded fill")


def main():
    if len(sys.argv) < 2:
        fail("usage: fill_timing.py rules|density|spef|report|grounded|deck ...")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "rules" and len(arguments) >= 3:
        rules(arguments[0], arguments[1], arguments[2:])
    elif command == "density" and len(arguments) == 5:
        density(*arguments)
    elif command == "spef" and len(arguments) == 3:
        spef(*arguments)
    elif command == "report" and len(arguments) == 3:
        report(*arguments)
    elif command == "grounded" and len(arguments) == 2:
        grounded(*arguments)
    elif command == "deck" and len(arguments) == 1:
        deck(*arguments)
    else:
        fail(f"cannot run {' '.join(sys.argv[1:])}")


if __name__ == "__main__":
    main()
