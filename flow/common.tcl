# Procedures that the layout stages have in common

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_stage {db} {
    read_views
    read_db $db
}

proc write_stage {db} {
    write_db $db
    write_def [file rootname $db].def
}

# Pads whose neighbour on the side needs a filler: each gap is the index of the pad before it
proc supply_gaps {pads} {
    set gaps {}
    for {set i 1} {$i < [llength $pads]} {incr i} {
        set left [string match u_pad_*v*_? [lindex $pads [expr {$i - 1}]]]
        set right [string match u_pad_*v*_? [lindex $pads $i]]
        if {$left || $right} { lappend gaps [expr {$i - 1}] }
    }
    return $gaps
}

# Start of each pad along its side, in whole microns from the first corner: the supply gaps
# are kept and what is left of the side is spread evenly over all gaps and both ends
proc pad_starts {pads length} {
    set count [llength $pads]
    set gaps [supply_gaps $pads]
    set spare [expr {$length - $count * $::pad_width - [llength $gaps] * $::supply_pad_gap}]
    if {$spare < 0} { error "pad ring: [llength $pads] pads do not fit a side of $length um" }
    set step [expr {$spare / double($count + 1)}]
    set starts {}
    set at $step
    for {set i 0} {$i < $count} {incr i} {
        lappend starts [expr {floor($at)}]
        set at [expr {$at + $::pad_width + $step}]
        if {$i in $gaps} { set at [expr {$at + $::supply_pad_gap}] }
    }
    return $starts
}

# SRAM instances by wrapper name (rb0, os1 ...), found by their masters
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
        foreach part [split [string map {\\ {}} [$inst getName]] /] {
            if {[dict exists $::macro_places $part]} { dict set found $part $inst }
        }
    }
    return $found
}

# Rows that cross the box lose the part inside it
proc cut_rows_in {box} {
    set block [ord::get_db_block]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_x0 [$bbox xMin]
        set row_x1 [$bbox xMax]
        set row_y [lindex [$row getOrigin] 1]
        odb::dbRow_destroy $row
        if {$x0 > $row_x0} {
            set sites [expr {($x0 - $row_x0) / $spacing}]
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $sites $spacing
        }
        if {$x1 < $row_x1} {
            set start [expr {$row_x0 + (($x1 - $row_x0 + $spacing - 1) / $spacing) * $spacing}]
            set sites [expr {($row_x1 - $start) / $spacing}]
            if {$sites > 0} { odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $sites $spacing }
        }
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# The scan enable: the net on the test enable of the clock gates that the RTL instantiates,
# else one named scan_en, else NULL. Gates that synthesis inferred have their test enable tied off.
proc scan_enable_net {} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set net [net_root [[$inst findITerm SCE] getNet]]
        if {$net eq "NULL" || [tied $net]} continue
        dict incr roots [$net getName]
    }
    if {[dict size $roots] == 1} { return [$block findNet [lindex [dict keys $roots] 0]] }
    if {[dict size $roots] > 1} { error "scan: clock gates take SCE from several nets: [dict keys $roots]" }
    foreach net [$block getNets] {
        if {[regexp {(^|/)scan_en$} [string map {\\ {}} [$net getName]]]} { return [net_root $net] }
    }
    return NULL
}

# A tie cell and its net go once nothing reads them
proc drop_if_unread {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || [llength [$net getBTerms]]} return
    set driver [[lindex $pins 0] getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} return
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# Clock buffers left without loads when a branch moves up the tree, from the net given upwards
proc drop_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        puts "drop: [$driver getName] drives nothing"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# True of a net that a tie cell drives
proc tied {net} {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Constraints that name nothing stop the flow: the object queries fail where they find nothing
proc read_constraints {sdc {mode ""}} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        if {[info commands ::flow_$query] eq ""} {
            rename ::$query ::flow_$query
            proc ::$query {args} [format {
                set found [::flow_%1$s {*}$args]
                if {![llength $found] && "-quiet" ni $args} { error "constraints: %1$s $args matches nothing" }
                return $found
            } $query]
        }
    }
    if {$mode eq ""} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
}

# Modes from the constraint files' names (bindura_shift.sdc is mode shift), each timed at the slow and
# fast corners as the scenes MODE_slow and MODE_fast. A mode read before is only read again.
proc read_modes {files} {
    set modes {}
    foreach file $files {
        set mode [lindex [split [file rootname [file tail $file]] _] end]
        read_constraints $file $mode
        lappend modes $mode
    }
    foreach mode $modes {
        if {$mode in $::scene_modes} continue
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
        lappend ::scene_modes $mode
    }
    foreach mode $modes {
        set_mode $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
    set_mode [lindex $::scene_modes 0]
}
set ::scene_modes {}

# Both corners' views, for timing by scenes
proc read_corner_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    foreach lib $::fast_libs { read_liberty $lib }
}

# Worst setup and hold slack of every scene, one line each
proc report_scenes {file} {
    foreach mode $::scene_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts $file [format "%-14s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $scene \
                [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
                [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
        }
    }
}

# Every supply pin of every instance is on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                incr open
            }
        }
    }
    if {$open} { error "supplies: $open supply pins are on no net" }
}

# Worst and total slack of each clock, and the port paths that the plan budgets, with ideal clocks
proc report_placed_timing {base} {
    set slacks {}
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            if {$clock eq ""} continue
            dict lappend slacks "[get_name $clock] $side" [get_property $path slack]
        }
    }
    set file [open $base.timing.txt w]
    foreach clock [all_clocks] {
        set figures {}
        foreach side {max min} {
            set values [expr {[dict exists $slacks "[get_name $clock] $side"] ? [dict get $slacks "[get_name $clock] $side"] : {}}]
            set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}]
            set total 0.0
            foreach value $values { if {$value < 0} { set total [expr {$total + $value}] } }
            lappend figures $worst $total
        }
        puts $file [format "%-10s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" [get_name $clock] {*}$figures]
    }
    close $file

    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    report_checks -path_delay max -group_path_count 3 > $base.setup.txt
    report_checks -path_delay min -group_path_count 3 > $base.hold.txt
    report_checks -path_delay min_max -to [get_ports {TX_DATA[*]}] > $base.tx_data.txt
    report_checks -path_delay min -from [get_ports {HI_DATA[*] HI_FRAME}] > $base.hi_input_hold.txt
    report_checks -path_delay min_max -to [get_ports SPI_MISO] > $base.spi_miso.txt
    report_checks -path_delay min -to $sram_inputs > $base.sram_input_hold.txt
}

# Clock branch and edge of a pin: back through buffers, inverters, delay cells and clock gates
# to a port, a pad, a multiplexer or a flop
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list $net $inverted]
}

# The net behind the buffers and inverters that repair adds
proc net_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Input pins that a net reaches through the buffers and inverters that repair adds
proc net_loads {net} {
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm [expr {[string match sg13g2_buf* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
                if {$out ne "NULL"} { lappend waiting $out }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The cell that drives a net, seen through the buffers and inverters that placement adds
proc net_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# For each flop: its clock branch, whether it takes the falling edge, and whether it is the first
# stage of a synchronizer (data from another branch, or a constant, as in a reset synchronizer)
proc flop_roles {flops} {
    set branches {}
    set edges {}
    set first_stages {}
    foreach inst $flops {
        lassign [clock_source [$inst findITerm CLK]] root inverted
        dict set branches $inst [expr {$root eq "NULL" ? "none" : [$root getName]}]
        dict set edges $inst $inverted
    }
    foreach inst $flops {
        set driver [net_driver [[$inst findITerm D] getNet]]
        set first 0
        if {$driver ne "NULL"} {
            if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
                set first 1
            } elseif {[dict exists $branches $driver] && [dict get $branches $driver] ne [dict get $branches $inst]} {
                set first 1
            }
        }
        dict set first_stages $inst $first
    }
    return [list $branches $edges $first_stages]
}

# Registers at the ports: flops whose data pin an input pad reaches, or whose output reaches an output
# pad, through buffers, delay cells, inverters and the functional input of a multiplexer
proc port_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPadIn $master]} {
            set waiting [list [[$inst findITerm p2c] getNet]]
            while {[llength $waiting]} {
                set waiting [lassign $waiting net]
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set load_master [[$load getMaster] getName]
                    if {[regexp {^sg13g2_(buf|dlygate|inv)} $load_master]} {
                        foreach out [$load getITerms] {
                            if {[$out isOutputSignal]} { lappend waiting [$out getNet] }
                        }
                    } elseif {[regexp {^sg13g2_s?dfr} $load_master] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [string map {\\ {}} [$load getName]] 1
                    }
                }
            }
        } elseif {[regexp {^sg13g2_IOPadOut} $master]} {
            set net [[$inst findITerm c2p] getNet]
            while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
                set source [$driver getInst]
                set source_master [[$source getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $source_master]} {
                    set net [[$source findITerm A] getNet]
                } elseif {[string match sg13g2_mux2_* $source_master]} {
                    set net [[$source findITerm A0] getNet]
                } else {
                    if {[regexp {^sg13g2_s?dfr} $source_master]} { dict set found [string map {\\ {}} [$source getName]] 1 }
                    break
                }
            }
        }
    }
    return [dict keys $found]
}

# Clock arrival at the port registers of each clock against its mean over all registers of that
# clock, as the port budgets count it; a falling-edge register's arrival is taken from its edge
proc report_port_skew {file} {
    set ports {}
    foreach name [port_registers] { dict set ports $name 1 }
    set latencies {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set period [get_property $clocks period]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {$arrival >= $period / 2.0 - 0.001} { set arrival [expr {$arrival - $period / 2.0}] }
        dict lappend latencies [get_name $clocks] [list $arrival [get_name [get_property $pin instance]]]
    }
    dict for {clock entries} $latencies {
        set total 0.0
        foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
        set mean [expr {$total / [llength $entries]}]
        set worst 0.0
        set worst_name none
        set count 0
        foreach entry $entries {
            lassign $entry arrival name
            if {![dict exists $ports [string map {\\ {}} $name]]} continue
            incr count
            if {abs($arrival - $mean) > abs($worst)} {
                set worst [expr {$arrival - $mean}]
                set worst_name $name
            }
        }
        puts $file [format "port skew %-10s %5d registers, mean %.3f ns, %3d at ports, worst %+.3f ns at %s" \
            $clock [llength $entries] $mean $count $worst $worst_name]
    }
}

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

# Spread of core_clk's rising edge over its flops and SRAM clock pins at the slow corner, without derates
proc report_core_clk_spread {stage} {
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
    puts [format "%s: core_clk at %d pins from %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" $stage [llength $arrivals] \
        {*}[lindex $arrivals 0] {*}[lindex $arrivals end] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}

# Via resistance
# The database keeps the cut resistances that the layout's estimates set (2 ohms for Via1 to Via4,
# against 20 in the technology LEF), and the extraction rules have none, so the LEF's values are put
# back before wires are extracted.
proc restore_via_resistance {} {
    set tech [ord::get_db_tech]
    set file [open $::tech_lef]
    set cut 0
    while {[gets $file line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line all name]} {
            set cut 0
        } elseif {[regexp {^END\M} $line]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)} $line all ohms]} {
            [$tech findLayer $name] setResistance $ohms
        }
    }
    close $file
}

# Parasitics of the routed wires, each corner's read into its own scenes
# The pad nets (port, pad cell and bond pad) are left out, so they are timed by their pins' Liberty
# capacitance and the board load, as sign-off times them. No wire is routed on them, but the extraction
# prices the pad cell's and bond pad's own pin shapes, about 1.6 pF a net, which slowed every pad.
# The rules are nominal only, so capacitance is scaled by the corner's factor in capacitance_scales.
proc extract_corners {base} {
    restore_via_resistance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set pad_nets {}
    foreach net [get_nets -of_objects [get_ports *]] { dict set pad_nets [get_full_name $net] 1 }
    set inner_nets {}
    foreach net [get_nets *] {
        if {![dict exists $pad_nets [get_full_name $net]]} { lappend inner_nets $net }
    }
    write_spef -nets $inner_nets $base.spef
    foreach {corner scale} $::capacitance_scales {
        set input [open $base.spef]
        set output [open $base.$corner.spef w]
        set found 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line all value unit]} {
                puts $output "*C_UNIT [expr {$value * $scale}] $unit"
                set found 1
                break
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$found} { error "parasitics: no C_UNIT line in $base.spef" }
        foreach mode $::scene_modes { read_spef -corner ${mode}_$corner $base.$corner.spef }
    }
    file delete $base.spef
}
