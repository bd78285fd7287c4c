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
# whose common part has no set_driving_cell.
set sdc_copy $build/views_sdc/$corner
file mkdir $sdc_copy
file copy -force $::env(SDC_FUNC) $sdc_copy

set common [file dirname $::env(SDC_FUNC)]/${design}_common.sdc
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
# Liberty model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: ${design}_$corner.lib from $source.odb, parasitics $parasitics"
