# Routing on Metal1 to Metal5, in two steps (ROUTE_STEP): global, with timing and antenna repair, and detailed
# The global step leaves its overflow, timing and guides to be judged before the detailed step starts.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

# Views at both corners, and every mode; repairs work on all of them at once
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

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set report [file rootname $::env(STAGE_OUT)]
set step $::env(ROUTE_STEP)

# Slack by clock at each corner, and the worst paths
proc report_slack {report} {
    set file [open $report.timing.txt w]
    report_scenes $file
    foreach corner {slow fast} {
        set slacks {}
        foreach side {max min} {
            foreach path [find_timing_paths -scenes func_$corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [get_property $path endpoint_clock]
                if {$clock eq ""} continue
                dict lappend slacks "[get_name $clock] $side" [get_property $path slack]
            }
        }
        foreach clock [all_clocks] {
            set figures {}
            foreach side {max min} {
                set key "[get_name $clock] $side"
                set values [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : {}}]
                set total 0.0
                foreach value $values { if {$value < 0} { set total [expr {$total + $value}] } }
                lappend figures [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}] $total
            }
            puts $file [format "%-5s %-10s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
                $corner [get_name $clock] {*}$figures]
        }
        report_checks -scenes func_$corner -path_delay max -group_path_count 3 > $report.setup_$corner.txt
        report_checks -scenes func_$corner -path_delay min -group_path_count 3 > $report.hold_$corner.txt
        report_clock_latency -scenes func_$corner -digits 3 > $report.latency_$corner.txt
        report_clock_skew -scenes func_$corner -digits 3 > $report.skew_$corner.txt
    }
    foreach mode {shift capture} {
        report_checks -scenes ${mode}_slow -path_delay max -group_path_count 3 > $report.setup_$mode.txt
        report_checks -scenes ${mode}_fast -path_delay min -group_path_count 3 > $report.hold_$mode.txt
    }
    close $file
}

if {$step eq "global"} {
    # SRAM antennas
    # The SRAMs' abstracts carry no antenna values, so nets across their edges can break the rule in
    # the GDS while the checker passes. A diode goes beside each SRAM input and each gate that an SRAM drives.
    set diode [[ord::get_db] findMaster $antenna_diode]
    set core [$block getCoreArea]
    set protect {}
    foreach inst [dict values [find_macros]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} continue
            if {[$iterm isInputSignal]} {
                lappend protect $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $inst} { lappend protect $load }
                }
            }
        }
    }
    set diodes 0
    foreach iterm $protect {
        set cell [odb::dbInst_create $block $diode sram_antenna_[incr diodes]]
        [$cell findITerm A] connect [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        $cell setLocation [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}] \
            [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
        $cell setPlacementStatus PLACED
    }
    puts "route: $diodes diodes at SRAM pins"
    connect_supplies
    detailed_placement

    # First route, then timing repair on its parasitics
    global_route -congestion_report_file $report.congestion_first.rpt -verbose
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    check_placement -verbose

    # Routes again on the repaired placement, then antennas
    global_route -congestion_report_file $report.congestion.rpt -verbose
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_antennas -report_file $report.antenna.txt
    connect_supplies
    check_supplies

    estimate_parasitics -global_routing
    report_slack $report
    write_guides $report.guide
} else {
    read_guides [file rootname $::env(STAGE_IN)].guide
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end]
    set antennas [check_antennas -report_file $report.antenna.txt]
    puts "route: $antennas antenna violations after the detailed route"
    if {$antennas} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $report.drc.rpt
        set antennas [check_antennas -report_file $report.antenna.txt]
        puts "route: $antennas antenna violations after the repair"
    }

    # Repair on extracted wires: the nets that it changes are routed again
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $report.spef
    read_spef $report.spef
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
    puts "route: $antennas antenna violations at the end"
}

write_stage $::env(STAGE_OUT)

# Timing on extracted wires, after the database is written, since extraction drops the router's patches
if {$step ne "global"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $report.spef
    read_spef $report.spef
    report_slack $report

    # Spread of core_clk's rising edge over its flops and SRAM clock pins at the slow corner, without derates
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 5.0} { lappend arrivals [list $arrival [get_full_name $pin]] }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    puts [format "route: core_clk at %d pins from %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" [llength $arrivals] \
        {*}[lindex $arrivals 0] {*}[lindex $arrivals end] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}
