# The registers that launch the forwarded host output bus (HO_DATA, HO_FRAME and the HO_CLK toggle flop)
# on one branch of the core_clk tree: every leaf net that clocks them fed by one net (specification,
# Clock gating). Reads the routed DEF; STAGE_EDIT may name a script that damages it first.

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core/u_host_egress/(ho_data|ho_frame|ho_clk)(\[|\$)} $name]} { lappend registers $inst }
}
if {[llength $registers] != 18} {
    puts "FAIL host_output_branch: [llength $registers] host output registers found, not 18"
    exit 1
}

# Each register's leaf net, the buffer or inverter that drives it, and the net at that cell's input
set leaves [dict create]
set parents [dict create]
foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        puts "FAIL host_output_branch: $name has no clock net"
        exit 1
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        puts "FAIL host_output_branch: the clock net [$leaf getName] of $name has no driver"
        exit 1
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "FAIL host_output_branch: the clock net [$leaf getName] of $name is driven by [$cell getName] ([[$cell getMaster] getName]), not by a tree buffer"
        exit 1
    }
    dict lappend leaves [$leaf getName] $name
    dict lappend parents [[$input getNet] getName] $name
}

set line [format "%d registers on %d leaf nets fed by %d net(s): %s" [llength $registers] [dict size $leaves] \
    [dict size $parents] [join [lmap {net names} $parents { format "%s (%d)" $net [llength $names] }] ", "]]
if {[dict size $parents] != 1} {
    puts "FAIL host_output_branch: $line"
    exit 1
}
puts "PASS host_output_branch: $line"
