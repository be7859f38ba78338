# Breaks one scan chain in a copy of a netlist: tclsh scan_chain_edit.tcl drop|swap|gate IN OUT
# drop: the first flop whose scan input comes straight from another flop is bypassed.
# swap: the first three flops A -> B -> C -> D in a row on one clock net become A -> C -> B -> D.
# gate: the first clock gate written in the RTL (u_gate) has its scan enable tied low, so its flops
# shift only when their functional enable happens to be high.

lassign $argv mode in out
set file [open $in]
set text [read $file]
close $file

# Scan flops with their text span and pins
set flops {}
set by_q {}
set spans [regexp -all -indices -inline {sg13g2_sdfrbpq_\d\s+(\\\S+ |\S+)\s*\(([^;]*)\);} $text]
foreach {whole name pins} $spans {
    set body [string range $text {*}$pins]
    set pin_nets {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pin_nets $pin [string trim $net]
    }
    set flop [dict create name [string trim [string range $text {*}$name]] pins $pin_nets span $pins]
    lappend flops $flop
    dict set by_q [dict get $pin_nets Q] $flop
}

# The flop that drives a flop's scan input, if one does so directly
proc feeder {flop} {
    set scd [dict get $flop pins SCD]
    if {[dict exists $::by_q $scd]} { return [dict get $::by_q $scd] }
    return {}
}

# Pin changes as {flop pin new_net}
set changes {}
switch $mode {
    drop {
        foreach c $flops {
            set b [feeder $c]
            if {$b eq ""} continue
            lappend changes [list $c SCD [dict get $b pins SCD]]
            puts "scan_chain_edit: [dict get $b name] taken out of its chain before [dict get $c name]"
            break
        }
    }
    swap {
        set loads {}
        foreach flop $flops { dict set loads [dict get $flop pins SCD] $flop }
        foreach c $flops {
            set b [feeder $c]
            if {$b eq "" || ![dict exists $loads [dict get $c pins Q]]} continue
            set d [dict get $loads [dict get $c pins Q]]
            set clock [dict get $b pins CLK]
            if {[dict get $c pins CLK] ne $clock || [dict get $d pins CLK] ne $clock} continue
            set a_net [dict get $b pins SCD]
            lappend changes [list $c SCD $a_net]
            lappend changes [list $b SCD [dict get $c pins Q]]
            lappend changes [list $d SCD [dict get $b pins Q]]
            puts "scan_chain_edit: [dict get $b name] and [dict get $c name] swapped in their chain"
            break
        }
    }
    gate {
        if {![regexp -indices {sg13g2_slgcp_1\s+\\\S*u_gate\s*\([^;]*\);} $text span]} {
            puts stderr "scan_chain_edit: no written clock gate"
            exit 1
        }
        set body [string range $text {*}$span]
        regexp {sg13g2_slgcp_1\s+(\S+)} $body -> gate
        if {![regsub {\.SCE\([^()]*\)} $body ".SCE(1'b0)" body]} {
            puts stderr "scan_chain_edit: $gate has no SCE pin"
            exit 1
        }
        set text [string replace $text {*}$span $body]
        puts "scan_chain_edit: $gate has its scan enable tied low"
        set file [open $out w]
        puts -nonewline $file $text
        close $file
        exit 0
    }
    default {
        puts stderr "scan_chain_edit: mode is drop, swap or gate"
        exit 2
    }
}
if {![llength $changes]} {
    puts stderr "scan_chain_edit: no flop to $mode"
    exit 1
}

# Rewrite the changed instances from the end of the file backwards, so that earlier spans stay valid
set changes [lsort -decreasing -integer -command {apply {{a b} {
    expr {[lindex [dict get [lindex $a 0] span] 0] - [lindex [dict get [lindex $b 0] span] 0]}
}}} $changes]
foreach change $changes {
    lassign $change flop pin net
    lassign [dict get $flop span] first last
    set body [string range $text $first $last]
    regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body match old
    set body [string replace $body {*}$old "$net "]
    set text [string replace $text $first $last $body]
}

set file [open $out w]
puts -nonewline $file $text
close $file
