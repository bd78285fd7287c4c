# =============================================================================
# synth.tcl : Yosys synthesis of prml_adapt
# =============================================================================
# Run from the repository root as 'yosys -c flow/scripts/synth.tcl'.
# Environment, all optional:
#   TAPS       equalizer taps, 5 to 9, only to size a trial (default: the RTL's)
#   RTL_FILES  RTL sources (default rtl/*.sv)
#   KIT_DIR    tightened kit copies from flow/kit/tighten.py (default build/kit)
#   SYNTH_DIR  output folder (default build/prml_adapt)

yosys -import

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        prml_adapt
set parameters {}
if {[setting TAPS {}] ne {}} {
  set parameters [list -G TAPS=$::env(TAPS)]
}
set rtl_files  [setting RTL_FILES [lsort [glob rtl/*.sv]]]
set kit_dir    [setting KIT_DIR build/kit]
set synth_dir  [setting SYNTH_DIR build/prml_adapt]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set cell_lib  $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
foreach file [list $cell_lib $sram_lib] {
  if {![file exists $file]} {
    error "synth.tcl: $file is missing (run flow/kit/tighten.py first)"
  }
}

# Cells that must not stand in for logic: scan flops come with stitching,
# tri-states, latches, delay cells and physical cells are never inferred.
set dont_use {
  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_* sg13g2_IOPad*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

read_liberty -lib -overwrite -setattr liberty_cell $cell_lib $sram_lib

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

read_slang --top $top {*}$parameters --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -flatten -top $top -run :fine
synth -top $top -run fine:check
chformal -remove

# Flip-flops keep the names of their registers, one bit each
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge

# A flop named after an output port bit shares that name with the port's
# net, and a SPEF reader then takes the net's inner nodes (NET:8) for pins
# of the flop. Those flops take a _reg suffix.
set outputs {}
foreach port [split [string trim [tee -q -s result.string select -list o:*]] "\n"] {
  lappend outputs [lindex [split $port /] end]
}
foreach flop [split [string trim [tee -q -s result.string select -list t:*DFF*]] "\n"] {
  lassign [split $flop /] module name
  if {[regexp {^(.+?)(\[\d+\])?$} $name -> base index] && $base in $outputs} {
    yosys cd $module
    yosys rename $name ${base}_reg$index
    yosys cd ..
  }
}

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

# Every kit flop has a reset pin, so a register without reset gets a tied one
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero
file mkdir $synth_dir

# The flow's ABC_AREA script maps for delay at the slow corner. Its fanout
# buffering is left out, because placement repairs fanout anyway.
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;topo;stime -c;upsize -c;dnsize -c;strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
set constraints [open $synth_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 10.0"
close $constraints
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $synth_dir/abc.constr

splitnets
opt_clean -purge

hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

tee -o $synth_dir/synth_check.txt check -assert -mapped
tee -o $synth_dir/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib

# Counted as sign-off counts logic cells: macros, buffers, delay cells and
# ties aside, inverters included
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "synth.tcl: no count for $selection"
  }
  return $number
}

set all        [count {t:sg13g2_*}]
set macros     [count [list t:$sram]]
set buffers    [count {t:sg13g2_buf_* t:sg13g2_dlygate*}]
set inverters  [count {t:sg13g2_inv_*}]
set ties       [count {t:sg13g2_tiehi t:sg13g2_tielo}]
set registers  [count {t:sg13g2_dfrbp* t:sg13g2_sdf*}]
set gates      [count {t:sg13g2_slgcp_1}]
set logic      [expr {$all - $buffers - $ties}]

set report [open $synth_dir/synth_cells.txt w]
puts $report "# Generated by flow/scripts/synth.tcl; do not edit"
puts $report [format "%-14s %d" synth_cells $all]
puts $report [format "%-14s %d" logic_cells $logic]
puts $report [format "%-14s %d" macros $macros]
puts $report [format "%-14s %d" buffers $buffers]
puts $report [format "%-14s %d" inverters $inverters]
puts $report [format "%-14s %d" ties $ties]
puts $report [format "%-14s %d" registers $registers]
puts $report [format "%-14s %d" clock_gates $gates]
close $report

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/1_synth.v
