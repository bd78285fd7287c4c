# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# ============================================================================

set input 4_scan.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/corners.tcl

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Clock pins reached from a net through buffers, clock gates not passed
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend sinks {*}[sinks_below [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc median_arrival {iterms} {
  global clock_pins
  set times {}
  foreach iterm $iterms {
    if {![dict exists $clock_pins $iterm]} continue
    set time [get_property [dict get $clock_pins $iterm] arrival_max_rise]
    if {$time ne ""} { lappend times $time }
  }
  return [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
}

# ----------------------------------------------------------------------------
# Lane logic in its own channel
# ----------------------------------------------------------------------------

# Two lanes share each SRAM column, and no net can cross the SRAMs between
# their channels: the SRAMs block Metal1 to Metal4 and Metal5 runs across.
# Such a net detours through the street beside the column, or round the
# delay line when the street is full. The placer sees only the 300 um
# between the channels and leaves some of a learner's gates in the other
# lane's channel, which put learner paths 1 to 3 ns short at global route.
# A gate in a lane channel that feeds a learner, and whose cones reach no
# other module but the sweep, is therefore moved into that learner's
# channel. The sweep's own gates, such as its adders of lane pairs, stay.
proc lane_channel {lane} {
  set block [ord::get_db_block]
  set bank_0 [[$block findInst u_learner_$lane.u_bank_0.u_macro] getBBox]
  set bank_1 [[$block findInst u_learner_$lane.u_bank_1.u_macro] getBBox]
  return [list [$bank_0 xMin] [$bank_0 yMax] [$bank_0 xMax] [$bank_1 yMin]]
}

proc lane_of {inst channels} {
  lassign [$inst getLocation] x y
  dict for {lane box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $lane }
  }
  return ""
}

proc module_of {inst} {
  if {[regexp {^(u_[a-z_]+?(?:_\d)?)\.} [$inst getName] -> module]} { return $module }
  return ""
}

# Registers, SRAMs and ports that a gate's cone reaches, forward to what it
# feeds or backward to what feeds it
proc cone_ends {inst forward} {
  set seen [dict create $inst 1]
  set queue [list $inst]
  set ends {}
  while {[llength $queue] > 0 && [dict size $seen] < 5000} {
    set queue [lassign $queue gate]
    foreach iterm [$gate getITerms] {
      if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getBTerms]] > 0} { lappend ends port }
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set neighbour [$other getInst]
        if {[dict exists $seen $neighbour]} continue
        dict set seen $neighbour 1
        if {[module_of $neighbour] ne ""} {
          lappend ends $neighbour
        } else {
          lappend queue $neighbour
        }
      }
    }
  }
  return $ends
}

proc modules {ends} {
  return [lsort -unique [lmap end $ends { expr {$end eq "port" ? "port" : [module_of $end]} }]]
}

proc median_location {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
  set middle [expr {[llength $insts] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

set channels [dict create]
foreach lane {0 1 2 3} { dict set channels $lane [lane_channel $lane] }

set to_lanes 0
foreach inst [$block getInsts] {
  if {[module_of $inst] ne "" || [[$inst getMaster] isBlock]} continue
  set here [lane_of $inst $channels]
  if {$here eq ""} continue

  set forward  [modules [cone_ends $inst 1]]
  set all      [lsort -unique [concat $forward [modules [cone_ends $inst 0]]]]
  set learners [lsearch -all -inline -regexp $all {^u_learner_\d$}]
  set others   [lsearch -all -inline -not -regexp $all {^u_learner_\d$|^u_sweep$}]
  if {[llength $others] > 0 || [llength $learners] != 1 || [lindex $learners 0] ni $forward} continue
  set lane [string index [lindex $learners 0] end]
  if {$lane eq $here} continue

  # Beside the gates of its own lane that it connects to
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[lane_of [$other getInst] $channels] eq $lane} { lappend neighbours [$other getInst] }
    }
  }
  if {[llength $neighbours] > 0} {
    $inst setLocation {*}[median_location $neighbours]
  } else {
    lassign [dict get $channels $lane] x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  incr to_lanes
}
puts "cts: $to_lanes gates moved into their own lane's channel"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a branch of their own, clocked apart
# from the registers that take A_DOUT. They join those registers' branch
# once the tree is built.
set sram_clock_nets {}
foreach name $sram_names {
  set inst [$block findInst $name]
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    dict set sram_clock_nets $name [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold 8 sinks at most. Dummy loads are left out: they would be inverters
# with unread outputs.
set cluster_size     8
set cluster_diameter 60
set buffer_distance  300
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree builder can leave a root driving dozens of buffers (34 on one
# lane clock), and leaf nets reaching registers 400 um apart, whose pins
# then saw 200 ps of slew at the typical corner once extracted. Such loads
# are split by halving their bounding box until each group holds at most
# seven pins, which leaves room for an SRAM's buffer below, and a leaf
# group spans at most span_limit. Each group gets a buffer.
set fanout_limit 8
set span_limit   300

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# Width and height of the pins' bounding box, in um
proc span {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

proc split_groups {iterms limit span_limit} {
  lassign [span $iterms] width height
  if {[llength $iterms] <= $limit && $width + $height <= $span_limit} { return [list $iterms] }
  set points [lmap iterm $iterms { concat [$iterm getAvgXY] [list $iterm] }]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] { lindex $point 3 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit $span_limit] \
    [split_groups [lrange $sorted $half end] $limit $span_limit]]
}

# An SRAM's clock pins or a gate's buffer moved to another net can leave the
# buffer that drove them with no load, and the buffer above it in turn
proc remove_idle_buffers {} {
  set removed {}
  while {[llength [set idle [idle_buffers]]] > 0} {
    foreach inst $idle {
      lappend removed [$inst getName]
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  if {[llength $removed] > 0} {
    puts "cts: removed [llength $removed] buffers left without a load: [join $removed {, }]"
  }
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [loads $net]] < 2} continue
  set leaf 1
  foreach iterm [loads $net] {
    if {[is_clock_buffer [$iterm getInst]]} { set leaf 0 }
  }
  lassign [span [loads $net]] width height
  set limit [expr {$leaf ? $span_limit : 1e9}]
  if {[llength [loads $net]] <= $fanout_limit && $width + $height <= $limit} continue
  foreach group [split_groups [loads $net] [expr {$fanout_limit - 1}] $limit] {
    set pins [lmap iterm $group { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkbuf_split -net_name clknet_split
    incr split
  }
}
puts "cts: $split buffers split clock nets over $fanout_limit loads or $span_limit um"

# ----------------------------------------------------------------------------
# SRAM clock pins on their read registers' branch
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

proc arrival {iterm} {
  global clock_pins
  if {[dict exists $clock_pins $iterm]} {
    set pin [dict get $clock_pins $iterm]
  } else {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [get_property $pin arrival_max_rise]
}

proc by_distance {x y first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x) + abs($y1 - $y)) - (abs($x2 - $x) + abs($y2 - $y))}]
}

# Each SRAM gets a buffer of its own beside its clock pins, like the leaf
# buffer of its nearest read register. It is driven from that leaf's input
# net, or from a net above it on the same branch, so that the SRAM is
# clocked ahead of its read registers: the lead helps both the read path
# and hold at the write port. The highest net whose predicted lead stays
# within lead_target is taken. Leads are predicted at the slow corner from
# the leaf buffer's own delay, and came out up to 0.05 ns larger, so the
# target keeps 0.1 ns from the limit. At 150 MHz the read needs the larger
# lead: with its read registers at the pins and no lead, the raw SRAM's
# A_CLK arrived 0.19 ns after their clock pins, derates and reconvergence
# counted, and its read kept +0.07 ns at the tree stage (run t1).
set lead_target 0.3
set read_clocks {}
foreach name $sram_names {
  set inst [$block findInst $name]

  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock eq "NULL"} continue
      set leaf [[driver [$clock getNet]] getInst]
      dict set leaves [$leaf getName] $leaf
      dict lappend read_clocks $name $clock
    }
  }
  if {[dict size $leaves] == 0} {
    error "$name: no read register found on A_DOUT"
  }

  set a_box [[$inst findITerm A_CLK] getBBox]
  set b_box [[$inst findITerm B_CLK] getBBox]
  set pin_x [expr {([$a_box xMin] + [$a_box xMax] + [$b_box xMin] + [$b_box xMax]) / 4}]
  set pin_y [expr {([$a_box yMin] + [$a_box yMax] + [$b_box yMin] + [$b_box yMax]) / 4}]

  set nearest ""
  foreach leaf [dict values $leaves] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Nets on the branch, from the leaf's input up to the SRAM's own clock,
  # which for the learner SRAMs is their lane's gated clock
  set leaf_delay [expr {[arrival [$nearest getFirstOutput]] - [arrival [$nearest findITerm A]]}]
  set candidates {}
  set net [input_net $nearest]
  while {[set source [driver $net]] ne "NULL" && [is_clock_buffer [$source getInst]]} {
    lappend candidates $net
    set net [input_net [$source getInst]]
  }
  if {$net ne [dict get $sram_clock_nets $name]} {
    error "$name: read registers clocked from [$net getName], not [[dict get $sram_clock_nets $name] getName]"
  }

  # A net with eight loads already has no room for the SRAM's buffer
  set reads [lmap clock [dict get $read_clocks $name] { arrival $clock }]
  set branch ""
  foreach net $candidates {
    set predicted [expr {[arrival [driver $net]] + $leaf_delay}]
    if {[tcl::mathfunc::max {*}$reads] - $predicted > $lead_target} break
    if {[llength [loads $net]] < $fanout_limit} { set branch $net }
  }

  # Where the branch is full, the clock pins join the leaf net of a read
  # register that has room for both of them, nearest the pins first
  if {$branch eq ""} {
    set leaf_net ""
    foreach leaf [lsort -command [list by_distance $pin_x $pin_y] [dict values $leaves]] {
      if {[llength [loads [output_net $leaf]]] <= $fanout_limit - 2} {
        set leaf_net [output_net $leaf]
        break
      }
    }
    if {$leaf_net eq ""} {
      error "$name: no net on its read registers' branch has room for its clock pins"
    }
    foreach pin {A_CLK B_CLK} {
      [$inst findITerm $pin] connect $leaf_net
    }
    puts "cts: $name clocked from the leaf net [$leaf_net getName] of its read registers"
    continue
  }

  # The buffer sits beyond the keep-out in front of the pins
  set facing [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  set buffer_y [expr {$pin_y + $facing * 15 * $dbu}]

  set index  [lsearch $sram_names $name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer getFirstOutput] connect $net
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, %d levels above the leaf of its nearest read register" \
    $name [$branch getName] [lsearch $candidates $branch]]
}
remove_idle_buffers
estimate_parasitics -placement

foreach name $sram_names {
  set inst [$block findInst $name]
  foreach pin {A_CLK B_CLK} {
    dict set clock_pins [$inst findITerm $pin] [get_pins $name/$pin]
  }
}

# ----------------------------------------------------------------------------
# Gated branches level with the free ones
# ----------------------------------------------------------------------------

# Each gate gets a buffer of its own beside its clock pin: the tree builder
# drove one over 800 um of wire, with 123 ps of slew there at the typical
# corner. It balances a gate's branch against the free registers coarsely
# too, and left gated registers up to 0.2 ns early, or 0.3 ns late, at the
# slow corner. An early branch gets buffers in front of the gate's own
# buffer. A late one has that buffer's input moved up the branch that
# feeds it, to the net whose arrival best makes up the delay. Either
# brings the median of its registers to within half a buffer of the free
# registers' median.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set free_sinks {}
foreach iterm [sinks_below [[$block findBTerm clk_chan] getNet]] {
  if {[$iterm getInst] ni $gates} { lappend free_sinks $iterm }
}

foreach gate $gates {
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [$gate getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_gate -net_name clknet_gate
}
estimate_parasitics -placement
set free_median [median_arrival $free_sinks]

set balance_buffer sg13g2_buf_2
set balance_step   0.12
set balance_limit  8
foreach gate $gates {
  set gate_name [$gate getName]
  set own       [[driver [[$gate findITerm CLK] getNet]] getInst]
  set own_input [$own findITerm A]
  set sinks     [sinks_below [[$gate findITerm GCLK] getNet]]
  set start     [median_arrival $sinks]
  set late      [expr {$start - $free_median}]

  set added 0
  while {$free_median - [median_arrival $sinks] > $balance_step / 2 && $added < $balance_limit} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [list [$own getName]/A] \
      -buffer_name clkbuf_balance -net_name clknet_balance
    estimate_parasitics -placement
    incr added
  }

  set moved_up 0
  if {$late > $balance_step / 2} {
    set here  [arrival $own_input]
    set net   [$own_input getNet]
    set best  $net
    set error $late
    while {[set source [driver $net]] ne "NULL" && [is_clock_buffer [$source getInst]]} {
      set net [input_net [$source getInst]]
      set upstream [driver $net]
      if {$upstream eq "NULL"} break
      set gain [expr {$here - [arrival $upstream]}]
      if {abs($late - $gain) < $error && [llength [loads $net]] < $fanout_limit} {
        set best  $net
        set error [expr {abs($late - $gain)}]
        incr moved_up
      }
    }
    if {$best ne [$own_input getNet]} {
      $own_input disconnect
      $own_input connect $best
      estimate_parasitics -placement
    }
  }
  puts [format "cts: %s registers at %.3f ns, free ones at %.3f ns: %d buffers, %s, now %.3f ns" \
    $gate_name $start $free_median $added [expr {$moved_up ? "clock moved up" : "clock in place"}] \
    [median_arrival $sinks]]
}

remove_idle_buffers
estimate_parasitics -placement

# No SRAM is clocked more than 0.4 ns ahead of any of its read registers.
# The slow corner has the largest lead.
set lead_limit 0.4
set faults {}
foreach name $sram_names {
  set inst  [$block findInst $name]
  set sram  [get_property [dict get $clock_pins [$inst findITerm A_CLK]] arrival_max_rise]
  set leads [lmap clock [dict get $read_clocks $name] {
    expr {[get_property [dict get $clock_pins $clock] arrival_max_rise] - $sram}
  }]
  set low  [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  puts [format "cts: %s clocked at %.3f ns, %.3f to %.3f ns ahead of its %d read registers" \
    $name $sram $low $high [llength $leads]]
  if {$high > $lead_limit} {
    lappend faults "$name is [format %.3f $high] ns ahead of a read register"
  }
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "[llength $faults] SRAMs clocked more than $lead_limit ns ahead of their read registers"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
add_corner fast

# Repair takes the platform's correlated wire values, which read the worst
# setup slack of the placed design 2 ns below common.tcl's and still 0.7 ns
# above the extracted layout. They are set once both corners exist.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

estimate_parasitics -placement
report_corners "cts, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and fanout first, then setup and hold at both corners, with margins
# for the step from placement estimates to routed wires.
set setup_margin 0.05
set hold_margin  0.05

# The functional constraints hold test_mode and scan_enable constant, and
# repair_design then leaves their nets alone. They are released while it
# runs, as their slew is judged all the same.
set test_controls [get_ports {test_mode scan_enable}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# repair_timing strings rebuffer cells into chains on some paths and then
# fails on them: 42 sg13g2_buf_1 in a row from u_sweep.lane_word_2 to
# pair_sum_23_less left this stage at -1.06 ns in run t3, and removing the
# 205 chained rebuffers alone took it to -0.43 ns. Every rebuffer whose one
# load is another rebuffer goes, with that load, and setup is repaired
# again without new buffers.
proc rebuffer_chains {} {
  set rebuffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]] && [is_clock_buffer $inst]} { dict set rebuffers $inst 1 }
  }
  set chained {}
  foreach inst [dict keys $rebuffers] {
    set loads [loads [output_net $inst]]
    if {[llength $loads] == 1 && [dict exists $rebuffers [[lindex $loads 0] getInst]]} {
      dict set chained [$inst getName] 1
      dict set chained [[[lindex $loads 0] getInst] getName] 1
    }
  }
  return [dict keys $chained]
}

set chained [rebuffer_chains]
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  puts "cts: [llength $chained] rebuffers in chains removed"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Clock, repair and hold buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------------

# Nets above the leaf buffers drive only buffers and clock gates. They take
# the technology LEF's double width and spacing rule here, and Metal4 and
# Metal5 in global routing.
proc clock_nets_above_leaves {} {
  set block [ord::get_db_block]
  set above {}
  set queue {}
  foreach port {clk_chan clk_ctrl} { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend next [output_net $inst]
      } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend next [[$inst findITerm GCLK] getNet]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} { lappend above $net }
    lappend queue {*}$next
  }
  return $above
}

set clock_rule [[ord::get_db_tech] findNonDefaultRule CLOCK_2W2S]
set clock_nets [clock_nets_above_leaves]
foreach net $clock_nets {
  $net setNonDefaultRule $clock_rule
}
puts "cts: [llength $clock_nets] clock nets above the leaf buffers take CLOCK_2W2S"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros $sram_names
check_idle_buffers
check_port_buffers
check_spares $reports/4_scan.spares.tsv
check_supply_pins
check_constrained $reports/5_cts.unconstrained.rpt

set faults {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [loads $net]] > $fanout_limit} {
    lappend faults "[$net getName] drives [llength [loads $net]] pins"
  }
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "[llength $faults] clock nets over the fanout limit of $fanout_limit"
}

estimate_parasitics -placement
report_corners cts

set timing $reports/5_cts.timing.rpt
close [open $timing w]
report_design_area >> $timing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}
report_clock_skew -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_db $build/5_cts.odb
