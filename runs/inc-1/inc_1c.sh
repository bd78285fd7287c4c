#!/bin/bash
# ============================================================================
# inc_1c.sh : chain of run inc-1c
# ============================================================================
set -e
cd "$(dirname "$0")"
export INC_STAGE=6_incB2 INC_HOLD_CLOCKS=1 INC_EXTRA_NETS=build/prml_adapt/6_incB2_extra_nets.txt

./run_incremental.sh route
./run_incremental.sh special
./run_incremental.sh held
./run_incremental.sh splice
./run_incremental.sh import
./run_incremental.sh check || echo "inc_1c.sh: clock-route check failed"
./run_incremental.sh timing
