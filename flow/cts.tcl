# Clock trees: the CORE_CLK trunk and the trees below it and at the clock pads, then setup and hold repair

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

# Views at both corners; the trees are built in functional mode alone
read_corner_views
read_db $::env(STAGE_IN)
read_modes [lindex $::env(STAGE_SDC) 0]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set report [file rootname $::env(STAGE_OUT)]

# Clock centre: the mean place of the pins on the CORE_CLK pad's net
set pad_pin [[$block findInst u_pad_CORE_CLK] findITerm p2c]
set pad_net [$pad_pin getNet]
set loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($micron)}]
    set sum_y [expr {$sum_y + $y / double($micron)}]
}
set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
lassign [$pad_pin getAvgXY] found x y
set start [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
set bend [list $trunk_strip_x $trunk_strip_end]
puts [format "cts: CORE_CLK loads %d, clock centre (%.1f, %.1f)" [llength $loads] {*}$centre]

# Trunk places: one buffer beside the pad, then one every trunk_step along the strip and on to the centre
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc between {a b share} {
    list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
}
set first_leg [distance $start $bend]
set length [expr {$first_leg + [distance $bend $centre]}]
set steps [expr {int(ceil($length / $trunk_step))}]
set places {}
for {set i 0} {$i <= $steps} {incr i} {
    set along [expr {$length * $i / $steps}]
    if {$along <= $first_leg} {
        lappend places [between $start $bend [expr {$along / $first_leg}]]
    } else {
        lappend places [between $bend $centre [expr {($along - $first_leg) / ($length - $first_leg)}]]
    }
}

# Trunk buffers in a chain from the pad, the last one driving every load of the pad net
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set master [[ord::get_db] findMaster $trunk_buffer]
set core [$block getCoreArea]
set trunk {}
set net $pad_net
foreach place $places {
    set index [llength $trunk]
    set buffer [odb::dbInst_create $block $master clock_trunk_$index]
    set out [odb::dbNet_create $block clock_trunk_net_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign $place x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $micron) - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $micron)))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
    set net $out
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
set tap $net
foreach buffer $trunk {
    assign_ndr -ndr clock_trunk -net [[[$buffer findITerm X] getNet] getName]
}
assign_ndr -ndr clock_trunk -net [$pad_net getName]
connect_supplies
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
    puts [format "cts: %s at (%.1f, %.1f)" [$buffer getName] {*}[lmap value [$buffer getLocation] { expr {$value / double($micron)} }]]
}
set_dont_touch [lmap buffer $trunk { $buffer getName }]
set_dont_touch [concat [$pad_net getName] [lmap buffer [lrange $trunk 0 end-1] { [[$buffer findITerm X] getNet] getName }]]
puts "cts: trunk of [llength $trunk] $trunk_buffer over [format %.0f $length] um"

# Test clock multiplexers
# Their core_clk inputs come off the tap while the trees are built. Left on, they make the tree builder
# balance the refclk, rx_clk, hi_clk and spi_sclk trees against core_clk, which slows the pad-clocked
# lanes by about a nanosecond. They are fed again afterwards from one buffer at the tap, so that the
# tap keeps within the fanout limit, and each through a buffer of its own halfway there.
set test_inputs {}
foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend test_inputs $iterm
    }
}
foreach iterm $test_inputs { $iterm disconnect }

# Trees
# The builder starts at each clock's pad and keeps the trunk, which is dont_touch. Below the tap it
# balances the branches behind the clock gates against the rest, which a list of nets would not do.
# CTS_EXTRA_ARGS carries what the layout tool needs beyond these, such as its bound on skew.
set extra_args [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size {*}$extra_args

# Copies of a multiplexer that the builder makes have no core_clk input either
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A1]
    if {[$input getNet] eq "NULL" && $input ni $test_inputs} { lappend test_inputs $input }
}

lassign [[lindex $trunk end] getLocation] tap_x tap_y
set test_pins {}
foreach iterm $test_inputs {
    $iterm connect $tap
    lappend test_pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/A1"]
}
set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $test_pins \
    -location [list [expr {$tap_x / double($micron)}] [expr {$tap_y / double($micron)}]] \
    -buffer_name test_clock_root -net_name test_clock_root]
set_dont_touch [get_name $buffer]
foreach iterm $test_inputs {
    lassign [$iterm getAvgXY] found x y
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/A1"
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pin] \
        -location [list [expr {($x + $tap_x) / 2.0 / $micron}] [expr {($y + $tap_y) / 2.0 / $micron}]] \
        -buffer_name test_clock -net_name test_clock]
    set_dont_touch [get_name $buffer]
}
puts "cts: [llength $test_inputs] test clock inputs fed from one buffer at the tap"

# Early clock for the registers behind early_clock_outputs
# The tree delays the inverted branch to match the rest of its clock, which the output budget cannot
# spare. The inverter on the register's clock path is moved up to the root net of its tree, which
# lies behind the functional input of the test clock multiplexer.
foreach port $early_clock_outputs {
    set flop [net_driver [[[$block findInst u_pad_$port] findITerm c2p] getNet]]
    set net [[$flop findITerm CLK] getNet]
    set inverter NULL
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master_name] && $inverter eq "NULL"} {
            set inverter $inst
        } elseif {[string match sg13g2_mux2_* $master_name]} {
            set net [[$inst findITerm A0] getNet]
            continue
        } elseif {![string match sg13g2_buf_* $master_name]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$inverter eq "NULL"} {
        puts "cts: $port has no inverter on its clock path, left as built"
        continue
    }
    set input [$inverter findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    drop_unloaded_buffers $old_net
    set_dont_touch [$inverter getName]
    puts "cts: $port launches from [$flop getName], whose clock inverter now hangs on [$net getName]"
}

# Falling-edge branches
# The builder balances the branch behind a lane's clock inverter only coarsely against the rest of its
# clock, and that branch's registers sit at the ports, whose budgets count from the clock's mean
# arrival. Each inverter is tried on every net from its input back to the pad, in every size, and
# the choice that brings its registers nearest the mean of the whole clock stays.
set ::clock_tree_built 1
read_modes [lindex $::env(STAGE_SDC) 0]
source $platform/setRC.tcl
set clock_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} { dict lappend clock_pins [get_name $clocks] $pin }
}
proc mean_latency {pins period} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival >= $period / 2.0 - 0.001} { set arrival [expr {$arrival - $period / 2.0}] }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}
proc branch_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[branch_clock_pins [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [sta::db_to_sta_pin $iterm]
        }
    }
    return $found
}
set inverters {}
foreach inst [$block getInsts] {
    foreach pattern $balanced_inverters {
        if {[string match */$pattern/* [string map {\\ {}} [$inst getName]]]} { lappend inverters $inst }
    }
}
foreach inst $inverters {
    set input [$inst findITerm A]
    set first_net [$input getNet]
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins {*}[branch_clock_pins [[[$iterm getInst] findITerm X] getNet]] }
    }
    set clock [get_property [lindex $pins 0] clocks]
    set period [get_property $clock period]
    set clock_name [get_name $clock]

    set candidates {}
    set net [$input getNet]
    while {$net ne "NULL"} {
        lappend candidates $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }

    set best {}
    foreach net $candidates {
        $input disconnect
        $input connect $net
        foreach size $clock_inverters {
            $inst swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set offset [expr {[mean_latency $pins $period] - [mean_latency [dict get $clock_pins $clock_name] $period]}]
            if {![llength $best] || abs($offset) < abs([lindex $best 0])} { set best [list $offset $net $size] }
        }
    }
    lassign $best offset net size
    $input disconnect
    $input connect $net
    $inst swapMaster [[ord::get_db] findMaster $size]
    drop_unloaded_buffers $first_net
    set_dont_touch [$inst getName]
    puts [format "cts: %s branch of %d registers at %+.3f ns from the mean of %s, %s on %s" \
        [$inst getName] [llength $pins] $offset $clock_name $size [$net getName]]
}

# Forwarded clock
# The last delay cell drives the TX_CLK pad across the notch, about 0.7 mm of wire, and its weak output
# leaves a 0.9 ns edge at the pad at slow. A buffer beside the delay cell drives the wire instead.
set pad_input [[$block findInst u_pad_TX_CLK] findITerm c2p]
set delay_cell [[[$pad_input getNet] getFirstOutput] getInst]
lassign [$delay_cell getLocation] x y
set buffer [insert_buffer -buffer_cell $forward_clock_buffer -load_pins [get_pins u_pad_TX_CLK/c2p] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name tx_clk_forward -net_name tx_clk_forward]
set_dont_touch [get_name $buffer]
puts "cts: TX_CLK pad driven by [get_name $buffer] beside [$delay_cell getName]"

# SRAM clock pins
# The builder gives each SRAM a leaf of its own, and these arrive 0.3 to 0.45 ns ahead of the flops,
# which sets the skew of core_clk. Buffers go in front of each SRAM clock pin, one at a time and in
# the size that comes nearest, until the pin lies between the early end of the flops and their mean.
# The mean bounds the hold that the SRAM inputs lose.
proc window_distance {arrival low high} {
    expr {$arrival < $low ? $low - $arrival : ($arrival > $high ? $arrival - $high : 0.0)}
}
estimate_parasitics -placement
set core_period [get_property [get_clocks core_clk] period]
set flop_arrivals {}
foreach pin [dict get $clock_pins core_clk] {
    if {[string match */A_CLK [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $core_period / 2.0 - 0.001} { set arrival [expr {$arrival - $core_period / 2.0}] }
    lappend flop_arrivals $arrival
}
set flop_arrivals [lsort -real $flop_arrivals]
set sram_target [lindex $flop_arrivals [expr {int([llength $flop_arrivals] * $sram_clock_percentile / 100.0)}]]
set sram_ceiling [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts: core_clk flops from %.3f to %.3f ns, SRAM clock window %.3f to %.3f ns" \
    [lindex $flop_arrivals 0] [lindex $flop_arrivals end] $sram_target $sram_ceiling]
dict for {name inst} [find_macros] {
    set iterm [$inst findITerm A_CLK]
    set pin [sta::db_to_sta_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set first [get_property $pin arrival_max_rise]
    set arrival $first
    set added 0
    while {$arrival < $sram_target - $sram_clock_tolerance && $added < $sram_clock_stages} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $sram_clock_cells 0] -load_pins $pin \
            -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]]
        set best {}
        foreach size $sram_clock_cells {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set trial [get_property $pin arrival_max_rise]
            set distance [window_distance $trial $sram_target $sram_ceiling]
            if {![llength $best] || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $trial < [lindex $best 2])} {
                set best [list $distance $size $trial]
            }
        }
        lassign $best distance size trial
        if {$distance >= [window_distance $arrival $sram_target $sram_ceiling]} {
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm X] getNet]
            $iterm disconnect
            $iterm connect $input_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set_dont_touch [$buffer getName]
        estimate_parasitics -placement
        set arrival [get_property $pin arrival_max_rise]
        incr added
    }
    puts [format "cts: %s clock pin from %.3f to %.3f ns through %d added buffers" $name $first $arrival $added]
}

detailed_placement
report_cts -out_file $report.cts.txt

estimate_parasitics -placement
set file [open $report.port_skew.txt w]
report_port_skew $file
close $file

# Constraints again with the tree in place, now in every mode: port budgets count from the clocks'
# arrivals, and the test modes are repaired together with the functional one
set ::clock_tree_built 1
read_modes $::env(STAGE_SDC)

# Setup, then hold; the hold buffers are the cells that the hold repair adds
repair_timing -setup -setup_margin $setup_margin
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
check_supplies

set known {}
foreach name $before { dict set known $name 1 }
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $known [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "cts: hold buffers %d, %.0f um2, %.2f%% of cell area %.0f um2" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Reports at each corner: slack by clock, the worst paths, latency and skew
estimate_parasitics -placement
report_slack $report
report_core_clk_spread cts

write_stage $::env(STAGE_OUT)
