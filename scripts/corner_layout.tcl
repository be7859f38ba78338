# The final layout at one corner, timed in one mode with the clock trees built and the corner's
# parasitics: the set-up that the clock report and the enable path report share. Reads CORNER
# (slow, typ or fast), STAGE_IN (a DEF), STAGE_SDC and SPEF from the environment; the caller sets
# check_name, which the errors begin with. Leaves corner and mode set.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

set corner $::env(CORNER)
if {$corner ni {slow typ fast}} { error "$check_name: no corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(STAGE_IN)

set ::clock_tree_built 1
set mode [lindex [split [file rootname [file tail $::env(STAGE_SDC)]] _] end]
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} { error "$check_name: no parasitics at $::env(SPEF)" }
read_spef $::env(SPEF)
