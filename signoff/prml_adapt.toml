# =============================================================================
# prml_adapt.toml : sign-off configuration of the 140 MHz grade
# =============================================================================

include = ["signoff/prml_adapt.limits.toml", "signoff/prml_adapt.power.toml",
           "signoff/prml_adapt.shared.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Power at the workload, 10% under release 1.3's 108.07 mW, with no more
# cell area than release 1.3's
[[goal]]
figure = "power_mw"
max    = 97.0

[[goal]]
figure = "cell_area_um2"
max    = 647040

# Setup margin for the chip's fill. Run fill-20 filled the bare layout by
# flow/fill.toml, timed the fill as grounded wires, an upper bound on its
# coupling, and lost 0.202 ns of setup at slow. The guard of 0.050 ns
# covers the chip's extraction against sign-off's and a fill drawn by the
# same rules on another grid.
[[goal]]
figure = "setup_slack_ns"
min    = 0.252

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prml_adapt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prml_adapt_shift.sdc"]
