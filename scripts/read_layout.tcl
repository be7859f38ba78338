# A layout for the project's own checks: the flow's settings, the technology and cell LEFs, the DEF
# named by STAGE_IN, and then the script named by STAGE_EDIT, if any, which damages it for a bad input

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)
if {[info exists ::env(STAGE_EDIT)] && $::env(STAGE_EDIT) ne ""} { source $::env(STAGE_EDIT) }
