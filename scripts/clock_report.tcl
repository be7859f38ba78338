# Insertion, skew and SRAM arrivals of every clock in one mode (STAGE_SDC) at one corner (CORNER)

set check_name "clock report"
source [file join [file dirname [info script]] corner_layout.tcl]
set corner_names {slow "slow (1.08 V, 125 C)" typ "typical (1.20 V, 25 C)" fast "fast (1.32 V, -40 C)"}

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_arrivals.tcl]

proc place {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    format "(%.0f, %.0f)" [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]
}

# Sinks: register and latch clock pins and the SRAM clock pins
set srams [dict create]
dict for {name inst} [find_macros] {
    dict set srams $name [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
}
set sinks [all_registers -clock_pins]
dict for {name pin} $srams { if {$pin ni $sinks} { lappend sinks $pin } }

set by_clock [dict create]
foreach pin $sinks {
    dict for {clock arrival} [clock_arrivals $pin] { dict lappend by_clock $clock [list $arrival $pin] }
}

set report [open $::env(REPORT) w]
puts $report "$mode, [dict get $corner_names $corner]"
puts $report [format "  %-9s %6s %10s %9s %7s   %s" clock sinks "insertion" "earliest" skew "latest and earliest pins at (x, y) um"]
set names {core_clk ho_clk refclk tx_clk rx_clk hi_clk spi_sclk}
foreach clock $names {
    if {![llength [get_clocks -quiet $clock]]} continue
    if {[dict exists $by_clock $clock]} {
        set sorted [lsort -real -index 0 [dict get $by_clock $clock]]
        lassign [lindex $sorted 0] low early
        lassign [lindex $sorted end] high late
        puts $report [format "  %-9s %6d %10.3f %9.3f %7.3f   %s %s" $clock [llength $sorted] $high $low \
            [expr {$high - $low}] [get_full_name $late] [place $late]]
        puts $report [format "  %46s   %s %s" "" [get_full_name $early] [place $early]]
        continue
    }
    # A clock generated on an output port has no sinks in the chip: its insertion is the arrival
    # of its rising edge at the port, through the pad into the board load
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set arrival [get_property $port arrival_max_rise]
    puts $report [format "  %-9s %6s %10.3f %9s %7s   %s port" $clock - $arrival - - [get_full_name $port]]
}
if {[dict exists $by_clock core_clk]} {
    set line "  core_clk at the SRAMs:"
    foreach name {rb0 rb1 os0 os1 ib0 ib1 tt rt} {
        if {![dict exists $srams $name]} { error "clock report: no SRAM $name" }
        set found [clock_arrivals [dict get $srams $name]]
        if {![dict exists $found core_clk]} { error "clock report: core_clk does not reach SRAM $name" }
        append line [format " %s %.3f" $name [dict get $found core_clk]]
    }
    puts $report $line

    # The registers that launch the forwarded host output bus hold their hold margin against HO_CLK
    # only on one branch of the tree: their leaf nets and the nets that feed those leaves
    set leaves [dict create]
    set parents [dict create]
    set arrivals {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_core/u_host_egress/(ho_data|ho_frame|ho_clk)(\[|\$)} $name]} continue
        set leaf [[$inst findITerm CLK] getNet]
        dict incr leaves [$leaf getName]
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict incr parents [[$input getNet] getName] }
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
        lappend arrivals [dict get [clock_arrivals $pin] core_clk]
    }
    if {![llength $arrivals]} { error "clock report: no host output registers found" }
    set arrivals [lsort -real $arrivals]
    puts $report [format "  host output registers (HO_DATA, HO_FRAME, HO_CLK): %d flops on %d leaf nets fed by %d net(s) %s, core_clk %.3f to %.3f" \
        [llength $arrivals] [dict size $leaves] [dict size $parents] [join [dict keys $parents] ", "] \
        [lindex $arrivals 0] [lindex $arrivals end]]
}
puts $report ""
close $report
