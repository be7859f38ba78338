# Bindura-SRIO revision 1.0, signed off flat as one level
include = ["signoff/bindura.limits.toml", "signoff/bindura.crossings.toml", "signoff/bindura.chip.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/bindura.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
