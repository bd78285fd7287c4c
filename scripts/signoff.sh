#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full build to GDS, own checks and the sign-off run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
layout=build/prml_adapt
out=build/signoff-steps
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

step build make finish THREADS="$threads"
step views make views THREADS="$threads"
step views-faults make views-faults
step abstract make abstract-compare
step abstract-faults make abstract-compare-faults
step compare-faults make base-compare-faults
step interface make interface-check THREADS="$threads"

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------

step floorplan make check-floorplan
step chains make check-chains
step scan-sim make scan-sim SCAN_NETLIST=$layout/6_final.v
step xcheck make xcheck XCHECK_NETLIST=$layout/6_final.v
step clock-report make clock-report THREADS="$threads"
step clock-report-faults make clock-report-faults THREADS="$threads"
step clock-route make clock-route-check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Only SIGNOFF PASS passes this step; the verdict is printed either way
whole_run() {
  signoff run signoff/prml_adapt.toml -j 8 --record
  grep -qE '^SIGNOFF PASS' "$out/signoff.log"
}
step signoff whole_run
grep -E '^SIGNOFF ' "$out/signoff.log" || echo "signoff: no verdict line"

# Results document of this run, named by RUN (for example signoff-3)
step results make results RUN="${RUN:-signoff}" COMMIT="$(git rev-parse --short HEAD)"
step results-faults make results-faults

tally signoff
