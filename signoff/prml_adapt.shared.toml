# =============================================================================
# prml_adapt.shared.toml : implementation settings of both grades
# =============================================================================

# The layout folder; a scratch layout is judged with -D layout=FOLDER
[vars]
layout = "build/prml_adapt"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Ports outside the functional budgets
# -----------------------------------------------------------------------------

# Clock and reset pins are driven like the functional inputs
[[timing.port]]
name   = ["clk_*", "rst_*"]
driver = "sg13g2_buf_4"

# Scan ports, timed against the chain's own clock in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift mode keeps the functional budgets in nanoseconds
[[timing.port]]
name     = "fe_*"
modes    = ["shift"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "det_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ctl_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_crossing.controller_up", "u_register_crossing.request",
          "u_register_crossing.channel_up", "u_register_crossing.acknowledge"]
reason = "up levels and the request and acknowledge of the handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_crossing.request_operation", "u_register_crossing.request_register",
          "u_register_crossing.request_data", "u_register_crossing.read_snapshot"]
reason = "request and read data, the STATUS clears among them, have no reset and load only while one flop of their own domain has seen request and acknowledge both low, and are used only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_chan_n", "rst_ctrl_n"]
modes  = ["func"]
reason = "outside reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_chan_n", "rst_ctrl_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and drive the flops directly under scan control"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the placement flow"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "prml_config_decoder"
text   = ["default: state_next = IDLE;"]
reason = "state only takes the five state_t codes from reset, so no input reaches codes 5 to 7"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The learners' bank-select copy two edges behind the active bank
[[fault]]
patch = "tests/faults/sweep_bank_two_edges.patch"
fails = "bench"

# One bank-select copy serving all four learners, as a merge in synthesis
# would leave it
[[fault]]
name    = "merged_bank_copies"
build   = "python3 tests/cases/netlist/merge_bank_copies.py build/prml_adapt/1_synth.v build/prml_adapt/1_synth.v"
command = "python3 scripts/check_bank_copies.py build/prml_adapt/1_synth.v"
says    = "FAIL 1 of 4 sweep_bank copies"

# The STATUS clears crossing from a decoder register that the controller
# reset clears while the channel samples it; its netlist is linked from the
# floorplan stage
[[fault]]
patch = "tests/faults/status_clear_own_reset.patch"
build = "make floorplan THREADS=4 ROUTE_THREADS=8 && cp build/prml_adapt/2_floorplan.odb build/prml_adapt/6_final.odb"
fails = "crossings"

# Held data of the crossing loaded on enables that a reset can open
[[fault]]
patch   = "tests/faults/crossing_snapshot_three_flops.patch"
command = "make unit-crossing"
says    = "UNIT FAIL register_crossing"

[[fault]]
patch   = "tests/faults/crossing_request_raise_load.patch"
command = "make unit-crossing"
says    = "UNIT FAIL register_crossing"
