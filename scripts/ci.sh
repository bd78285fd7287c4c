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
  local log=$1
  shift
  signoff run signoff/prml_adapt.toml "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -qE '^SIGNOFF (PASS|PARTIAL)' "$log" && [ $status -eq 0 ]
}

# ----------------------------------------------------------------------------
# Function: bench, mutants and coverage on the RTL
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

step vectors vectors_current
step function signoff_step "$out/function.txt" --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function
step bench-base make bench-base

# ----------------------------------------------------------------------------
# Flow through placement and its checks
# ----------------------------------------------------------------------------

step flow make ci-flow THREADS=4
step flow-faults make ci-faults THREADS=4
step netlist-faults make netlist-faults THREADS=4
step clock-route-faults make clock-route-faults THREADS=4
step early signoff_step "$out/early.txt" --early build/prml_adapt/4_scan.odb --out build/signoff/ci-early

tally ci
