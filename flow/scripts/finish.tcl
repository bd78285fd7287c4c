# ============================================================================
# finish.tcl : final views, extraction and timing
# ============================================================================

set input 6_fix.odb
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
add_corner fast

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros $sram_names
check_supply_pins
check_spares $reports/4_scan.spares.tsv
report_spares $reports/6_final.spares.rpt 320
check_constrained $reports/6_final.unconstrained.rpt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/6_final.antenna.rpt"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build/6_final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

read_extracted $build/6_final.spef

report_corners finish

set timing $reports/6_final.timing.rpt
close [open $timing w]
report_design_area >> $timing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Worst SRAM read path, with its clock paths to the SRAM and to the register
set read_paths $reports/6_final.sram_read.rpt
report_checks -path_delay max -scenes slow -through [get_pins [lmap name $sram_names { string cat $name /A_DOUT* }]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $read_paths
foreach name $sram_names {
  report_checks -path_delay max -scenes slow -through [get_pins $name/A_DOUT*] -format end -digits 3 >> $read_paths
}

# Each SRAM at each corner: the worst read path through A_DOUT and the worst
# hold at its inputs, which the SRAM's clock lead was planned to help
set margins $reports/6_final.sram_margins.rpt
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
