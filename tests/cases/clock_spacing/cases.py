#!/usr/bin/env python3
# ============================================================================
# cases.py : planted markers and bad reports for clock_spacing.py
# ============================================================================
#
# cases.py LAYOUT_FOLDER WORK OUT
#
# WORK is that of a finished make clock-spacing on LAYOUT_FOLDER. A copy of
# its GDS gets two pairs of Metal5 wires of a clock net, one 0.15 um apart,
# under the kit's space, and one 0.30 um apart, over it and under the
# rule's 0.42 um, and copies of the router's reports get a marker at each
# gap. The reader must judge the first a real fault and the second a false
# marker, and fail. Copies of the reports, cut or missing, must stop it.
#
# A router check of such wires drawn into the database, on a net without
# pins, gave no marker, so the markers are planted in the reports.

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
READER = ROOT / "scripts" / "clock_spacing.py"
NET = "clknet_0_u_learner_0.lane_clk"

# Metal5 wires of the planted net: x offset of the centre in nm, 2 um long
WIDTH = 400
PAIRS = {"close": 150, "clear": 300}
PAIR_PITCH = 3000
LENGTH = 2000

def free_spot(gds):
    """Lower-left corner, in nm, of an empty Metal5 area for the wires"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    index = layout.find_layer(67, 0)
    box = top.bbox()
    span_x = len(PAIRS) * PAIR_PITCH + 2000
    span_y = LENGTH + 3000
    scale = round(0.001 / layout.dbu)
    for x in range(box.left + 200000 * scale, box.right - 200000 * scale, 7000 * scale):
        for y in range(box.bottom + 100000 * scale, box.top - 100000 * scale, 11000 * scale):
            if top.begin_shapes_rec_touching(index, db.Box(x, y, x + span_x * scale, y + span_y * scale)).at_end():
                return layout, top, (x // scale + 1000, y // scale + 1500)
    sys.exit("cases.py: no empty Metal5 area for the planted wires")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cases.py LAYOUT_FOLDER WORK OUT")
    source, finished, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    work = out / "work"
    shutil.copytree(finished, work)
    failed = 0
    passed = 0

    # Planted wires in a copy of the GDS
    import klayout.db as db
    layout, top, (x, y) = free_spot(str(source / "6_final.gds"))
    scale = round(0.001 / layout.dbu)
    metal5 = layout.layer(67, 0)
    markers = []
    for index, gap in enumerate(PAIRS.values()):
        left = x + index * PAIR_PITCH
        right = left + WIDTH + gap
        for centre in (left, right):
            top.shapes(metal5).insert(db.Box((centre - WIDTH // 2) * scale, y * scale,
                                             (centre + WIDTH // 2) * scale, (y + LENGTH) * scale))
        box = (left + WIDTH // 2, y, right - WIDTH // 2, y + LENGTH)
        markers.append("violation type: Metal Spacing\n\tsrcs: net:{}\n\tbbox = ({:.4f}, {:.4f}) - ({:.4f}, {:.4f}) "
                       "on Layer Metal5\n".format(NET, *(value / 1000 for value in box)))
    layout.write(str(out / "6_final.gds"))
    print(f"planted wires at ({x / 1000:.3f}, {y / 1000:.3f}) um, gaps {' and '.join(str(gap) for gap in PAIRS.values())} nm")

    for name in ("pass0", "pass1"):
        with open(work / f"{name}.rpt", "a") as file:
            file.write("".join(markers))
        with open(work / f"{name}.counts", "a") as file:
            file.write(f"{len(markers)}\tMetal Spacing\n")

    result = subprocess.run([sys.executable, str(READER), str(work), str(out / "6_final.gds"),
                             str(out / "clock_spacing.rpt")], capture_output=True, text=True)
    text = (out / "clock_spacing.rpt").read_text() if (out / "clock_spacing.rpt").is_file() else ""
    planted = [line for line in text.splitlines() if line.startswith("one net") and "Metal5" in line and NET in line]
    verdicts = sorted(line.split("  ")[-1].split(";")[0] for line in planted)
    print("\n".join(planted))
    expected = ["kit rules met, gap under the rule spacing", "real fault (space 0.150 < 0.21)"]
    if result.returncode == 1 and verdicts == expected:
        print("planted wires: one real fault and one false marker, the check fails as planted")
        passed += 1
    else:
        print(f"planted wires: status {result.returncode}, verdicts {verdicts}, expected status 1 and {expected}")
        failed += 1

    # Bad copies of the router's reports
    cases = [("report cut after a head line", "pass0.rpt", "cut"),
             ("report of the second pass missing", "pass1.rpt", "remove"),
             ("report with a marker less than the database", "pass0.rpt", "drop")]
    for index, (name, target, how) in enumerate(cases):
        copy = out / f"bad_{index}"
        shutil.copytree(work, copy)
        path = copy / target
        lines = path.read_text().splitlines(keepends=True)
        if how == "remove":
            path.unlink()
        elif how == "cut":
            path.write_text("".join(lines[:4]) + lines[4][:10])
        else:
            path.write_text("".join(lines[3:]))
        result = subprocess.run([sys.executable, str(READER), str(copy), str(out / "6_final.gds"),
                                 str(copy / "clock_spacing.rpt")], capture_output=True, text=True)
        message = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode == 2:
            print(f"{name}: stops as planted: {message[-1] if message else ''}")
            passed += 1
        else:
            print(f"{name}: status {result.returncode}, expected 2")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
