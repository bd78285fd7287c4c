#!/usr/bin/env python3
# ============================================================================
# check_bank_copies.py : sweep bank copies in a synthesized netlist
# ============================================================================

import re
import sys
from pathlib import Path

LEARNERS = 4
FLOP_CELLS = ("sg13g2_dfrbp", "sg13g2_sdfrbp")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?u_learner_(\d+)\.sweep_bank\s*\(", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_bank_copies.py NETLIST")
    netlist = Path(sys.argv[1])
    try:
        text = netlist.read_text()
    except OSError as error:
        print(f"FAIL {netlist}: {error.strerror}")
        return 1
    if not re.search(r"^module prml_adapt\s*\(", text, re.M):
        print(f"FAIL {netlist} holds no module prml_adapt")
        return 1

    copies = {learner: [] for learner in range(LEARNERS)}
    for cell, learner in INSTANCE.findall(text):
        copies.setdefault(int(learner), []).append(cell)

    found = 0
    for learner, cells in sorted(copies.items()):
        if learner < LEARNERS and len(cells) == 1 and cells[0].startswith(FLOP_CELLS):
            found += 1
        print(f"u_learner_{learner}.sweep_bank  {' '.join(cells) or 'missing'}")

    if found != LEARNERS or len(copies) != LEARNERS:
        print(f"FAIL {found} of {LEARNERS} sweep_bank copies in {netlist}, one flop a learner is needed")
        return 1
    print(f"PASS {found} of {LEARNERS} sweep_bank copies in {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
