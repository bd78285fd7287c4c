# ============================================================================
# cell_area.tcl : standard-cell area of a database by master and by origin
# ============================================================================

# CELL_AREA_ODB names the database. Filler and decap cells are left out and
# macros are counted apart, so that the total is the figure of sign-off's
# cell-area goal. Origins are the repair tools' and the flow's name prefixes
# (hold, rebuffer, wire, sram_hold, spare, ...); cells of the netlist are
# "logic". Tie cells are also counted by what they drive.

if {![info exists ::env(CELL_AREA_ODB)] || ![file readable $::env(CELL_AREA_ODB)]} {
  error "cell_area.tcl: CELL_AREA_ODB is unset or unreadable"
}
read_db $::env(CELL_AREA_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set origins {rebuffer split hold sram_hold wire input output clkbuf clkload place
             max_length load_slew eco fix spare ANTENNA delay}
array set master_area  {}
array set master_count {}
array set origin_area  {}
array set origin_count {}
array set tie_loads    {}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  if {[regexp {_(fill|decap)_} $name]} continue
  set cells [expr {$cells + $area}]
  set key logic
  regsub {[0-9_]+$} [lindex [split [$inst getName] .] end] "" prefix
  foreach candidate $origins {
    if {[string match ${candidate}* $prefix]} { set key $candidate; break }
  }
  foreach {array index} [list master $name origin $key] {
    if {![info exists ${array}_area($index)]} { set ${array}_area($index) 0.0; set ${array}_count($index) 0 }
    set ${array}_area($index) [expr {[set ${array}_area($index)] + $area}]
    incr ${array}_count($index)
  }
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      set kind logic
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst && [[[$load getInst] getMaster] isBlock]} { set kind sram }
      }
      if {![info exists tie_loads($kind)]} { set tie_loads($kind) {0 0} }
      lassign $tie_loads($kind) ties pins
      set tie_loads($kind) [list [incr ties] [incr pins $loads]]
    }
  }
}
if {$cells <= 0.0} {
  error "cell_area.tcl: no standard cells in $::env(CELL_AREA_ODB)"
}

puts [format "cell area %.0f um2 (standard cells, no filler or decap); macros %.0f um2" $cells $macros]
puts "by origin:"
foreach key [lsort [array names origin_area]] {
  puts [format "  %-12s %6d cells %10.0f um2" $key $origin_count($key) $origin_area($key)]
}
puts "tie cells by load:"
foreach kind [lsort [array names tie_loads]] {
  puts [format "  %-12s %6d ties  %6d pins" $kind {*}$tie_loads($kind)]
}
puts "by master, largest first:"
foreach name [lsort -command {apply {{a b} {
  expr {$::master_area($a) < $::master_area($b) ? 1 : ($::master_area($a) > $::master_area($b) ? -1 : 0)}
}}} [array names master_area]] {
  puts [format "  %-24s %6d cells %10.0f um2" $name $master_count($name) $master_area($name)]
}
