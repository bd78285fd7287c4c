# ============================================================================
# route.tcl : global route, antennas, filler and detailed route
# ============================================================================

set input 5_cts.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

routed_session

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The nets between the two channels of a lane column all pass the street
# beside it, and the most critical tenth of the nets go first there.
routing_layers
set critical_nets 10

# Placement estimates rank the nets for the router
estimate_parasitics -placement
pin_access
global_route -critical_nets_percentage $critical_nets -verbose \
  -congestion_report_file $reports/6_route.congestion.rpt

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# A net from one channel of a column to the other detours round the SRAMs
# and loads its other pins with a millimetre or more of wire, which the
# tree stage could not see. Repair buffers those branches away, and the
# design is then routed afresh: an incremental route after a hold repair
# ran for over 20 minutes without an end, as each hold buffer reroutes its
# nets at once. The fresh route finds new detours, so a second round
# repairs setup alone, which touches few nets, and routes them
# incrementally.
set setup_floor -0.5
set hold_floor  -0.1
proc timing_met {setup_floor hold_floor} {
  return [expr {[sta::worst_slack_cmd max] >= $setup_floor * 1e-9 && [sta::worst_slack_cmd min] >= $hold_floor * 1e-9}]
}

# Global-route parasitics read this layout 0.54 ns short of its extracted
# setup slack and 0.13 ns short of its hold slack (runs route-2 and
# signoff-1), so repair keeps margins of that size.
set setup_margin 0.5
set hold_margin  0.12

if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -critical_nets_percentage $critical_nets -verbose \
    -congestion_report_file $reports/6_route.congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners "global route, repaired"

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_route.congestion_setup.rpt
  estimate_parasitics -global_routing
  report_corners "global route, setup repaired again"
}

# Detailed routing starts only from timing that is nearly met. Global-route
# estimates read setup worse than the extracted layout (0.6 ns on another
# block of this kit), so a miss up to setup_floor goes on to be judged
# after extraction.
report_checks -path_delay max -group_path_count 5 -format end -digits 3
if {![timing_met $setup_floor $hold_floor]} {
  write_db $build/6_route_global.odb
  error [format "worst slack at global route %.3f ns setup, %.3f ns hold; not routed" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# ----------------------------------------------------------------------------
# Detailed route and results
# ----------------------------------------------------------------------------

set markers [detailed_routing $reports/6_route.drc.rpt]

estimate_parasitics -global_routing
report_corners route
report_design_area
write_routed 6_route $markers $reports/6_route.antenna.rpt
