# =============================================================================
# prml_adapt_grade.sdc : the 140 MHz grade
# =============================================================================

# The channel clock's period. It is the one place that sets it: the mode
# files create clk_chan with it in functional mode, and every crossing and
# reset bound takes it in both modes (one channel period).
set chan_period_ns 7.1428

# Setup uncertainty of the channel clock in functional mode, 3% of the period
set chan_setup_uncertainty_ns 0.2143
