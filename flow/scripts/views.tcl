# ============================================================================
# views.tcl : abstract LEF, netlist and standalone SDC for the chip
# ============================================================================

set build  $::env(BUILD)
set design $::env(DESIGN)
set views  $::env(VIEWS_DIR)
set source $::env(VIEWS_SOURCE)
set constraints [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : ""}]

file mkdir $views

if {$constraints eq ""} {
  read_db $build/$source.odb
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------

  # Metal1 to Metal5 are obstructed over the whole outline, less a cut-out
  # of one track pitch around each signal pin, because a pin under an
  # obstruction of its own layer has no access for the chip's router.
  # TopMetal1 holds only the supply straps, which are pins, and TopMetal2 is
  # the chip's. The signal pins' antenna areas are added after this session
  # by scripts/lef_antenna.py (make views), which reads the same database.
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  proc cut {outline holes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]
    set strips {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
      set covered {}
      foreach hole $holes {
        if {[lindex $hole 0] <= $x0 && [lindex $hole 2] >= $x1} { lappend covered [list [lindex $hole 1] [lindex $hole 3]] }
      }
      set open {}
      set y $bottom
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $y} { lappend open [list $y $y0] }
        set y [expr {max($y, $y1)}]
      }
      if {$y < $top} { lappend open [list $y $top] }
      if {[llength $strips] && [lindex $strips end 2] eq $open} {
        lset strips end 1 $x1
      } else {
        lappend strips [list $x0 $x1 $open]
      }
    }
    set rects {}
    foreach strip $strips {
      lassign $strip x0 x1 open
      foreach span $open { lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $rects
  }

  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set units [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set obstruction "  OBS\n"
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set pitch [[$tech findLayer $name] getPitch]
    set holes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $name} continue
          lappend holes [list [expr {max([$box xMin] - $pitch, [lindex $outline 0])}] \
                              [expr {max([$box yMin] - $pitch, [lindex $outline 1])}] \
                              [expr {min([$box xMax] + $pitch, [lindex $outline 2])}] \
                              [expr {min([$box yMax] + $pitch, [lindex $outline 3])}]]
        }
      }
    }
    append obstruction "    LAYER $name ;\n"
    foreach rect [cut $outline $holes] {
      append obstruction "     RECT [join [lmap value $rect { format %g [expr {double($value) / $units}] }]] ;\n"
    }
  }
  append obstruction "  END\n"

  set file [open $lef]
  set text [read $file]
  close $file
  if {[regsub {\n  OBS\n.*?\n  END\n(END \S+\n)} $text "\n$obstruction\\1" text] != 1} {
    error "$lef has no obstruction section to replace"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file

  # --------------------------------------------------------------------------
  # Netlist
  # --------------------------------------------------------------------------

  # Filler cells carry no logic and stay out of the netlist
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
    }
  }
  write_verilog -remove_cells $fillers $views/$design.v

  puts "views: $design.lef and $design.v from $source.odb"

} else {

  # --------------------------------------------------------------------------
  # Standalone constraints of one grade and mode
  # --------------------------------------------------------------------------

  # The grade's SDC of the mode is read with the three corners and the
  # views' parasitics, so that each port delay's reference pin is the
  # register nearest the mean clock arrival at every corner. write_sdc then
  # gives plain commands that need neither the sign-off helpers nor the
  # environment.
  define_corners slow typ fast
  foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C
                                            typ  typ_1p20V_25C   typ_1p20V_25C
                                            fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  }
  read_db $build/$source.odb

  set routed [expr {$::env(VIEWS_EARLY) eq ""}]
  if {$routed} {
    foreach corner {slow typ fast} { read_spef -corner $corner $views/${design}_$corner.spef }
  } else {
    set_wire_rc -signal -resistance 5.2e-4 -capacitance 1.4e-4
    set_wire_rc -clock  -resistance 5.2e-4 -capacitance 1.4e-4
    estimate_parasitics -placement
  }

  set ::env(SIGNOFF_ROLE) typical
  set ::clock_tree_built $routed
  set folder [file dirname $::env(SDC_FUNC)]
  read_sdc $folder/$constraints.sdc

  # Derates belong to the corner, not the mode, so the chip's session sets them
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0

  set sdc $views/$constraints.sdc
  write_sdc -no_timestamp $sdc.written
  set file [open $sdc.written]
  set text [read $file]
  close $file
  file delete $sdc.written
  if {[regexp -line {^\s*(source|set_timing_derate)\M|at_mean_arrival|SIGNOFF_ROLE} $text word]} {
    error "$sdc would still hold $word"
  }
  regsub {^#+\n# Created by write_sdc\n#+\n} $text {} text

  set file [open $sdc w]
  puts $file [string repeat # 78]
  set mode [lindex [split $constraints _] end]
  puts $file "# $constraints.sdc : standalone $mode mode constraints"
  puts $file [string repeat # 78]
  puts $file ""
  puts $file "# Written by write_sdc from [file tail $folder]/$constraints.sdc and $source.odb"
  puts $file "# (flow/scripts/views.tcl). Port delays count from the named register's"
  puts $file "# clock pin. Derates are left to the session, because they belong to the"
  puts $file "# corner and not to the mode."
  puts $file ""
  puts -nonewline $file $text
  close $file

  puts "views: $constraints.sdc from [file tail $folder]/$constraints.sdc and $source.odb"
}
