# Scan chains on a routed layout, where hold repair has put delay cells into them: loads and drivers
# are followed through buffers, delay cells and inverters

proc scan_loads {net} {
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} { lappend waiting $out }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
