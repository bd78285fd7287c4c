# ============================================================================
# eco_incremental_timing.tcl : extracted timing of the rerouted layout
# ============================================================================

set stage $::env(INC_STAGE)
set input $stage.odb
set scripts [file dirname [info script]]/flow/scripts
source $scripts/common.tcl
source $scripts/corners.tcl
source $scripts/routing.tcl

routed_session

read_extracted $build/$stage.spef
report_corners "$stage: rerouted, extracted"

foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1 -digits 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1 -digits 3
}
report_checks -path_delay max -scenes slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.after.rpt
