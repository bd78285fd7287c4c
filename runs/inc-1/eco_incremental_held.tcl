# ============================================================================
# eco_incremental_held.tcl : touched nets routed, clock nets held, few passes
# ============================================================================

# The route step of clock_hold.tcl with the router stopped after
# INC_END_ITER iterations, so that its marker report names the nets of a
# run that does not converge
set stage $::env(INC_STAGE)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/flow/scripts/routing.tcl

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $build/${stage}_held.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Guides of the repaired layout
set source [odb::dbDatabase_create]
odb::read_db $source $build/${stage}_repaired.odb
set copied 0
foreach source_net [[[$source getChip] getBlock] getNets] {
  set net [$block findNet [$source_net getName]]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach guide [$source_net getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} { set via_layer [$tech findLayer [$via_layer getName]] }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    incr copied
  }
}
odb::dbDatabase_destroy $source
puts "$stage: $copied guides copied"

set signal_layers Metal2-Metal5
routing_layers

set start [clock seconds]
detailed_route -output_drc $reports/$stage.short_drc.rpt -droute_end_iter $::env(INC_END_ITER) -verbose 1
puts [format "%s: %d markers after %s iterations, %d s" $stage [count_markers $reports/$stage.short_drc.rpt] \
  $::env(INC_END_ITER) [expr {[clock seconds] - $start}]]
write_def $build/${stage}_short_routed.def
