#!/usr/bin/env python3
# ============================================================================
# compare_wiring.py : nets whose wiring differs between two DEF files
# ============================================================================
#
# compare_wiring.py BEFORE.def AFTER.def REROUTED.txt HELD.txt

import re
import sys


def nets(path):
    found = {}
    inside = False
    current = None
    for line in open(path):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if current is None and match:
            current = [match.group(1), []]
        if current is not None:
            current[1].append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(current[1])
                routed = text.partition("+ ROUTED")[2] if "+ ROUTED" in text else ""
                found[current[0]] = " ".join(routed.split())
                current = None
    if not found:
        sys.exit(f"compare_wiring.py: no NETS read from {path}")
    return found


def names(path):
    return {line.strip() for line in open(path) if line.strip()}


before = nets(sys.argv[1])
after = nets(sys.argv[2])
rerouted = names(sys.argv[3])
held = names(sys.argv[4])

# The router writes the pin-access vias of a net with a rule without the
# TAPER keyword, so a net whose text differs only there counts apart
def shapes(text):
    return text.replace(" TAPER", "")


common = before.keys() & after.keys()
changed = {name for name in common if shapes(before[name]) != shapes(after[name])}
taper_only = {name for name in common if before[name] != after[name]} - changed
untouched = changed - rerouted
print(f"{len(taper_only)} nets differ only by TAPER on vias, {len(taper_only & held)} of them held clock nets")
print(f"nets before {len(before)}, after {len(after)}, new {len(after.keys() - before.keys())}, "
      f"gone {len(before.keys() - after.keys())}")
print(f"wiring changed on {len(changed)} nets, {len(untouched)} of them not in the reroute list")
print(f"held clock nets changed: {len(changed & held)} of {len(held)}")
for name in sorted(untouched)[:20]:
    print(f"  untouched, changed: {name}{'  (held clock net)' if name in held else ''}")
