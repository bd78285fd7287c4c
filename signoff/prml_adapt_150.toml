# =============================================================================
# prml_adapt_150.toml : sign-off configuration of the 150 MHz grade
# =============================================================================

include = ["signoff/prml_adapt_150.limits.toml", "signoff/prml_adapt.power.toml",
           "signoff/prml_adapt.shared.toml"]
design  = "designs/prml_adapt_150.json"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Power at this grade's workload, the 140 MHz goal scaled by the clock:
# 97.0 x 150/140 = 103.93 mW, rounded down
[[goal]]
figure = "power_mw"
max    = 103.9

# The setup-margin goal for the chip's fill is not set yet. It will be the
# largest loss with the fill grounded among the ends under 0.5 ns of bare
# slack, plus 0.050 ns, taken from a fill run of this layout at 150 MHz.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prml_adapt_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prml_adapt_150_shift.sdc"]
