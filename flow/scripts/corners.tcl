# ============================================================================
# corners.tcl : typical and fast corners beside the slow one
# ============================================================================

# common.tcl reads the slow corner alone. Stages after the tree add the fast
# corner, so that setup and hold are repaired together.
proc add_corner {corner} {
  global sram_root sram_master
  set cell_corner [dict get {fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set sram_corner [dict get {fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

  # The scene is defined on the slow libraries and then given its own. A
  # library read without -corner would replace the slow corner's cells.
  define_scene $corner -mode [sta::cmd_mode_name] \
    -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C]
  read_liberty -corner $corner $::env(KIT_DIR)/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $sram_root/lib/${sram_master}_$sram_corner.lib

  # A new scene has no wire model, and estimate_parasitics stops on it
  # with a failed assertion. It takes the slow corner's.
  set slow [sta::find_scene slow]
  set scene [sta::find_scene $corner]
  foreach direction {h v} {
    est::set_${direction}_wire_signal_rc_cmd $scene \
      [est::wire_signal_resistance $slow] [est::wire_signal_capacitance $slow]
    est::set_${direction}_wire_clk_rc_cmd $scene \
      [est::wire_clk_resistance $slow] [est::wire_clk_capacitance $slow]
  }
}

# Worst and total negative slack, setup and hold, at each corner in ns
proc report_corners {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts [format "%s: %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f" $stage $name {*}$figures]
  }
}

# Extracted parasitics at the extraction rules' nominal values, read with
# their capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off reads them
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {scene scale} {slow 1.12 fast 0.88} {
    if {[sta::find_scene $scene] eq "NULL"} continue
    set scaled [file rootname $spef]_$scene.spef
    set file [open $scaled w]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text] != 1} {
      error "$spef has no *C_UNIT 1 PF line to scale"
    }
    puts -nonewline $file $scaled_text
    close $file
    read_spef -corner $scene $scaled
  }
}
