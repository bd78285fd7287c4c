# ============================================================================
# views_corner.tcl : Liberty model and SPEF of one corner
# ============================================================================

set build  $::env(BUILD)
set design $::env(DESIGN)
set views  $::env(VIEWS_DIR)
set source $::env(VIEWS_SOURCE)
set corner $::env(CORNER)

file mkdir $views

# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

# With several corners in one session, every model would take the slow
# corner's clock-to-output, which hides hold misses at the chip
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners $corner
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $build/$source.odb

# ----------------------------------------------------------------------------
# Functional constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts the input driver into every arc, the clock
# ports' too, and the chip drives the ports with cells of its own. set_drive
# leaves a driving cell in place, so the functional SDC is read from a copy
# of the constraints folder whose common part has no set_driving_cell. The
# one set of views takes the flow's grade (SDC_FUNC, the 150 MHz grade).
set sdc_copy $build/views_sdc/$corner
file delete -force $sdc_copy
file mkdir $sdc_copy
set folder [file dirname $::env(SDC_FUNC)]
foreach sdc [glob $folder/*.sdc] {
  file copy $sdc $sdc_copy
}

set common $folder/${design}_common.sdc
set file [open $common]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  error "expected one set_driving_cell in $common, found [expr {[llength $lines] - [llength $kept]}]"
}
set file [open $sdc_copy/[file tail $common] w]
puts -nonewline $file [join $kept \n]
close $file

set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built $routed
read_sdc $sdc_copy/[file tail $::env(SDC_FUNC)]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform ships one set of nominal extraction rules. The slow and fast
# corners scale its capacitance by 1.12 and 0.88, as sign-off does.
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX)
  set spef $views/${design}_$corner.spef
  write_spef $spef
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  set file [open $spef w]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text] != 1} {
    error "$spef has no *C_UNIT 1 PF line to scale"
  }
  puts -nonewline $file $scaled_text
  close $file
  read_spef $spef
  set parasitics "extracted, capacitance scaled by $scale, ${design}_$corner.spef"
} elseif {[info exists ::env(VIEWS_EARLY)] && $::env(VIEWS_EARLY) ne ""} {
  set_wire_rc -signal -resistance 5.2e-4 -capacitance 1.4e-4
  set_wire_rc -clock  -resistance 5.2e-4 -capacitance 1.4e-4
  estimate_parasitics -placement
  file delete $views/${design}_$corner.spef
  set parasitics "estimated from placement, ideal clocks, no SPEF"
} else {
  error "$source.odb is not routed; set VIEWS_EARLY=1 for early views from placement"
}

# ----------------------------------------------------------------------------
# Arcs as write_timing_model measures them
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it measures, so its
# arcs would leave out the block's OCV and aging. Every arc is measured here
# as the tool measures it, with derates and without. Without them it must
# give the model's own value, and with them it replaces that value.
proc clock_pin {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc keep {name value} {
  upvar #0 measured measured
  if {![dict exists $measured $name] || $value > [dict get $measured $name]} { dict set measured $name $value }
}

proc measure {} {
  global measured
  set measured {}

  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 6
    set text [sta::redirect_string_end]
    foreach transition {rise fall} {
      if {![regexp "$transition -> $transition\\n.*?\\n\\s*(\\S+)\\s+(\\S+)\\s+latency\\n" $text -> early late]} {
        error "no $transition latency for [get_name $clock] in report_clock_latency"
      }
      dict set measured [list [clock_pin $clock] {} min_clock_tree_path $transition] $early
      dict set measured [list [clock_pin $clock] {} max_clock_tree_path $transition] $late
    }
  }

  # Setup is data delay less capture clock delay plus the check, hold the
  # reverse, each the worst over all path ends of the port and transition
  set clock_pins [lmap clock [all_clocks] { clock_pin $clock }]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_pins} continue
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {[$end margin] * 1e9}]
        set active [dict get {^ rising v falling} [$edge transition]]
        if {[$end min_max] eq "max"} {
          keep [list $name [clock_pin [$edge clock]] setup_$active $transition] [expr {$data - $latency + $margin}]
        } else {
          keep [list $name [clock_pin [$edge clock]] hold_$active $transition] [expr {$latency - $data + $margin}]
        }
      }
    }
  }

  # Clock-to-output is the late output arrival less its launch edge
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1000] {
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock launch]} continue
        set clock [sta::find_clock $clock]
        set edge [dict get {^ rise v fall} $launch]
        keep [list $name [clock_pin $clock] [dict get {rise rising_edge fall falling_edge} $edge] $transition] \
          [expr {([$end data_arrival_time] - [$clock time $edge]) * 1e9}]
      }
    }
  }
  return $measured
}

# The late cell derate also scales each output's load slope, and each output
# is loaded as the SDC loads it
set written $sdc_copy/written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set late_cell 1.0
set loads {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate\s+(.*)\s+(\S+)$} $line -> options factor] && "-late" in $options
      && "-net_delay" ni $options} {
    if {[llength [lsearch -all -not -regexp $options {^-(late|cell_delay)$}]]} {
      error "$line: only global early and late derates can be carried into the model"
    }
    set late_cell $factor
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
close $file

proc interpolate {axis values x} {
  set index 0
  while {$index < [llength $axis] - 2 && $x > [lindex $axis $index+1]} { incr index }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The model leaves the SDC's port loads out of the session after it is
# written, so the arcs are measured first
set derated [measure]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set plain [measure]

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# Each value is replaced in place, found by pin, related pin, type and edge
set file [open $lib]
set lines [split [read $file] \n]
close $file
set result {}
set patched {}
set worst 0.0
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance\s*:\s*([\d.]+)} $line -> capacitance]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]
            && [regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table -> check_edge delay_edge]} {
    set name [list $pin $related $type "$check_edge$delay_edge"]
    if {![dict exists $plain $name]} { error "$lib: $name is not measured" }
    set value [dict get $plain $name]
    set target [dict get $derated $name]
    if {[string match *_edge $type]} {
      # The model's own value at the SDC's load moves to the derated one, and
      # its slope over the load takes the late cell derate
      set axis [split [string map {" " ""} $axis] ,]
      set reference [interpolate $axis [split $values ,] [expr {[dict get $loads $pin] + $capacitance}]]
      set values [join [lmap model [split $values ,] { format %.5f [expr {$late_cell * ($model - $reference) + $target}] }] ,]
    } else {
      set worst [expr {max($worst, abs($values - $value))}]
      set values [format %.5f $target]
    }
    set line $head$values$tail
    dict set patched $name 1
  }
  lappend result $line
}
if {$worst > 0.001} {
  error "$lib: model and measured arcs differ by up to [format %.1f [expr {$worst * 1000}]] ps without derates"
}
foreach name [dict keys $derated] {
  if {![dict exists $patched $name]} { error "$lib: measured $name is not in the model" }
}
set file [open $lib w]
puts -nonewline $file [join $result \n]
close $file

puts "views: ${design}_$corner.lib from $source.odb, parasitics $parasitics, [dict size $patched] arcs derated"
