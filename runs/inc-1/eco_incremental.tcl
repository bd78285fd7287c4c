# ============================================================================
# eco_incremental.tcl : repair and reroute of touched nets only
# ============================================================================

set input 6_final.odb
set scripts [file dirname [info script]]/flow/scripts
source $scripts/common.tcl
source $scripts/checks.tcl
source $scripts/corners.tcl
source $scripts/routing.tcl

routed_session
routing_layers

set block [ord::get_db_block]
set stage $::env(INC_STAGE)

# ----------------------------------------------------------------------------
# Parasitics of the final layout
# ----------------------------------------------------------------------------

# The final layout keeps no guides, and the global router leaves every net
# with wires alone (EST-0005 on a global-route estimate), so repair sizes
# new nets on placement estimates. The finish stage's SPEF files carry the
# scaled capacitance already.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
report_corners "$stage: final, extracted"

# ----------------------------------------------------------------------------
# Cells and net pins before repair
# ----------------------------------------------------------------------------

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}
set start [clock seconds]
set signatures_before [net_signatures $block]
puts "$stage: [dict size $signatures_before] net signatures, [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start [clock seconds]
# Buffer removal crashed on placement estimates (Resizer::stitchTrees,
# signal 11, after RSZ-0075 on three drivers), so it is left out
repair_timing -setup -setup_margin $::env(INC_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(INC_HOLD_MARGIN)
report_corners "$stage: repaired, estimated"
puts "$stage: repair [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set removed_cells [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
puts "$stage: $added cells added, $resized resized, $removed_cells removed"

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------

# A net is touched when its pins, their cells' masters or their places
# differ from the final layout. INC_EXTRA_NETS lists nets whose wires go
# too: untouched neighbours that a first route left in markers with a
# rerouted net, or nets with pins that it found without access (DRT-1231).
set signatures_after [net_signatures $block]
set touched {}
dict for {name signature} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
    lappend touched $name
  }
}
set extra {}
if {[info exists ::env(INC_EXTRA_NETS)] && [file exists $::env(INC_EXTRA_NETS)]} {
  set file [open $::env(INC_EXTRA_NETS)]
  set extra [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}

set destroyed 0
set held_touched {}
foreach name [lsort -unique [concat $touched $extra]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "$stage: listed net $name not found"
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CLOCK_2W2S"} { lappend held_touched $name }
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "$stage: [llength $touched] touched nets, [llength $extra] listed, $destroyed wires destroyed here"
puts "$stage: clock nets with CLOCK_2W2S among them: [llength $held_touched] [lrange $held_touched 0 9]"

set start [clock seconds]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt
puts "$stage: incremental global route [expr {[clock seconds] - $start}] s"

# The incremental route gives guides only to nets whose pins moved on its
# grid, so nets of cells resized in place and nets that repair left without
# wires get none. A plain global route takes every net with wires as
# routed and gives guides to the others alone.
proc unguided_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} { lappend names [$net getName] }
  }
  return $names
}
set unguided [unguided_nets $block]
if {[llength $unguided] > 0} {
  puts "$stage: [llength $unguided] nets without wires or guides: [lrange $unguided 0 9]"
  global_route -allow_congestion -verbose
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set unwired {}
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  lappend unwired [$net getName]
  if {[dict exists $wired_before [$net getName]] && [lsearch -exact $touched [$net getName]] < 0} {
    lappend lost [$net getName]
  }
}
set file [open $build/${stage}_rerouted.txt w]
puts $file [join [lsort $unwired] \n]
close $file
puts "$stage: [llength $unwired] nets without wires, [llength [unguided_nets $block]] of them without guides"
puts "$stage: [llength $lost] untouched nets lost their wires: [lrange $lost 0 9]"

filler_placement $fillers
global_connect
check_placement -verbose

# With INC_HOLD_CLOCKS set, the clock nets that repair left alone are held
# as special nets while the router works (scripts/def_special.py and the
# route step of clock_hold.tcl). Held as regular nets, they carry 461
# markers of their rule's double spacing in the final layout, which the
# eco stage never checked and the router does not clear.
if {[info exists ::env(INC_HOLD_CLOCKS)] && $::env(INC_HOLD_CLOCKS)} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "CLOCK_2W2S"} continue
    lappend held [$net getName]
  }
  set file [open $build/${stage}_held_nets.txt w]
  puts $file [join [lsort $held] \n]
  close $file
  puts "$stage: [llength $held] clock nets to hold"
  write_db $build/${stage}_repaired.odb
  write_def $build/${stage}_grouted.def
  exit
}
write_db $build/${stage}_grouted.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# INC_END_ITER stops the router after that many iterations, without the
# antenna rounds, so that a run that does not converge still writes its
# markers and wires
set start [clock seconds]
if {[info exists ::env(INC_END_ITER)]} {
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $::env(INC_END_ITER) -verbose 1
  set_thread_count $::env(THREADS)
  set markers [count_markers $reports/$stage.drc.rpt]
} else {
  set markers [route_and_mend $reports/$stage.drc.rpt]
}
puts "$stage: detailed route $markers markers, [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "$stage: $markers router markers, $antennas antenna violations"
write_db $build/$stage.odb
write_def $build/$stage.def
