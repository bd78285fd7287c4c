#!/usr/bin/env python3
# ============================================================================
# compare_slacks.py : endpoint slack change between two states
# ============================================================================
#
# compare_slacks.py BEFORE.txt AFTER.txt

import sys


def read(path):
    slacks = {}
    for line in open(path):
        scene, side, endpoint, slack = line.split()
        slacks[(scene, side, endpoint)] = float(slack)
    if not slacks:
        sys.exit(f"compare_slacks.py: no slacks in {path}")
    return slacks


before = read(sys.argv[1])
after = read(sys.argv[2])
for scene, side in (("slow", "max"), ("fast", "min"), ("slow", "min")):
    keys = [key for key in before.keys() & after.keys() if key[:2] == (scene, side)]
    deltas = sorted((after[key] - before[key], key[2]) for key in keys)
    worst = min(value for key, value in after.items() if key[:2] == (scene, side))
    print(f"{scene} {side}: {len(keys)} endpoints in both, worst after {worst:.3f} ns, "
          f"change from {deltas[0][0]:+.3f} to {deltas[-1][0]:+.3f} ns, "
          f"{sum(1 for value, _ in deltas if abs(value) > 0.005)} moved by more than 5 ps")
    for value, endpoint in deltas[:3]:
        print(f"    {value:+.3f}  {endpoint}  before {before[(scene, side, endpoint)]:.3f}")
