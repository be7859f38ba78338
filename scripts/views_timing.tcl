# Timing views read back by the timer: a mode's constraints on the netlist with a corner's parasitics,
# or with MODEL set, that corner's timing model in a one-cell wrapper under the functional constraints

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

set corner $::env(CORNER)
set sdc $::env(SDC)
set work $::env(WORK)
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
set name [expr {[info exists ::env(MODEL)] ? "model_$corner" : "${mode}_$corner"}]
file mkdir $work
set failures 0

# Endpoints that the constraints leave without a clocked check on purpose: the forwarded clock outputs,
# which carry generated clocks, and the asynchronous inputs, which only a maximum delay from the port bounds
set allowed_unconstrained {
    func {HO_CLK TX_CLK u_core/u_host_egress/u_sync_ho_ready/meta$_DFF_PN0_/D}
    shift {}
    capture {}
    model {HO_CLK TX_CLK chip/HO_READY chip/RESET_N}
}

# Warnings and errors of a command, from its redirected output
proc quiet_run {label file script} {
    sta::redirect_file_begin $file
    set status [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    set input [open $file]
    set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} [read $input]]
    close $input
    if {$status} { lappend complaints $message }
    if {[llength $complaints]} {
        puts "FAIL $label: [llength $complaints] messages, such as: [lindex $complaints 0]"
        incr ::failures
    }
}

if {![dict exists {slow 1 typ 1 fast 1} $corner]} { error "views timing: no corner $corner" }
foreach lib [set ${corner}_libs] { read_liberty $lib }

if {[info exists ::env(MODEL)]} {
    # Model: the netlist's ports, each a pin of the one cell, in a wrapper of its own
    read_liberty $::env(MODEL)
    set cells [get_lib_cells -quiet */bindura]
    if {[llength $cells] != 1} {
        puts "FAIL model: [llength $cells] cells named bindura in $::env(MODEL)"
        exit 1
    }
    set input [open $::env(NETLIST)]
    set header [read $input 20000]
    close $input
    set ports {}
    foreach {match direction msb port} [regexp -all -inline {(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $header] {
        dict set ports $port "$direction $msb"
    }
    set pins {}
    foreach pin [get_lib_pins [get_full_name $cells]/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output inout}} continue
        # A bus comes as the bus itself and as its bits, in no set order
        set port [get_name $pin]
        set msb ""
        if {[regexp {^(.*)\[(\d+)\]$} $port match port msb]} {
            set known [expr {[dict exists $pins $port] ? [lindex [dict get $pins $port] 1] : ""}]
            if {$known ne "" && $known > $msb} { set msb $known }
        } elseif {[dict exists $pins $port]} {
            continue
        }
        dict set pins $port "$direction $msb"
    }
    foreach port [lsort -unique [concat [dict keys $ports] [dict keys $pins]]] {
        set want [expr {[dict exists $ports $port] ? [dict get $ports $port] : "absent"}]
        set have [expr {[dict exists $pins $port] ? [dict get $pins $port] : "absent"}]
        if {$want ne $have} {
            puts "FAIL model: pin $port is $have, the netlist's port is $want"
            incr failures
        }
    }
    puts "model: [get_full_name $cells] with [dict size $pins] ports, the netlist has [dict size $ports]"

    set wrapper [open $work/model_$corner.v w]
    set declarations {}
    set connections {}
    dict for {port pin} $pins {
        lassign $pin direction msb
        set range [expr {$msb eq "" ? "" : "\[$msb:0\] "}]
        lappend declarations "    $direction $range$port;"
        lappend connections ".$port\($port\)"
    }
    puts $wrapper "module bindura_model ([join [dict keys $pins] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    bindura chip ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/model_$corner.v
    link_design bindura_model
    set mode model
} else {
    # Netlist with its parasitics; the pad nets carry none on purpose
    read_verilog $::env(NETLIST)
    link_design bindura
    quiet_run "spef $corner" $work/${name}_spef.txt { read_spef $::env(SPEF) }
    report_parasitic_annotation -report_unannotated > $work/${name}_annotation.txt
    set input [open $work/${name}_annotation.txt]
    set drivers [regexp -all -inline -line {^ (\S+)$} [read $input]]
    close $input
    set inner {}
    set pad_nets 0
    set open_outputs 0
    foreach {line driver} $drivers {
        if {[llength [get_ports -quiet $driver]] || [string match u_pad_*/pad $driver]} {
            incr pad_nets
        } elseif {[get_nets -quiet -of_objects [get_pins -quiet $driver]] in {{} NULL}} {
            # Spare cells' outputs are on no net, so there is nothing to annotate
            incr open_outputs
        } else {
            lappend inner $driver
        }
    }
    if {[llength $inner]} {
        puts "FAIL spef $corner: [llength $inner] nets inside the pad ring without parasitics, such as [lindex $inner 0]"
        incr failures
    }
    puts "spef $corner: $pad_nets pad nets without parasitics, $open_outputs outputs on no net, [llength $inner] others"
}

# Constraints: every line accepted
quiet_run "sdc $mode" $work/${name}_sdc.txt { read_sdc -echo $sdc }

# The model carries the built clock trees as arcs, which only propagated clocks take up
if {$mode eq "model"} { set_propagated_clock [all_clocks] }

# Endpoints without a check, beyond the few that are meant so
check_setup -verbose -unconstrained_endpoints > $work/${name}_setup.txt
set input [open $work/${name}_setup.txt]
set unconstrained {}
set listing 0
while {[gets $input line] >= 0} {
    if {[string match Warning* $line]} { set listing [string match *unconstrained* $line] }
    if {$listing && [regexp {^  (\S+)$} $line match endpoint]} { lappend unconstrained $endpoint }
}
close $input
set unexpected {}
foreach endpoint $unconstrained {
    if {$endpoint ni [dict get $allowed_unconstrained $mode]} { lappend unexpected $endpoint }
}
if {[llength $unexpected]} {
    puts "FAIL unconstrained $mode: [llength $unexpected] endpoints without a check, such as [lindex $unexpected 0]"
    incr failures
}
puts "unconstrained $mode: [llength $unconstrained] endpoints, [llength $unexpected] of them unexpected"

# Timing report
set report $work/$name.txt
report_checks -path_delay min_max -format full_clock > $report
set input [open $report]
set slacks [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+slack} [read $input]]
close $input
if {[llength $slacks] < 4} {
    puts "FAIL report $name: no setup and hold slack in $report"
    incr failures
}
puts "report $name: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"

if {$failures} {
    puts "FAIL views timing read-back $name: $failures faults"
    exit 1
}
puts "PASS views timing read-back $name"
exit 0
