# Functional ECO on the released routed database: the netlist change joins the register file, spare
# cell clusters go in for later metal-only changes, and only the nets whose pins change are routed again

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_trace.tcl
source [file dirname [info script]]/spare_cells.tcl

read_corner_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_modes $::env(STAGE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set report [file rootname $::env(STAGE_OUT)]

# The change: patch_cells, from the synthesized patch netlist
source $::env(PATCH_TCL)

remove_fillers
global_route -start_incremental

# Start cells, which stay where they are while the new ones are legalized
set start_status {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Names as the database holds them, with the hierarchy separator and brackets escaped
proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the released database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    if {$net eq "NULL"} { error "eco: net $name exists already" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change lose their wires and are routed again
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Where the change joins the released netlist
set reg_file u_core/u_reg_file
set read_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend read_flops [find_instance "$reg_file/spi_rdata\[$bit\]\$_DFFE_PN0P_"]
}
set joins [dict create \
    link_up [pin_net [find_instance {u_core/u_link_rx/link_up$_DFF_PN0_}] Q] \
    toggle_sync [pin_net [find_instance "$reg_file/u_toggle_sync/q\$_DFF_PN0_"] Q] \
    toggle_seen [pin_net [find_instance "$reg_file/toggle_seen\$_DFFE_PN0P_"] Q] \
    route_busy [pin_net [find_instance "$reg_file/route_busy\$_DFFE_PN0P_"] Q] \
    spi_req_write [pin_net [find_instance {u_core/u_spi_target/spi_req_write$_DFFE_PN0P_}] Q]]
for {set bit 0} {$bit < 15} {incr bit} {
    dict set joins "spi_req_addr\[$bit\]" [pin_net [find_instance "u_core/u_spi_target/spi_req_addr\[$bit\]\$_DFFE_PN0P_"] Q]
}

# The read data register's next value passes through the change
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [lindex $read_flops $bit]
    set old [pin_net $flop D]
    set new [new_net "$reg_file/eco_rdata_next\[$bit\]"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new
    dict set joins "rdata_next\[$bit\]" $old
    dict set joins "rdata_next_eco\[$bit\]" $new
    touch $old
}

# Clock and reset pins are joined once the cells are placed, each to the nearest net that has room
set late_pins {}

# New cells, with flops taken to their scan versions
set new_cells {}
set new_flops {}
foreach cell $patch_cells {
    lassign $cell name master pins
    if {[dict exists $scan_flops $master]} {
        set master [dict get $scan_flops $master]
        set inst_name "$reg_file/$name"
    } else {
        set inst_name "eco_link_downs_[string trim $name _]"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $inst_name]]
    if {$inst eq "NULL"} { error "eco: cannot create $inst_name" }
    foreach {pin net_name} $pins {
        if {$net_name in {clk rst_n}} {
            lappend late_pins [list [$inst findITerm $pin] $net_name]
            continue
        }
        if {[dict exists $joins $net_name]} {
            set net [dict get $joins $net_name]
        } else {
            set full [expr {[string match _* $net_name] ? "eco_link_downs_n[string trim $net_name _]" : "$reg_file/$net_name"}]
            set net [$block findNet [db_name $full]]
            if {$net eq "NULL"} { set net [new_net $full] }
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
    if {[string match sg13g2_sdf* $master]} { lappend new_flops $inst }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# Scan: the new flops go into the chain just ahead of read data bit 0, with its scan enable
set chain_next [lindex $read_flops 0]
set chain_in [pin_net $chain_next SCD]
set scan_enable [pin_net $chain_next SCE]
[$chain_next findITerm SCD] disconnect
touch $chain_in
touch $scan_enable
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    [$flop findITerm SCD] connect $chain_in
    [$flop findITerm SCE] connect $scan_enable
    set chain_in [pin_net $flop Q]
}
[$chain_next findITerm SCD] connect $chain_in
touch $chain_in

# The change sits at the centre of the cells that it joins
set xs {}
set ys {}
foreach flop $read_flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
}
set change_x [expr {round([tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2)}]
set change_y [expr {round([tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2)}]
foreach inst $new_cells {
    $inst setLocation $change_x $change_y
    $inst setPlacementStatus PLACED
}

# Spare clusters, whose tie nets are routed with the change
set spares [place_spare_cells eco]
foreach inst $spares {
    if {[[$inst getMaster] getName] eq $spare_tie} { touch [[$inst findITerm L_LO] getNet] }
}

# Only the new cells move
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
set moved 0.0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, (abs($x - $change_x) + abs($y - $change_y)) / double($micron))}]
}
puts [format "eco: change placed at (%.1f, %.1f) um, cells up to %.1f um from it" \
    [expr {$change_x / double($micron)}] [expr {$change_y / double($micron)}] $moved]

# Clock: every core_clk leaf near the register file already drives sign-off's fanout limit of 8, so
# the new flops get leaf buffers of their own, as many as the limit asks, each like the read data
# register's leaf and on the nearest parent of those leaves that has room. Reset: each reset pin takes
# the nearest net of the register file's core reset tree with fewer than 8 loads.
set max_fanout 8

proc buffer_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc nearest {x y nets} {
    set best ""
    foreach net $nets {
        if {[loads $net] >= $::max_fanout} continue
        lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return $best
}

set leaf_buffers {}
set parents {}
foreach flop $read_flops {
    set buffer [[[pin_net $flop CLK] getFirstOutput] getInst]
    if {$buffer ni $leaf_buffers} { lappend leaf_buffers $buffer }
    set parent [pin_net $buffer A]
    if {$parent ni $parents} { lappend parents $parent }
}
set leaf_master [[lindex $leaf_buffers 0] getMaster]

set clock_pins {}
foreach item $late_pins {
    lassign $item iterm port
    if {$port eq "clk"} {
        lassign [center [$iterm getInst]] x y
        lappend clock_pins [list $iterm $x $y]
    }
}
set clock_pins [lsort -integer -index 2 $clock_pins]
set groups [expr {([llength $clock_pins] + $max_fanout - 1) / $max_fanout}]
set size [expr {([llength $clock_pins] + $groups - 1) / $groups}]
set new_leaves {}
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $clock_pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best [nearest $x $y $parents]
    if {$best eq ""} { error "eco: no parent of the register file's leaves has room for a leaf" }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_leaf_$group]
    set net [new_net clknet_eco_leaf_$group]
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch [lindex $best 1]
    touch $net
    foreach member $members {
        [lindex $member 0] connect $net
    }
    lappend new_leaves $buffer
    puts [format "eco: leaf %s on %s drives %d new flops" [$buffer getName] [[lindex $best 1] getName] [llength $members]]
}

# The leaf buffers are legalized with everything else locked
foreach inst [$block getInsts] {
    if {$inst ni $new_leaves} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } else {
        $inst setPlacementStatus PLACED
    }
}
lappend new_cells {*}$new_leaves

set reset_root [buffer_root [pin_net [find_instance "$reg_file/counter\[0\]\[0\]\$_DFFE_PN0P_"] RESET_B]]
set reset_nets {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || $inst in $new_cells} continue
    if {[buffer_root [$reset getNet]] eq $reset_root && [$reset getNet] ni $reset_nets} { lappend reset_nets [$reset getNet] }
}
foreach item $late_pins {
    lassign $item iterm port
    if {$port ne "rst_n"} continue
    lassign [center [$iterm getInst]] x y
    set best [nearest $x $y $reset_nets]
    if {$best eq ""} { error "eco: no net of the core reset has room for [[$iterm getInst] getName]" }
    $iterm connect [lindex $best 1]
    touch [lindex $best 1]
    puts [format "eco: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[lindex $best 1] getName] [expr {[lindex $best 0] / double($micron)}]]
}

# Wires of the touched nets go; the router lays them again
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them routed before"
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end]
set antennas [check_antennas -report_file $report.antenna.txt]
if {$antennas} {
    repair_antennas
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end]
    set antennas [check_antennas -report_file $report.antenna.txt]
}
puts "eco: $antennas antenna violations after routing"
connect_supplies
check_placement -verbose

# Chains as the stitch stage counts them, from each HI_DATA pad to its HO_DATA multiplexer
set flop_masters [dict values $scan_flops]
set lengths {}
set latches 0
for {set c 0} {$c < $scan_chains} {incr c} {
    set net [[[$block findInst u_pad_HI_DATA_$c] findITerm p2c] getNet]
    set mux [scan_driver [[[$block findInst u_pad_HO_DATA_$c] findITerm c2p] getNet]]
    set flops 0
    while 1 {
        set next {}
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $flop_masters) || ($pin eq "D" && $master eq $lockup_cell) || ($inst eq $mux && $pin eq "A1")} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} { error "eco: chain $c has [llength $next] scan inputs on [$net getName]" }
        set inst [lindex $next 0]
        if {$inst eq $mux} break
        if {[[$inst getMaster] getName] eq $lockup_cell} { incr latches } else { incr flops }
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $flops
}
puts "scan stitch: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"

write_stage $::env(STAGE_OUT)

# Timing after the change, on wires extracted again
extract_corners $report
report_slack $report
report_core_clk_spread eco
