# Bindura-SRIO release 1.2: clock gating for core power, a new layout with revision 1.1's function on the
# floorplan of release 1.0
include = ["signoff/bindura.limits.toml", "signoff/bindura.crossings.toml", "signoff/bindura.chip.toml"]
design = "build/r12/src/design.json"
patience = 4

[files]
synth = "build/r12/flow/synth/bindura.v"
def = "build/r12/flow/final.def"
gds = "build/r12/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout that must stay pin- and footprint-compatible with release 1.0"

# Core power is judged on the workload's busy window, the throughput window of 30,000 core cycles that
# the run reports as ending at 373,462 ns (specification, Release 1.2, Targets)
[power]
from_ns = 73462
to_ns = 373462

# Targets from the specification (Release 1.2, Targets): core power on the busy window at least 30% below
# revision 1.1's 43.70 mW on the same window (runs/, run 32)
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 30.59
