# ============================================================================
# eco_incremental_slacks.tcl : endpoint slacks after repair or after reroute
# ============================================================================

# INC_SLACK_STATE final reads the final layout with its SPEF files,
# repaired repeats the trial's repair on it, and routed reads the rerouted
# layout with the timing step's scaled SPEF files
set stage $::env(INC_STAGE)
set state $::env(INC_SLACK_STATE)
set scripts [file dirname [info script]]/flow/scripts
set input [expr {$state eq "routed" ? "$stage.odb" : "6_final.odb"}]
source $scripts/common.tcl
source $scripts/corners.tcl
source $scripts/routing.tcl
routed_session

if {$state ne "routed"} {
  routing_layers
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $build/6_final_slow.spef
  read_spef -corner fast $build/6_final_fast.spef
}
if {$state eq "repaired"} {
  repair_timing -setup -setup_margin $::env(INC_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(INC_HOLD_MARGIN)
}
if {$state eq "routed"} {
  read_spef -corner slow $build/${stage}_slow.spef
  read_spef -corner fast $build/${stage}_fast.spef
}
report_corners "$stage: $state"

set file [open $build/${stage}_${state}_slacks.txt w]
foreach {scene side limit} {slow max 1.0 fast min 0.3 slow min 0.4} {
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    puts $file [format "%s %s %s %.4f" $scene $side [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $file
