#!/usr/bin/env python3
# ============================================================================
# cases.py : small clock-route DEFs for clock_route_check.py
# ============================================================================
#
# cases.py write                     writes the DEFs beside this file
# cases.py check TECH.lef [CELL.lef]  the clean DEFs must pass, each fault must fail

import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "clock_route_check.py"

# A root buffer at the clock port, one tree net on Metal4 and Metal5, and
# a leaf buffer clocking two flops; clk_ctrl drives one flop directly
COMPONENTS = [
    ("root", "sg13g2_buf_16", 20000, 80000),
    ("leaf", "sg13g2_buf_4", 60000, 30000),
    ("flop_0", "sg13g2_dfrbpq_1", 70000, 30000),
    ("flop_1", "sg13g2_dfrbpq_1", 70000, 40000),
    ("flop_2", "sg13g2_dfrbpq_1", 90000, 60000),
]

TREE_NET = "clknet_0_clk_chan"
TREE_WIRES = [
    "Metal4 ( 20480 80000 ) ( 20480 35280 )",
    "Metal4 ( 20480 35280 ) Via4_YX",
    "Metal5 ( 20480 35280 ) ( 60480 35280 )",
]

# Gated branch: a second leaf buffer on the tree net drives the clock gate,
# whose output feeds a buffer, an antenna diode and, through the buffer, a flop
GATE_COMPONENTS = [
    ("leaf_gate", "sg13g2_buf_4", 30000, 60000),
    ("gate", "sg13g2_slgcp_1", 40000, 60000),
    ("diode", "sg13g2_antennanp", 46000, 66000),
    ("gated_root", "sg13g2_buf_8", 50000, 70000),
    ("flop_3", "sg13g2_dfrbpq_1", 70000, 70000),
]

TREE_BRANCH_WIRES = [
    "Metal4 ( 20480 60480 ) Via4_YX",
    "Metal5 ( 20480 60480 ) ( 30480 60480 )",
]

# Pin access at the leaf buffer, whose outline spans (60, 30) to (63.84, 33.78):
# the trunk comes down on Metal4 and steps along Metal3 to the via stack on
# the pin. The check allows 1 um of such stub inside the cell's outline.
def pin_access(via_x, stack_x):
    return [
        f"Metal5 ( {via_x} 35280 ) Via4_YX",
        f"Metal4 ( {via_x} 35280 ) ( {via_x} 31920 )",
        f"Metal4 ( {via_x} 31920 ) Via3_XY",
        f"Metal3 ( {via_x} 31920 ) ( {stack_x} 31920 )",
        f"Metal3 ( {stack_x} 31920 ) Via2_YX",
        f"Metal2 ( {stack_x} 31920 ) Via1_YY",
    ]


GATE_INPUT_NET = "clknet_leaf_gate"
GATE_INPUT_WIRES = [
    "Metal2 ( 30960 60000 ) ( 30960 61680 )",
    "Metal2 ( 30960 61680 ) Via2_YX",
    "Metal3 ( 30960 61680 ) ( 40480 61680 )",
]

GATED_NET = "gated_clk"
GATED_WIRES = [
    "Metal4 ( 45000 60480 ) ( 45000 70480 )",
    "Metal4 ( 45000 70480 ) Via4_YX",
    "Metal5 ( 45000 70480 ) ( 50480 70480 )",
]
GATED_OFF_LAYER = [
    "Metal3 ( 45000 60480 ) ( 45000 70480 )",
    "Metal3 ( 45000 70480 ) ( 50480 70480 )",
]

# Neighbours of the trunk, whose Metal4 wire spans x 20.28 to 20.68 um up to
# y 80.20 um and whose Metal5 wire spans y 35.08 to 35.48 um. The check's
# bound is 0.42 um, and the corner cases are 0.424 and 0.410 um apart.
SIGNAL_NET = "data"

# name: (signal net wiring, supply strap wiring, message the check must give)
SPACING_CASES = {
    "spacing_clear": (["Metal4 ( 21200 50000 ) ( 21200 60000 )"], [], None),
    "spacing_minimum": (["Metal4 ( 20990 50000 ) ( 20990 60000 )"], [],
                        rf"0\.210 um  Metal4  {TREE_NET} to {SIGNAL_NET} \(signal\)"),
    "corner_clear": (["Metal4 ( 21080 80600 ) ( 25000 80600 )"], [], None),
    "corner_close": (["Metal4 ( 21070 80590 ) ( 25000 80590 )"], [],
                     rf"0\.410 um  Metal4  {TREE_NET} to {SIGNAL_NET} \(signal\)"),
    "via_close": (["Metal4 ( 40000 30000 ) ( 40000 34680 )", "Metal4 ( 40000 34680 ) Via4_YX"], [],
                  rf"0\.300 um  Metal5  {TREE_NET} to {SIGNAL_NET} \(signal\)"),
    "strap_close": ([], ["Metal5 2000 + SHAPE STRIPE ( 30000 36780 ) ( 50000 36780 )"],
                    rf"0\.300 um  Metal5  {TREE_NET} to VDD \(supply\)"),
    "short": (["Metal4 ( 19000 50000 ) ( 22000 50000 )"], [], rf"short  Metal4  {TREE_NET} to {SIGNAL_NET} \(signal\)"),
}

# name: (tree net wiring and rule, gated net wiring or no gate, message the check must give)
CASES = {
    "good": (TREE_WIRES, True, None, None),
    "off_layer": ([TREE_WIRES[0], TREE_WIRES[1], TREE_WIRES[2].replace("Metal5", "Metal3")], True, None,
                  rf"{TREE_NET}: 40\.00 um of wire on Metal3"),
    "narrow": (TREE_WIRES, False, None, rf"{TREE_NET}: .* on Metal4 only 0\.200 um wide"),
    "unrouted": ([], True, None, rf"{TREE_NET}: no wires"),
    "gate_input": (TREE_WIRES, True, GATED_WIRES, None),
    "gated_off_layer": (TREE_WIRES, True, GATED_OFF_LAYER, rf"{GATED_NET}: 10\.00 um of wire on Metal3"),
    "stub_inside": (TREE_WIRES + pin_access(60480, 61440), True, None, None),
    "stub_over": (TREE_WIRES + pin_access(60480, 61560), True, None,
                  rf"{TREE_NET}: 1\.08 um of Metal2 and Metal3 stub at leaf, over the 1\.00 um limit"),
    "stub_outside": (TREE_WIRES + pin_access(59760, 60480), True, None,
                     rf"{TREE_NET}: 0\.72 um of wire on Metal3 at \(59\.76, 31\.92\) .* not a pin-access stub"),
}


def net_text(name, connections, rule, wires, use="CLOCK"):
    text = f"    - {name} {connections} + USE {use}"
    if rule:
        text += " + NONDEFAULTRULE CLOCK_2W2S"
    if wires:
        text += "\n      + ROUTED " + "\n      NEW ".join(wires)
    return text + " ;"


def def_text(name, wires, rule, gated_wires, signal_wires=(), strap_wires=()):
    components = COMPONENTS + (GATE_COMPONENTS if gated_wires else [])
    tree_connections = "( root X ) ( leaf A )" + (" ( leaf_gate A )" if gated_wires else "")
    tree_wires = wires + (TREE_BRANCH_WIRES if gated_wires and wires else [])
    # The port's net ends 10 um above the trunk, so that the two do not touch
    nets = [
        net_text("clk_chan", "( PIN clk_chan ) ( root A )", True, ["Metal4 ( 20480 100000 ) ( 20480 90000 )"]),
        net_text(TREE_NET, tree_connections, rule, tree_wires),
        net_text("clknet_leaf", "( leaf X ) ( flop_0 CLK ) ( flop_1 CLK )", False,
                 ["Metal2 ( 60480 30000 ) ( 60480 40000 )"]),
        net_text("clk_ctrl", "( PIN clk_ctrl ) ( flop_2 CLK )", False, ["Metal3 ( 100000 60420 ) ( 90000 60420 )"]),
    ]
    if gated_wires:
        nets += [
            net_text(GATE_INPUT_NET, "( leaf_gate X ) ( gate CLK )", False, GATE_INPUT_WIRES),
            net_text(GATED_NET, "( gate GCLK ) ( diode A ) ( gated_root A )", True, gated_wires),
            net_text("clknet_gated_leaf", "( gated_root X ) ( flop_3 CLK )", False,
                     ["Metal2 ( 50960 70000 ) ( 50960 70480 )", "Metal2 ( 50960 70480 ) ( 70480 70480 )"]),
        ]
    if signal_wires:
        nets.append(net_text(SIGNAL_NET, "( flop_1 Q ) ( flop_2 D )", False, signal_wires, "SIGNAL"))
    specials = []
    if strap_wires:
        specials = ["SPECIALNETS 1 ;", "    - VDD + USE POWER",
                    "      + ROUTED " + "\n      NEW ".join(strap_wires) + " ;", "END SPECIALNETS"]

    lines = [f"# Generated by tests/cases/clock_route/cases.py ({name}); do not edit",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN clock_route_{name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {inst} {master} + PLACED ( {x} {y} ) N ;" for inst, master, x, y in components]
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - clk_chan + NET clk_chan + DIRECTION INPUT + USE CLOCK ;",
              "    - clk_ctrl + NET clk_ctrl + DIRECTION INPUT + USE CLOCK ;",
              "END PINS"]
    lines += specials
    lines += [f"NETS {len(nets)} ;"]
    lines += nets
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def all_cases():
    """name: (tree wiring, rule, gated wiring, signal wiring, strap wiring, message)"""
    cases = {name: (wires, rule, gated_wires, [], [], message)
             for name, (wires, rule, gated_wires, message) in CASES.items()}
    cases.update({name: (TREE_WIRES, True, None, signal_wires, strap_wires, message)
                  for name, (signal_wires, strap_wires, message) in SPACING_CASES.items()})
    return cases


def write():
    for name, (wires, rule, gated_wires, signal_wires, strap_wires, _) in all_cases().items():
        (HERE / f"{name}.def").write_text(def_text(name, wires, rule, gated_wires, signal_wires, strap_wires))
        print(f"wrote {HERE / f'{name}.def'}")


def check(lefs):
    failures = []
    for name, (*_, message) in all_cases().items():
        result = subprocess.run([sys.executable, str(CHECK), str(HERE / f"{name}.def"), *lefs],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if message is None:
            verdict = "passes" if result.returncode == 0 else "FAILS"
            if result.returncode != 0:
                failures.append(f"{name}:\n{result.stdout}")
        else:
            caught = result.returncode != 0 and re.search(message, result.stdout) is not None
            verdict = "caught" if caught else "MISSED"
            if not caught:
                failures.append(f"{name}:\n{result.stdout}")
        print(f"{name:16} {verdict}")
    if failures:
        print("\n".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    if sys.argv[1:2] == ["write"]:
        write()
    elif sys.argv[1:2] == ["check"] and len(sys.argv) in (3, 4):
        check(sys.argv[2:])
    else:
        sys.exit("usage: cases.py write | cases.py check TECH.lef [CELL.lef]")
