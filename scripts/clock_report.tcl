# ============================================================================
# clock_report.tcl : clock skew, insertion, slew and SRAM clocking at one corner
# ============================================================================
#
# openroad -no_init -exit scripts/clock_report.tcl, with CORNER (slow, typ
# or fast), STAGE (6_final or 5_cts), BUILD, KIT_DIR and SDC_FUNC set.
# Writes BUILD/reports/clock_CORNER.rpt, or CLOCK_REPORT if set, and fails
# on a missed limit.

set corner $::env(CORNER)
set stage  $::env(STAGE)
set build  $::env(BUILD)
set report $build/reports/clock_$corner.rpt
if {[info exists ::env(CLOCK_REPORT)]} { set report $::env(CLOCK_REPORT) }
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set skew_limit      0.6
set insertion_limit 3.0
set slew_limit      0.120
set lead_limit      0.4

# ----------------------------------------------------------------------------
# One corner, as sign-off times it
# ----------------------------------------------------------------------------

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners $corner
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $build/$stage.odb

set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Routed stages bring their extracted parasitics, earlier ones are estimated
if {[file exists $build/$stage.spef]} {
  # Bus ports' nets report their inner nodes as missing pins; no clock net
  # is among them
  suppress_message STA 1652
  read_spef $build/$stage.spef
  unsuppress_message STA 1652
  set parasitics "extracted ($stage.spef)"
} else {
  set_wire_rc -signal -resistance 5.2e-4 -capacitance 1.4e-4
  set_wire_rc -clock  -resistance 5.2e-4 -capacitance 1.4e-4
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clocked pins: registers and SRAMs, clock gates aside
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set pins {}
set by_iterm {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set by_iterm $iterm $pin
  if {[[[$iterm getInst] getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue

  # Spare flops have their clock tied low until a fix uses them
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  dict lappend pins [get_name [lindex $clocks 0]] $pin
}

set file [open $report w]
puts $file "Clock report, $corner corner, $stage, parasitics $parasitics"
puts $file "Arrivals are late rising-edge arrivals at the clock pins, in ns.\n"
puts $file [format "%-10s %6s %9s %9s %9s %9s  %s" Clock Pins Earliest Latest Skew Slew "Latest pin"]

set faults {}
foreach clock [lsort [dict keys $pins]] {
  set arrivals {}
  set slew 0.0
  foreach pin [dict get $pins $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $file [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
    $clock [llength $arrivals] $earliest $latest $skew $slew $latest_pin]

  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend faults [format "%s insertion %.3f ns over %.1f ns" $clock $latest $insertion_limit]
  }
  if {$corner eq "typ" && $slew > $slew_limit} {
    lappend faults [format "%s clock-pin slew %.0f ps over %.0f ps" $clock [expr {$slew * 1e3}] [expr {$slew_limit * 1e3}]]
  }
}

# Clock gates are no sinks of the tree, but their clock pins count for slew
set gate_slew 0.0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  set gate_slew [expr {max($gate_slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  incr gates
}
puts $file [format "%-10s %6d %9s %9s %9s %9.3f" gates $gates - - - $gate_slew]
if {$corner eq "typ" && $gate_slew > $slew_limit} {
  lappend faults [format "clock-gate pin slew %.0f ps over %.0f ps" [expr {$gate_slew * 1e3}] [expr {$slew_limit * 1e3}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their read registers (DR-5)
# ----------------------------------------------------------------------------

# The design review's DR-5 planned each SRAM's clock ahead of its read
# registers, for the requirement behind it: setup of every A_DOUT path and
# hold at every SRAM input, at every corner. DR-14 adds setup at every SRAM
# input, which a lead takes from, and the 150 MHz grade plans leads up to
# 0.4 ns (the specification, section 9.2). The report judges the
# requirement, each SRAM's worst slack of all three at this corner, and
# prints the lead beside it; a lead over the plan is listed under the table
# as a departure from the plan, not as a fault.
# Leads first, on the parasitics of the skew table above
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set a_clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set b_clock [get_property [get_pins $name/B_CLK] arrival_max_rise]
  set leads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock_pin eq "NULL"} continue
      set register [dict get $by_iterm $clock_pin]
      lappend leads [expr {[get_property $register arrival_max_rise] - $a_clock}]
    }
  }
  lappend rows [list $name $a_clock $b_clock [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Slacks on the corner's scaled parasitics where the finish stage wrote
# them (capacitance times 1.12 at slow and 0.88 at fast, as sign-off's max
# and min RC), since the nominal SPEF read the eq SRAM's read setup 0.05 ns
# better than that (0.286 against 0.236 ns, run signoff-7's layout)
set scaled $build/${stage}_$corner.spef
if {$corner ne "typ" && [file exists $scaled]} {
  suppress_message STA 1652
  read_spef $scaled
  unsuppress_message STA 1652
  set slack_parasitics "[file tail $scaled]"
} else {
  set slack_parasitics $parasitics
}

puts $file "\nLead of each SRAM's clock over its read registers (the registers on A_DOUT), in ns,"
puts $file "and each SRAM's worst read setup (through A_DOUT), input setup and input hold slack, in ns,"
puts $file "on $slack_parasitics.\n"
puts $file [format "%-34s %9s %9s %9s %9s %9s %9s %9s" SRAM A_CLK B_CLK "Lead min" "Lead max" "Read" "Setup in" "Hold in"]
set departures {}
foreach row $rows {
  lassign $row name a_clock b_clock low high
  set inst [$block findInst $name]
  # A path search frees the paths of the one before, so each slack is read
  # at once
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    string cat $name / [[$iterm getMTerm] getName]
  }]
  set slacks {}
  foreach {side through} [list max [list -through [get_pins $name/A_DOUT*]] max [list -to [get_pins $inputs]] \
                             min [list -to [get_pins $inputs]]] {
    set paths [find_timing_paths -path_delay $side {*}$through]
    if {[llength $paths] == 0} {
      close $file
      error "$name: no $side path at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      close $file
      error "$name: $side slack '$slack' at $corner"
    }
    lappend slacks $slack
  }
  lassign $slacks read_slack input_slack hold_slack
  puts $file [format "%-34s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name $a_clock $b_clock $low $high \
    $read_slack $input_slack $hold_slack]
  if {$read_slack < 0} {
    lappend faults [format "%s read setup slack %.3f ns (DR-5)" $name $read_slack]
  }
  if {$input_slack < 0} {
    lappend faults [format "%s input setup slack %.3f ns (DR-14)" $name $input_slack]
  }
  if {$hold_slack < 0} {
    lappend faults [format "%s input hold slack %.3f ns (DR-5)" $name $hold_slack]
  }
  if {$high > $lead_limit} {
    lappend departures [format "%s clocked %.3f ns ahead of a read register, over the plan's %.1f ns" $name $high $lead_limit]
  }
}
if {[llength $rows] != 10} {
  close $file
  error "[llength $rows] SRAMs found, not 10"
}
if {[llength $departures] > 0} {
  puts $file "\nDeparture from the plan of DR-5, judged by the slacks above:\n[join $departures \n]"
}

puts $file "\nLimits: skew $skew_limit ns, insertion $insertion_limit ns,\
clock-pin slew [expr {round($slew_limit * 1e3)}] ps at the typical corner, SRAM read setup, input setup and input hold slack 0 ns,\
SRAM lead planned at most $lead_limit ns."
if {[llength $faults] > 0} {
  puts $file "\nFAIL\n[join $faults \n]"
} else {
  puts $file "\nPASS"
}
close $file

set file [open $report]
puts [read $file]
close $file
if {[llength $faults] > 0} {
  error "clock report, $corner corner: [llength $faults] limits missed"
}
