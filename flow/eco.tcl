# ECO on the routed database: every mode at both corners on extracted wires, and the repair of what
# misses, with the nets that the repair touches routed again

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_corner_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_modes $::env(STAGE_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set report [file rootname $::env(STAGE_OUT)]

# Timing on the routed wires
extract_corners $report.before
set file [open $report.before.txt w]
report_scenes $file
close $file

set misses 0
foreach mode $::scene_modes {
    foreach corner {slow fast} {
        if {[worst_slack -scene ${mode}_$corner -max] < 0 || [worst_slack -scene ${mode}_$corner -min] < 0} { incr misses }
    }
}
puts "eco: $misses of [expr {2 * [llength $::scene_modes]}] scenes miss setup or hold on the routed wires"

# Repair: the new and resized cells are placed, and their nets routed again
if {$misses} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end]
    connect_supplies
    check_placement -verbose
    set antennas [check_antennas -report_file $report.antenna.txt]
    puts "eco: $antennas antenna violations after the repair"
}

write_stage $::env(STAGE_OUT)

# Timing after the ECO, on wires extracted again
extract_corners $report
report_slack $report
report_core_clk_spread eco
