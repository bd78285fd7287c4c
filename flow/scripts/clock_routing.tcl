# ============================================================================
# clock_routing.tcl : clock nets routed first on Metal4 and Metal5
# ============================================================================

set clock_routing_script [file normalize [info script]]

# Nets above the leaf buffers, as the tree stage gave them CLOCK_2W2S
proc clock_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "CLOCK_2W2S"} { lappend nets $net }
  }
  return $nets
}

# A clock port's own net is left to the full route: routed from Metal4 up,
# clk_ctrl never reached its Metal3 pin, and the full route then stopped on
# the open net (DRT-0206) instead of completing it.
proc unrouted_clock_nets {} {
  set nets {}
  foreach net [clock_rule_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} { lappend nets $net }
  }
  return $nets
}

proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# The detailed router takes no layer preference from the global-route
# guides, and a clock net's guides hold Metal1 to Metal3 in each pin's
# gcell. Routed alone with the signal layers, the clock nets of 5_cts.odb
# took 568 um of Metal2 and 1,380 um of Metal3 (runs up to 27 um), as much
# as in the full route, so the detours come from the router's costs and not
# from crowding. With Metal4 as the lowest routing layer, the layers below
# serve only as via access above a pin, and the same nets came out without
# any Metal2 or Metal3 wire.
#
# The router keeps the layer range that it read when it was first used in
# a session, which in the route stage is pin access ahead of global
# routing. The clock nets are therefore routed in sessions of their own,
# from a copy of the design, and their wiring is copied back. The router
# then reads it as initial routing, which its first iterations leave alone.
#
# A router that reads the wiring back counts a marker wherever two pieces of
# one net stand closer than the rule's spacing, which the router that drew
# them did not count (105 such pairs on Metal4 and as many on Metal5 on 109
# nets of 5_cts.odb). A second session on Metal4 and Metal5 alone did not
# clear them in three iterations, so the full route is left to mend them.
# Clock nets that already have wires, as in an ECO, are left as they are.
proc route_clock_nets {drc_report} {
  set unrouted [unrouted_clock_nets]
  if {[llength $unrouted] == 0} {
    puts "clock routing: every clock net has wires already"
    return 0
  }

  # Clock nets alone, in a session of their own
  set stage  [lindex [split [file tail $drc_report] .] 0]
  set input  $::build/${stage}_clock_input.odb
  set output $::build/${stage}_clock.odb
  set runner $::build/${stage}_clock.tcl
  set log    $::build/logs/${stage}_clock.log
  set report [file dirname $drc_report]/$stage.clock_drc.rpt
  set start  [clock seconds]
  file mkdir [file dirname $log]
  file delete -force $output $report
  write_db $input
  set file [open $runner w]
  puts $file "source $::clock_routing_script"
  puts $file "route_clock_nets_alone $input $output $report"
  close $file
  if {[catch {exec openroad -no_init -exit -threads $::env(ROUTE_THREADS) $runner > $log 2>@1}] \
      || ![file exists $output]} {
    error "clock routing failed, see $log"
  }
  file delete $input $runner

  # Wiring copied back. Both databases hold the same vias, so the wire
  # encoding carries over as it is.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $output
  set block [[$routed getChip] getBlock]
  if {[llength [$block getVias]] != [llength [[ord::get_db_block] getVias]]} {
    error "clock routing added vias of its own, which the copy cannot carry"
  }
  set copied 0
  foreach net $unrouted {
    set source [$block findNet [$net getName]]
    if {[$source getWire] eq "NULL"} continue
    [odb::dbWire_create $net] append [$source getWire]
    incr copied
  }
  odb::dbDatabase_destroy $routed
  file delete $output

  set markers [count_markers $report]
  puts "clock routing: $copied of [llength $unrouted] clock nets routed on Metal4 and Metal5,\
    $markers markers, [expr {[clock seconds] - $start}] s"
  if {$copied < [llength $unrouted]} {
    error "[expr {[llength $unrouted] - $copied}] clock nets left without wires"
  }
  return $markers
}

# Session body: the other nets lose their guides, as the router routes
# every net that has guides
proc route_clock_nets_alone {input output drc_report} {
  read_db $input
  set clock [dict create]
  foreach net [clock_rule_nets] { dict set clock $net 1 }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $clock $net]} { $net clearGuides }
  }
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  detailed_route -output_drc $drc_report -verbose 1
  write_db $output
}
