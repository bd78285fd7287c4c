# ============================================================================
# interface_check.tcl : Liberty view against the block's own timing
# ============================================================================

set build  $::env(BUILD)
set design $::env(DESIGN)
set views  $::env(VIEWS_DIR)
set side   $::env(INTERFACE_SIDE)
set work   $::env(INTERFACE_WORK)
set limit  0.010

file mkdir $work

# ----------------------------------------------------------------------------
# Standalone SDC in a plain session
# ----------------------------------------------------------------------------

# The views' netlist and the kit's typical libraries, nothing else, and none
# of the block's environment. Any warning fails the check, which greps this
# session's log.
if {$side eq "sdc"} {
  set name $::env(INTERFACE_SDC)
  set file [open $views/$name.sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^[ \t]*source\M.*|at_mean_arrival|::env\(\w+\)|clock_tree_built} $text word]} {
    error "$name.sdc is not standalone: $word"
  }

  unset -nocomplain ::env(SIGNOFF_ROLE)
  read_liberty $::env(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog $views/$design.v
  link_design $design
  read_sdc $views/$name.sdc
  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
  if {!$delays} { error "$name.sdc sets no port delays" }
  puts "sdc: $name.sdc read, $delays port delays, $referenced of them on a reference pin"
  exit 0
}

set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Arcs as write_timing_model measures them
# ----------------------------------------------------------------------------

# Setup is data delay less capture clock delay plus the check, hold is the
# reverse, and clock-to-output is the output arrival less the launch edge,
# each the worst over every path end of that port, transition and edge
proc edge_name {clock transition} {
  return "[get_name $clock] [dict get {^ rise v fall} $transition]"
}

proc keep {name value side} {
  upvar #0 arcs arcs
  if {![dict exists $arcs $name] || ($side eq "max" ? $value > [dict get $arcs $name] : $value < [dict get $arcs $name])} {
    dict set arcs $name $value
  }
}

proc input_arcs {ports} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set clock [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          keep [list $name setup $transition [edge_name [$edge clock] [$edge transition]]] \
            [expr {($data - $clock + [$end margin]) * 1e9}] max
        } else {
          keep [list $name hold $transition [edge_name [$edge clock] [$edge transition]]] \
            [expr {($clock - $data + [$end margin]) * 1e9}] max
        }
      }
    }
  }
}

proc output_arcs {ports} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay min_max \
                     -group_path_count 1000 -endpoint_path_count 1000] {
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock launch]} continue
        set clock [sta::find_clock $clock]
        set edge_time [$clock time [dict get {^ rise v fall} $launch]]
        set delay [expr {([$end data_arrival_time] - $edge_time) * 1e9}]
        set side [$end min_max]
        keep [list $name clock_to_output_$side $transition [edge_name $clock $launch]] $delay $side
      }
    }
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend ports [get_full_name $pin] }
  }
  return $ports
}

set arcs {}

# ----------------------------------------------------------------------------
# Block: final netlist and SPEF, this corner alone
# ----------------------------------------------------------------------------

if {$side eq "block"} {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  set source $::env(VIEWS_SOURCE)
  read_verilog $build/$source.v
  link_design $design
  read_spef $build/$source[dict get {slow _slow typ {} fast _fast} $corner].spef

  # The models are written without port drivers, so the block is timed
  # without them too. Derates, exceptions and case analysis stay as signed off.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
  set clock_tree_built 1
  read_sdc $::env(SDC_FUNC)

  set clocks [clock_ports]
  input_arcs [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
  output_arcs [all_outputs]

  set file [open $work/block_$corner.arcs w]
  dict for {name value} $arcs { puts $file [list {*}$name [format %.4f $value]] }
  close $file
  puts "interface_check: [dict size $arcs] block arcs at $corner"
  exit 0
}

# ----------------------------------------------------------------------------
# View: the Liberty model alone in a shell netlist
# ----------------------------------------------------------------------------

set file [open $views/$design.v]
set header {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range port]} {
    lappend header [list $direction $range $port]
  } elseif {[llength $header] && [regexp {^\s*(wire|sg13g2|RM_)} $line]} {
    break
  }
}
close $file
if {![llength $header]} { error "no port declarations in $views/$design.v" }

set shell $work/shell_$corner.v
set file [open $shell w]
puts $file "module ${design}_shell ([join [lmap port $header {lindex $port 2}] {, }]);"
foreach port $header { puts $file "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
puts $file "  $design u_block ([join [lmap port $header {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $views/${design}_$corner.lib
read_verilog $shell
link_design ${design}_shell

# Every clock gets one period, so that all edges line up between clocks
set block_arcs {}
set file [open $work/block_$corner.arcs]
while {[gets $file line] >= 0} { dict set block_arcs [lrange $line 0 3] [lindex $line 4] }
close $file
set clock_names [lsort -unique [lmap name [dict keys $block_arcs] { lindex [lindex $name 3] 0 }]]
foreach clock $clock_names { create_clock -name $clock -period 100 [get_ports $clock] }

set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_names ? [continue] : $port} }]
foreach clock $clock_names {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 0.010 [all_outputs]

# Propagated, as in the chip, so that the model's own clock tree latency
# reaches its outputs
set_propagated_clock [all_clocks]

input_arcs $data_inputs
output_arcs [all_outputs]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The model has a single clock-to-output table, the late one, which serves
# early paths too. The early clock-to-output is listed and judged against no
# limit: its gap is the hold margin that the chip adds on these outputs.
set report [open $work/interface_$corner.rpt w]
puts $report [format "%-28s %-22s %-5s %-14s %10s %10s %8s" Port Arc Edge Clock Block View Diff]
set failures 0
set worst 0.0
set hold_margin 0.0
dict for {name block} [lsort -stride 2 -index 0 $block_arcs] {
  lassign $name port arc transition clock
  if {![dict exists $arcs $name]} {
    puts $report [format "%-28s %-22s %-5s %-14s %10.4f %10s %8s  MISSING" $port $arc $transition $clock $block - -]
    incr failures
    continue
  }
  set view [dict get $arcs $name]
  set diff [expr {$view - $block}]
  if {$arc eq "clock_to_output_min"} {
    set hold_margin [expr {max($hold_margin, $diff)}]
    puts $report [format "%-28s %-22s %-5s %-14s %10.4f %10.4f %8.4f" $port $arc $transition $clock $block $view $diff]
    continue
  }
  set worst [expr {abs($diff) > abs($worst) ? $diff : $worst}]
  set verdict [expr {abs($diff) > $limit ? "  FAIL" : ""}]
  if {$verdict ne ""} { incr failures }
  puts $report [format "%-28s %-22s %-5s %-14s %10.4f %10.4f %8.4f%s" $port $arc $transition $clock $block $view $diff $verdict]
}
dict for {name view} $arcs {
  if {![dict exists $block_arcs $name]} {
    puts $report [format "%-28s %-22s %-5s %-14s %10s %10.4f %8s  EXTRA" {*}$name - $view -]
    incr failures
  }
}

set compared [llength [lsearch -all -not -index 1 [dict keys $block_arcs] clock_to_output_min]]
set summary [format "%s: %d arcs, worst difference %.1f ps, limit %.0f ps, %d failures; early clock-to-output up to %.1f ps below the view" \
               $corner $compared [expr {$worst * 1000}] [expr {$limit * 1000}] $failures [expr {$hold_margin * 1000}]]
puts $report [expr {$failures ? "FAIL $summary" : "PASS $summary"}]
close $report
puts [expr {$failures ? "FAIL $summary" : "PASS $summary"}]
exit [expr {$failures ? 1 : 0}]
