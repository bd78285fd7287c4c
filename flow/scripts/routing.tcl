# ============================================================================
# routing.tcl : layer settings and detailed routing with antenna repair
# ============================================================================

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Constraints on the built tree and both corners. Estimates take the
# platform's correlated layer values: with the technology LEF's own, a
# 1.4 mm net read 0.116 pF against 0.22 pF extracted, and the worst setup
# slack 2.9 ns better than extracted. They are set once both corners exist,
# as each corner keeps its own.
proc routed_session {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  add_corner fast
  uplevel #0 [list source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
}

# Nets above the leaf buffers keep to Metal4 and Metal5. Metal2 and Metal3
# are derated hard, as a crowded Metal2 slows detailed routing most.
proc routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Antennas from the global route, then filler. A diode needs room, so the
# filler makes way while antennas are repaired, and the router then mends
# the nets around them.
proc diodes_and_filler {} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose

  # Plain filler only: decap cells break Metal1 spacing on this kit.
  # Placed before detailed routing, so that the router sees them.
  filler_placement $::fillers
  global_connect
  check_placement -verbose
}

# Detailed route, then antenna rounds on the routed wires. Returns the
# router's marker count.
proc route_and_mend {drc_report} {
  file delete $drc_report
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $::fillers
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    incr antenna_rounds
  }
  set_thread_count $::env(THREADS)
  return [count_markers $drc_report]
}

proc detailed_routing {drc_report} {
  diodes_and_filler
  return [route_and_mend $drc_report]
}

# The router writes its report, empty when clean, after every run
proc count_markers {drc_report} {
  if {![file exists $drc_report]} {
    error "$drc_report not written"
  }
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# Writes STAGE.odb, or STAGE_drc.odb and an error if the router or the
# antenna check left faults
proc write_routed {stage markers antenna_report} {
  check_placement -verbose
  check_idle_buffers
  check_port_buffers
  check_spares $::reports/4_scan.spares.tsv
  check_supply_pins
  set antennas [check_antennas -report_file $antenna_report]
  puts "$stage: $markers router markers, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    write_db $::build/${stage}_drc.odb
    error "$markers router markers and $antennas antenna violations remain"
  }
  write_db $::build/$stage.odb
}
