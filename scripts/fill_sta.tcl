# Worst setup and hold slack of one mode (STAGE_SDC) at one corner (CORNER: slow or fast) on the routed
# DEF (STAGE_IN) with its parasitics (SPEF), written to REPORT.txt with the worst paths beside it

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "fill timing: no corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report $::env(REPORT)
set file [open $report.txt w]
puts $file [format "setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
close $file
report_checks -path_delay max -group_path_count 1 -format end > ${report}_max.txt
report_checks -path_delay min -group_path_count 1 -format end > ${report}_min.txt
report_checks -path_delay max -fields {cap slew} -digits 3 > ${report}_max_path.txt
report_checks -path_delay min -fields {cap slew} -digits 3 > ${report}_min_path.txt
