# A third of the clock gates bypassed before the gating coverage check: their flops take the gate's input clock
# expect: gating_coverage

set block [ord::get_db_block]

# Flop clock pins behind a gate, through the tree's buffers and inverters
proc gated_clock_pins {gate} {
    set pins {}
    set waiting [list [[$gate findITerm GCLK] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                lappend waiting [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# The third of the gates with the most flops, so that the loss is as large as a third can make it
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] [llength [gated_clock_pins $inst]]]
    }
}
set gates [lsort -integer -decreasing -index 1 [lsort -index 0 $gates]]
set bypassed [lrange $gates 0 [expr {([llength $gates] + 2) / 3 - 1}]]

set moved 0
foreach entry $bypassed {
    set gate [$block findInst [lindex $entry 0]]
    set clock [[$gate findITerm CLK] getNet]
    foreach iterm [gated_clock_pins $gate] {
        $iterm disconnect
        $iterm connect $clock
        incr moved
    }
}
puts "gating_coverage_bad: $moved flops of [llength $bypassed] of [llength $gates] gates moved to the gates' input clocks"
