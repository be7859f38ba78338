# Bindura-SRIO revision 1.1: the LINK_DOWNS register as an ECO on the released routed database
include = ["signoff/bindura.limits.toml", "signoff/bindura.crossings.toml", "signoff/bindura.chip.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/bindura.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_reg_file.u_link_downs.*", "clkbuf_eco_leaf_*"]
reason = "the nine flops of the new LINK_DOWNS counter are new sinks of core_clk; the register file's leaves already drive the fanout limit of 8, so two new leaf buffers of their cell on an existing parent drive them; no other tree cell is added, moved or resized"

# ECO targets from the specification (ECO): the change and the spare clusters are added, no start cell
# moves, and timing stays within 20 ps of the release
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.887

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.243

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.041

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.041

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.041

# Spare cells (spare_*, 40 clusters) hold no allowance: their inputs are tied low and their outputs are on
# no net, so the structure check finds nothing in them, and it fails an allowance that matches no finding
# ("listed: 1 [[allow]] names that match no finding", tried with constant_output)
