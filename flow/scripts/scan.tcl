# ============================================================================
# scan.tcl : scan chains stitched by location
# ============================================================================

set input 4_place.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set chan_flops {}
set ctrl_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name   [$inst getName]
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  switch -- $clocks {
    clk_chan { lappend chan_flops $flop }
    clk_ctrl { lappend ctrl_flops $flop }
    default  { error "scan flop $name is clocked by {$clocks}, not by clk_chan or clk_ctrl alone" }
  }
}
puts "scan: [llength $chan_flops] clk_chan flops, [llength $ctrl_flops] clk_ctrl flops"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Upright strips, each swept in y and the next swept back
proc serpentine {flops strip_width eastward} {
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 1] / $strip_width))}] $flop
  }
  set order [lsort -integer [dict keys $strips]]
  if {!$eastward} { set order [lreverse $order] }
  set path {}
  set upward 1
  foreach key $order {
    set strip [lsort -real -index 2 [dict get $strips $key]]
    if {!$upward} { set strip [lreverse $strip] }
    lappend path {*}$strip
    set upward [expr {!$upward}]
  }
  return $path
}

# The scan ports sit on the west edge, so each chain runs east through the
# lower half of its flops and back west through the upper half.
proc loop_order {flops strip_width} {
  set flops [lsort -real -index 2 $flops]
  set half  [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 $half-1] $strip_width 1] \
                 [serpentine [lrange $flops $half end] $strip_width 0]]
}

# Horizontal bands of equal flop count, one for each clk_chan chain
set chan_chains 7
set strip_width 20.0
set chan_flops  [lsort -real -index 1 $chan_flops]
set chan_flops  [lsort -real -index 2 $chan_flops]
set count       [llength $chan_flops]
set chains {}
for {set index 0} {$index < $chan_chains} {incr index} {
  set first [expr {$count * $index / $chan_chains}]
  set last  [expr {$count * ($index + 1) / $chan_chains - 1}]
  lappend chains [loop_order [lrange $chan_flops $first $last] $strip_width]
}
lappend chains [loop_order $ctrl_flops $strip_width]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A chain ending on a synchronizer's first stage would carry the
# metastable output to a port. Neither may it end on a flop that already
# drives a port, whose net cannot take a second one.
proc unfit_end {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {[regexp {\.stage1(\\?\[\d+\\?\])?$} [$inst getName]]
                || ($net ne "NULL" && [llength [$net getBTerms]] > 0)}]
}

set ended {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {[unfit_end [lindex $chain end 0]]} {
    if {$position == 0} { error "no flop fit to end a chain" }
    incr position -1
    set flop  [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $flop
  }
  lappend ended $chain
}
set chains $ended

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set scan_enable [port_net scan_enable]
set loose_ties  {}
set index 0
foreach chain $chains {
  set net [port_net scan_in\[$index\]]
  foreach flop $chain {
    set inst [lindex $flop 0]
    attach [$inst findITerm SCE] $scan_enable
    attach [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $net
    }
  }

  # The RTL ties scan_out low
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tie_net  [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend loose_ties $tie_net
  }
  $scan_out connect $net
  incr index
}

# Tie cells left without a load go
foreach net $loose_ties {
  if {[llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan output net [$net getName] driven by [$inst getName], not a tie cell"
    }
    puts "scan: removed [$inst getName], tie of a scan output"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Chains traced from the scan inputs
# ----------------------------------------------------------------------------

# Each hop leaves a flop at Q and enters the next at SCD; nothing else may
# lie between them.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set clocks {}
  set length_um 0.0
  set previous [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
  while {1} {
    set scan_outputs [lmap bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { $bterm getName } else continue
    }]
    set scan_inputs [lmap iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set iterm } else continue
    }]
    if {[llength $scan_outputs] + [llength $scan_inputs] != 1} {
      error "chain $index: net [$net getName] reaches {$scan_outputs} and [llength $scan_inputs] scan inputs"
    }
    if {[llength $scan_outputs] == 1} break
    set inst [[lindex $scan_inputs 0] getInst]
    if {$inst in $flops} { error "chain $index returns to [$inst getName]" }
    lappend flops $inst
    lappend clocks {*}[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    set length_um [expr {$length_um + [distance $previous [$inst getBBox]]}]
    set previous [$inst getBBox]
    set net [[$inst findITerm Q] getNet]
  }
  set scan_out [lindex $scan_outputs 0]
  set last_pin [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]
  set length_um [expr {$length_um + [distance $previous $last_pin]}]
  return [list $flops [lsort -unique $clocks] $scan_out $length_um]
}

proc distance {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0}]
  set dy [expr {([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $dbu}]
}

# The JSON names carry no escapes, as in the Verilog netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set entries {}
set on_chains 0
set total_um 0.0
for {set index 0} {$index < 8} {incr index} {
  lassign [trace_chain $index] flops clocks scan_out length_um
  if {[llength $clocks] != 1} { error "chain $index has clocks {$clocks}" }
  puts [format "scan: chain %d on %s, %d flops, %.0f um from scan_in to scan_out" \
    $index $clocks [llength $flops] $length_um]
  set names [lmap inst $flops { json_string [plain_name $inst] }]
  lappend entries [format "    {\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": %s, \"clock\": %s, \"flops\": \[\n      %s\n    \]}" \
    $index [json_string $scan_out] [json_string $clocks] [join $names ",\n      "]]
  incr on_chains [llength $flops]
  set total_um [expr {$total_um + $length_um}]
}
puts [format "scan: %d flops on chains, %.0f um of hops" $on_chains $total_um]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "[$inst getName] has its scan enable off scan_enable"
    }
  }
}
if {$on_chains != $scan_flops} {
  error "$on_chains flops on chains out of $scan_flops scan flops"
}

set file [open $reports/4_scan.chains.json w]
puts $file "{\n  \"generator\": \"flow/scripts/scan.tcl\",\n  \"chains\": \[\n[join $entries ",\n"]\n  \]\n}"
close $file

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer beside its pin, so that the port
# budgets are timed through one cell and the chip sees one load or driver.
# The chains are stitched first, as the scan ports gain their nets there.
# buffer_ports skips inputs held by case analysis, so test_mode and
# scan_enable are released while it runs. The buffers are not kept from
# repair: with the input buffers kept, hold repair failed on a scan input
# (RSZ-3009), and with the output buffers kept, slew repair could not buffer
# the nets that they load (RSZ-3006). check_port_buffers stops any later
# stage whose repair took one away.
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

set test_controls [get_ports {test_mode scan_enable}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 $test_controls

detailed_placement
check_placement -verbose
global_connect

set port_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr port_buffers }
}
puts "scan: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Antenna diodes at the inputs
# ----------------------------------------------------------------------------

# A chip wire into an input ends on the port buffer's gate, so each input
# net carries a diode beside that buffer. The clock inputs have none: their
# nets above the tree's leaves keep to Metal4 and Metal5.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_chan clk_ctrl}} continue
  set net [$bterm getNet]
  set buffer [lindex [lmap iterm [$net getITerms] { $iterm getInst }] 0]
  set diode [odb::dbInst_create $block $diode_master [port_diode_name [$bterm getName]]]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[$buffer getLocation]
  $diode setPlacementStatus PLACED
  lappend kept $diode
  incr diodes
}
puts "scan: $diodes antenna diodes at input ports"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group holds a cell of each kind that a late fix would need, and a
# scan flop with reset that may join either clock domain. Every input is
# tied low, the flop held in reset, and the outputs stay open.
set spare_mix {
  sg13g2_inv_2     2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    1
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_xor2_1    1
  sg13g2_mux2_1    1
  sg13g2_buf_2     2
  sg13g2_sdfrbpq_1 1
}
set tie_fanout 7

# Group sites on a grid of 300 um by three rows of groups, and on the
# controller column. Each site moves to the nearest row that takes the
# whole group outside the hard keep-outs, and a site that lands within
# 100 um of an earlier one is dropped.
set spare_pitch_x 300.0
set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set core_w    [expr {double([$core dx]) / $dbu}]
set core_h    [expr {double([$core dy]) / $dbu}]
set sites {}
for {set x [expr {$spare_pitch_x / 2}]} {$x < $core_w - 80.0} {set x [expr {$x + $spare_pitch_x}]} {
  foreach fraction {0.1667 0.5 0.8333} { lappend sites [expr {$core_x0 + $x}] [expr {$core_y0 + $fraction * $core_h}] }
}
foreach fraction {0.1667 0.5 0.8333} {
  lappend sites [expr {$core_x0 + $core_w - 40.0}] [expr {$core_y0 + $fraction * $core_h}]
}

set group_width 0.0
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_inputs 0
foreach {cell count} $spare_mix {
  set master [[ord::get_db] findMaster $cell]
  set group_width [expr {$group_width + $count * double([$master getWidth] + 960) / $dbu}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr tie_inputs $count }
  }
}
set ties_per_group [expr {($tie_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_width [expr {$group_width + $ties_per_group * double([$tie_master getWidth] + 960) / $dbu}]

set hard_blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  $blockage getBBox
}]
set groups {}
foreach {x y} $sites {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {$x1 - $x0 < $group_width} continue
    set left [expr {min(max($x - $group_width / 2, $x0), $x1 - $group_width)}]
    set left [expr {$x0 + floor(($left - $x0) / 0.48) * 0.48}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set blocked 0
    foreach blockage $hard_blockages {
      if {$left * $dbu < [$blockage xMax] && ($left + $group_width) * $dbu > [$blockage xMin] &&
          $bottom * $dbu < [$blockage yMax] && ($bottom + 3.78) * $dbu > [$blockage yMin]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set cost [expr {abs($left + $group_width / 2 - $x) + abs($bottom + 1.89 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $bottom [$row getOrient]] }
  }
  if {$best eq ""} { error [format "no row takes a spare group near %.1f %.1f" $x $y] }
  lassign $best cost left bottom orient
  set near 0
  foreach group $groups {
    if {abs([lindex $group 0] - $left) + abs([lindex $group 1] - $bottom) < 100.0} { set near 1 }
  }
  if {!$near} { lappend groups [list $left $bottom $orient] }
}

set index 0
foreach group $groups {
  lassign $group left bottom orient
  set x [expr {round($left * $dbu)}]
  set y [expr {round($bottom * $dbu)}]
  set ties {}
  for {set tie 0} {$tie < $ties_per_group} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare_${index}_tie_$tie]
    set net  [odb::dbNet_create $block spare_${index}_low_$tie]
    [$inst findITerm L_LO] connect $net
    lappend ties $inst
  }
  set inputs 0
  set cells $ties
  foreach {cell count} $spare_mix {
    set master [[ord::get_db] findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${index}_[string range $cell 7 end]_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [[[lindex $ties [expr {$inputs / $tie_fanout}]] findITerm L_LO] getNet]
          incr inputs
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $ties { [[$inst findITerm L_LO] getNet] setDoNotTouch 1 }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept $inst
    set x [expr {$x + [[$inst getMaster] getWidth] + 960}]
  }
  incr index
}
puts "scan: [llength $groups] spare groups of [expr {[llength $spare_mix] / 2}] kinds"

# The placer and the supply connection skip dont_touch cells, so the spares
# and diodes are kept from repair once both are done
detailed_placement
check_placement -verbose
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
  if {[is_spare $inst]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

write_spares $reports/4_scan.spares.tsv
report_spares $reports/4_scan.spares.rpt 320

check_port_buffers
check_idle_buffers
check_spares $reports/4_scan.spares.tsv
check_supply_pins
check_constrained $reports/4_scan.unconstrained.rpt

write_db $build/4_scan.odb
write_verilog $build/4_scan.v
