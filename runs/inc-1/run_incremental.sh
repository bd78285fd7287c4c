#!/bin/bash
# ============================================================================
# run_incremental.sh : incremental eco trial on the final layout
# ============================================================================
set -eo pipefail
cd "$(dirname "$0")"

export DESIGN=prml_adapt BUILD=build/prml_adapt THREADS=4 ROUTE_THREADS=4
export KIT_DIR=build/kit KIT_TECH_LEF=build/kit/sg13g2_tech.lef
export KIT_CELL_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
export KIT_SLOW_LIB=build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
export SDC_FUNC=constraints/prml_adapt_func.sdc SIGNOFF_ROLE=slow
export INC_STAGE=${INC_STAGE:-6_inc} INC_SETUP_MARGIN=${INC_SETUP_MARGIN:-0.45} INC_HOLD_MARGIN=${INC_HOLD_MARGIN:-0.1}
mkdir -p $BUILD/logs

step=${1:-route}
case $step in
  route)  script=eco_incremental.tcl ;;
  timing) script=eco_incremental_timing.tcl ;;
  import) script=eco_incremental_import.tcl ;;
  special)
    python3 scripts/def_special.py special $BUILD/${INC_STAGE}_grouted.def $BUILD/${INC_STAGE}_held_nets.txt \
      $KIT_TECH_LEF $BUILD/${INC_STAGE}_held.def
    exit ;;
  held)
    export CLOCK_HOLD_STAGE=$INC_STAGE CLOCK_HOLD_STEP=route
    script=flow/scripts/clock_hold.tcl ;;
  splice)
    python3 scripts/def_special.py splice $BUILD/${INC_STAGE}_held_routed.def $BUILD/${INC_STAGE}_grouted.def \
      $BUILD/${INC_STAGE}_held_nets.txt $BUILD/${INC_STAGE}_spliced.def
    exit ;;
  check)
    python3 scripts/clock_route_check.py $BUILD/$INC_STAGE.def $KIT_TECH_LEF > $BUILD/reports/$INC_STAGE.clock_route.rpt || status=$?
    tail -1 $BUILD/reports/$INC_STAGE.clock_route.rpt
    exit ${status:-0} ;;
esac
start=$(date +%s)
openroad -no_init -exit -threads $THREADS $script > $BUILD/logs/${INC_STAGE}_$step.log 2>&1
echo "$INC_STAGE $step $(( $(date +%s) - start )) s" | tee -a $BUILD/logs/times.txt
