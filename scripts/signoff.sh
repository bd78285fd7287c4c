#!/usr/bin/env bash
# ============================================================================
# signoff.sh : full build to GDS, own checks and the sign-off runs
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
step bank-copies make check-bank-copies
step bank-copies-faults make check-bank-copies-faults
step retime-equiv make retime-equiv
step retime-equiv-faults make retime-equiv-faults
step unit-crossing make unit-crossing
step unit-crossing-faults make unit-crossing-faults
step views make views THREADS="$threads"
step views-faults make views-faults
step abstract make abstract-compare
step abstract-faults make abstract-compare-faults
step compare-faults make base-compare-faults
step interface-140 make interface-check GRADE=140 THREADS="$threads"
step interface-150 make interface-check GRADE=150 THREADS="$threads"

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------

step floorplan make check-floorplan
step chains make check-chains
step scan-sim make scan-sim SCAN_NETLIST=$layout/6_final.v
step xcheck make xcheck XCHECK_NETLIST=$layout/6_final.v
step clock-report-140 make clock-report GRADE=140 THREADS="$threads"
step clock-report-150 make clock-report GRADE=150 THREADS="$threads"
step clock-report-faults-140 make clock-report-faults GRADE=140 THREADS="$threads"
step clock-report-faults-150 make clock-report-faults GRADE=150 THREADS="$threads"
step clock-route make clock-route-check

# The fill is timed at 150 MHz alone. Both grades judge the same layout
# and parasitics, and 140 MHz only lengthens the channel period and bounds.
step fill-timing-150 make fill-timing GRADE=150 THREADS="$threads"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One whole run a grade, each into its own folder, side by side on seven
# threads each. The 150 MHz run starts first, so that the two runs do not
# renew runs/signoff.csv at the same moment. Only SIGNOFF PASS passes the
# step; the verdict is printed either way.
whole_run() {
  local name=$1
  signoff run "signoff/$name.toml" -j 7 --record --out "build/signoff/$name"
}
whole_run prml_adapt_150 > "$out/signoff-150.log" 2>&1 &
run_150=$!
sleep 300

passed_run() {
  grep -qE '^SIGNOFF PASS' "$out/signoff-$1.log"
}
waited_run() {
  wait $run_150
  cat "$out/signoff-150.log"
  passed_run 150
}
step signoff-140 eval 'whole_run prml_adapt && passed_run 140'
step signoff-150-wait waited_run
for grade in 140 150; do
  grep -E '^SIGNOFF ' "$out/signoff-$grade.log" || echo "signoff-$grade: no verdict line"
done

# Results document of the 140 MHz run, named by RUN (for example signoff-3)
step results make results RUN="${RUN:-signoff}" COMMIT="$(git rev-parse --short HEAD)"
step results-faults make results-faults

tally signoff
