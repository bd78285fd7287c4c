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
# Parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites every wire as one chain per net, and the router then
# reads the rewritten access to SRAM pins and ports as non-orthogonal wires
# (DRT-1010). The routed layout is therefore extracted in a session of its
# own, so that this one keeps the wires as the route stage wrote them.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $build/6_eco_before.spef
set file [open $build/6_eco_extract.tcl w]
puts $file "read_db $build/$input"
puts $file "extract_parasitics -ext_model_file $rcx_rules"
puts $file "write_spef $spef"
close $file
exec openroad -no_init -exit -threads $::env(THREADS) $build/6_eco_extract.tcl >@ stdout 2>@ stderr

# The global router takes the route stage's guides from the database. Its
# estimates come first and the extracted parasitics then replace them on
# every routed net, so that repair sizes new nets on global-route wires
# (a SPEF alone leaves them with none, EST-0027). The filler goes before
# the estimate, as removing it afterwards leaves the estimator in an
# inconsistent state (EST-0104). Capacitance is scaled as in read_extracted.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
set file [open $spef]
set spef_text [read $file]
close $file
foreach {scene scale} {slow 1.12 fast 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF" scaled_text] != 1} {
    error "$spef has no *C_UNIT 1 PF line to scale"
  }
  set scaled [file rootname $spef]_$scene.spef
  set file [open $scaled w]
  puts -nonewline $file $scaled_text
  close $file
  read_spef -corner $scene $scaled
}
unset spef_text scaled_text
report_corners "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco.before.rpt
report_design_area

# Cells and net pins before repair
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The functional constraints hold test_mode and scan_enable, and repair
# then leaves their nets alone. They are released for the slew repair.
# New buffers are sized on Steiner estimates and then timed on their
# global routes, so a second pass mends the slews that the first one left.
set test_controls [get_ports {test_mode scan_enable}]
unset_case_analysis $test_controls
for {set pass 0} {$pass < 3} {incr pass} {
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} break
}
set_case_analysis 0 $test_controls

set setup_margin 0.03
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Hold ends that repair_timing leaves at an SRAM input get a delay cell at
# the pin, as the macro's own hold time sets them
set delay_cell [get_lib_cells sg13g2_dlygate4sd3_1]
set hold_cells 0
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin / 2}] \
                -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  incr hold_cells
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
}
puts "eco: $hold_cells delay cells put at SRAM inputs"
report_corners "repaired, extracted wires"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only the cells that repair adds or
# resizes are moved
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
puts "eco: $added cells added, $resized resized"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}

# A net keeps its wire unless its pins changed or one of its cells moved
# or took another master
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set moved [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$moved} { lappend touched $net }
}

# Nets of a non-default rule whose own wire pieces stand closer than the
# rule's spacing without touching. The router that drew them counted no
# marker, but a router reading them back counts one at each such gap (92
# clock nets of run route-3, 184 markers) and cannot clear them without
# drawing the nets anew.
proc crowded_rule_nets {} {
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL"} continue
    set boxes [dict create]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} continue
        dict lappend boxes [$piece cget -layer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set crowded_net 0
    dict for {layer list} $boxes {
      set spacing [[$rule getLayerRule $layer] getSpacing]
      set count [llength $list]
      for {set i 0} {$i < $count && !$crowded_net} {incr i} {
        lassign [lindex $list $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $list $j] bx0 by0 bx1 by1
          set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
          set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
          if {($dx > 0 || $dy > 0) && $dx < $spacing && $dy < $spacing} {
            set crowded_net 1
            break
          }
        }
      }
      if {$crowded_net} break
    }
    if {$crowded_net} { lappend crowded $net }
  }
  return $crowded
}

set crowded [lmap net [crowded_rule_nets] { if {$net in $touched} continue; set net }]
foreach net [concat $touched $crowded] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: wires of [llength $touched] changed nets and [llength $crowded] crowded rule nets removed"


global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the removed wires
# ----------------------------------------------------------------------------

# The router can stop on the wires of untouched nets: on a pin whose access
# the new cells or their wires have taken (DRT-1231), or on a non-orthogonal
# wire (DRT-1010). A stopped route leaves part of its wiring in the
# database and its markers in the router, so that a second attempt in the
# same session counted twice the markers. Its first pass is therefore tried
# in sessions of their own, and the wires of the nets named, with those of
# the named pins' cells, are removed until the pass runs through.
proc probe_detailed_route {} {
  set block [ord::get_db_block]
  set probe $::build/6_eco_probe
  set file [open $probe.tcl w]
  puts $file "read_db $probe.odb"
  puts $file "detailed_route -droute_end_iter 0 -verbose 0"
  close $file
  for {set round 1} {1} {incr round} {
    write_db $probe.odb
    if {![catch {exec openroad -no_init -exit -threads $::env(ROUTE_THREADS) $probe.tcl > $probe.log 2>@1}]} {
      puts "eco: first routing pass ran through in round $round"
      return
    }
    set file [open $probe.log]
    set text [read $file]
    close $file
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      lappend nets [$block findNet $name]
    }
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    set nets [lsort -unique [lmap net $nets {
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      set net
    }]]
    if {[llength $nets] == 0 || $round == 6} {
      error "first routing pass stopped in round $round, see $probe.log"
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: first routing pass stopped in round $round, wires of [llength $nets] more nets removed: [join [lmap net $nets { $net getName }] {, }]"
  }
}

# Antennas, filler and detailed route, as in the route stage. With the
# wires in place, the antenna repair takes one iteration (GRT-0121).
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
check_placement -verbose
filler_placement $fillers
global_connect
check_placement -verbose

probe_detailed_route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/6_eco.drc.rpt -drc_report_iter_step 10 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/6_eco.drc.rpt -verbose 1
  incr antenna_rounds
}
set_thread_count $::env(THREADS)

set markers 0
if {[file exists $reports/6_eco.drc.rpt]} {
  set file [open $reports/6_eco.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which rewrites the wires
report_design_area
write_routed 6_eco $markers $reports/6_eco.antenna.rpt

read_extracted $build/6_eco.spef
report_corners "eco, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco.after.rpt
