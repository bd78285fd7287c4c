#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py : antenna areas at the signal pins of the abstract
# ============================================================================
#
# Run by OpenROAD's Python, after views.tcl has written the abstract:
#
#   openroad -python -exit scripts/lef_antenna.py DATABASE LEF
#
# For each signal pin of LEF, the port's net is taken from DATABASE and the
# antenna data of every cell pin on it from the cells' masters, which the
# flow read from the kit's cell LEF and the SRAM LEF:
#
#   ANTENNAGATEAREA  sum of the cell pins' ANTENNAGATEAREA (the inputs)
#   ANTENNADIFFAREA  sum of the cell pins' ANTENNADIFFAREA (the output
#                    drivers and the antenna diodes, sg13g2_antennanp A)
#
# A cell pin that states its area on several layers (sg13g2_sdfbbp_1 D on
# Metal1 and Metal2, the SRAMs' BIST enables on Metal2 and Metal3) counts
# once, with the largest of them: the gate area it ties once all of its own
# layers are made. Each figure is written on the layer of the block pin,
# only where it is not zero, so a pin without the statement has no gate
# (or no diffusion) on its net. scripts/check_lef.py recomputes the figures
# from the DEF and the cell LEF text.

import re
import sys
from pathlib import Path

import odb

SCRIPT = "scripts/lef_antenna.py"


def value_round(value):
    return round(value, 5)


def area(value):
    """An area in um2 as LEF text, to 0.00001 um2"""
    return f"{value_round(value):.5f}".rstrip("0").rstrip(".")


def pin_areas(mterm):
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        entries = mterm.getDefaultAntennaModel().getGateArea()
        gate = max((value for value, _ in entries), default=0.0)
    diff = max((value for value, _ in mterm.getDiffArea()), default=0.0)
    return gate, diff


def net_areas(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"{SCRIPT}: pin {port} of the abstract is no port of the database")
    net = bterm.getNet()
    gate = diff = 0.0
    cells = 0
    if net is not None:
        for iterm in net.getITerms():
            pin_gate, pin_diff = pin_areas(iterm.getMTerm())
            gate += pin_gate
            diff += pin_diff
            cells += 1
    return gate, diff, cells


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: openroad -python -exit {SCRIPT} DATABASE LEF")
    database, lef = sys.argv[1:3]

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    text = Path(lef).read_text()
    if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
        sys.exit(f"{SCRIPT}: {lef} already carries antenna areas")

    written = {"gate": 0, "diff": 0}
    seen = set()
    blank = []

    def pin(match):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if use and use.group(1) != "SIGNAL":
            return match.group(0)
        seen.add(name)
        layers = []
        for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M):
            if layer not in layers:
                layers.append(layer)
        if not layers:
            sys.exit(f"{SCRIPT}: pin {name} has no shape")
        gate, diff, cells = net_areas(block, name)
        statements = ""
        for layer in layers:
            if value_round(gate) > 0:
                statements += f"    ANTENNAGATEAREA {area(gate)} LAYER {layer} ;\n"
                written["gate"] += 1
            if value_round(diff) > 0:
                statements += f"    ANTENNADIFFAREA {area(diff)} LAYER {layer} ;\n"
                written["diff"] += 1
        if not statements:
            blank.append(name)
        # After the pin's DIRECTION, USE and SHAPE, before its first PORT
        head, port, tail = body.partition("    PORT\n")
        if not port:
            sys.exit(f"{SCRIPT}: pin {name} has no PORT")
        return f"  PIN {name}\n{head}{statements}{port}{tail}  END {name}\n"

    text, pins = re.subn(r"^  PIN (\S+)\n(.*?)^  END \1\n", pin, text, flags=re.M | re.S)
    if not pins or not seen:
        sys.exit(f"{SCRIPT}: no signal pins in {lef}")

    ports = {bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    if ports - seen:
        sys.exit(f"{SCRIPT}: ports without a pin in {lef}: {' '.join(sorted(ports - seen))}")

    source = Path(database).name
    note = (f"# Antenna areas of the signal pins written by {SCRIPT} from {source}:\n"
            "# ANTENNAGATEAREA is the sum of the ANTENNAGATEAREA of the cell pins on\n"
            "# the port's net, ANTENNADIFFAREA the sum of their ANTENNADIFFAREA (output\n"
            "# drivers, antenna diodes), in um2, from the kit's cell LEF and the SRAM\n"
            "# LEF, on the pin's layer. A pin without the statement has none on its net.\n")
    text, count = re.subn(r"^MACRO ", lambda match: note + match.group(0), text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{SCRIPT}: no MACRO in {lef}")

    Path(lef + ".antenna").write_text(text)
    Path(lef + ".antenna").replace(lef)
    print(f"{SCRIPT}: {len(seen)} signal pins of {Path(lef).name}: {written['gate']} gate area and "
          f"{written['diff']} diffusion area statements from {source}"
          + (f"; none at {len(blank)}: {' '.join(sorted(blank))}" if blank else ""))


main()
