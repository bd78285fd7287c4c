#!/usr/bin/env python3
# ============================================================================
# cases.py : bad copies of the fill measurement's inputs
# ============================================================================
#
# cases.py WORK SIGNOFF_PREFIX OUT
#
# WORK and SIGNOFF_PREFIX are those of a finished make fill-timing. The
# report must be written from a clean copy of their results and refused
# for each bad copy, and so must the grounded copy's margin check.

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts" / "fill_timing.py"
RULES = ROOT / "flow" / "fill.toml"
LAYOUTS = ("bare", "filled", "grounded")
RESULTS = ("density.json", "spef_filled.json", "spef_grounded.json", "fill_rules.json")


def copy(work, prefix, folder):
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "work").mkdir(parents=True)
    for name in RESULTS:
        shutil.copy(work / name, folder / "work" / name)
    for layout in LAYOUTS:
        (folder / f"signoff-{layout}").mkdir()
        shutil.copy(f"{prefix}-{layout}/report.json", folder / f"signoff-{layout}" / "report.json")
    for table in Path(f"{prefix}-grounded").glob("timing/*/*/sta.tsv"):
        target = folder / "signoff-grounded" / table.relative_to(f"{prefix}-grounded")
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(table, target)


def edit_json(path, change):
    content = json.loads(path.read_text())
    change(content)
    path.write_text(json.dumps(content))


def drop_layer(content):
    del content["layers"]["TopMetal1"]


def drop_items(content):
    content["checks"]["electrical"]["items"] = []


def drop_figure(content):
    del content["figures"]["setup_slack_ns"]


def drop_extraction(content):
    del content["other_total_ff"]


# Each case: name, file to spoil (relative to the copy), how
CASES = [
    ("density without TopMetal1", "work/density.json", drop_layer),
    ("sign-off run without report", "signoff-filled/report.json", None),
    ("electrical check without items", "signoff-grounded/report.json", drop_items),
    ("sign-off run without setup slack", "signoff-bare/report.json", drop_figure),
    ("extraction without total", "work/spef_grounded.json", drop_extraction),
]


def report(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "report", str(folder / "work"), str(folder / "signoff"),
                           str(folder / "fill_timing.rpt")], capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Grounded copy against its setup margin
# ----------------------------------------------------------------------------

SETUP_TABLE = "timing/func/slow_1p08V_125C/sta.tsv"


def worst_setup(folder):
    values = [float(line.split("\t")[4]) for table in folder.glob("timing/*/*/sta.tsv")
              for line in table.read_text().splitlines() if line.startswith("slack\tmax\t")]
    return min(values)


def cut_table(folder):
    table = folder / SETUP_TABLE
    table.write_text("".join(table.read_text().splitlines(keepends=True)[:-1]))


def drop_table(folder):
    (folder / SETUP_TABLE).unlink()


def plant_shift_end(folder, least):
    # One shift-mode end at the slow corner 1 ps under the margin, so the
    # mode and its worst line must both be read
    table = folder / "timing/shift/slow_1p08V_125C/sta.tsv"
    lines = table.read_text().splitlines(keepends=True)
    index = next(number for number, line in enumerate(lines) if line.startswith("slack\tmax\t"))
    fields = lines[index].rstrip("\n").split("\t")
    fields[4] = f"{least - 0.001:.6f}"
    lines[index] = "\t".join(fields) + "\n"
    lines = [f"worst\tmax\t{least - 0.001:.6f}\n" if line.startswith("worst\tmax\t") else line for line in lines]
    table.write_text("".join(lines))


def fail_slack(folder):
    edit_json(folder / "report.json", lambda content: content["checks"]["slack"].update(status="fail"))


def grounded(folder, least):
    return subprocess.run([sys.executable, str(SCRIPT), "grounded", str(folder), f"{least:.4f}"],
                          capture_output=True, text=True)


def grounded_cases(work, prefix, out):
    """Clean copy judged 1 ps under its own worst setup end, each bad copy
    against the same margin; returns the cases run and those that missed"""
    clean = out / "grounded_clean"
    copy(work, prefix, clean)
    least = worst_setup(clean / "signoff-grounded") - 0.001
    failed = 0
    result = grounded(clean / "signoff-grounded", least)
    if result.returncode != 0:
        print(f"grounded clean copy at {least:+.4f} ns: refused: {(result.stdout + result.stderr).strip()[-300:]}")
        failed += 1
    else:
        print(f"grounded clean copy at {least:+.4f} ns: passes")

    cases = [
        ("margin 1 ps over the worst setup end", None, 0.002),
        ("grounded sta.tsv cut before its end line", cut_table, 0.0),
        ("grounded sta.tsv missing", drop_table, 0.0),
        ("shift-mode end planted under the margin", lambda folder: plant_shift_end(folder, least), 0.0),
        ("grounded slack check failed", fail_slack, 0.0),
    ]
    for index, (name, change, raise_by) in enumerate(cases):
        folder = out / f"grounded_{index}"
        copy(work, prefix, folder)
        if change:
            change(folder / "signoff-grounded")
        result = grounded(folder / "signoff-grounded", least + raise_by)
        message = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode == 0:
            print(f"{name}: passed, expected a failure")
            failed += 1
        else:
            print(f"{name}: fails as planted: {message[-1] if message else 'no message'}")
    return len(cases) + 1, failed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cases.py WORK SIGNOFF_PREFIX OUT")
    work, prefix, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    failed = 0

    clean = out / "clean"
    copy(work, prefix, clean)
    result = report(clean)
    if result.returncode != 0:
        print(f"clean copy: report refused: {(result.stdout + result.stderr).strip()[-300:]}")
        failed += 1
    else:
        print("clean copy: report written")

    for index, (name, target, change) in enumerate(CASES):
        folder = out / f"case_{index}"
        copy(work, prefix, folder)
        path = folder / target
        if change is None:
            path.unlink()
        else:
            edit_json(path, change)
        result = report(folder)
        message = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode == 0:
            print(f"{name}: report written, expected a failure")
            failed += 1
        else:
            print(f"{name}: fails as planted: {message[-1] if message else 'no message'}")

    # Rules files that the fill must refuse: without a layer that the block
    # fills, with TopMetal2, and with sizes out of order
    text = RULES.read_text()
    spoiled = {
        "rules without Metal3": text.replace("[layers.Metal3]", "[unused.Metal3]"),
        "rules with TopMetal2": text + "\n[layers.TopMetal2]\nlayer = 134\nsizes = [10.0]\n"
                                "space_to_fill = 3.0\nspace_to_metal = 4.9\n",
        "rules with sizes smallest first": text.replace("[5.0, 3.0, 2.0, 1.0]", "[1.0, 2.0, 3.0, 5.0]", 1),
    }
    for name, content in spoiled.items():
        rules = out / (name.replace(" ", "_") + ".toml")
        rules.write_text(content)
        result = subprocess.run([sys.executable, str(SCRIPT), "rules", str(rules), str(out / "rules.json"),
                                 "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
                                capture_output=True, text=True)
        if result.returncode == 0:
            print(f"{name}: accepted, expected a failure")
            failed += 1
        else:
            print(f"{name}: fails as planted: {(result.stdout + result.stderr).strip()}")

    # A density run whose report has no drc check
    deck_report = out / "density_report.json"
    deck_report.write_text(json.dumps({"verdict": "SIGNOFF PARTIAL", "checks": {}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "deck", str(deck_report)], capture_output=True, text=True)
    if result.returncode == 0:
        print("density run without drc check: accepted, expected a failure")
        failed += 1
    else:
        print(f"density run without drc check: fails as planted: {(result.stdout + result.stderr).strip()}")

    cases, missed = grounded_cases(work, prefix, out)
    failed += missed

    print(f"{len(CASES) + 5 + cases - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
