# Bindura-SRIO release 1.4: every frame that a hi reset drops is counted, a new layout on release 1.3's design
# and on the floorplan and pins of release 1.0
include = ["signoff/bindura.limits.toml", "signoff/bindura.crossings.toml", "signoff/bindura_1v4.crossings.toml",
    "signoff/bindura_1v3.chip.toml"]
design = "build/r14/src/design.json"
patience = 4

[files]
synth = "build/r14/flow/synth/bindura.v"
def = "build/r14/flow/final.def"
gds = "build/r14/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a new layout that must stay pin- and footprint-compatible with release 1.0"

# Core power on the workload's busy window, as for release 1.2 (specification, Release 1.2, Targets): the
# bench phases of 1.3 and 1.4 are in other runs, so the window is the same
[power]
from_ns = 73462
to_ns = 373462

[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 30.59
