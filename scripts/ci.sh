#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# Sign-off's verdict line must exist and say PASS or PARTIAL
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -qE '^SIGNOFF (PASS|PARTIAL)' "$log" && [ $status -eq 0 ]
}

# ----------------------------------------------------------------------------
# Function: bench at both grades, mutants and coverage on the RTL
# ----------------------------------------------------------------------------

vectors_current() {
  python3 model/gen_vectors.py --taps 5 --out "$out/vectors" || return 1
  local file
  for file in $(cd "$out/vectors" && find . -type f | sort); do
    cmp "$out/vectors/$file" "tests/cases/$file" || return 1
  done
  # No generated file may stand in tests/cases that the generator no longer writes
  for file in $(cd tests/cases && find . -type f \( -name '*.stim' -o -path './taps*' \) | sort); do
    [ -e "$out/vectors/$file" ] || { echo "stale generated file tests/cases/$file"; return 1; }
  done
  echo "vectors in tests/cases match the generator"
}

# The 150 MHz grade's design file follows design.json in all but the
# channel clock and the flow's SDC
designs_agree() {
  python3 - design.json designs/prml_adapt_150.json <<'END'
import json
import sys

designs = []
for path in sys.argv[1:]:
    design = json.load(open(path))
    for clock in design["clocks"]:
        if clock["port"] == "clk_chan":
            clock["period_ns"] = clock["target_ns"] = None
    design["flow"]["sdc"] = None
    designs.append(design)
differing = sorted(key for key in designs[0].keys() | designs[1].keys() if designs[0].get(key) != designs[1].get(key))
if differing:
    sys.exit(f"{sys.argv[2]} differs from {sys.argv[1]} in {', '.join(differing)}")
print(f"{sys.argv[2]} equals {sys.argv[1]} but for clk_chan and the flow's SDC")
END
}

step vectors vectors_current
step designs designs_agree
step function signoff_step signoff/prml_adapt.toml "$out/function.txt" --only lock,design,bench,mutants,coverage -j 8 \
  --out build/signoff/ci-function
step function-150 signoff_step signoff/prml_adapt_150.toml "$out/function-150.txt" --only lock,design,bench -j 8 \
  --out build/signoff/ci-function-150
step bench-base make bench-base
step retime-equiv make retime-equiv
step retime-equiv-faults make retime-equiv-faults
step unit-crossing make unit-crossing
step unit-crossing-faults make unit-crossing-faults

# ----------------------------------------------------------------------------
# Flow through placement and its checks
# ----------------------------------------------------------------------------

step flow make ci-flow THREADS=4
step bank-copies make check-bank-copies
step bank-copies-faults make check-bank-copies-faults
step flow-faults make ci-faults THREADS=4
step netlist-faults make netlist-faults THREADS=4
step clock-route-faults make clock-route-faults THREADS=4
step early signoff_step signoff/prml_adapt.toml "$out/early.txt" --early build/prml_adapt/4_scan.odb \
  --out build/signoff/ci-early
step early-150 signoff_step signoff/prml_adapt_150.toml "$out/early-150.txt" --early build/prml_adapt/4_scan.odb \
  --out build/signoff/ci-early-150

tally ci
