# Insertion delay and skew of every clock from its pad, at one corner (CORNER: slow, typ or fast)

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

set insertion_limit 3.5
set skew_limit 0.6

# Views of the corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_names {slow "slow corner (1.08 V, 125 C)" typ "typical corner (1.20 V, 25 C)" fast "fast corner (1.32 V, -40 C)"}
if {![dict exists $corner_names $corner]} { error "clock insertion: no corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(STAGE_IN)

# The constraints as the timing after the tree reads them
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
proc out {line} {
    puts $line
    puts $::report $line
}
proc fail {message} {
    out "FAIL clock insertion: $message"
    close $::report
    exit 1
}

# Parasitics
# A routed layout is timed on the corner's hand-off SPEF, whose capacitance unit carries the corner's
# scale. A SPEF at another scale, such as a nominal extraction, fails the check rather than read low.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} { fail "no parasitics at $spef" }
    set scale [expr {[dict exists $capacitance_scales $corner] ? [dict get $capacitance_scales $corner] : 1.0}]
    set file [open $spef]
    set unit ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line all value name]} {
            set unit "$value $name"
            break
        }
    }
    close $file
    if {$unit eq ""} { fail "$spef has no C_UNIT line" }
    if {[string toupper $name] ne "PF" || ![string is double $value] || abs($value - $scale) > 1e-6} {
        fail "$spef counts capacitance in $unit, and the $corner corner wants $scale PF"
    }
    if {[catch {read_spef $spef} message]} { fail "$spef could not be read: $message" }

    # Every loaded driver but the pads' outer nets, which the hand-off SPEF leaves to the board load
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line all driver]} continue
        if {[llength [get_ports -quiet $driver]]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} continue
        if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        lappend missing $driver
    }
    if {[regexp {Found ([1-9][0-9]*) partially unannotated} $annotation all partial]} {
        fail "$partial drivers only partly annotated by $spef"
    }
    if {[llength $missing]} {
        fail "[llength $missing] inner drivers not annotated by $spef, such as [lrange $missing 0 3]"
    }
    set parasitics "read from $spef, capacitance unit $unit"
} elseif {$routed} {
    fail "the layout is routed, and no SPEF of the $corner corner was given"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, since the layout has no routed wires"
}

# Clock pins: every register, and the eight SRAMs by name
set srams [dict create]
dict for {name inst} [find_macros] {
    dict set srams $name [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
}
set sinks [all_registers -clock_pins]
dict for {name pin} $srams { lappend sinks $pin }

source [file join [file dirname [info script]] clock_arrivals.tcl]

set by_clock [dict create]
foreach pin $sinks {
    dict for {clock arrival} [clock_arrivals $pin] {
        dict lappend by_clock $clock [list $arrival [get_full_name $pin]]
    }
}

out "Clock insertion delay and skew, [dict get $corner_names $corner], late arrivals with the constraints' derates"
out "Layout: $::env(STAGE_IN)"
out "Parasitics: $parasitics"
out ""
out [format "%-10s %7s %9s %9s %9s %9s  %s" clock pins "min ns" "mean ns" "max ns" "skew ns" "latest pin"]
set failures 0
dict for {clock entries} $by_clock {
    set sorted [lsort -real -index 0 $entries]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
    set mean [expr {$total / [llength $sorted]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    out [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $sorted] [lindex $earliest 0] $mean [lindex $latest 0] $skew [lindex $latest 1]]
    dict set figures $clock [list [lindex $latest 0] $skew]
}
out ""

# The SRAMs inside the core_clk window
set core [dict get $by_clock core_clk]
set arrivals [lmap entry $core { lindex $entry 0 }]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
out [format "%-6s %-34s %10s %16s" SRAM "clock pin" "arrival ns" "from earliest ns"]
dict for {name pin} $srams {
    set arrival [dict get [clock_arrivals $pin] core_clk]
    out [format "%-6s %-34s %10.3f %16.3f" $name [get_full_name $pin] $arrival [expr {$arrival - $low}]]
}
out ""

if {[dict size $srams] != [dict size $macro_places]} {
    out "FAIL [dict size $srams] SRAMs found, [dict size $macro_places] planned"
    incr failures
}
lassign [dict get $figures core_clk] insertion skew
if {$insertion > $insertion_limit} {
    out [format "FAIL core_clk insertion %.3f ns, target %.1f ns" $insertion $insertion_limit]
    incr failures
} else {
    out [format "PASS core_clk insertion %.3f ns, target %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    out [format "FAIL core_clk skew %.3f ns over %d flops, latches and SRAMs, target %.1f ns" $skew [llength $core] $skew_limit]
    incr failures
} else {
    out [format "PASS core_clk skew %.3f ns over %d flops, latches and SRAMs, target %.1f ns" $skew [llength $core] $skew_limit]
}
close $report
exit [expr {$failures ? 1 : 0}]
