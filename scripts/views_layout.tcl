# Abstract and netlist views read back by the layout tool, against the routed DEF
# With DEF set, the session writes the DEF's outline, ports and connectivity to SIGNATURE.
# Otherwise it reads LEF and NETLIST and compares them with that signature.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# Cells that only the layout has, as the netlist view leaves them out
proc logical {master} {
    if {[$master getType] eq "COVER"} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

# Ports with their direction, instances with their master, and each signal net as the set of
# pins on it, so that renamed nets still compare
proc connectivity {block} {
    set lines {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend lines "port [$bterm getName] [$bterm getIoType]"
    }
    foreach inst [$block getInsts] {
        if {![logical [$inst getMaster]]} continue
        lappend lines "inst [$inst getName] [[$inst getMaster] getName]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {![logical [[$iterm getInst] getMaster]]} continue
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        if {[llength $pins]} { lappend lines "net [lsort $pins]" }
    }
    return [lsort $lines]
}

if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set output [open $::env(SIGNATURE) w]
    puts $output "top [$block getName]"
    puts $output "size [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]"
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        puts $output [list pin [$bterm getName] [$bterm getIoType] [$die xMin] [$die yMin] $boxes]
    }
    foreach line [connectivity $block] { puts $output $line }
    close $output
    puts "DEF signature of [$block getName] written"
    exit 0
}

set input [open $::env(SIGNATURE)]
set top ""
set size {}
set pins {}
set expected {}
while {[gets $input line] >= 0} {
    switch -- [lindex $line 0] {
        top { set top [lindex $line 1] }
        size { set size [lrange $line 1 2] }
        pin { dict set pins [lindex $line 1] [lrange $line 2 end] }
        default { lappend expected $line }
    }
}
close $input
set failures 0

# Abstract: one block macro of the die's size, with every DEF port as a pin on its bond pad
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL abstract: no macro $top in $::env(LEF)"
    exit 1
}
set lef_size [list [$master getWidth] [$master getHeight]]
if {$lef_size ne $size || [$master getType] ne "BLOCK"} {
    puts "FAIL abstract: macro $top is [$master getType] $lef_size, the DEF die is $size"
    incr failures
}
set checked 0
dict for {name pin} $pins {
    lassign $pin direction x0 y0 boxes
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "FAIL abstract: pin $name of the DEF is missing"
        incr failures
        continue
    }
    if {[$mterm getIoType] ne $direction} {
        puts "FAIL abstract: pin $name is [$mterm getIoType], the DEF port is $direction"
        incr failures
    }
    # Every DEF pin shape must lie inside a shape of the abstract's pin
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        set covered 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape xMin] <= $xmin - $x0 && [$shape yMin] <= $ymin - $y0 &&
                    [$shape xMax] >= $xmax - $x0 && [$shape yMax] >= $ymax - $y0} { set covered 1 }
            }
        }
        if {!$covered} {
            puts "FAIL abstract: pin $name has no shape over the DEF's ($box)"
            incr failures
        }
    }
    incr checked
}
foreach mterm [$master getMTerms] {
    if {![dict exists $pins [$mterm getName]]} {
        puts "FAIL abstract: pin [$mterm getName] is not a port of the DEF"
        incr failures
    }
}
puts "abstract: macro $top [lindex $lef_size 0] x [lindex $lef_size 1] dbu, $checked of [dict size $pins] DEF pins found"

# Netlist: linked on the cell views, then the same ports, instances and pin sets as the DEF
read_verilog $::env(NETLIST)
link_design $top
set found [connectivity [ord::get_db_block]]
set missing {}
set extra {}
set index 0
foreach line $found {
    # Both lists are sorted, so one pass finds the lines in one and not the other
    while {$index < [llength $expected] && [string compare [lindex $expected $index] $line] < 0} {
        lappend missing [lindex $expected $index]
        incr index
    }
    if {$index < [llength $expected] && [lindex $expected $index] eq $line} {
        incr index
    } else {
        lappend extra $line
    }
}
lappend missing {*}[lrange $expected $index end]
foreach {label lines} [list "in the DEF only" $missing "in the netlist only" $extra] {
    if {![llength $lines]} continue
    puts "FAIL netlist: [llength $lines] lines $label, such as: [lindex $lines 0]"
    incr failures
}
set counts {}
foreach kind {port inst net} { dict set counts $kind [llength [lsearch -all -index 0 $found $kind]] }
puts "netlist: [dict get $counts port] ports, [dict get $counts inst] instances, [dict get $counts net] signal nets compared"

if {$failures} {
    puts "FAIL views layout read-back: $failures faults"
    exit 1
}
puts "PASS views layout read-back: abstract and netlist agree with the DEF"
exit 0
