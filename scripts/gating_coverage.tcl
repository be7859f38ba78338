# Share of each clock domain's flops that sit behind a clock gate, against the bars in GATING_COVERAGE

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set clock_ports {CORE_CLK REFCLK RX_CLK HI_CLK SPI_SCLK}
set domains {}
foreach port $clock_ports { lappend domains [string tolower $port] }

# Bars per domain
set bars {}
set setting [expr {[info exists ::env(GATING_COVERAGE)] ? [string trim $::env(GATING_COVERAGE)] : ""}]
if {$setting eq "" || [catch {llength $setting}] || [llength $setting] % 2} {
    puts "FAIL gating_coverage: GATING_COVERAGE must list domains and percentages, such as \"core_clk 60 rx_clk 50\", not \"$setting\""
    exit 1
}
foreach {domain percent} $setting {
    if {$domain ni $domains || ![string is double -strict $percent] || $percent < 0 || $percent > 100} {
        puts "FAIL gating_coverage: GATING_COVERAGE holds \"$domain $percent\", not a clock domain and a percentage"
        exit 1
    }
    dict set bars $domain $percent
}

# The level on a test clock multiplexer's select in functional mode, with TEST_MODE low
proc functional_level {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "TEST_MODE"} { return $inverted }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_IOPadIn} $master]} {
            set net [[$inst findITerm pad] getNet]
        } elseif {$master eq "sg13g2_tielo"} {
            return $inverted
        } elseif {$master eq "sg13g2_tiehi"} {
            return [expr {!$inverted}]
        } else {
            return -code error "the select comes from [$inst getName] ($master)"
        }
    }
    return -code error "the select is not driven from TEST_MODE"
}

# Back from a clock net to its port: {domain gated}, or {error place} for a trace that stops
# elsewhere. Results are kept per net, since the flops of a branch share every net above it.
set traced {}
proc trace_clock {net} {
    global traced clock_ports
    set path {}
    set gates {}
    set result {}
    while {$result eq ""} {
        if {$net eq "NULL"} {
            set result [list error "an unconnected pin"]
            break
        }
        set name [$net getName]
        if {[dict exists $traced $name]} {
            set result [dict get $traced $name]
            break
        }
        lappend path $name
        if {[llength $path] > 500} {
            set result [list error "a loop through $name"]
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] in $clock_ports} {
                set result [list [string tolower [$bterm getName]] 0]
            } else {
                set result [list error "the port [$bterm getName], which is no clock"]
            }
        }
        if {$result ne ""} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set result [list error "the undriven net $name"]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set gate 0
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set gate 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_mux2} $master]} {
            if {[catch {functional_level [[$inst findITerm S] getNet]} level]} {
                set result [list error "[$inst getName]: $level"]
                break
            }
            set net [[$inst findITerm [expr {$level ? "A1" : "A0"}]] getNet]
        } elseif {[regexp {^sg13g2_IOPadIn} $master]} {
            set net [[$inst findITerm pad] getNet]
        } else {
            set result [list error "[$inst getName] ($master)"]
            break
        }
        lappend gates $gate
    }

    # Each net walked is gated if a gate lies between it and the port
    lassign $result domain gated
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        if {$domain ne "error" && $i < [llength $gates]} { set gated [expr {$gated || [lindex $gates $i]}] }
        dict set traced [lindex $path $i] [list $domain $gated]
    }
    return [list $domain $gated]
}

# Flops and latches
set flops {}
set gated {}
set latches 0
set latches_gated 0
set failures 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        set pin CLK
    } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
        set pin [expr {[$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]
    } else {
        continue
    }
    lassign [trace_clock [[$inst findITerm $pin] getNet]] domain behind_gate
    if {$domain eq "error"} {
        if {[incr failures] <= 10} { puts "FAIL gating_coverage trace: [string map {\\ {}} [$inst getName]] $pin ends at [string map {\\ {}} $behind_gate]" }
        continue
    }
    if {$pin ne "CLK"} {
        incr latches
        incr latches_gated $behind_gate
        continue
    }
    dict incr flops $domain
    dict incr gated $domain $behind_gate
}
if {$failures > 10} { puts "FAIL gating_coverage trace: [expr {$failures - 10}] more clock pins end elsewhere than a clock port" }

# Coverage per domain
foreach domain $domains {
    if {![dict exists $flops $domain]} continue
    set count [dict get $flops $domain]
    set behind [dict get $gated $domain]
    puts [format "gating coverage %s: %d of %d flops (%.1f%%)" $domain $behind $count [expr {100.0 * $behind / $count}]]
}
puts "latches: $latches traced, $latches_gated behind a gate"

foreach {domain percent} $bars {
    if {![dict exists $flops $domain]} {
        puts "FAIL gating_coverage $domain: no flops, against a bar of $percent%"
        incr failures
        continue
    }
    set share [expr {100.0 * [dict get $gated $domain] / [dict get $flops $domain]}]
    if {$share < $percent} {
        puts [format "FAIL gating_coverage %s: %.1f%% of the flops are gated, below %s%%" $domain $share $percent]
        incr failures
    }
}
if {$failures} { exit 1 }
puts "PASS gating_coverage: every domain at or above its bar ($setting)"
exit 0
