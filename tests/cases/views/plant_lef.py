#!/usr/bin/env python3
# ============================================================================
# plant_lef.py : bad abstracts that the LEF check must reject
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = [sys.executable, str(ROOT / "scripts" / "check_lef.py")]
PLAN = [str(ROOT / "doc" / "specification.rst"), str(ROOT / "doc" / "integration.rst")]


def pin_to_metal3(text):
    return re.sub(r"(PIN fe_valid\b.*?^\s*LAYER )Metal4", r"\1Metal3", text, count=1, flags=re.S | re.M)


def clock_pin_to_metal3(text):
    return re.sub(r"(PIN clk_ctrl\b.*?^\s*LAYER )Metal5", r"\1Metal3", text, count=1, flags=re.S | re.M)


def narrower_die(text):
    return re.sub(r"^(\s*SIZE )[0-9.]+( BY)", r"\g<1>3245.76\2", text, count=1, flags=re.M)


def topmetal1_obstruction(text):
    return re.sub(r"^(\s*OBS\s*\n)", r"\1    LAYER TopMetal1 ;\n      RECT 0 0 10 10 ;\n", text, count=1, flags=re.M)


FAULTS = [
    ("pin_to_metal3", pin_to_metal3, "fe_valid: Metal3"),
    ("clock_pin_to_metal3", clock_pin_to_metal3, "clk_ctrl: Metal3"),
    ("narrower_die", narrower_die, "die 3245.76"),
    ("topmetal1_obstruction", topmetal1_obstruction, "obstructions on"),
]


# Antenna faults, held against the routed DEF and the cell LEF. Each edit
# gives the faulty text and the message the check must print.

def first_pin_with(text, keyword):
    match = re.search(rf"^  PIN (\S+)\n(?:(?!^  END ).*\n)*?\s*{keyword} ", text, re.M)
    return match.group(1) if match else "none"


def wrong_gate_area(text):
    """fe_valid's gate area 0.0005 um2 too large, five times the tolerance"""
    def bump(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.0005:.5f}".rstrip("0") + match.group(3)
    text = re.sub(r"(PIN fe_valid\n(?:(?!  END ).*\n)*?\s*ANTENNAGATEAREA )([0-9.]+)( LAYER)", bump, text, count=1)
    return text, "fe_valid: ANTENNAGATEAREA"


def dropped_gate_area(text):
    name = first_pin_with(text, "ANTENNAGATEAREA")
    text = re.sub(rf"(PIN {re.escape(name)}\n(?:(?!  END ).*\n)*?)\s*ANTENNAGATEAREA .*\n", r"\1\n", text, count=1)
    return text, f"{name}: no ANTENNAGATEAREA"


def dropped_diff_area(text):
    name = first_pin_with(text, "ANTENNADIFFAREA")
    text = re.sub(rf"(PIN {re.escape(name)}\n(?:(?!  END ).*\n)*?)\s*ANTENNADIFFAREA .*\n", r"\1\n", text, count=1)
    return text, f"{name}: no ANTENNADIFFAREA"


def stray_diff_area(text):
    """A diffusion area on clk_chan, the clock input, whose net has no diode"""
    text = re.sub(r"(PIN clk_chan\n(?:(?!  END ).*\n)*?)(    PORT\n)",
                  r"\1    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;\n\2", text, count=1)
    return text, "clk_chan: ANTENNADIFFAREA 2.0154, but no diff area"


ANTENNA_FAULTS = [
    ("wrong_gate_area", wrong_gate_area),
    ("dropped_gate_area", dropped_gate_area),
    ("dropped_diff_area", dropped_diff_area),
    ("stray_diff_area", stray_diff_area),
]


def check(lef, layout=()):
    result = subprocess.run(CHECK + [str(lef)] + PLAN + list(layout), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    arguments = sys.argv[1:]
    layout = []
    if "--def" in arguments:
        at = arguments.index("--def")
        layout = arguments[at + 1:]
        del arguments[at:]
        if not layout or "--cell-lef" not in layout:
            sys.exit("usage: plant_lef.py LEF SCRATCH [--def ROUTED_DEF --cell-lef LEF...]")
    if len(arguments) != 2:
        sys.exit("usage: plant_lef.py LEF SCRATCH [--def ROUTED_DEF --cell-lef LEF...]")
    source = Path(arguments[0]).read_text()
    scratch = Path(arguments[1])
    scratch.mkdir(parents=True, exist_ok=True)

    failed = 0
    code, log = check(arguments[0], layout)
    print(f"{'passed' if code == 0 else 'FAILED'}: the abstract as built"
          + (" (with its antenna areas against the routed DEF)" if layout else ""))
    failed += code != 0
    if code != 0:
        print(log.rstrip())

    for name, edit, message in FAULTS:
        text = edit(source)
        if text == source:
            print(f"MISSED: {name} changed nothing in the abstract")
            failed += 1
            continue
        lef = scratch / f"{name}.lef"
        lef.write_text(text)
        code, log = check(lef)
        caught = code != 0 and message in log
        print(f"{'caught' if caught else 'MISSED'}: {name} ({message})")
        failed += not caught

    skipped = 0
    for name, edit in ANTENNA_FAULTS:
        if not layout:
            print(f"not run: {name} (no routed DEF, early views)")
            skipped += 1
            continue
        text, message = edit(source)
        if text == source:
            print(f"MISSED: {name} changed nothing in the abstract")
            failed += 1
            continue
        lef = scratch / f"{name}.lef"
        lef.write_text(text)
        code, log = check(lef, layout)
        caught = code != 0 and message in log
        print(f"{'caught' if caught else 'MISSED'}: {name} ({message})")
        failed += not caught

    # The pin table of the integration notes without clk_ctrl's row
    notes = Path(PLAN[1]).read_text()
    bad_notes = re.sub(r"^\| East +\| Metal5 .*\n\+[-+]+\n", "", notes, count=1, flags=re.M)
    if bad_notes == notes:
        print("MISSED: clock_row_removed changed nothing in the integration notes")
        failed += 1
    else:
        copy = scratch / "integration_no_clock_row.rst"
        copy.write_text(bad_notes)
        result = subprocess.run(CHECK + [sys.argv[1], PLAN[0], str(copy)], capture_output=True, text=True)
        caught = result.returncode != 0 and "clk_ctrl: not named" in result.stdout + result.stderr
        print(f"{'caught' if caught else 'MISSED'}: clock_row_removed (clk_ctrl: not named)")
        failed += not caught

    total = len(FAULTS) + len(ANTENNA_FAULTS) + 2 - skipped
    print(f"lef faults: {total - failed} passed, {failed} failed" + (f", {skipped} not run" if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
