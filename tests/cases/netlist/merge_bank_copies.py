#!/usr/bin/env python3
# ============================================================================
# merge_bank_copies.py : netlist with one flop for all sweep bank copies
# ============================================================================

import re
import sys
from pathlib import Path

# Learners 1 to 3 lose their flop and take learner 0's output, as Yosys
# leaves the netlist when it merges the copies
COPY = re.compile(r"^  \w+ \\u_learner_(\d+)\.sweep_bank  \(\n(.*?)^  \);\n", re.M | re.S)
OUTPUT = re.compile(r"\.Q\((.+?)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_bank_copies.py NETLIST MERGED")
    source, merged = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    copies = {int(match.group(1)): match for match in COPY.finditer(text)}
    if sorted(copies) != [0, 1, 2, 3]:
        sys.exit(f"merge_bank_copies.py: {source} has copies {sorted(copies)}, not 0 to 3")
    outputs = {learner: OUTPUT.search(match.group(2)).group(1).strip() for learner, match in copies.items()}

    for learner in (3, 2, 1):
        match = copies[learner]
        text = text[:match.start()] + text[match.end():]
    assigns = "".join(f"  assign {outputs[learner]} = {outputs[0]};\n" for learner in (1, 2, 3))
    at = text.rindex("endmodule")
    text = text[:at] + assigns + text[at:]

    merged.parent.mkdir(parents=True, exist_ok=True)
    merged.write_text(text)
    print(f"merge_bank_copies.py: {merged} keeps u_learner_0.sweep_bank for all four learners")


if __name__ == "__main__":
    main()
