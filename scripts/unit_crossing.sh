#!/usr/bin/env bash
# ============================================================================
# unit_crossing.sh : register-crossing unit test with Verilator
# ============================================================================
# Usage: unit_crossing.sh WORK RTL_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:?usage: unit_crossing.sh WORK RTL_DIR}
rtl=${2:?usage: unit_crossing.sh WORK RTL_DIR}
rm -rf "$work"
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module register_crossing_tb -Mdir "$work/obj" -j 4 --build-jobs 4 tests/unit/register_crossing_tb.sv \
  "$rtl/prml_register_crossing.sv" "$rtl/prml_synchronizer.sv" "$rtl/prml_clock_gate.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$work/build.log" 2>&1 || { echo "UNIT FAIL register_crossing: the test does not build, see $work/build.log"; exit 1; }

timeout 60 "$work/obj/Vregister_crossing_tb" > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log"
[ $status -eq 0 ] || { echo "UNIT FAIL register_crossing: simulator exit $status"; exit 1; }
grep -q '^UNIT PASS register_crossing$' "$work/run.log"
