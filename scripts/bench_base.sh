#!/usr/bin/env bash
# ============================================================================
# bench_base.sh : revision 1.3's bench cases on release 1.2's RTL
# ============================================================================
#
# bench_base.sh WORK
#     builds the bench with Verilator on base/rtl and on rtl, runs the cases
#     sparse and sparse_reset on each, and passes only if each case fails on
#     the base RTL and passes on the revision's
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:?usage: bench_base.sh WORK}
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

status=0
for rtl in base/rtl rtl; do
  build=$work/${rtl//\//_}
  rm -rf "$build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module prml_adapt_tb -Mdir "$build" -j 4 --build-jobs 4 tb/prml_adapt_tb.sv \
    ${files//rtl\//$rtl/} $models -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build.log" 2>&1 \
    || { echo "bench_base: the bench does not build on $rtl, see $build.log"; exit 1; }
  for test in sparse sparse_reset; do
    "$build/Vprml_adapt_tb" +test=$test > "$build.$test.log" 2>&1
    verdict=$(grep -m1 -o 'BENCH \(PASS\|FAIL\)' "$build.$test.log")
    expected=$([ "$rtl" = rtl ] && echo "BENCH PASS" || echo "BENCH FAIL")
    if [ "$verdict" = "$expected" ]; then
      echo "bench_base: $test on $rtl: $verdict, as expected"
    else
      echo "bench_base: $test on $rtl: ${verdict:-no verdict}, expected $expected, see $build.$test.log"
      status=1
    fi
  done
done
exit $status
