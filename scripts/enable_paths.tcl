# Worst clock gate enable paths and reset recovery and removal of one mode (STAGE_SDC) at one corner
# (CORNER), on the final layout with the corner's parasitics (SPEF)

set check_name "enable paths"
source [file join [file dirname [info script]] corner_layout.tcl]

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
