# Release 1.2: a buffer tree on each reset net of the core_clk and refclk domains, before detailed placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
read_stage $::env(STAGE_IN)
read_constraints $::env(STAGE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Sign-off's fanout limit, on every net of a tree
set tree_fanout 8
set tree_clocks {core_clk refclk}

# The longest net that a tree buffer drives spans about 1.4 mm (the core reset's first level), some
# 0.27 pF with its eight inputs at 0.173 fF/um. The slow Liberty gives sg13g2_buf_4 a 0.42 ns edge
# there against 0.85 ns for sg13g2_buf_2, and sg13g2_buf_8 would put 8 fF on the net above it for 3.5.
set tree_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Inputs that a net reaches through buffers, and the buffers on the way
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend waiting $out }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {pin x y} into count groups of at most tree_fanout, halving along the longer side
proc split_groups {items count} {
    if {$count == 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set size [expr {round([llength $items] * double($first) / $count)}]
    set size [expr {min(max($size, [llength $items] - $::tree_fanout * ($count - $first)), $::tree_fanout * $first)}]
    return [concat [split_groups [lrange $items 0 $size-1] $first] \
        [split_groups [lrange $items $size end] [expr {$count - $first}]]]
}

# Rectilinear spanning tree over the net's cells, as the estimate of its wire
proc wire_estimate {net} {
    set points [lmap iterm [$net getITerms] { center [$iterm getInst] }]
    set reached [list [lindex $points 0]]
    set waiting [lrange $points 1 end]
    set length 0
    while {[llength $waiting]} {
        set best ""
        set index 0
        foreach point $waiting {
            lassign $point x y
            foreach tree_point $reached {
                set distance [expr {abs($x - [lindex $tree_point 0]) + abs($y - [lindex $tree_point 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
            }
            incr index
        }
        incr length [lindex $best 0]
        lappend reached [lindex $waiting [lindex $best 1]]
        set waiting [lreplace $waiting [lindex $best 1] [lindex $best 1]]
    }
    return $length
}

# Clock of every register, by name without the escapes
set register_clocks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    dict set register_clocks [get_name [get_property $pin instance]] [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Reset nets: the output of each synchronizer's bypass multiplexer whose reset pins are all clocked
# by core_clk or refclk. The other loads (the status inverter, logic of the crossing FIFOs) join
# the tree as any load does.
set reset_nets {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match */u_bypass $name] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set root [[$inst findITerm X] getNet]
    lassign [buffered_loads $root] loads buffers
    set resets 0
    set clocks {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
        incr resets
        set register [string map {\\ {}} [[$iterm getInst] getName]]
        set clock [expr {[dict exists $register_clocks $register] ? [dict get $register_clocks $register] : "none"}]
        dict incr clocks $clock
    }
    if {!$resets || [llength [dict keys $clocks]] != 1 || [dict keys $clocks] ni $tree_clocks} continue
    lappend reset_nets [list $name $root $loads $buffers $resets [dict keys $clocks]]
}
set reset_nets [lsort -index 0 $reset_nets]

set index 0
foreach entry $reset_nets {
    lassign $entry name root loads buffers resets clock
    puts [format "reset net %d: %s from %s, %d loads of which %d reset pins on %s, %d buffers on it" \
        $index [$root getName] [file dirname $name] [llength $loads] $resets $clock [llength $buffers]]
    incr index
}

# Trees
set tree_buffers {}
set tree_nets {}
set summary {}
set index 0
foreach entry $reset_nets {
    lassign $entry name root loads buffers resets clock

    # Old buffers out, every load off the net
    foreach buffer $buffers {
        set out [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }

    set levels 0
    for {set count [llength $loads]} {$count > $tree_fanout} {set count [expr {($count + $tree_fanout - 1) / $tree_fanout}]} {
        incr levels
    }

    # Groups of loads, then groups of buffers, up to what the multiplexer drives
    set sinks [lmap iterm $loads { list $iterm {*}[center [$iterm getInst]] }]
    set nets [list $root]
    set level $levels
    while {[llength $sinks] > $tree_fanout} {
        set groups [split_groups $sinks [expr {([llength $sinks] + $tree_fanout - 1) / $tree_fanout}]]
        set next {}
        set number 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [odb::dbInst_create $block $tree_buffer reset_tree_${index}_${level}_$number]
            set net [odb::dbNet_create $block reset_net_${index}_${level}_$number]
            [$buffer findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            $buffer setLocation [expr {$x - [$tree_buffer getWidth] / 2}] [expr {$y - [$tree_buffer getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            lappend tree_buffers $buffer
            lappend nets $net
            incr number
        }
        set sinks $next
        incr level -1
    }
    foreach item $sinks { [lindex $item 0] connect $root }

    lappend tree_nets {*}$nets
    dict set summary $index [list $root $nets [llength $loads] $clock $levels [llength $buffers]]
    incr index
}
connect_supplies

# Legalized, then kept from repair
set planned {}
foreach buffer $tree_buffers { dict set planned $buffer [$buffer getLocation] }
detailed_placement
set moved 0
dict for {buffer place} $planned {
    lassign [$buffer getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
set_dont_touch [get_cells [lmap buffer $tree_buffers { $buffer getName }]]
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
set kept 0
foreach object [concat $tree_buffers $tree_nets] {
    if {[$object isDoNotTouch]} { incr kept }
}
if {$kept != [llength $tree_buffers] + [llength $tree_nets]} { error "reset tree: some buffers or nets of the trees are not kept" }
puts [format "reset tree: %d buffers on %d nets, all dont_touch, legalized up to %.1f um from their group centres" \
    [llength $tree_buffers] [llength $tree_nets] [expr {$moved / double($micron)}]]

# Recovery and removal at the slow corner, clocks still ideal
estimate_parasitics -placement
dict for {index entry} $summary {
    lassign $entry root nets loads clock levels removed
    set longest 0
    foreach net $nets {
        set longest [expr {max($longest, [wire_estimate $net])}]
    }
    set reset_pins {}
    foreach pin [get_pins -of_objects [get_nets [lmap net $nets { $net getName }]] -filter "direction == input"] {
        if {[string match */RESET_B [get_full_name $pin]]} { lappend reset_pins $pin }
    }
    set slacks {}
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -to $reset_pins] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend slacks [expr {$worst eq "" ? "none" : [format "%.3f ns" $worst]}]
    }
    puts [format "reset tree: net %d %s (%s), %d loads, depth %d, %d buffers (%d taken out), longest wire %.0f um, recovery %s, removal %s" \
        $index [$root getName] $clock $loads $levels [expr {[llength $nets] - 1}] $removed [expr {$longest / double($micron)}] {*}$slacks]
}

write_stage $::env(STAGE_OUT)
