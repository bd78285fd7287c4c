#!/usr/bin/env bash
# ============================================================================
# retime_equiv.sh : the RTL against a release's, cycle by cycle
# ============================================================================
# Usage: retime_equiv.sh WORK BASE [RTL_DIR [PATCH]]
# Proves by induction in Yosys that the top in RTL_DIR (default rtl/) has
# the same outputs and matched registers as the top at git revision BASE,
# with PATCH (for patch -p1) applied to BASE's files when given, cycle by
# cycle from reset. SRAM macros and clock-gate cells are black boxes on
# both sides, matched by instance name.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
base=$2
rtl=${3:-rtl}
patch_file=${4:-}
rm -rf "$work"
mkdir -p "$work/base" "$work/gold" "$work/gate"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in $files; do
  mkdir -p "$work/base/$(dirname "$file")"
  git show "$base:$file" > "$work/base/$file"
done
if [ -n "$patch_file" ]; then
  patch -p1 --no-backup-if-mismatch -d "$work/base" < "$patch_file" > "$work/patch.log" \
    || { echo "FAIL prml_adapt: $patch_file does not apply to $base"; cat "$work/patch.log"; exit 1; }
fi
for file in $files; do
  name=$(basename "$file")
  sed 's/\bprml_/gold_prml_/g' "$work/base/$file" > "$work/gold/$name"
  sed 's/\bprml_/gate_prml_/g' "$rtl/$name" > "$work/gate/$name"
done

cat > "$work/equiv.ys" <<SCRIPT
read_slang --ignore-assertions tests/cases/retime/blackboxes.sv $work/gold/*.sv --top gold_prml_adapt
proc
flatten
async2sync
opt_clean
design -stash gold
read_slang --ignore-assertions tests/cases/retime/blackboxes.sv $work/gate/*.sv --top gate_prml_adapt
proc
flatten
async2sync
opt_clean
design -stash gate
design -copy-from gold -as gold gold_prml_adapt
design -copy-from gate -as gate gate_prml_adapt
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

if timeout 1200 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
   && grep -q 'Equivalence successfully proven' "$work/equiv.log"; then
  echo "PASS prml_adapt: $(grep -m1 -o '[0-9]* are proven and 0 are unproven' "$work/equiv.log") against $base${patch_file:+ with $patch_file}"
else
  echo "FAIL prml_adapt: not proven against $base, see $work/equiv.log"
  grep -m3 -E 'unproven|ERROR' "$work/equiv.log" || true
  exit 1
fi
