# ============================================================================
# power_groups.tcl : sign-off power split into groups
# ============================================================================

package require json

set report_path $::env(POWER_REPORT)
file mkdir [file dirname $report_path]
set lines    {}
set failures {}

proc finish {} {
  global lines failures report_path
  if {[llength $failures] == 0} {
    lappend lines "PASS $::verdict"
  }
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  set file [open $report_path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs {
  POWER_ODB          layout
  POWER_SPEF         parasitics
  POWER_PORTS_SDC    "port constraints"
  POWER_ACTIVITY     activity
  POWER_SIGNOFF_JSON "sign-off record"
  POWER_CELL_LIB     "cell Liberty"
  POWER_SRAM_LIB     "SRAM Liberty"
}

foreach {name label} $inputs {
  if {![info exists ::env($name)]} {
    lappend failures "missing $label, $name is not set"
  } elseif {![file readable $::env($name)]} {
    lappend failures "missing $label $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}

set file   [open $::env(POWER_SIGNOFF_JSON)]
set record [json::json2dict [read $file]]
close $file
if {![dict exists $record figures power_mw]} {
  lappend failures "the sign-off record has no figures.power_mw"
  finish
}
set signoff_mw [dict get $record figures power_mw]

read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db      $::env(POWER_ODB)
read_spef    $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)

# The activity file fills ::so::activity, keyed by pin name with dots for
# slashes, and annotates every pin it names as it is read
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || ![info exists ::so::activity(clk_chan)]} {
  lappend failures "the activity file sets no activity for clk_chan"
  finish
}
set channel_rate [lindex $::so::activity(clk_chan) 0]
set channel_mhz  [expr {$channel_rate / 2 / 1e6}]

lappend lines "Power by group, [[ord::get_db_block] getName] at typ_1p20V_25C"
lappend lines ""
lappend lines [format "  %-12s %s" layout     $::env(POWER_ODB)]
lappend lines [format "  %-12s %s" parasitics $::env(POWER_SPEF)]
lappend lines [format "  %-12s %s" activity   $::env(POWER_ACTIVITY)]
lappend lines [format "  %-12s %s" sign-off   $::env(POWER_SIGNOFF_JSON)]
lappend lines [format "  %-12s %s" Liberty    "$::env(POWER_CELL_LIB) $::env(POWER_SRAM_LIB)"]

# ----------------------------------------------------------------------------
# Power of every leaf instance
# ----------------------------------------------------------------------------

set scene       [sta::cmd_scene]
set instances   {}
set unlinked    {}
set pins        0
set unset       0
set unset_macro 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked "$name ([get_property $inst ref_name])"
    continue
  }
  set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
  set handle($name) $inst
  lappend instances $name

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unset
      if {[get_property $inst is_memory] && [get_property $pin direction] eq "output"} {
        incr unset_macro
      }
    }
  }
}
if {[llength $unlinked]} {
  lappend failures "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}
lappend lines [format "  %-12s %d of %d connected pins, %d of them macro outputs" "no activity" $unset $pins $unset_macro]
lappend lines ""

# ----------------------------------------------------------------------------
# Clock network from the clock ports
# ----------------------------------------------------------------------------

# Buffers, inverters and clock gates are followed to their outputs. Any
# other load ends the walk, so registers, macros and logic on a clock net
# stay in their own groups.
set clock_kind [dict create]
set frontier {}
foreach port {clk_chan clk_ctrl} {
  lappend frontier [[[sta::get_port_pin [get_ports $port]] term] net]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [$pin instance]
      set name [string map {\\ {}} [get_full_name $inst]]
      set cell [$inst liberty_cell]
      if {[dict exists $clock_kind $name] || $cell eq "NULL"} continue
      if {[get_property $inst is_clock_gate]} {
        dict set clock_kind $name gate
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        dict set clock_kind $name buffer
      } else {
        continue
      }
      foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[$out net] ne "NULL"} { lappend next [$out net] }
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_names {
  sram_delay   "SRAM, delay line"
  sram_banks   "SRAM, accumulator banks"
  clock        "Clock network"
  clock_buffer "  buffers and inverters"
  clock_gate   "  clock gates"
  clock_pin    "  register clock pins"
  registers    "Registers"
  port         "Port buffers"
  repair       "Repair cells"
  logic        "Combinational logic"
}
foreach {group label} $group_names {
  set cells($group) 0
  set group_w($group) 0.0
}

set repair_prefixes {
  place wire fanout rebuffer max_length load_slew split
  hold sram_hold eco_hold eco_end_hold eco_port_hold eco_slew eco_clock
}
foreach prefix $repair_prefixes {
  set prefix_cells($prefix) 0
  set prefix_w($prefix) 0.0
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}

set macros {}
foreach name $instances {
  set inst $handle($name)
  if {[get_property $inst is_memory]} {
    if {[string match u_delay_line.* $name]} {
      set member($name) sram_delay
    } elseif {[string match u_learner_* $name]} {
      set member($name) sram_banks
    } else {
      lappend failures "macro $name is neither in the delay line nor in a learner"
      set member($name) logic
    }
    lappend macros $name
  } elseif {[dict exists $clock_kind $name]} {
    set member($name) clock_[dict get $clock_kind $name]
  } elseif {[dict exists $registers $name]} {
    set member($name) registers
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set member($name) port
  } elseif {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix] && $prefix in $repair_prefixes} {
    set member($name) repair
    incr prefix_cells($prefix)
    set prefix_w($prefix) [expr {$prefix_w($prefix) + [tcl::mathop::+ {*}$power($name)]}]
  } else {
    set member($name) logic
  }
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Each register is evaluated again with every pin but its clock held at
# zero toggles and its own duty, which keeps the clock pin's when-conditions
# as they were. What power is left beside leakage is the clock pin's share.
foreach name [dict keys $registers] {
  if {$member($name) ne "registers"} continue
  foreach pin [get_pins -quiet -of_objects $handle($name)] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}

foreach name [dict keys $registers] {
  if {$member($name) ne "registers"} continue
  lassign [sta::instance_power $handle($name) $scene] internal switching
  set clock_w [expr {$internal + $switching}]
  set group_w(clock_pin) [expr {$group_w(clock_pin) + $clock_w}]
  set group_w(registers) [expr {$group_w(registers) - $clock_w}]
}

# ----------------------------------------------------------------------------
# Group table
# ----------------------------------------------------------------------------

foreach name $instances {
  incr cells($member($name))
  set group_w($member($name)) [expr {$group_w($member($name)) + [tcl::mathop::+ {*}$power($name)]}]
}
set cells(clock_pin) $cells(registers)
set cells(clock) [expr {$cells(clock_buffer) + $cells(clock_gate)}]
set group_w(clock) [expr {$group_w(clock_buffer) + $group_w(clock_gate) + $group_w(clock_pin)}]

set total_w 0.0
foreach group {sram_delay sram_banks clock registers port repair logic} {
  set total_w [expr {$total_w + $group_w($group)}]
  if {$cells($group) == 0} {
    lappend failures "group [dict get $group_names $group] is empty"
  }
}
foreach group {clock_buffer clock_gate} {
  if {$cells($group) == 0} {
    lappend failures "clock network has no [string trim [dict get $group_names $group]]"
  }
}
set total_mw [expr {$total_w * 1e3}]

set rule [string repeat - 64]
lappend lines [format "%-32s %8s %12s %8s" Group Cells mW Share]
lappend lines $rule
foreach {group label} $group_names {
  set count $cells($group)
  if {$group eq "clock_pin"} { set count "($count)" }
  lappend lines [format "%-32s %8s %12.3f %7.1f %%" $label $count [expr {$group_w($group) * 1e3}] \
    [expr {100.0 * $group_w($group) / $total_w}]]
}
lappend lines $rule
lappend lines [format "%-32s %8d %12.3f %7.1f %%" Total [llength $instances] $total_mw 100.0]
lappend lines [format "%-32s %8s %12.3f" "Sign-off power_mw" "" $signoff_mw]
set difference [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]
lappend lines [format "%-32s %8s %12.3f %7.2f %%" Difference "" [expr {$total_mw - $signoff_mw}] $difference]
lappend lines ""
lappend lines "Register clock pins are the clock-pin share of the registers' own power."
lappend lines "Those cells are counted once, under Registers."
lappend lines ""

# ----------------------------------------------------------------------------
# Repair cells by prefix
# ----------------------------------------------------------------------------

lappend lines [format "%-32s %8s %12s" "Repair prefix" Cells mW]
lappend lines $rule
foreach prefix $repair_prefixes {
  lappend lines [format "%-32s %8d %12.3f" $prefix* $prefix_cells($prefix) [expr {$prefix_w($prefix) * 1e3}]]
}
lappend lines ""

# ----------------------------------------------------------------------------
# SRAM accesses
# ----------------------------------------------------------------------------

# Access energies are the Liberty's A_CLK and B_CLK rise_power under
# MEN & REN and under MEN & WEN. OpenSTA takes a when-condition's pins as
# independent, but the wrapper ties MEN to REN and to WEN, so for an enable
# duty d it counts d squared accesses a cycle where there are d. The groups
# take OpenSTA's figure all the same, as sign-off does.
set read_pj  26.0
set write_pj 33.4

proc rate {key} {
  if {![info exists ::so::activity($key)]} {
    lappend ::failures "the activity file has no entry for $key"
    return {0.0 0.0}
  }
  return $::so::activity($key)
}

lappend lines "SRAM accesses per channel cycle (clk_chan at [format %.1f $channel_mhz] MHz)"
lappend lines ""
lappend lines [format "%-32s %7s %7s %12s %12s" Macro Reads Writes "OpenSTA mW" "Estimate mW"]
lappend lines $rule
set macros [lsort $macros]
foreach name $macros {
  set read_duty  [lindex [rate $name.A_MEN] 1]
  set write_duty [lindex [rate $name.B_MEN] 1]
  set reads($name)  [expr {$read_duty * [lindex [rate $name.A_CLK] 0] / $channel_rate}]
  set writes($name) [expr {$write_duty * [lindex [rate $name.B_CLK] 0] / $channel_rate}]
  set estimate_mw [expr {($reads($name) * $read_pj + $writes($name) * $write_pj) * $channel_mhz * 1e-3}]
  lappend lines [format "%-32s %7.3f %7.3f %12.3f %12.3f" $name $reads($name) $writes($name) \
    [expr {[tcl::mathop::+ {*}$power($name)] * 1e3}] $estimate_mw]
}
lappend lines ""
lappend lines "Reads and writes are the A_MEN and B_MEN duties scaled by each clock"
lappend lines "pin's toggle rate over clk_chan's. The estimate is reads x $read_pj pJ plus"
lappend lines "writes x $write_pj pJ at the channel clock."
lappend lines ""

# ----------------------------------------------------------------------------
# Accumulator lanes
# ----------------------------------------------------------------------------

lappend lines "Accumulator lanes, per channel cycle"
lappend lines ""
lappend lines [format "%-12s %8s %8s %8s %12s %12s" Lane Updates Reads Writes "Sweep reads" Clears]
lappend lines $rule
set nets {}
foreach lane {0 1 2 3} {
  set bank_reads  0.0
  set bank_writes 0.0
  foreach name [lsearch -all -inline $macros u_learner_$lane.*] {
    set bank_reads  [expr {$bank_reads + $reads($name)}]
    set bank_writes [expr {$bank_writes + $writes($name)}]
  }
  set register u_learner_$lane.issue_valid
  set output [get_pins -quiet $register/Q]
  if {$output eq "" || [$output net] eq "NULL" || ![info exists ::so::activity($register.Q)]} {
    lappend nets "u_learner_$lane keeps no issue_valid register under that name, so its update rate is not given."
    lappend lines [format "%-12s %8s %8.3f %8.3f %12s %12s" u_learner_$lane - $bank_reads $bank_writes - -]
    continue
  }
  lappend nets "u_learner_$lane updates from $register/Q, net [get_full_name [$output net]]."
  set updates [expr {[lindex [rate $register.Q] 1] * [lindex [rate $register.CLK] 0] / $channel_rate}]
  lappend lines [format "%-12s %8.3f %8.3f %8.3f %12.3f %12.3f" u_learner_$lane $updates $bank_reads $bank_writes \
    [expr {$bank_reads - $updates}] [expr {$bank_writes - $updates}]]
}
lappend lines ""
lappend lines {*}$nets
lappend lines "The update rate is the issue register's duty, scaled as the enables are."
lappend lines "Sweep reads and clears are what the updates leave of the bank reads and"
lappend lines "writes. Writes that a full count skips make the clears read low."
lappend lines ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set verdict [format "groups sum to %.3f mW, %+.2f %% from sign-off's %.3f mW" $total_mw $difference $signoff_mw]
if {abs($difference) >= 1.0} {
  lappend failures "$verdict, outside 1 %"
}
finish
