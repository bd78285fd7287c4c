#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 52.0
DIE_UM = [0.0, 0.0, 3274.56, 903.42]
CORE_UM = [10.08, 11.34, 3264.48, 892.08]
FLOORPLAN_TOLERANCE_PCT = 4.0
CORE_HEIGHT_UM = (860.0, 900.0)
ASPECT_RATIO = (3.0, 5.0)
CHANNEL_UM = (130.0, 150.0)
CONTROLLER_COLUMN_UM = (40.0, 150.0)
CENTRE_COLUMN_MIN_UM = 200.0
ROW_UM = 3.78
HALO_UM = 10.0
CHANNEL_FILL_MAX = 0.70
PIN_SPREAD_UM = 150.0
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
CHAINS = 8
CONTROL_CHAIN = 7

# Column, lane (bottom 0, top 1) and orientation of each SRAM
SRAMS = {}
for lane in range(4):
    column = "west" if lane < 2 else "east"
    SRAMS[f"u_learner_{lane}.u_bank_0.u_macro"] = (column, lane % 2, "bank0", "MX")
    SRAMS[f"u_learner_{lane}.u_bank_1.u_macro"] = (column, lane % 2, "bank1", "R0")
SRAMS["u_delay_line.u_raw_sram.u_macro"] = ("delay", 0, "bank0", "MX")
SRAMS["u_delay_line.u_eq_sram.u_macro"] = ("delay", 0, "bank1", "R0")

# Pin groups: edge, and whether they sit at the edge's centre
PIN_GROUPS = [
    (r"fe_.*|clk_chan|rst_chan_n", "north", True),
    (r"det_.*", "south", True),
    (r"ctl_.*|clk_ctrl|rst_ctrl_n", "east", False),
    (r"test_mode|scan_.*", "west", False),
]

SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?$")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))

    def note(self, text):
        print(f"NOTE {text}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"check_floorplan.py: cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Size and utilization
# ----------------------------------------------------------------------------

def same_box(box, expected):
    return len(box) == 4 and all(abs(value - target) < 1e-3 for value, target in zip(box, expected))


def check_size(results, floorplan, placed):
    settings = floorplan["settings"]
    core = floorplan["core"]
    results.check("die and core are release 1.1's outline",
                  same_box(floorplan["die"], DIE_UM) and same_box(core, CORE_UM),
                  f"die {floorplan['die']}, core {core}")
    results.note(f"starting utilization {settings['starting_utilization_pct']:.2f}% of the synthesized cells and SRAMs")
    results.check("utilization near 52% at the floorplan",
                  abs(floorplan["utilization_pct"] - UTILIZATION_PCT) <= FLOORPLAN_TOLERANCE_PCT,
                  f"{floorplan['utilization_pct']:.2f}% with tie cells and scan flops")
    results.note(f"utilization after placement {placed['utilization_pct']:.2f}%, "
                 f"{placed['cells']} cells, {placed['cell_area_um2']:.0f} um2")

    width = core[2] - core[0]
    height = core[3] - core[1]
    results.check("core height set by the lane stack",
                  CORE_HEIGHT_UM[0] <= height <= CORE_HEIGHT_UM[1], f"{height:.2f} um")
    results.check("core a strip of about 4:1",
                  ASPECT_RATIO[0] <= width / height <= ASPECT_RATIO[1], f"{width / height:.2f}")
    results.check("placed core equals the floorplan's", placed["core"] == core)


# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

def check_srams(results, placed):
    core = placed["core"]
    macros = {macro["name"]: macro for macro in placed["macros"]}
    results.check("ten SRAMs with the floorplan's names", sorted(macros) == sorted(SRAMS),
                  ", ".join(sorted(set(macros) ^ set(SRAMS))))
    if sorted(macros) != sorted(SRAMS):
        return None

    for name, (column, lane, bank, orient) in SRAMS.items():
        results.check(f"{name} in {orient}", macros[name]["orient"] == orient, macros[name]["orient"])
        results.check(f"{name} fixed", macros[name]["status"] in ("FIRM", "LOCKED"), macros[name]["status"])
        box = macros[name]["box"]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        results.check(f"{name} inside the core", inside)

    names = sorted(macros)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if overlap(macros[a]["box"], macros[b]["box"])]
    results.check("SRAMs apart", not overlaps, "; ".join(f"{a} over {b}" for a, b in overlaps))

    # Columns share an x and run west to east
    columns = {}
    for name, (column, lane, bank, orient) in SRAMS.items():
        columns.setdefault(column, set()).add((macros[name]["box"][0], macros[name]["box"][2]))
    for column, spans in columns.items():
        results.check(f"{column} column SRAMs stacked on one x", len(spans) == 1, str(sorted(spans)))
    west = min(columns["west"])
    delay = min(columns["delay"])
    east = min(columns["east"])
    results.check("lanes 0 and 1 on the west core edge", abs(west[0] - core[0]) < 0.01, f"x {west[0]:.2f}")
    results.check("columns west to east: lanes 0 and 1, delay line, centre, lanes 2 and 3",
                  west[1] < delay[0] and delay[1] < east[0])
    centre = east[0] - delay[1]
    results.check("centre column width", centre >= CENTRE_COLUMN_MIN_UM, f"{centre:.1f} um")
    controller = core[2] - east[1]
    results.check("narrow controller column at the east",
                  CONTROLLER_COLUMN_UM[0] <= controller <= CONTROLLER_COLUMN_UM[1], f"{controller:.1f} um")

    # Banks face their channel: bank 0 below in MX, bank 1 above in R0
    channels = []
    for column, lanes in (("west", (0, 1)), ("east", (2, 3))):
        bottoms = []
        for lane in lanes:
            bank0 = macros[f"u_learner_{lane}.u_bank_0.u_macro"]["box"]
            bank1 = macros[f"u_learner_{lane}.u_bank_1.u_macro"]["box"]
            gap = bank1[1] - bank0[3]
            results.check(f"lane {lane} channel between its banks", CHANNEL_UM[0] <= gap <= CHANNEL_UM[1],
                          f"{gap:.2f} um")
            channels.append((f"lane {lane}", (bank0[0], bank0[3], bank0[2], bank1[1])))
            bottoms.append(bank0[1])
        results.check(f"{column} column: lane {lanes[0]} below lane {lanes[1]}", bottoms[0] < bottoms[1])
    raw = macros["u_delay_line.u_raw_sram.u_macro"]["box"]
    equalized = macros["u_delay_line.u_eq_sram.u_macro"]["box"]
    gap = equalized[1] - raw[3]
    results.check("delay line channel between raw and equalized SRAMs", CHANNEL_UM[0] <= gap <= CHANNEL_UM[1],
                  f"{gap:.2f} um")
    offset = (raw[3] + equalized[1]) / 2 - (core[1] + core[3]) / 2
    results.check("delay line centred vertically", abs(offset) <= ROW_UM + 0.01, f"{offset:+.2f} um")
    channels.append(("delay line", (raw[0], raw[3], raw[2], equalized[1])))
    return macros, channels


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def keep_outs(macros, core):
    # Pin side: one row; pinless side and ends: the halo
    boxes = []
    for name, (column, lane, bank, orient) in SRAMS.items():
        x0, y0, x1, y1 = macros[name]["box"]
        below = ROW_UM if orient == "R0" else HALO_UM
        above = ROW_UM if orient == "MX" else HALO_UM
        boxes.append((name, (x0 - HALO_UM, y0 - below, x1 + HALO_UM, y1 + above)))
    # Lane columns: nothing between the core edge and the stack, or between lanes
    for column in ("west", "east"):
        stack = sorted((macros[name]["box"] for name, entry in SRAMS.items() if entry[0] == column),
                       key=lambda box: box[1])
        x0, x1 = stack[0][0] - HALO_UM, stack[0][2] + HALO_UM
        boxes.append((f"{column} column bottom edge", (x0, core[1], x1, stack[0][1])))
        boxes.append((f"{column} column lane gap", (x0, stack[1][3], x1, stack[2][1])))
        boxes.append((f"{column} column top edge", (x0, stack[3][3], x1, core[3])))
    return boxes


def check_keep_outs(results, placed, macros, channels):
    core = placed["core"]
    cells = placed["placed_cells"]
    for name, box in keep_outs(macros, core):
        inside = [cell for cell in cells if overlap(cell, box)]
        results.check(f"keep-out of {name} free of cells", not inside, f"{len(inside)} cells")

    hard = [blockage["box"] for blockage in placed["blockages"] if not blockage["soft"]]
    soft = [blockage["box"] for blockage in placed["blockages"] if blockage["soft"]]
    results.check("hard blockages on the pinless SRAM edges", len(hard) >= 8, f"{len(hard)}")

    for label, (x0, y0, x1, y1) in channels:
        for end, mouth_x in (("west", x0), ("east", x1)):
            covered = any(box[0] <= mouth_x <= box[2] and box[1] <= y0 + 0.01 and y1 - 0.01 <= box[3]
                          for box in soft)
            results.check(f"{label} channel, {end} mouth kept free by a soft blockage", covered)
        channel = (x0, y0, x1, y1)
        filled = sum(area(cell) for cell in cells
                     if channel[0] <= (cell[0] + cell[2]) / 2 <= channel[2]
                     and channel[1] <= (cell[1] + cell[3]) / 2 <= channel[3])
        fill = filled / area(channel)
        results.check(f"{label} channel not filled", fill <= CHANNEL_FILL_MAX, f"{100 * fill:.0f}% cell area")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def side(box, die):
    if abs(box[3] - die[3]) < 0.01:
        return "north"
    if abs(box[1] - die[1]) < 0.01:
        return "south"
    if abs(box[2] - die[2]) < 0.01:
        return "east"
    if abs(box[0] - die[0]) < 0.01:
        return "west"
    return "inside"


def check_pins(results, placed):
    die = placed["die"]
    centre_x = (die[0] + die[2]) / 2
    supplies = [pin for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND")]
    layers = sorted({pin["layer"] for pin in supplies})
    results.check("supply pins VDD and VSS on TopMetal1",
                  sorted({pin["name"] for pin in supplies}) == ["VDD", "VSS"] and layers == ["TopMetal1"],
                  f"{len(supplies)} straps on {' '.join(layers)}")

    pins = [pin for pin in placed["pins"] if pin not in supplies]
    names = [pin["name"] for pin in pins]
    results.check("every port has one pin", len(names) == len(set(names)) and names,
                  f"{len(names)} pins, {len(set(names))} ports")

    for pattern, edge, centred in PIN_GROUPS:
        group = [pin for pin in pins if re.fullmatch(pattern, pin["name"])]
        wrong = [pin["name"] for pin in group if side(pin["box"], die) != edge]
        results.check(f"{pattern} on the {edge} edge", group and not wrong,
                      f"{len(group)} pins" + (f", off: {' '.join(wrong[:8])}" if wrong else ""))
        if centred:
            spread = max(abs((pin["box"][0] + pin["box"][2]) / 2 - centre_x) for pin in group)
            results.check(f"{pattern} at the centre of the {edge} edge", spread <= PIN_SPREAD_UM,
                          f"within {spread:.1f} um")
    unmatched = [name for name in names if not any(re.fullmatch(group[0], name) for group in PIN_GROUPS)]
    results.check("every pin in a group", not unmatched, " ".join(unmatched[:8]))

    clock = [pin for pin in pins if pin["name"] == "clk_chan"]
    offset = abs((clock[0]["box"][0] + clock[0]["box"][2]) / 2 - centre_x) if clock else None
    results.check("clk_chan at the centre of the north edge", offset is not None and offset <= 1.0,
                  f"{offset:.2f} um off" if offset is not None else "missing")

    layers = sorted({pin["layer"] for pin in pins})
    results.check("signal pins on Metal2 to Metal5", all(layer in SIGNAL_LAYERS for layer in layers),
                  " ".join(layers))
    settings = placed["settings"]
    results.check("signal routing on Metal2 to Metal5",
                  settings.get("signal_layers") == "Metal2-Metal5"
                  and settings.get("min_routing_layer") == "Metal2"
                  and settings.get("max_routing_layer") == "Metal5",
                  f"{settings.get('min_routing_layer')} to {settings.get('max_routing_layer')}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def read_chains(path):
    # Chain description of the scan stage: ports, clock and ordered flops
    chains = []
    for chain in load(path)["chains"]:
        flops = chain["flops"]
        chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "clocks": [chain["clock"]],
                       "length": len(flops), "last": flops[-1] if flops else None, "flops": flops})
    return chains


def check_scan(results, placed, described, require_chains):
    scan = placed["scan"]
    results.check("every flop a scan flop", scan["plain_flops"] == 0 and scan["scan_flops"] > 0,
                  f"{scan['scan_flops']} scan, {scan['plain_flops']} plain")
    chains = {chain["scan_in"]: chain for chain in (described if described is not None else scan["chains"])}
    stitched = any(chain["length"] > 0 for chain in chains.values())
    if not stitched and not require_chains:
        results.note("scan chains not stitched yet; checked with --chains once they are")
        return
    if described is not None:
        names = [flop for chain in described for flop in chain["flops"]]
        unique = len(set(names))
        results.check("every scan flop on exactly one chain", len(names) == unique == scan["scan_flops"],
                      f"{unique} of {scan['scan_flops']} flops, {len(names) - unique} repeated")

    expected = [f"scan_in[{index}]" for index in range(CHAINS)]
    results.check("eight chains from scan_in[0] to scan_in[7]",
                  sorted(chains) == sorted(expected) and all(chains[name]["length"] > 0 for name in expected),
                  " ".join(f"{name}:{chain['length']}" for name, chain in sorted(chains.items())))
    if sorted(chains) != sorted(expected):
        return
    for index, name in enumerate(expected):
        chain = chains[name]
        clock = "clk_ctrl" if index == CONTROL_CHAIN else "clk_chan"
        results.check(f"chain {index} on {clock} alone", chain["clocks"] == [clock], " ".join(chain["clocks"]))
        results.check(f"chain {index} ends on scan_out[{index}]", chain["scan_out"] == f"scan_out[{index}]",
                      chain["scan_out"] or "no scan output")
        results.check(f"chain {index} does not end on a synchronizer's first stage",
                      not SYNCHRONIZER_FIRST_STAGE.search(chain["last"] or ""), chain["last"])
    lengths = [chains[name]["length"] for index, name in enumerate(expected) if index != CONTROL_CHAIN]
    results.check("clk_chan chains balanced", max(lengths) - min(lengths) <= 1,
                  f"{min(lengths)} to {max(lengths)} flops")
    control = chains[expected[CONTROL_CHAIN]]["length"]
    results.check("clk_ctrl chain the shorter one", control <= min(lengths), f"{control} flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan targets.")
    parser.add_argument("floorplan", help="facts written at the floorplan (2_floorplan.json)")
    parser.add_argument("placed", help="facts written after placement (4_place.json)")
    parser.add_argument("--chains", nargs="?", const="", metavar="JSON",
                        help="require the eight scan chains, read from the facts or from the scan stage's "
                             "chain description (4_scan.chains.json)")
    arguments = parser.parse_args()

    floorplan = load(arguments.floorplan)
    placed = load(arguments.placed)
    results = Results()
    try:
        check_size(results, floorplan, placed)
        found = check_srams(results, placed)
        if found:
            check_keep_outs(results, placed, *found)
        check_pins(results, placed)
        check_scan(results, placed, read_chains(arguments.chains) if arguments.chains else None,
                   arguments.chains is not None)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        results.check("facts complete", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
