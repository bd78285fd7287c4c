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
    return re.sub(r"(PIN fe_valid\b.*?LAYER )Metal4", r"\1Metal3", text, count=1, flags=re.S)


def clock_pin_to_metal3(text):
    return re.sub(r"(PIN clk_ctrl\b.*?LAYER )Metal5", r"\1Metal3", text, count=1, flags=re.S)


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


def check(lef):
    result = subprocess.run(CHECK + [str(lef)] + PLAN, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_lef.py LEF SCRATCH")
    source = Path(sys.argv[1]).read_text()
    scratch = Path(sys.argv[2])
    scratch.mkdir(parents=True, exist_ok=True)

    failed = 0
    code, log = check(sys.argv[1])
    print(f"{'passed' if code == 0 else 'FAILED'}: the abstract as built")
    failed += code != 0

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

    total = len(FAULTS) + 2
    print(f"lef faults: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
