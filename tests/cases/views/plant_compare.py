#!/usr/bin/env python3
# ============================================================================
# plant_compare.py : abstracts that the pin-compatibility comparison must
# reject, and changes it must let through
# ============================================================================
#
#   plant_compare.py REFERENCE SCRATCH
#
# Each case is a copy of the reference abstract with one edit, compared with
# the reference by scripts/compare_lef.py.

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
COMPARE = [sys.executable, str(ROOT / "scripts" / "compare_lef.py")]


def first_signal_pin(text):
    match = re.search(r"^  PIN (\S+)\n\s*DIRECTION INPUT ;\n\s*USE SIGNAL ;", text, re.M)
    return match.group(1) if match else None


def pin_moved(text):
    """The first input pin's shape moved 0.96 um along its edge"""
    name = first_signal_pin(text)
    if name is None:
        return text, "no input pin"

    height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        if y1 == 0 or abs(y2 - height) < 1e-3:  # south or north edge: along x
            x1, x2 = x1 + 0.96, x2 + 0.96
        else:
            y1, y2 = y1 + 0.96, y2 + 0.96
        return f"{match.group(1)}{x1:g} {y1:g} {x2:g} {y2:g} ;"

    pattern = rf"(PIN {re.escape(name)}\n(?:(?!  END ).*\n)*?\s*RECT\s+)(\S+ \S+ \S+ \S+) ;"
    return re.sub(pattern, move, text, count=1), f"signal pin {name}: shapes differ"


def outline_changed(text):
    """The outline 0.48 um narrower"""
    def narrow(match):
        return f"{match.group(1)}{float(match.group(2)) - 0.48:g}{match.group(3)}"
    return re.sub(r"^(\s*SIZE )([0-9.]+)( BY)", narrow, text, count=1, flags=re.M), "SIZE:"


def pin_dropped(text):
    """The first input pin left out"""
    name = first_signal_pin(text)
    pattern = rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n"
    return re.sub(pattern, "", text, count=1, flags=re.M | re.S), f"signal pin {name}: in the reference only"


def strap_moved(text):
    """One VDD strap moved 1 um"""
    def move(match):
        values = [float(value) for value in match.group(2).split()]
        return f"{match.group(1)}{values[0] + 1:g} {values[1]:g} {values[2] + 1:g} {values[3]:g} ;"
    pattern = r"(PIN VDD\n(?:(?!  END ).*\n)*?\s*RECT\s+)(\S+ \S+ \S+ \S+) ;"
    return re.sub(pattern, move, text, count=1), "supply pin VDD: shapes differ"


def truncated(text):
    """The file cut off inside its first pin"""
    at = text.index("  PIN ")
    return text[:at + 40], "cannot parse"


# Changes the comparison leaves out: obstructions and antenna statements
def obstruction_and_antenna(text):
    name = first_signal_pin(text)
    text = re.sub(rf"(PIN {re.escape(name)}\n(?:(?!  END ).*\n)*?)(    PORT\n)",
                  r"\1    ANTENNAGATEAREA 9.9 LAYER Metal4 ;\n    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;\n\2",
                  text, count=1)
    return re.sub(r"^(  OBS\n)", r"\1    LAYER Metal1 ;\n      RECT 0 0 1 1 ;\n", text, count=1, flags=re.M), None


CASES = [
    ("pin_moved", pin_moved),
    ("outline_changed", outline_changed),
    ("pin_dropped", pin_dropped),
    ("strap_moved", strap_moved),
    ("truncated", truncated),
    ("obstruction_and_antenna", obstruction_and_antenna),
]


def compare(reference, new):
    result = subprocess.run(COMPARE + [str(reference), str(new)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_compare.py REFERENCE SCRATCH")
    reference = Path(sys.argv[1])
    source = reference.read_text()
    scratch = Path(sys.argv[2])
    scratch.mkdir(parents=True, exist_ok=True)

    failed = 0
    code, log = compare(reference, reference)
    lines = log.strip().splitlines()
    same = code == 0 and lines[-1:] and lines[-1].startswith("PASS")
    print(f"{'passed' if same else 'FAILED'}: the reference against itself")
    failed += not same

    for name, edit in CASES:
        text, message = edit(source)
        if text == source:
            print(f"MISSED: {name} changed nothing in the reference")
            failed += 1
            continue
        copy = scratch / f"{name}.lef"
        copy.write_text(text)
        code, log = compare(reference, copy)
        last = log.strip().splitlines()[-1] if log.strip() else ""
        if message is None:
            good = code == 0 and last.startswith("PASS")
            print(f"{'passed' if good else 'FAILED'}: {name} (left out of the comparison)")
        else:
            good = code != 0 and last.startswith("FAIL") and message in log
            print(f"{'caught' if good else 'MISSED'}: {name} ({message})")
        if not good:
            print("  " + log.strip().replace("\n", "\n  "))
        failed += not good

    total = len(CASES) + 1
    print(f"compare faults: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
