# ============================================================================
# eco_incremental_import.tcl : spliced layout of the held trial as a database
# ============================================================================

set stage $::env(INC_STAGE)
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $build/${stage}_spliced.def
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set block [ord::get_db_block]
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
puts "$stage: [llength $unwired] nets without wires, $antennas antenna violations"
write_db $build/$stage.odb
write_def $build/$stage.def
