# Transition at every clock tree pin against the clock path limit, for one mode (STAGE_SDC) at one corner (CORNER)

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

# Views of the corner
set corner $::env(CORNER)
set corner_names {slow "slow corner (1.08 V, 125 C)" typ "typical corner (1.20 V, 25 C)" fast "fast corner (1.32 V, -40 C)"}
if {![dict exists $corner_names $corner]} { error "clock slew: no corner $corner" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(STAGE_IN)
if {[info exists ::env(STAGE_EDIT)] && $::env(STAGE_EDIT) ne ""} { source $::env(STAGE_EDIT) }

# Constraints with the trees in place
set ::clock_tree_built 1
set mode [lindex [split [file rootname [file tail $::env(STAGE_SDC)]] _] end]
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
proc out {line} {
    puts $line
    puts $::report $line
}
set failures 0

# The limit comes from the constraints; SLEW_LIMIT replaces it for a bad-input run
if {[info exists ::env(SLEW_LIMIT)] && $::env(SLEW_LIMIT) ne ""} {
    set limit $::env(SLEW_LIMIT)
    set limit_source "given to the check"
} elseif {[info exists ::clock_transition_limit]} {
    set limit $::clock_transition_limit
    set limit_source "from the constraints"
} else {
    out "FAIL clock slew: $::env(STAGE_SDC) sets no clock_transition_limit"
    close $report
    exit 1
}

# Extracted parasitics only: a placed or estimated layout is no answer
if {![info exists ::env(SPEF)] || $::env(SPEF) eq "" || ![file exists $::env(SPEF)]} {
    out "FAIL clock slew: no extracted parasitics given (SPEF)"
    close $report
    exit 1
}
read_spef $::env(SPEF)

# Every pin that carries a clock in this mode, less the pads' board side,
# whose edge is set by the board load and is judged with the pad outputs
set worst [dict create]
set counts [dict create]
set over [dict create]
set kinds [dict create]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match bondpad_* $cell]} continue
    if {[string match sg13g2_IOPad* $cell] && [regsub {.*/} [get_full_name $pin] {}] eq "pad"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        dict incr counts $name
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin] $cell]
        }
        if {$slew > $limit} { dict lappend over $name [list $slew [get_full_name $pin]] }
    }
    dict incr kinds [regsub {_\d+$} $cell {}]
}

out "Clock tree transitions, mode $mode, [dict get $corner_names $corner]"
out "Layout: $::env(STAGE_IN)"
out "Parasitics: $::env(SPEF)"
out [format "Limit: %.3f ns on clock paths, %s" $limit $limit_source]
out "Pins by cell: [join [lmap {kind count} [lsort -stride 2 $kinds] { format %s=%d $kind $count }] {, }]"
out ""
out [format "%-10s %6s %9s %6s  %s" clock pins "worst ns" over "worst pin (cell)"]
if {![dict size $counts]} {
    out "FAIL clock slew: no clock pins found in mode $mode"
    incr failures
}
foreach name [lsort [dict keys $counts]] {
    lassign [dict get $worst $name] slew pin cell
    set count [expr {[dict exists $over $name] ? [llength [dict get $over $name]] : 0}]
    out [format "%-10s %6d %9.3f %6d  %s (%s)" $name [dict get $counts $name] $slew $count $pin $cell]
}
out ""
foreach name [lsort [dict keys $counts]] {
    lassign [dict get $worst $name] slew pin
    if {[dict exists $over $name]} {
        out [format "FAIL clock slew %s %s %s: %d pins over %.3f ns, worst %.3f ns at %s" \
            $name $mode $corner [llength [dict get $over $name]] $limit $slew $pin]
        foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $over $name]] 0 4] {
            out [format "    %.3f ns %s" {*}$entry]
        }
        incr failures
    } else {
        out [format "PASS clock slew %s %s %s: worst %.3f ns, limit %.3f ns" $name $mode $corner $slew $limit]
    }
}
close $report
exit [expr {$failures ? 1 : 0}]
