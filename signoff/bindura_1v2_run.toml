# Release 1.2 with core power over the whole workload run, the figure reported beside the busy window's
# (specification, Release 1.2, Targets). Run with --only power.
include = ["signoff/bindura.limits.toml", "signoff/bindura.crossings.toml", "signoff/bindura.chip.toml"]
design = "build/r12/src/design.json"
patience = 4

[files]
synth = "build/r12/flow/synth/bindura.v"
def = "build/r12/flow/final.def"
gds = "build/r12/flow/final.gds"
