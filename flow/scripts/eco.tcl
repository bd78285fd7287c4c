# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed layout
# ============================================================================

set input 6_route.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

routed_session
routing_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guides and extracted parasitics
# ----------------------------------------------------------------------------

# The global router starts from the route stage's guides, which the
# database keeps, so that its incremental mode reroutes only what repair
# changes and the other nets keep their paths. A fresh global route here
# found other detours, and the layout routed along them missed setup by
# 2.468 ns where the routed layout had missed by 0.775 ns.
set guide_file $build/6_eco_before.guide
set file [open $guide_file w]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  puts $file [$net getName]
  puts $file "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $file ")"
}
close $file
read_guides $guide_file

read_extracted $build/6_eco_before.spef
report_corners "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco.before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement before repair, so that only the cells that repair adds or
# resizes are moved
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# The functional constraints hold test_mode and scan_enable, and repair
# then leaves their nets alone. They are released for the slew repair.
set test_controls [get_ports {test_mode scan_enable}]
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls

set setup_margin 0.03
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_corners "repaired, extracted wires"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
puts "eco: $changed cells added or resized"

global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route along the guides
# ----------------------------------------------------------------------------

# The router cannot resume from its own wiring here. It cannot read back its
# off-grid access to ports and SRAM pins (DRT-1010, non-orthogonal wire),
# and with those nets alone unrouted it still counted over 240,000 markers
# in its second iteration. Every signal wire is therefore removed and the
# design routed again along the guides, which keep the unchanged nets'
# paths.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: wires of $unrouted nets removed"

set markers [detailed_routing $reports/6_eco.drc.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

read_extracted $build/6_eco.spef
report_corners "eco, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco.after.rpt
report_design_area
write_routed 6_eco $markers $reports/6_eco.antenna.rpt
