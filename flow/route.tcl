# Routing on Metal1 to Metal5, in two steps (ROUTE_STEP): global, with timing and antenna repair, and detailed
# The global step leaves its overflow, timing and guides to be judged before the detailed step starts.
# Repair on the extracted wires of the routed database is the ECO stage that follows.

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

    connect_supplies
}

write_stage $::env(STAGE_OUT)

# Timing on extracted wires, after the database is written, since extraction drops the router's patches
if {$step ne "global"} {
    extract_corners $report
    report_slack $report

    report_core_clk_spread route
}
