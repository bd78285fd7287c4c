# ============================================================================
# checks.tcl : flow checks that stop a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Every timing endpoint has a check
# ----------------------------------------------------------------------------

# Scan inputs that no chain reaches yet have no net, and the spare flops,
# whose clock is tied low, have no clock. Both are counted apart.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set unstitched 0
  set spare_pins 0
  set faults {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    if {$pin ne "" && [$pin net] eq "NULL" \
        && [get_property $pin lib_pin_name] in {SCD SCE}} {
      incr unstitched
    } elseif {$inst ne "NULL" && [is_spare $inst]} {
      incr spare_pins
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 49] \n]
    error "[llength $faults] unconstrained endpoints, see $report"
  }
  puts "check: every endpoint constrained ($unstitched scan inputs not yet on a chain,\
    $spare_pins pins of unclocked spare flops)"
}

# ----------------------------------------------------------------------------
# SRAMs legal: placed, R0 or MX, inside the core, on the grid, apart
# ----------------------------------------------------------------------------

proc check_macros {expected} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  set site_width  [$site getWidth]
  set site_height [$site getHeight]
  set grid  [[ord::get_db_tech] getManufacturingGrid]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set names [lsort [lmap inst $macros { $inst getName }]]
  if {$names ne [lsort $expected]} {
    error "macros found: $names; expected: [lsort $expected]"
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is in [$inst getOrient], not R0 or MX"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width != 0 || ($y0 - [$core yMin]) % $site_height != 0} {
      lappend faults "$name at ([expr {double($x0) / $dbu}], [expr {double($y0) / $dbu}]) is off the placement grid"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getName] <= $name} continue
      set obox [$other getBBox]
      if {$x0 < [$obox xMax] && [$obox xMin] < $x1 && $y0 < [$obox yMax] && [$obox yMin] < $y1} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
  }
  puts "check: [llength $macros] macros placed legally"
}

# ----------------------------------------------------------------------------
# Every supply pin on its supply net
# ----------------------------------------------------------------------------

proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply pins not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: every supply pin connected"
}

# ----------------------------------------------------------------------------
# Placement facts for the floorplan check
# ----------------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_microns {box dbu} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc write_facts {path stage settings} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set macros     {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros [format {{"name": %s, "orient": "%s", "status": "%s", "box": %s}} \
        [json_string [$inst getName]] [$inst getOrient] [$inst getPlacementStatus] [box_microns [$inst getBBox] $dbu]]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [format {{"box": %s, "soft": %s, "max_density": %.1f}} \
      [box_microns [$blockage getBBox] $dbu] [expr {[$blockage isSoft] ? "true" : "false"}] [$blockage getMaxDensity]]
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [format {{"name": %s, "use": "%s", "layer": "%s", "box": %s}} \
          [json_string [$bterm getName]] [$bterm getSigType] [[$box getTechLayer] getName] \
          [box_microns $box $dbu]]
      }
    }
  }

  set rows 0
  foreach row [$block getRows] { incr rows }

  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    lappend boxes [box_microns [$inst getBBox] $dbu]
  }

  set file [open $path w]
  puts $file "{"
  puts $file "  \"stage\": [json_string $stage],"
  puts $file "  \"die\": [box_microns $die $dbu],"
  puts $file "  \"core\": [box_microns $core $dbu],"
  puts $file "  \"rows\": $rows,"
  puts $file [format {  "cells": %d, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "core_area_um2": %.1f,} \
    $cells $cell_area $macro_area $core_area]
  puts $file [format {  "utilization_pct": %.2f,} [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $file "  \"settings\": {[join [lmap {key value} $settings { format {%s: %s} [json_string $key] $value }] {, }]},"
  puts $file "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $file "  \"blockages\": \[\n    [join $blockages ",\n    "]\n  \],"
  puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
  puts $file "  \"scan\": [scan_facts],"
  puts $file "  \"placed_cells\": \[\n    [join $boxes ",\n    "]\n  \]"
  puts $file "}"
  close $file
}

# ----------------------------------------------------------------------------
# Scan flops and chains, traced from each scan input
# ----------------------------------------------------------------------------

# Next stop of a chain from a net: a scan flop entered at SCD, else a scan
# output port, met directly or through buffers, inverters and lockup latches.
# Scan flops may drive functional ports and logic as well, which the chain
# does not follow.
proc chain_step {net depth} {
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $cell] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop $inst]
    }
    if {[regexp {^sg13g2_(buf|inv|dllrq)_} $cell]} { lappend through $inst }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  if {$depth > 0} {
    foreach inst $through {
      set step [chain_step [[$inst getFirstOutput] getNet] [expr {$depth - 1}]]
      if {[llength $step] > 0} { return $step }
    }
  }
  return {}
}

# A chain runs from scan_in[i] through scan flops, entering each at SCD and
# leaving at Q, and through any buffer or lockup latch between them, to a
# scan output port.
proc scan_facts {} {
  set block [ord::get_db_block]
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
      incr plain_flops
    }
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net    [$bterm getNet]
    set flops  {}
    set clocks {}
    set ends   ""
    set seen   [dict create]
    while {$net ne "NULL" && $ends eq "" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set next "NULL"
      lassign [chain_step $net 6] kind stop
      if {$kind eq "port"} {
        set ends $stop
      } elseif {$kind eq "flop"} {
        lappend flops [$stop getName]
        foreach clock [get_property [get_pins [$stop getName]/CLK] clocks] {
          if {[get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
        }
        set next [[$stop findITerm Q] getNet]
      }
      set net $next
    }
    lappend chains [format {{"scan_in": "%s", "scan_out": "%s", "length": %d, "clocks": [%s], "last": %s}} \
      [$bterm getName] $ends [llength $flops] \
      [join [lmap clock $clocks { json_string $clock }] ", "] \
      [json_string [lindex $flops end]]]
  }
  return [format {{"scan_flops": %d, "plain_flops": %d, "chains": [%s]}} \
    $scan_flops $plain_flops [join $chains ", "]]
}

# ----------------------------------------------------------------------------
# Every buffer, inverter and delay cell drives a pin or a port
# ----------------------------------------------------------------------------

proc idle_buffers {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} continue

    # Spare buffers and inverters drive nothing until a metal fix uses them
    if {[is_spare $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} continue
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          set loaded 1
          break
        }
      }
      if {$loaded} continue
    }
    lappend idle $inst
  }
  return $idle
}

proc check_idle_buffers {} {
  set idle [idle_buffers]
  if {[llength $idle] > 0} {
    puts [join [lmap inst [lrange $idle 0 19] { $inst getName }] \n]
    error "[llength $idle] buffers or inverters drive nothing"
  }
  puts "check: every buffer and inverter drives a load"
}

# ----------------------------------------------------------------------------
# Every switching port meets a buffer
# ----------------------------------------------------------------------------

# A port's net joins the port and one buffer, inverter or delay cell pin, and
# nothing else. Hold repair may put a delay cell between an input and its
# buffer. Clock ports feed their tree roots and are not counted.
proc check_port_buffers {} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_chan clk_ctrl}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name has no net"
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set iterm
    }]
    if {[$bterm getIoType] eq "INPUT"} {
      set diode [[ord::get_db_block] findInst [port_diode_name $name]]
      if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne $net} {
        lappend faults "$name has no antenna diode of its own"
      }
    }
    if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1 ||
        ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      lappend faults "$name meets [join [lmap iterm $pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]"
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] ports without a buffer of their own"
  }
  puts "check: every port meets a buffer of its own"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc port_diode_name {port} {
  return antenna_[string map {[ _ ] {}} $port]
}

proc is_spare {inst} {
  return [expr {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]}]
}

proc write_spares {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  }
  close $file
}

# Count by kind and the largest Manhattan distance from a logic cell's
# centre to the centre of the nearest whole group. A group is whole while
# none of its spares drives a cell outside the spares or a port.
proc report_spares {path limit_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set kinds  [dict create]
  set groups [dict create]
  set in_service [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    dict incr kinds [[$inst getMaster] getName]
    regexp {^spare_(\d+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[$net getBTermCount] > 0} { dict set in_service $group 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![is_spare [$load getInst]]} { dict set in_service $group 1 }
      }
    }
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {group box} $groups {
    if {[dict exists $in_service $group]} continue
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  if {[llength $centres] == 0} { error "report_spares: no whole spare group" }

  set worst 0.0
  set worst_cell ""
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [is_spare $inst] || ![$inst isPlaced]} continue
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }

  set spares [tcl::mathop::+ {*}[dict values $kinds]]
  set file [open $path w]
  puts $file [format "Spare cells: %d in %d groups, %.2f%% of %d other cells" \
    $spares [dict size $groups] [expr {100.0 * $spares / $logic}] $logic]
  puts $file ""
  puts $file [format "%-20s %6s" Cell Count]
  foreach kind [lsort [dict keys $kinds]] {
    puts $file [format "%-20s %6d" $kind [dict get $kinds $kind]]
  }
  puts $file ""
  puts $file [format "Whole groups: %d of %d" [llength $centres] [dict size $groups]]
  puts $file [format "Largest distance to a whole group: %.1f um (%s)" $worst $worst_cell]
  puts $file ""
  puts $file [format "%-6s %10s %10s" Group x_um y_um]
  foreach group [lsort -integer [dict keys $groups]] {
    lassign [dict get $groups $group] x0 y0 x1 y1
    puts $file [format "%-6s %10.1f %10.1f" $group [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  close $file
  puts [format "spares: %d cells in %d groups, %d whole, largest distance to a whole group %.1f um" \
    $spares [dict size $groups] [llength $centres] $worst]
  if {$worst > $limit_um} {
    error [format "%s lies %.1f um from the nearest whole spare group, over %.0f um" $worst_cell $worst $limit_um]
  }
}

proc restore_dont_touch {path} {
  set block [ord::get_db_block]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
  }
  close $file
  foreach bterm [$block getBTerms] {
    set diode [$block findInst [port_diode_name [$bterm getName]]]
    if {$diode ne "NULL"} { $diode setDoNotTouch 1 }
  }
}

# No stage may move, resize, use or remove a spare. Inputs stay on the
# group's own tie cells and outputs stay open.
proc check_spares {path} {
  set block [ord::get_db_block]
  if {![file exists $path]} { error "spare list $path not found" }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] == 0} { error "spare list $path is empty" }

  set faults {}
  set listed [dict create]
  foreach line $lines {
    lassign [split $line \t] name cell x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
      continue
    }
    if {![is_spare $inst]} { lappend faults "$name lost its dont_touch" }
    if {[[$inst getMaster] getName] ne $cell} { lappend faults "$name is now [[$inst getMaster] getName]" }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
      lappend faults "$name moved to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver {}
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend driver [[$other getInst] getName] }
          }
        }
        if {[llength $driver] != 1 || ![string match spare_*_tie_* [lindex $driver 0]]} {
          lappend faults "$name/[[$iterm getMTerm] getName] is not on a spare tie"
        }
      } elseif {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set load [$other getInst]
          if {$load ne $inst && ![is_spare $load]} {
            lappend faults "$name/[[$iterm getMTerm] getName] drives [$load getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} { lappend faults "$name/[[$iterm getMTerm] getName] drives a port" }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not a listed spare"
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] spare faults"
  }
  puts "check: [dict size $listed] spares unchanged"
}
