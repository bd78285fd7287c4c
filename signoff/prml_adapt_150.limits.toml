# prml_adapt_150: the specification's limits for the 150 MHz grade (locked)

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the planned 31,000

[limits]
size_ratio  = 1.0                   # cells above is the ceiling itself
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "Metal5"         # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 stays with the chip

[timing]
max_slew_ns  = 1.2                  # data nets; clock nets 0.6 ns in the SDC
max_delay_ns = 6.6667               # crossings and asynchronous inputs: one channel period

# Functional mode
[[timing.clock]]
name  = "clk_chan"
modes = ["func"]
period_ns = 6.6667                  # 150 MHz
uncertainty_ns = [0.05, 0.2]        # hold 50 ps, setup 3% of the period

[[timing.clock]]
name  = "clk_ctrl"
modes = ["func"]
period_ns = 20.0                    # 50 MHz
uncertainty_ns = [0.05, 0.6]

# Scan shift mode
[[timing.clock]]
name  = "*"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Front end, north edge
[[timing.port]]
name  = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver  = "sg13g2_buf_4"
load_ff = 10

# Viterbi detector, south edge
[[timing.port]]
name  = "det_*"
modes = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver  = "sg13g2_buf_4"
load_ff = 10

# Controller link, east edge
[[timing.port]]
name  = "ctl_*"
modes = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput of the sustained workload at 150 MHz. The bench prints its
# samples per cycle at 140 MHz, so the figure is scaled to this grade's clock.
[[goal]]
figure = "msample_per_s_150"
value  = "bench_msample_per_s * 150.0 / 140.0"
min = 600

# Die outline at the starting utilization of 52% (3,274.56 x 903.42 um)
[[goal]]
figure = "die_area_um2"
max = 2958400
