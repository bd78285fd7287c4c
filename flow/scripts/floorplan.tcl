# ============================================================================
# floorplan.tcl : core, SRAM columns, keep-outs, pins and scan flops
# ============================================================================

set input 1_synth.v
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# ----------------------------------------------------------------------------
# SRAMs by master, sorted by name
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set srams [lsort $srams]

if {$srams ne [lsort $sram_names]} {
  error "SRAM instances differ from the floorplan's: found {$srams}"
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set site        [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set master      [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Flops are counted at the size of their scan twins, which replace them
# below, so that the starting utilization includes scan
set scan_twin [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getName] eq "sg13g2_dfrbpq_1"} {
    set cell $scan_twin
  }
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
}
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Lane column, bottom to top: edge, bank 0, channel, bank 1, gap, bank 0,
# channel, bank 1, edge. Bank 0 faces north (MX) and bank 1 south (R0).
set edge_margin    [expr {4 * $row_height}]
set lane_gap       [expr {6 * $row_height}]
set channel        140.0
set lane0_bank0_y  $edge_margin
set lane0_bank1_y  [snap [expr {$lane0_bank0_y + $sram_height + $channel}] $row_height]
set lane1_bank0_y  [snap [expr {$lane0_bank1_y + $sram_height + $lane_gap}] $row_height]
set lane1_bank1_y  [snap [expr {$lane1_bank0_y + $sram_height + $channel}] $row_height]
set core_height    [snap_up [expr {$lane1_bank1_y + $sram_height + $edge_margin}] $row_height]
set lane_bank0_y   [list $lane0_bank0_y $lane1_bank0_y]
set lane_bank1_y   [list $lane0_bank1_y $lane1_bank1_y]

# The outline of release 1.1, sized then at 52% utilization of the frozen
# RTL's cells and SRAMs, now belongs to the chip and is taken as given
set core_width 3254.40
if {abs($core_height - 880.74) > 1e-6} {
  error [format "core height %.2f um differs from the given outline's 880.74 um" $core_height]
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

# The die margin keeps the core on the Metal2 and Metal3 track grids
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $sram_area $core_width $core_height]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The kit's own tracks miss the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# West to east: lanes 0 and 1, delay line, centre logic, lanes 2 and 3,
# controller. Streets between columns carry the channels' wiring. The
# western lanes sit on the core edge, since rows beside them would reach no
# supply strap.
set street        [snap 100.0 $site_width]
set control_width [snap 80.0 $site_width]

set lanes_west_x  0.0
set delay_x       [snap_up [expr {$lanes_west_x + $sram_width + $street}] $site_width]
set lanes_east_x  [snap [expr {$core_width - $control_width - $sram_width}] $site_width]
set centre_width  [expr {$lanes_east_x - $delay_x - $sram_width}]
if {$centre_width < 200.0} {
  error [format "centre column only %.1f um wide" $centre_width]
}

# Delay line: raw SRAM facing north under the equalized SRAM, centred
set delay_pair   [expr {2 * $sram_height + $channel}]
set raw_y        [snap [expr {($core_height - $delay_pair) / 2}] $row_height]
set eq_y         [snap [expr {$raw_y + $sram_height + $channel}] $row_height]

set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set placements {}
foreach {lane column_x stack} [list 0 $lanes_west_x 0 1 $lanes_west_x 1 2 $lanes_east_x 0 3 $lanes_east_x 1] {
  lappend placements u_learner_$lane.u_bank_0.u_macro $column_x [lindex $lane_bank0_y $stack] MX
  lappend placements u_learner_$lane.u_bank_1.u_macro $column_x [lindex $lane_bank1_y $stack] R0
}
lappend placements u_delay_line.u_raw_sram.u_macro $delay_x $raw_y MX
lappend placements u_delay_line.u_eq_sram.u_macro  $delay_x $eq_y  R0

foreach {name x y orient} $placements {
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros $sram_names

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows end 10 um beside each SRAM and one row above and below it. Rows
# shorter than the supply strap pitch are dropped, as some would reach no
# strap.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $row_height -row_min_width 60.0

proc blockage {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set box [odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$core xMin] + round($x0 * $dbu))}] \
    [expr {max([$core yMin], [$core yMin] + round($y0 * $dbu))}] \
    [expr {min([$core xMax], [$core xMin] + round($x1 * $dbu))}] \
    [expr {min([$core yMax], [$core yMin] + round($y1 * $dbu))}]]
  if {$soft} { $box setSoft }
}

# Pinless SRAM edges: no cells between a lane column and the core edge or
# between its two lanes, and a halo on the delay line's outer edges
foreach column_x [list $lanes_west_x $lanes_east_x] {
  set x0 [expr {$column_x - $halo}]
  set x1 [expr {$column_x + $sram_width + $halo}]
  blockage $x0 0 $x1 [lindex $lane_bank0_y 0]
  blockage $x0 [expr {[lindex $lane_bank1_y 0] + $sram_height}] $x1 [lindex $lane_bank0_y 1]
  blockage $x0 [expr {[lindex $lane_bank1_y 1] + $sram_height}] $x1 $core_height
}
blockage [expr {$delay_x - $halo}] [expr {$raw_y - $halo}] [expr {$delay_x + $sram_width + $halo}] $raw_y
blockage [expr {$delay_x - $halo}] [expr {$eq_y + $sram_height}] \
  [expr {$delay_x + $sram_width + $halo}] [expr {$eq_y + $sram_height + $halo}]

# Channel mouths stay free for the wiring that leaves the channel. Soft, so
# that repair buffers may still go there.
set mouth 25.0
set channels {}
foreach column_x [list $lanes_west_x $lanes_east_x] {
  foreach stack {0 1} {
    lappend channels $column_x [expr {[lindex $lane_bank0_y $stack] + $sram_height}] [lindex $lane_bank1_y $stack]
  }
}
lappend channels $delay_x [expr {$raw_y + $sram_height}] $eq_y
foreach {column_x y0 y1} $channels {
  blockage [expr {$column_x - $halo}] $y0 [expr {$column_x + $mouth}] $y1 1
  blockage [expr {$column_x + $sram_width - $mouth}] $y0 [expr {$column_x + $sram_width + $halo}] $y1 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set centre_x [snap [expr {$die_width / 2}] 0.48]
set centre_y [snap [expr {$die_height / 2}] 0.42]

# Clock at the centre of the north edge, its group either side
place_pin -pin_name clk_chan -layer Metal4 -location [list $centre_x $die_height] \
  -pin_size {0.2 0.72} -force_to_die_boundary
# clk_ctrl on the east edge, on Metal5, the horizontal clock layer, so that
# the clock pass reaches it without Metal3 (run eco-4 left the router's Via3
# 0.24 um beside a Metal3 pin, joined by Metal3 wire). Its y lies on a Metal5
# track 1.8 um clear of the supply via stacks' Metal5 pads (at 18-row pitch).
place_pin -pin_name clk_ctrl -layer Metal5 -location [list $die_width $centre_y] \
  -pin_size {0.72 0.2} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre_x - 80}]-[expr {$centre_x + 80}] \
  -pin_names [get_ports {fe_* rst_chan_n}]
set_io_pin_constraint -region bottom:[expr {$centre_x - 120}]-[expr {$centre_x + 120}] \
  -pin_names [get_ports det_*]
set_io_pin_constraint -region right:[expr {$centre_y - 100}]-[expr {$centre_y + 100}] \
  -pin_names [get_ports {ctl_* rst_ctrl_n}]

# Scan pins in the gap between the two western lanes
set lane_gap_y [expr {$margin_y + ([lindex $lane_bank1_y 0] + $sram_height + [lindex $lane_bank0_y 1]) / 2}]
set_io_pin_constraint -region left:[expr {$lane_gap_y - 30}]-[expr {$lane_gap_y + 30}] \
  -pin_names [get_ports {test_mode scan_*}]

place_pins -hor_layers Metal3 -ver_layers Metal4

# ----------------------------------------------------------------------------
# Tie cells and scan flops
# ----------------------------------------------------------------------------

# One tie cell for each constant pin. The placer finds their places, so
# that every standard cell is still unplaced when the grid is checked.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout [get_lib_pins */$cell/$port]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# Scan flops go in before the power grid, which scan_replace cannot follow
scan_replace

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_constrained $reports/2_floorplan.unconstrained.rpt
report_design_area

write_facts $reports/2_floorplan.json floorplan [list \
  starting_utilization_pct [format %.2f [expr {100 * $utilization}]] \
  synth_cell_area_um2 [format %.1f $cell_area] \
  signal_layers "\"$signal_layers\"" \
  halo_um $halo \
  mouth_um $mouth \
  channel_um $channel]

write_db $build/2_floorplan.odb
