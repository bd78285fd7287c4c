#!/bin/bash
# ============================================================================
# fill_timing.sh : final layout filled and timed by sign-off
# ============================================================================
set -eo pipefail

source=${FILL_SOURCE:?}
work=${FILL_WORK:?}
prefix=${FILL_SIGNOFF:?}
config=${FILL_CONFIG:?}
least=${FILL_SETUP_MIN:?}
threads=${THREADS:-4}
python=${PYTHON:-python3}
export FILL_SOURCE FILL_WORK FILL_RULES THREADS=$threads
layers="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1"
SPEF_CORNER=slow_1p08V_125C

fail() {
  echo "fill-timing: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout folders
# ----------------------------------------------------------------------------

for file in 6_final.odb 6_final.gds 1_synth.v; do
  test -f "$source/$file" || fail "$source/$file missing"
done
test -f "${FILL_RULES:?}" || fail "$FILL_RULES missing"
test -f "$config" || fail "$config missing"

rm -rf "$work"
mkdir -p "$work/logs"
for layout in bare filled grounded; do
  mkdir -p "$work/$layout"
  ln -s "$(realpath "$source/1_synth.v")" "$work/$layout/1_synth.v"
done
cp "$source/6_final.odb" "$work/bare/6_final.odb"
ln -s "$(realpath "$source/6_final.gds")" "$work/bare/6_final.gds"

# ----------------------------------------------------------------------------
# Fill, filled GDS and density
# ----------------------------------------------------------------------------

$python scripts/fill_timing.py rules "$FILL_RULES" "$work/fill_rules.json" $layers

openroad -no_init -exit -threads "$threads" scripts/fill_timing.tcl > "$work/logs/fill.log" 2>&1 \
  || { tail -20 "$work/logs/fill.log"; fail "fill session failed"; }
grep '^fill:' "$work/logs/fill.log"

$python scripts/fill_timing.py density "$work/bare/6_final.gds" "$work/fills.txt" "$work/fill_rules.json" \
  "$work/filled/6_final.gds" "$work/density.json"
ln -s ../filled/6_final.gds "$work/grounded/6_final.gds"

# ----------------------------------------------------------------------------
# Sign-off timing of each layout
# ----------------------------------------------------------------------------

# A failed slack or electrical check is a result here, so exit status 1
# passes on to the report; any other status or no report.json stops.
for layout in bare filled grounded; do
  status=0
  signoff run "$config" --only slack,electrical -j "$threads" -D layout="$work/$layout" \
    --out "$prefix-$layout" > "$work/logs/signoff_$layout.log" 2>&1 || status=$?
  tail -1 "$work/logs/signoff_$layout.log"
  if [ $status -gt 1 ] || [ ! -f "$prefix-$layout/report.json" ]; then
    tail -20 "$work/logs/signoff_$layout.log"
    fail "sign-off run of $layout ended with status $status"
  fi
done

# ----------------------------------------------------------------------------
# Sign-off's extraction of each layout, compared
# ----------------------------------------------------------------------------

for layout in filled grounded; do
  $python scripts/fill_timing.py spef "$prefix-bare/parasitics/$SPEF_CORNER.spef" \
    "$prefix-$layout/parasitics/$SPEF_CORNER.spef" "$work/spef_$layout.json"
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

$python scripts/fill_timing.py report "$work" "$prefix" "$work/fill_timing.rpt"

# ----------------------------------------------------------------------------
# Grounded fill against its margin
# ----------------------------------------------------------------------------

$python scripts/fill_timing.py grounded "$prefix-grounded" "$least" | tee "$work/grounded.rpt"
