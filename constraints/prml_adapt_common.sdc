# =============================================================================
# prml_adapt_common.sdc : ports, derates and crossings of every mode
# =============================================================================

# The grade's file sets chan_period_ns, the channel clock's period, which
# bounds every crossing and reset path below in both modes
if {![info exists chan_period_ns]} {
  error "chan_period_ns is not set: source a grade's constraints first"
}

# Clocks stay ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

# Late cell delays at the slow corner carry 6% aging on top of the 5% OCV.
# The corner's role comes from SIGNOFF_ROLE, which the flow sets as well.
if {![info exists ::env(SIGNOFF_ROLE)]} {
  error "SIGNOFF_ROLE is not set (slow, typical or fast)"
}
set late_cell_derate [expr {$::env(SIGNOFF_ROLE) eq "slow" ? 1.11 : 1.05}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -late  -cell_delay $late_cell_derate

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set chan_edge [at_mean_arrival clk_chan]
set ctrl_edge [at_mean_arrival clk_ctrl]

# -----------------------------------------------------------------------------
# Front end, north edge (clk_chan)
# -----------------------------------------------------------------------------

set front_end_inputs [get_ports {fe_sample[*] fe_valid}]
set_input_delay {*}$chan_edge -max 2.9 $front_end_inputs
set_input_delay {*}$chan_edge -min 0.0 $front_end_inputs

# -----------------------------------------------------------------------------
# Detector, south edge (clk_chan)
# -----------------------------------------------------------------------------

set detector_inputs  [get_ports {det_decision[*] det_decision_valid det_level_ready}]
set detector_outputs [get_ports {det_eq_sample[*] det_eq_valid det_level[*] det_level_index[*] det_level_last det_level_valid}]
set_input_delay  {*}$chan_edge -max 3.2 $detector_inputs
set_input_delay  {*}$chan_edge -min 0.0 $detector_inputs
set_output_delay {*}$chan_edge -max 2.9 $detector_outputs
set_output_delay {*}$chan_edge -min 0.0 $detector_outputs

# -----------------------------------------------------------------------------
# Controller link, east edge (clk_ctrl)
# -----------------------------------------------------------------------------

set link_inputs  [get_ports {ctl_in_data[*] ctl_in_first ctl_in_valid ctl_out_ready}]
set link_outputs [get_ports {ctl_in_ready ctl_out_data[*] ctl_out_first ctl_out_valid}]
set_input_delay  {*}$ctrl_edge -max 11.0 $link_inputs
set_input_delay  {*}$ctrl_edge -min 0.0  $link_inputs
set_output_delay {*}$ctrl_edge -max 11.0 $link_outputs
set_output_delay {*}$ctrl_edge -min 0.0  $link_outputs

# -----------------------------------------------------------------------------
# Scan chains, west edge
# -----------------------------------------------------------------------------

# Chains 0 to 6 hold the clk_chan flops and chain 7 the clk_ctrl flops
set chan_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chan_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$chan_edge -max 2.9 $chan_scan_inputs
set_input_delay  {*}$chan_edge -min 0.0 $chan_scan_inputs
set_output_delay {*}$chan_edge -max 2.9 $chan_scan_outputs
set_output_delay {*}$chan_edge -min 0.0 $chan_scan_outputs

set_input_delay  {*}$ctrl_edge -max 2.9 [get_ports {scan_in[7]}]
set_input_delay  {*}$ctrl_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_edge -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_edge -min 0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through their own
# two-flop synchronizers, or in test mode go straight to the flops. Their
# delay is bounded to one channel period and their removal is not timed.
set reset_ports [get_ports {rst_chan_n rst_ctrl_n}]
set_max_delay -ignore_clock_latency $chan_period_ns -from $reset_ports
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Register crossing, clk_ctrl to clk_chan
# -----------------------------------------------------------------------------

set crossing u_register_crossing

# The controller's up level and the request reach the channel through
# two-flop synchronizers. Their delay is bounded to one channel period so
# that the request never overtakes its held data.
set chan_sync_inputs [get_pins [list $crossing.u_controller_up_sync.stage1/D $crossing.u_request_sync.stage1/D]]
set_max_delay -ignore_clock_latency $chan_period_ns -from [get_clocks clk_ctrl] -to $chan_sync_inputs
set_false_path -hold -from [get_clocks clk_ctrl] -to $chan_sync_inputs

# Request operation, register and data, the STATUS clears among them, load
# only while request and acknowledge are low and stay put until the next
# request, so the channel samples them stable once the synchronized request
# arrives. One channel period bounds their skew.
set held_request [get_pins $crossing.request_*/CLK]
set_max_delay -ignore_clock_latency $chan_period_ns -from $held_request -to [get_clocks clk_chan]
set_false_path -hold -from $held_request -to [get_clocks clk_chan]

# -----------------------------------------------------------------------------
# Register crossing, clk_chan to clk_ctrl
# -----------------------------------------------------------------------------

# The channel's up level and the acknowledge reach the controller through
# two-flop synchronizers, bounded like the opposite direction.
set ctrl_sync_inputs [get_pins [list $crossing.u_channel_up_sync.stage1/D $crossing.u_acknowledge_sync.stage1/D]]
set_max_delay -ignore_clock_latency $chan_period_ns -from [get_clocks clk_chan] -to $ctrl_sync_inputs
set_false_path -hold -from [get_clocks clk_chan] -to $ctrl_sync_inputs

# The read snapshot freezes once the request is seen and stays until the
# acknowledge falls, so the controller reads it stable after the
# synchronized acknowledge. One channel period bounds its skew.
set held_read [get_pins $crossing.read_snapshot*/CLK]
set_max_delay -ignore_clock_latency $chan_period_ns -from $held_read -to [get_clocks clk_ctrl]
set_false_path -hold -from $held_read -to [get_clocks clk_ctrl]

# -----------------------------------------------------------------------------
# Design limits
# -----------------------------------------------------------------------------

set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
set_max_fanout 8 [current_design]
