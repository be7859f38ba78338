# Worst clock gate enable paths and reset recovery and removal of one mode (STAGE_SDC) at one corner
# (CORNER), on the final layout with the corner's parasitics (SPEF)

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

set corner $::env(CORNER)
if {$corner ni {slow typ fast}} { error "enable paths: no corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(STAGE_IN)

set ::clock_tree_built 1
set mode [lindex [split [file rootname [file tail $::env(STAGE_SDC)]] _] end]
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} { error "enable paths: no parasitics at $::env(SPEF)" }
read_spef $::env(SPEF)

# Enable pins of every clock gate
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]
if {![llength $enables]} { error "enable paths: no clock gate enable pins" }

set report [open $::env(REPORT) w]
proc worst {label paths} {
    if {![llength $paths]} {
        puts $::report [format "  %-34s none" $label]
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $::report [format "  %-34s %8.3f ns   %s -> %s" $label $slack $start $end]
}
puts $report "$mode, $corner: [llength $enables] clock gate enables"
worst "enable setup (latest enable)" [find_timing_paths -path_delay max -to $enables -group_path_count 1]
worst "enable hold (earliest enable)" [find_timing_paths -path_delay min -to $enables -group_path_count 1]
set async [get_pins -quiet -hierarchical -filter "is_register_clock == 0" */RESET_B]
worst "reset recovery" [find_timing_paths -path_delay max -to $async -group_path_count 1]
worst "reset removal" [find_timing_paths -path_delay min -to $async -group_path_count 1]
puts $report ""
close $report
