# =============================================================================
# prml_adapt_func_mode.sdc : functional mode constraints of either grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The grade's file, sourced first, sets the channel period and its setup
# uncertainty
create_clock -name clk_chan -period $chan_period_ns [get_ports clk_chan]
set_clock_uncertainty -setup $chan_setup_uncertainty_ns [get_clocks clk_chan]
set_clock_uncertainty -hold  0.05   [get_clocks clk_chan]

create_clock -name clk_ctrl -period 20.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.6  [get_clocks clk_ctrl]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ctrl]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Functional mode holds scan off: synchronized resets, clock gates on their
# enables and scan multiplexers on functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] prml_adapt_common.sdc]
