# Clock tree queries shared by the host output branch and host output leaves stages

# The net at the input of the buffer that drives a leaf net, or NULL
proc parent_of {leaf} {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return NULL }
    return [[$cell findITerm A] getNet]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] { incr count [$iterm isInputSignal] }
    return $count
}

# The 18 registers that launch HO_DATA, HO_FRAME and HO_CLK; stage names the caller in the error
proc host_output_registers {block stage} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_core/u_host_egress/(ho_data|ho_frame|ho_clk)(\[|\$)} $name]} { lappend registers $inst }
    }
    if {[llength $registers] != 18} { error "$stage: [llength $registers] host output registers found, not 18" }
    return $registers
}
