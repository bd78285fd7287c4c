# ============================================================================
# finish.tcl : final views, extraction and timing
# ============================================================================

# FINISH_STAGE=7_final finishes the fixed layout (FINISH_INPUT=7_fix.odb),
# whose spares in service FINISH_IN_SERVICE lists
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_eco.odb"}]
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "6_final"}]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/fix_checks.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc [file dirname $::env(SDC_FUNC)]/${design}_fix.sdc
add_corner fast

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros $sram_names
check_supply_pins
if {[info exists ::env(FINISH_IN_SERVICE)]} {
  check_fix_spares $reports/4_scan.spares.tsv $::env(FINISH_IN_SERVICE)
  report_whole_groups $reports/$stage.whole_groups.rpt $::env(FINISH_IN_SERVICE) 320
} else {
  check_spares $reports/4_scan.spares.tsv
}
report_spares $reports/$stage.spares.rpt 320
check_constrained $reports/$stage.unconstrained.rpt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/$stage.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/$stage.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

read_extracted $build/$stage.spef

report_corners finish

set timing $reports/$stage.timing.rpt
close [open $timing w]
report_design_area >> $timing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Worst SRAM read path, with its clock paths to the SRAM and to the register
set read_paths $reports/$stage.sram_read.rpt
report_checks -path_delay max -scenes slow -through [get_pins [lmap name $sram_names { string cat $name /A_DOUT* }]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $read_paths
foreach name $sram_names {
  report_checks -path_delay max -scenes slow -through [get_pins $name/A_DOUT*] -format end -digits 3 >> $read_paths
}

# Each SRAM at each corner: the worst read path through A_DOUT and the worst
# hold at its inputs, which the SRAM's clock lead was planned to help
set margins $reports/$stage.sram_margins.rpt
set file [open $margins w]
puts $file [format "%-34s %-6s %12s %12s" SRAM corner "read setup" "input hold"]
foreach name $sram_names {
  set inputs [lmap iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    string cat $name / [[$iterm getMTerm] getName]
  }]
  foreach scene {slow fast} {
    # A path search frees the paths of the one before, so each slack is
    # read at once
    set slacks {}
    foreach {side through} [list max [list -through [get_pins $name/A_DOUT*]] min [list -to [get_pins $inputs]]] {
      set paths [find_timing_paths -path_delay $side -scenes $scene {*}$through]
      if {[llength $paths] == 0} {
        close $file
        error "$name: no $side path at $scene"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $file [format "%-34s %-6s %12.3f %12.3f" $name $scene {*}$slacks]
  }
}
close $file
