# Setup and hold from the HI_FRAME pad to every scan enable pin, in one mode (STAGE_SDC) at one corner (CORNER)

set check_name "scan enable"
source [file join [file dirname [info script]] corner_layout.tcl]

set report [open $::env(REPORT) w]
proc out {line} {
    puts $line
    puts $::report $line
}

# Scan enable pins of the flops and clock gates
set flops 0
set gates 0
set enables {}
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp_* $cell]} {
        incr gates
        dict set enables [get_full_name $pin] "clock gate"
    } else {
        incr flops
        dict set enables [get_full_name $pin] flop
    }
}
out "scan enable, $mode, $corner: [dict size $enables] pins ($flops flops, $gates clock gates)"
if {![dict size $enables]} {
    out "FAIL scan enable $mode $corner: the layout has no scan enable pin"
    close $report
    exit 1
}

# Every pin must end a path from the pad, for setup and for hold
set failures 0
foreach side {max min} check {setup hold} {
    set reached [dict create]
    set worst [dict create]
    foreach path [find_timing_paths -from [get_ports HI_FRAME] -to [get_pins -hierarchical */SCE] -path_delay $side \
            -group_path_count [dict size $enables] -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $enables $end]} continue
        set slack [get_property $path slack]
        dict set reached $end $slack
        set kind [dict get $enables $end]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $end]
        }
    }
    set missed {}
    foreach pin [dict keys $enables] {
        if {![dict exists $reached $pin]} { lappend missed $pin }
    }
    if {[llength $missed]} {
        out "FAIL scan enable $check $mode $corner: [llength $missed] of [dict size $enables] pins have no $check check from HI_FRAME, such as [lrange $missed 0 2]"
        incr failures
        continue
    }
    set figures [join [lmap kind [lsort [dict keys $worst]] {
        format "%ss %.3f ns at %s" $kind {*}[dict get $worst $kind]
    }] ", "]
    set least [tcl::mathfunc::min {*}[lmap entry [dict values $worst] { lindex $entry 0 }]]
    if {$least < 0} {
        out "FAIL scan enable $check $mode $corner: worst slack of the $figures"
        incr failures
    } else {
        out "PASS scan enable $check $mode $corner: [dict size $reached] pins, worst slack of the $figures"
    }
}

# Worst setup and hold paths
foreach side {max min} {
    sta::redirect_string_begin
    report_checks -from [get_ports HI_FRAME] -to [get_pins -hierarchical */SCE] -path_delay $side -digits 3 \
        -fields {fanout cap slew}
    puts $report [sta::redirect_string_end]
}
close $report
exit [expr {$failures ? 1 : 0}]
