#!/usr/bin/env python3
# ============================================================================
# compare_builds.py : final DEF and GDS of two builds compared
# ============================================================================

import argparse
import bisect
import hashlib
import re
import struct
import sys
from pathlib import Path

# DEF statements that end the header
DEF_BODY = {b"DIEAREA", b"ROW", b"TRACKS", b"GCELLGRID", b"VIAS", b"STYLES", b"NONDEFAULTRULES", b"REGIONS",
            b"COMPONENTMASKSHIFT", b"COMPONENTS", b"PINS", b"PINPROPERTIES", b"BLOCKAGES", b"SLOTS", b"FILLS",
            b"SPECIALNETS", b"NETS", b"SCANCHAINS", b"GROUPS", b"BEGINEXT", b"END"}
DATE_STAMP = re.compile(rb"\d{4}[-/]\d{1,2}[-/]\d{1,2}|\b\d{1,2}:\d{2}:\d{2}\b")

GDS_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
             0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
             0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
             0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
             0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2A: "ELFLAGS",
             0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x30: "BGNEXTN", 0x31: "ENDEXTN"}
GDS_ELEMENT_SIZE = {0: 0, 1: 2, 2: 2, 3: 4, 4: 4, 5: 8, 6: 1}
GDS_DATED = {0x01, 0x05}
GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06


class Unreadable(Exception):
    pass


def record_name(kind):
    return GDS_NAMES.get(kind, f"type 0x{kind:02x}")


def shorten(line, width=110):
    text = line.decode("utf-8", "replace").rstrip("\r\n")
    return text if len(text) <= width else text[:width] + " ..."


def read_bytes(path):
    if not path.is_file():
        raise Unreadable("missing")
    content = path.read_bytes()
    if not content:
        raise Unreadable("empty")
    return content


# ----------------------------------------------------------------------------
# DEF without date stamps
# ----------------------------------------------------------------------------

def is_date_line(line):
    words = line.split()
    if not words:
        return False
    if words[0] == b"DATE":
        return True
    return (words[0].startswith(b"#") or words[0] == b"HISTORY") and DATE_STAMP.search(line) is not None


def normalise_def(path):
    content = read_bytes(path)
    lines = content.splitlines(keepends=True)

    # Date lines are dropped in the header only, so that a stamp written
    # into the body still counts as a difference.
    kept = []
    dropped = []
    in_header = True
    named = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if in_header and words and words[0] in DEF_BODY:
            in_header = False
        if in_header and words[:1] == [b"DESIGN"]:
            named = True
        if in_header and is_date_line(line):
            dropped.append(number)
            continue
        kept.append(line)

    if not named:
        raise Unreadable("no DESIGN statement in the header")
    last = next((line.strip() for line in reversed(lines) if line.strip()), b"")
    if last != b"END DESIGN":
        raise Unreadable("no END DESIGN at the end, the file is cut short")
    return {"content": b"".join(kept), "dropped": dropped}


def def_line_at(side, offset):
    content = side["content"]
    start = content.rfind(b"\n", 0, offset) + 1
    end = content.find(b"\n", offset)
    line = content[start:] if end < 0 else content[start:end]
    kept_index = content.count(b"\n", 0, start)

    # Kept line to the file's own line number
    number = kept_index + 1
    for dropped in side["dropped"]:
        if dropped <= number:
            number += 1
    return number, line, start == len(content)


# ----------------------------------------------------------------------------
# GDS records with the dates zeroed
# ----------------------------------------------------------------------------

def normalise_gds(path):
    content = read_bytes(path)
    normal = bytearray(content)
    offsets = []
    kinds = []
    structures = []
    position = 0
    ended = False

    def fault(text):
        return Unreadable(f"record {index} ({record_name(kind)}) at byte {position} {text}")

    size_of = GDS_ELEMENT_SIZE.get
    total = len(content)
    while position < total:
        index = len(offsets)
        if total - position < 4:
            raise Unreadable(f"record {index} at byte {position} is cut short in its header")
        length, kind, data_type = struct.unpack_from(">HBB", content, position)
        if length < 4 or length % 2:
            raise fault(f"has length {length}")
        if position + length > total:
            raise fault("runs past the end of the file, the record is truncated")
        size = size_of(data_type)
        if size is None:
            raise fault(f"has data type {data_type}")
        if (length - 4) % (size or 1) or (size == 0 and length != 4):
            raise fault(f"has {length - 4} data bytes for data type {data_type}")
        if index == 0 and kind != 0x00:
            raise Unreadable("the file does not begin with a HEADER record")

        if kind in GDS_DATED:
            if data_type != 2 or length != 28:
                raise fault("does not hold two dates")
            normal[position + 4:position + 28] = bytes(24)
        elif kind == GDS_STRNAME:
            name = content[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            structures.append((index, name))

        offsets.append(position)
        kinds.append(kind)
        position += length
        if kind == GDS_ENDLIB:
            ended = True
            break

    if not ended:
        raise Unreadable(f"no ENDLIB record after {len(offsets)} records, the file is cut short")

    # Some writers pad the stream with zeros after ENDLIB to a whole block
    if any(content[position:]):
        raise Unreadable(f"{len(content) - position} bytes after ENDLIB that are not zero padding")
    return {"content": bytes(normal[:position]), "offsets": offsets, "kinds": kinds, "structures": structures}


def gds_record_at(side, offset):
    index = bisect.bisect_right(side["offsets"], offset) - 1
    at = bisect.bisect_right([first for first, _ in side["structures"]], index) - 1
    structure = side["structures"][at][1] if at >= 0 else "the library header"
    return index, record_name(side["kinds"][index]), structure


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def first_difference(first, second):
    step = 1 << 20
    for start in range(0, min(len(first), len(second)), step):
        if first[start:start + step] != second[start:start + step]:
            for offset in range(start, start + step):
                if first[offset] != second[offset]:
                    return offset
    return min(len(first), len(second))


def describe_def(sides, offset):
    lines = []
    for label, side in zip("AB", sides):
        number, line, at_end = def_line_at(side, offset)
        if at_end:
            lines.append(f"    {label} ends before line {number}")
        else:
            lines.append(f"    {label} line {number}: {shorten(line)}")
    return ["  first difference"] + lines


def describe_gds(sides, offset):
    lines = []
    for label, side in zip("AB", sides):
        if offset >= len(side["content"]):
            lines.append(f"    {label} ends after record {len(side['offsets']) - 1}")
            continue
        index, name, structure = gds_record_at(side, offset)
        lines.append(f"    {label} record {index}: {name} in {structure}, byte {side['offsets'][index]}")
    return ["  first difference"] + lines


def compare(name, paths, normalise, describe):
    sides = []
    report = []
    for label, path in zip("AB", paths):
        try:
            side = normalise(path)
        except Unreadable as problem:
            sides.append(None)
            report.append(f"  {label} {path}: {problem}")
            continue
        except OSError as problem:
            sides.append(None)
            report.append(f"  {label} {path}: {problem.strerror}")
            continue
        sides.append(side)
        digest = hashlib.sha256(side["content"]).hexdigest()
        dropped = side.get("dropped")
        note = f" ({len(dropped)} date line{'s' if len(dropped) > 1 else ''} dropped)" if dropped else ""
        report.append(f"  {label} {path}: sha256 {digest}{note}")

    same_file = all(path.is_file() for path in paths) and paths[0].samefile(paths[1])
    if same_file:
        report.append("  A and B are the same file")
    passed = None not in sides and not same_file and sides[0]["content"] == sides[1]["content"]
    if None not in sides and sides[0]["content"] != sides[1]["content"]:
        report += describe(sides, first_difference(sides[0]["content"], sides[1]["content"]))

    print(f"{name}: {'PASS' if passed else 'FAIL'}")
    print("\n".join(report))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the final DEF and GDS of two build folders.")
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--stage", default="6_final")
    arguments = parser.parse_args()

    builds = (arguments.build_a, arguments.build_b)
    results = [
        compare(f"{arguments.stage}.def", [build / f"{arguments.stage}.def" for build in builds],
                normalise_def, describe_def),
        compare(f"{arguments.stage}.gds", [build / f"{arguments.stage}.gds" for build in builds],
                normalise_gds, describe_gds),
    ]

    failed = results.count(False)
    print(f"compare_builds: {'PASS' if not failed else f'FAIL ({failed} of {len(results)} files)'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
