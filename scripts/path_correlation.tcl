# Sign-off's listed paths timed in the layout stages' own session (CORR_DB, CORR_LISTS, CORR_OUT, CORR_SPEF)

source flow/settings.tcl
source flow/common.tcl

read_corner_views
read_db $::env(CORR_DB)
set ::clock_tree_built 1
read_modes {constraints/bindura_func.sdc constraints/bindura_shift.sdc constraints/bindura_capture.sdc}
source $platform/setRC.tcl

set out $::env(CORR_OUT)
if {[info exists ::env(CORR_SPEF)]} {
    read_spef $::env(CORR_SPEF)
} else {
    extract_corners $out
}

proc path_point {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    return [get_pins $name]
}

# Sign-off's paths: each line gets this session's slack, and its report goes into one file
foreach {list scene side} {setup20.tsv func_slow max hold20.tsv func_fast min} {
    set name [file rootname $list]
    set input [open $::env(CORR_LISTS)/$list]
    set table [open $out.$name.tsv w]
    close [open $out.$name.rpt w]
    while {[gets $input line] >= 0} {
        lassign [split $line \t] role signoff end start
        set options [list -scenes $scene -path_delay $side -to [path_point $end]]
        if {[llength [get_ports -quiet $start]]} {
            lappend options -from [get_ports $start]
        } else {
            lappend options -through [path_point $start]
        }
        set paths [find_timing_paths {*}$options]
        if {![llength $paths]} { error "correlation: no path from $start to $end in $scene" }
        puts $table [join [list $start $end $signoff [get_property [lindex $paths 0] slack]] \t]
        report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $out.$name.rpt
    }
    close $input
    close $table
}

# This session's own worst ends
foreach {scene side name} {func_slow max setup func_fast min hold} {
    set table [open $out.own_$name.tsv w]
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $table [join [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]] \t]
    }
    close $table
}
