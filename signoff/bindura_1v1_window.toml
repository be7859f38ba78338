# Revision 1.1 as released, with core power judged on the workload's busy window: the baseline of the
# release 1.2 power target (specification, Release 1.2, Targets). Run with --only power.
include = ["signoff/bindura_eco.toml"]
name = "bindura_1v1_window"

[power]
from_ns = 73462
to_ns = 373462
