# =============================================================================
# prml_adapt_shift_mode.sdc : scan shift mode constraints of either grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_chan -period 40.0 [get_ports clk_chan]
set_clock_uncertainty -setup 1.2  [get_clocks clk_chan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_chan]

create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 1.2  [get_clocks clk_ctrl]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ctrl]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift mode runs with the reset pins driving every flop, the clock gates
# open and the scan multiplexers on the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] prml_adapt_common.sdc]
