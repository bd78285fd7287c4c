#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : census of the hold cells in a layout, by where they lead
# ============================================================================
#
# Run by OpenROAD's Python on a routed database:
#
#   openroad -python -exit scripts/hold_cells.py DATABASE REPORT
#
# A hold cell is an instance named by one of the flow's hold repairs
#
#   hold*           repair_timing -hold in the route stage
#   sram_hold*      the route stage's delay cells at SRAM inputs
#   eco_port_hold*  the eco stage's delay cells ahead of output port buffers
#   eco_end_hold*   the eco stage's delay cells at ends near hold with setup to spare
#   eco_hold*       the eco stage's hold repair
#
# or any other instance of a delay cell (sg13g2_dlygate*). Each one is
# followed forward through further hold cells to the pin that it delays:
#
#   SRAM PIN    an input pin of an SRAM macro (bus index dropped)
#   scan in     the SCD pin of a scan flop
#   flop D      the D pin of a flop
#   output port a port buffer that drives an output port
#   logic       any other cell's input
#
# The report counts the cells by repair, cell and destination. The script
# fails on a database without hold cells, on a hold cell whose output has
# no load, on a chain that does not end, and on a destination of no kind.

import collections
import os
import re
import sys

import odb

SCRIPT = "scripts/hold_cells.py"
REPAIRS = ("eco_port_hold", "eco_end_hold", "sram_hold", "eco_hold", "hold")


def fail(message):
    print(f"hold-cells: FAIL {message}")
    sys.exit(1)


def repair_of(inst):
    """The repair that named a hold cell, or None for another cell"""
    name = inst.getName().lstrip("\\").split(".")[-1].split("/")[-1]
    for repair in REPAIRS:
        if name.startswith(repair):
            return repair
    if inst.getMaster().getName().startswith("sg13g2_dlygate"):
        return "other delay cell"
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def drives_output_port(inst):
    net = output_net(inst)
    return net is not None and any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())


def destination(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return f"SRAM {re.sub(r'\[\d+\]$', '', pin)}"
    cell = master.getName()
    if re.match(r"sg13g2_sdf", cell) and pin == "SCD":
        return "scan in"
    if re.match(r"sg13g2_(s)?df", cell) and pin == "D":
        return "flop D"
    if drives_output_port(inst):
        return "output port"
    return "logic"


def ends(inst, hold, depth=0):
    """The pins that a hold cell delays, through further hold cells"""
    if depth > 40:
        fail(f"the chain through {inst.getName()} does not end")
    net = output_net(inst)
    if net is None:
        fail(f"{inst.getName()} has no output net")
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not net.getBTerms():
        fail(f"{inst.getName()} drives {net.getName()}, which has no load")
    found = []
    for bterm in net.getBTerms():
        found.append(f"port {bterm.getName()}")
    for iterm in loads:
        load = iterm.getInst()
        if load.getId() in hold:
            found += ends(load, hold, depth + 1)
        else:
            found.append(destination(iterm))
    return found


def main():
    if len(sys.argv) != 3:
        fail(f"usage: openroad -python -exit {SCRIPT} DATABASE REPORT")
    database, report = sys.argv[1:]
    if not os.path.isfile(database):
        fail(f"no database {database}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:  # noqa: BLE001 - any read error stops the census
        fail(f"cannot read {database}: {error}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{database} holds no block")

    hold = {}
    for inst in block.getInsts():
        repair = repair_of(inst)
        if repair:
            hold[inst.getId()] = (inst, repair)
    if not hold:
        fail(f"{database} has no hold cell")

    counts = collections.Counter()
    totals = collections.Counter()
    for inst, repair in hold.values():
        kinds = sorted(set(ends(inst, hold)))
        kind = " + ".join(kinds)
        counts[(repair, inst.getMaster().getName(), kind)] += 1
        totals[repair] += 1

    lines = [f"# Hold cells of {database} ({SCRIPT})", "",
             f"{'Repair':<18} {'Cell':<24} {'Delays':<28} {'Cells':>6}"]
    for (repair, cell, kind), count in sorted(counts.items(), key=lambda item: (REPAIRS + ("other delay cell",)).index(item[0][0]) * 1e6 - item[1]):
        lines.append(f"{repair:<18} {cell:<24} {kind:<28} {count:>6}")
    lines.append("")
    for repair in REPAIRS + ("other delay cell",):
        if totals[repair]:
            lines.append(f"{repair:<18} {totals[repair]:>6}")
    lines.append(f"{'all':<18} {sum(totals.values()):>6}")
    lines.append(f"PASS {sum(totals.values())} hold cells, every one followed to the pin that it delays")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
