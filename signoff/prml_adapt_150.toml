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

# Setup margin for the chip's fill. Run fill-21 filled the layout of run
# speed-3 by flow/fill.toml and timed the fill as grounded wires at
# 150 MHz. Among the ends with less than 0.5 ns of bare setup slack, the
# largest loss was 0.367 ns (u_learner_0.u_bank_0 B_DIN[0], from
# u_sweep.clear_touched). The goal adds the guard of 0.050 ns.
[[goal]]
figure = "setup_slack_ns"
min    = 0.417

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prml_adapt_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prml_adapt_150_shift.sdc"]
