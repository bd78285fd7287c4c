# ============================================================================
# def_wiring.py : regular DEF wiring read path by path
# ============================================================================

import os
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
PATH_START = re.compile(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def wiring_parts(name, wiring, widths, rule):
    """Each wire, patch and via of one net's regular wiring, in DEF units:
    ("wire", layer, width, start, start extension, end, end extension),
    ("rect", layer, box) or ("via", layer, via name, point). widths and
    rule give each layer's width in DEF units. A wire's extension defaults
    to half its width, and a zero-length wire is given too."""
    for path in PATH_START.split(wiring):
        tokens = TOKEN.findall(path)
        if not tokens or tokens[0] == "+":
            continue
        layer = tokens[0]
        if layer not in widths:
            fail(f"{name}: unknown layer {layer}")
        taper = len(tokens) > 1 and tokens[1] == "TAPER"
        width = widths[layer] if taper or layer not in rule else rule[layer]
        index = 2 if taper else 1
        point = extension = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                end_extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    yield "wire", layer, width, point, extension, (x, y), end_extension
                point, extension = (x, y), end_extension
                index = close + 1
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{name}: patch without its point")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                yield "rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                index += 7
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE", "+"):
                fail(f"{name}: {token} in the wiring is not handled")
            else:
                if point is None:
                    fail(f"{name}: via {token} without a point")
                yield "via", layer, token, point
                index += 1
