# ============================================================================
# clock_hold.tcl : clock nets routed first and held as special nets
# ============================================================================

# CLOCK_HOLD_STEP selects the session (clocks, route, import or timing),
# and CLOCK_HOLD_STAGE names the files it reads and writes. The eco recipe
# in the Makefile runs the sessions in that order, with scripts/def_special.py
# between them.

set step  $::env(CLOCK_HOLD_STEP)
set stage $::env(CLOCK_HOLD_STAGE)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
source [file dirname [info script]]/routing.tcl

# A DEF carries no global connections, so the diodes and filler that a
# session adds would have their supply pins left open
proc read_views {def} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  read_lef $::sram_lef
  read_def $def
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
}

# ----------------------------------------------------------------------------
# Clock nets alone on Metal4 and Metal5
# ----------------------------------------------------------------------------

# Held nets are those that the tree stage gave CLOCK_2W2S. A port's own net
# is held only where its pin is on Metal4 or Metal5: from Metal4 up the
# router does not reach a Metal3 port pin (clk_ctrl), so that net is left
# to the full route.
proc held_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "CLOCK_2W2S"} continue
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
    if {[llength [lsearch -all -inline -not -regexp $pin_layers {^Metal[45]$}]] > 0} {
      puts "clock hold: [$net getName] left to the full route, port pin on [lsort -unique $pin_layers]"
      continue
    }
    lappend nets $net
  }
  return $nets
}

if {$step eq "clocks"} {
  set input ${stage}_repaired.odb
  source [file dirname [info script]]/common.tcl
  set block [ord::get_db_block]

  set wired [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net getName
  }]
  if {[llength $wired] > 0} {
    error "[llength $wired] signal nets of $input still have wires: [lrange $wired 0 9]"
  }

  # The router routes every net with guides, so the others lose theirs in
  # this session only. The route step copies them from the repaired layout.
  set held [held_clock_nets $block]
  set names [dict create]
  foreach net $held { dict set names [$net getName] 1 }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $names [$net getName]]} { $net clearGuides }
  }

  # The full route checks antennas only on regular nets, so the clock nets
  # get their diodes here: a long Metal4 run into a leaf buffer's input
  # broke the ratio on two nets of run signoff-6's first eco stage
  set start [clock seconds]
  set drc_report $reports/$stage.clocks_drc.rpt
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  route_and_mend $drc_report

  set unrouted [lmap net $held { if {[$net getWire] ne "NULL"} continue; $net getName }]
  puts [format "clock hold: %d clock nets routed on Metal4 and Metal5, %d markers, %d s" \
    [expr {[llength $held] - [llength $unrouted]}] [count_markers $drc_report] \
    [expr {[clock seconds] - $start}]]
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] clock nets without wires: [lrange $unrouted 0 9]"
  }

  set file [open $build/${stage}_held_nets.txt w]
  puts $file [join [lsort [dict keys $names]] \n]
  close $file
  write_def $build/${stage}_clocks.def
}

# ----------------------------------------------------------------------------
# Every other net, the clock nets special
# ----------------------------------------------------------------------------

if {$step eq "route"} {
  set_thread_count $::env(THREADS)
  read_views $build/${stage}_held.def
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # Guides of the repaired layout for every regular net, copied by layer name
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
  set specials [llength [lsearch -all -inline [lmap net [$block getNets] { $net isSpecial }] 1]]
  puts "clock hold: $copied guides copied, $specials special nets"

  # The signal layers as common.tcl sets them, which this session does not read
  set signal_layers Metal2-Metal5
  routing_layers

  # Diodes and filler are in place from the repaired layout
  set start [clock seconds]
  set markers [route_and_mend $reports/$stage.drc.rpt]
  puts [format "clock hold: full route %d markers, %d s" $markers [expr {[clock seconds] - $start}]]
  write_def $build/${stage}_held_routed.def
}

# ----------------------------------------------------------------------------
# Spliced layout as a database
# ----------------------------------------------------------------------------

if {$step eq "import"} {
  set_thread_count $::env(THREADS)
  source [file dirname [info script]]/checks.tcl
  read_views $build/${stage}_spliced.def
  global_connect

  # A DEF keeps no dont_touch
  restore_dont_touch $reports/4_scan.spares.tsv

  # The finish stage fails on a net without wires, sign-off on an open
  set rules [lmap net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net getName
  }]
  puts "clock hold: [llength $rules] nets with a rule"

  set markers [expr {[count_markers $reports/$stage.clocks_drc.rpt] + [count_markers $reports/$stage.drc.rpt]}]
  write_routed $stage $markers $reports/$stage.antenna.rpt
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

if {$step eq "timing"} {
  set input $stage.odb
  source [file dirname [info script]]/common.tcl
  source [file dirname [info script]]/corners.tcl
  routed_session

  read_extracted $build/$stage.spef
  report_corners "$stage, extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.after.rpt
}
