#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : pin compatibility of an abstract with a reference abstract
# ============================================================================
#
#   compare_lef.py REFERENCE NEW
#
# Compares the macro's outline (name, CLASS, FOREIGN, ORIGIN, SIZE), the
# library's BUSBITCHARS and DIVIDERCHAR, the set of signal pins with each
# pin's DIRECTION, USE, layers and every shape of its ports, and the supply
# pins (names, DIRECTION, USE, layers, shapes). Obstructions and antenna
# statements are left out. Prints one line per difference and a last line
# PASS or FAIL; exits 1 on any difference and 2 on a file it cannot parse.

import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

# Statements read and kept, or read and left out of the comparison
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "POWER",
                    "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "TAPERRULE", "MUSTJOIN", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}
VALUES = {"DIRECTION": {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"},
          "USE": {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"},
          "SHAPE": {"ABUTMENT", "RING", "FEEDTHRU"}}


class ParseError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            for match in TOKEN.finditer(line):
                if match.group(0).startswith("#"):
                    break
                self.tokens.append((match.group(0), number))
        self.at = 0

    def error(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ParseError(f"{self.path}: line {line}: {message}")

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.error(f"file ends where {expected or 'a word'} is due")
        word = self.tokens[self.at][0]
        if expected is not None and word != expected:
            self.error(f"{word} where {expected} is due")
        self.at += 1
        return word

    def statement(self):
        words = []
        while True:
            if self.peek() is None:
                self.error(f"file ends inside {' '.join(words[:2]) or 'a statement'}, before its ';'")
            word = self.take()
            if word == ";":
                return words
            if word in ("END", "MACRO", "PIN", "PORT", "OBS") and words and words[0] not in ("PROPERTY", "NETEXPR"):
                self.at -= 1
                self.error(f"{' '.join(words)} has no closing ';'")
            words.append(word)

    def skip_block(self, name=None):
        """Statements up to END [name]"""
        while True:
            if self.peek() == "END":
                self.take()
                if name is not None:
                    self.take(name)
                return
            if self.peek() is None:
                self.error(f"file ends inside {name or 'a block'}")
            self.statement()


def number(reader, word):
    try:
        return round(float(word), 6)
    except ValueError:
        reader.error(f"{word} is no number")


def shape(reader, words, layer):
    kind = words[0]
    values = words[1:]
    mask = None
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            reader.error(f"{kind} MASK without a number")
        mask, values = values[1], values[2:]
    if kind == "VIA":
        if len(values) != 3:
            reader.error(f"VIA needs x y and a via name, has {' '.join(values)}")
        return ("VIA", values[2], mask, number(reader, values[0]), number(reader, values[1]))
    if layer is None:
        reader.error(f"{kind} before any LAYER")
    if kind == "RECT":
        if len(values) != 4:
            reader.error(f"RECT needs four numbers, has {' '.join(values)}")
        x1, y1, x2, y2 = (number(reader, value) for value in values)
        return ("RECT", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind in ("POLYGON", "PATH"):
        points = [number(reader, value) for value in values]
        if len(points) % 2 or len(points) < (6 if kind == "POLYGON" else 2):
            reader.error(f"{kind} with {len(points)} coordinates")
        return (kind, layer, mask) + tuple(points)
    reader.error(f"{kind} is no shape this comparison reads")


def read_port(reader):
    reader.take("PORT")
    layer = None
    shapes = []
    while True:
        if reader.peek() == "END":
            reader.take()
            return tuple(sorted(shapes))
        words = reader.statement()
        if not words:
            reader.error("empty statement in PORT")
        if words[0] == "LAYER":
            if len(words) < 2:
                reader.error("LAYER without a name")
            layer = words[1]
        elif words[0] in ("CLASS", "WIDTH"):
            continue
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            shapes.append(shape(reader, words, layer))
        else:
            reader.error(f"{words[0]} in PORT is not read by this comparison")


def read_pin(reader):
    reader.take("PIN")
    name = reader.take()
    pin = {"ports": [], "statements": {}}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            return name, pin
        if word == "PORT":
            pin["ports"].append(read_port(reader))
        elif word is None:
            reader.error(f"file ends inside PIN {name}")
        elif word.startswith("ANTENNA"):
            reader.statement()
        elif word in PIN_STATEMENTS:
            words = reader.statement()
            if words[0] in VALUES and " ".join(words[1:]) not in VALUES[words[0]]:
                reader.error(f"{' '.join(words)} in PIN {name}")
            pin["statements"][words[0]] = " ".join(words[1:])
        else:
            reader.error(f"{word} in PIN {name} is not read by this comparison")


def read_macro(reader):
    reader.take("MACRO")
    name = reader.take()
    macro = {"name": name, "outline": {}, "pins": {}}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            return macro
        if word is None:
            reader.error(f"file ends inside MACRO {name}")
        if word == "PIN":
            pin_name, pin = read_pin(reader)
            if pin_name in macro["pins"]:
                reader.error(f"PIN {pin_name} twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            reader.take()
            reader.skip_block()
        elif word == "DENSITY":
            reader.take()
            reader.skip_block()
        elif word in MACRO_STATEMENTS:
            words = reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    reader.error(f"SIZE {' '.join(words[1:])}")
                value = (number(reader, words[1]), number(reader, words[3]))
            elif words[0] == "ORIGIN":
                if len(words) != 3:
                    reader.error(f"ORIGIN {' '.join(words[1:])}")
                value = (number(reader, words[1]), number(reader, words[2]))
            elif words[0] == "FOREIGN":
                if len(words) not in (2, 4, 5):
                    reader.error(f"FOREIGN {' '.join(words[1:])}")
                value = (words[1],) + tuple(number(reader, word) for word in words[2:4]) + tuple(words[4:])
            else:
                value = " ".join(words[1:])
            macro["outline"].setdefault(words[0], []).append(value)
        else:
            reader.error(f"{word} in MACRO {name} is not read by this comparison")


def read_lef(path):
    reader = Reader(path)
    if not reader.tokens:
        raise ParseError(f"{path}: empty")
    library = {}
    macros = []
    while reader.peek() is not None:
        word = reader.peek()
        if word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "END":
            reader.take()
            reader.take("LIBRARY")
            if reader.peek() is not None:
                reader.error("text after END LIBRARY")
        elif word in LIBRARY_BLOCKS:
            reader.take()
            reader.skip_block(word)
        elif word == "SITE":
            reader.take()
            reader.skip_block(reader.take())
        elif word in LIBRARY_STATEMENTS:
            words = reader.statement()
            library[words[0]] = " ".join(words[1:])
        else:
            reader.error(f"{word} is not read by this comparison")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACROs, an abstract has one")
    return library, macros[0]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def text_of(shape_):
    if shape_[0] == "VIA":
        return f"VIA {shape_[1]} at {shape_[3]:g} {shape_[4]:g}"
    mask = f" MASK {shape_[2]}" if shape_[2] else ""
    return f"{shape_[1]} {shape_[0]}{mask} {' '.join(f'{value:g}' for value in shape_[3:])}"


def shapes_text(shapes, limit=3):
    listed = "; ".join(text_of(item) for item in shapes[:limit])
    return listed + (f"; and {len(shapes) - limit} more" if len(shapes) > limit else "")


def layers(pin):
    return sorted({item[1] for port in pin["ports"] for item in port if item[0] != "VIA"})


def compare(reference, new):
    differences = []
    (ref_library, ref), (new_library, cand) = reference, new
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if ref_library.get(key) != new_library.get(key):
            differences.append(f"{key}: {ref_library.get(key, 'none')} in the reference, "
                               f"{new_library.get(key, 'none')} in the new abstract")
    if ref["name"] != cand["name"]:
        differences.append(f"MACRO: {ref['name']} in the reference, {cand['name']} in the new abstract")
    def outline_text(values):
        if not values:
            return "none"
        return "; ".join(value if isinstance(value, str) else
                         " ".join(f"{item:g}" if isinstance(item, float) else item for item in value)
                         for value in values)

    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        old, now = ref["outline"].get(key), cand["outline"].get(key)
        if old != now:
            differences.append(f"{key}: {outline_text(old)} in the reference, {outline_text(now)} in the new abstract")

    def kind(pin):
        return "supply" if pin["statements"].get("USE", "SIGNAL") in SUPPLY_USES else "signal"

    for name in sorted(set(ref["pins"]) - set(cand["pins"])):
        differences.append(f"{kind(ref['pins'][name])} pin {name}: in the reference only")
    for name in sorted(set(cand["pins"]) - set(ref["pins"])):
        differences.append(f"{kind(cand['pins'][name])} pin {name}: in the new abstract only")
    for name in sorted(set(ref["pins"]) & set(cand["pins"])):
        old, now = ref["pins"][name], cand["pins"][name]
        label = f"{kind(old)} pin {name}"
        for key, default in (("DIRECTION", "none"), ("USE", "SIGNAL (none stated)")):
            if old["statements"].get(key, default) != now["statements"].get(key, default):
                differences.append(f"{label}: {key} {old['statements'].get(key, default)} in the reference, "
                                   f"{now['statements'].get(key, default)} in the new abstract")
        if layers(old) != layers(now):
            differences.append(f"{label}: layers {' '.join(layers(old)) or 'none'} in the reference, "
                               f"{' '.join(layers(now)) or 'none'} in the new abstract")
        old_shapes = sorted(item for port in old["ports"] for item in port)
        new_shapes = sorted(item for port in now["ports"] for item in port)
        if old_shapes != new_shapes:
            gone = sorted(set(old_shapes) - set(new_shapes))
            added = sorted(set(new_shapes) - set(old_shapes))
            if not gone and not added:
                differences.append(f"{label}: {len(old_shapes)} shapes in the reference, {len(new_shapes)} "
                                   f"in the new abstract, some repeated")
            else:
                differences.append(f"{label}: shapes differ, reference only: {shapes_text(gone) or 'none'}; "
                                   f"new only: {shapes_text(added) or 'none'}")
        elif sorted(old["ports"]) != sorted(now["ports"]):
            differences.append(f"{label}: the same shapes in {len(old['ports'])} PORTs in the reference, "
                               f"{len(now['ports'])} in the new abstract")
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE NEW")
        print("FAIL")
        return 2
    reference, new = sys.argv[1:3]
    try:
        parsed = [read_lef(reference), read_lef(new)]
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"cannot parse {error}")
        print(f"FAIL {Path(new).name} against {Path(reference).name}: unreadable")
        return 2
    differences = compare(*parsed)
    for line in differences:
        print(line)
    pins = parsed[0][1]["pins"].values()
    supplies = sum(pin["statements"].get("USE") in SUPPLY_USES for pin in pins)
    summary = (f"{Path(new).name} against {Path(reference).name}: "
               f"{len(pins) - supplies} signal and {supplies} supply pins in the reference")
    if differences:
        print(f"FAIL {summary}, {len(differences)} differences")
        return 1
    print(f"PASS {summary}, outline and pins the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
