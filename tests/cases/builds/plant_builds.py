#!/usr/bin/env python3
# ============================================================================
# plant_builds.py : build pairs the layout comparison must pass or fail
# ============================================================================

import re
import shutil
import struct
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
COMPARE = [sys.executable, str(ROOT / "scripts" / "compare_builds.py")]
STAGE = "6_final"
DATED = (0x01, 0x05)
BOUNDARY = 0x08
XY = 0x10


class Unfit(Exception):
    pass


def records(content):
    position = 0
    while position + 4 <= len(content):
        length, kind = struct.unpack_from(">HB", content, position)
        if length < 4:
            return
        yield position, length, kind
        position += length


# ----------------------------------------------------------------------------
# Edits of one side
# ----------------------------------------------------------------------------

def gds_dates(content):
    stamp = time.gmtime()
    dates = struct.pack(">6H", stamp.tm_year, stamp.tm_mon, stamp.tm_mday, stamp.tm_hour, stamp.tm_min,
                        stamp.tm_sec) * 2
    changed = bytearray(content)
    count = 0
    for position, length, kind in records(content):
        if kind in DATED and length == 28:
            changed[position + 4:position + 28] = dates
            count += 1
    if count == 0:
        raise Unfit("no BGNLIB or BGNSTR record")
    return bytes(changed)


def gds_boundary_byte(content):
    half = len(content) // 2
    in_boundary = False
    for position, length, kind in records(content):
        if kind == BOUNDARY:
            in_boundary = position >= half
        elif kind == XY and in_boundary and length >= 12:
            changed = bytearray(content)
            changed[position + 7] ^= 0x01  # lowest byte of the first x
            return bytes(changed)
    raise Unfit("no BOUNDARY in the second half of the file")


def gds_truncated(content):
    half = len(content) // 2
    for position, length, kind in records(content):
        if position >= half and kind == XY and length >= 12:
            return content[:position + 8]
    raise Unfit("no XY record in the second half of the file")


def def_component_moved(content):
    units = re.search(rb"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    section = re.search(rb"^COMPONENTS \d+ ;", content, re.M)
    if not units or not section:
        raise Unfit("no UNITS or COMPONENTS statement")
    shift = round(0.48 * int(units.group(1)))
    placed = re.compile(rb"(^\s*- \S+ \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
    match = placed.search(content, section.end())
    if not match:
        raise Unfit("no PLACED component")
    moved = str(int(match.group(2)) + shift).encode()
    return content[:match.start(2)] + moved + content[match.end(2):]


def def_date_line(content):
    at = content.index(b"\n", content.index(b"DESIGN ")) + 1
    return content[:at] + time.strftime("DATE %a %b %d %H:%M:%S %Y ;\n", time.gmtime()).encode() + content[at:]


def def_truncated(content):
    return content[:len(content) // 2]


# Each case: name, edited file, edit (None: file left out), DEF and GDS
# verdicts and a text that the failing file's report must hold
CASES = [
    ("identical copies", None, None, "PASS", "PASS", None),
    ("GDS dates rewritten", "gds", gds_dates, "PASS", "PASS", None),
    ("DEF date line added", "def", def_date_line, "PASS", "PASS", "1 date line dropped"),
    ("component moved 0.48 um", "def", def_component_moved, "FAIL", "PASS", "first difference"),
    ("boundary byte changed", "gds", gds_boundary_byte, "PASS", "FAIL", "XY in"),
    ("GDS truncated", "gds", gds_truncated, "PASS", "FAIL", "the record is truncated"),
    ("DEF missing", "def", None, "FAIL", "PASS", "missing"),
    ("DEF truncated", "def", def_truncated, "FAIL", "PASS", "no END DESIGN"),
    ("same files on both sides", "same", None, "FAIL", "FAIL", "A and B are the same file"),
]


def verdicts(output):
    found = {}
    for line in output.splitlines():
        match = re.match(rf"{STAGE}\.(def|gds): (PASS|FAIL)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found.get("def"), found.get("gds")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_builds.py SOURCE_BUILD WORK")
    source = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    originals = {kind: source / f"{STAGE}.{kind}" for kind in ("def", "gds")}
    for path in originals.values():
        if not path.is_file():
            sys.exit(f"plant_builds: no {path}")

    # Reference side as real copies
    reference = work / "reference"
    shutil.rmtree(reference, ignore_errors=True)
    reference.mkdir(parents=True)
    for path in originals.values():
        shutil.copyfile(path, reference / path.name)

    failed = 0
    for number, (name, kind, edit, def_expected, gds_expected, expected_text) in enumerate(CASES, 1):
        folder = work / f"case{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

        # Unchanged files linked to the source
        linked = reference if kind == "same" else source
        for other, path in originals.items():
            if other != kind:
                (folder / path.name).symlink_to(linked / path.name)
        if kind and edit:
            content = originals[kind].read_bytes()
            try:
                changed = edit(content)
            except Unfit as problem:
                print(f"FAILED: {name}: the source does not fit the case, {problem}")
                failed += 1
                continue
            if changed == content:
                print(f"FAILED: {name}: the edit changed nothing")
                failed += 1
                continue
            (folder / originals[kind].name).write_bytes(changed)

        result = subprocess.run(COMPARE + [str(reference), str(folder)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / "compare.log").write_text(output)
        found = verdicts(output)
        expected_code = 0 if (def_expected, gds_expected) == ("PASS", "PASS") else 1
        right = found == (def_expected, gds_expected) and result.returncode == expected_code
        if expected_text and expected_text not in output:
            right = False
        if right:
            print(f"passed: {name}: DEF {found[0]}, GDS {found[1]}, exit {result.returncode}")
        else:
            print(f"FAILED: {name}: DEF {found[0]}, GDS {found[1]}, exit {result.returncode}, expected DEF "
                  f"{def_expected}, GDS {gds_expected}{f' and {expected_text!r}' if expected_text else ''}, "
                  f"see {folder / 'compare.log'}")
            failed += 1

    print(f"plant_builds: {len(CASES) - failed} of {len(CASES)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
