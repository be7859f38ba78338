# Scan stitching by location, after global placement
# Chain i runs from the HI_DATA[i] pad to the scan input of the HO_DATA[i] multiplexer. Flops are taken
# in a serpentine over the core and cut into equal chains. Inside a chain the flops go by clock branch,
# falling-edge flops last, with a lockup latch wherever the branch changes. Neither a chain nor a
# branch ends on the first stage of a synchronizer.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
read_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set flop_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flop_masters} { lappend flops $inst }
}

# Clock branch, edge and synchronizer role of each flop
lassign [flop_roles $flops] branches edges first_stages
array set branch $branches
array set falling $edges
array set first_stage $first_stages

# Serpentine over bands of the core, north to south
set core [$block getCoreArea]
set bands [expr {4 * $scan_chains}]
set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
set ranked {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(([$core yMax] - $y) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ranked [list $band $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] { lindex $entry 2 }]

# Chains of equal length, each ordered by clock branch with falling-edge flops last
set count [llength $ordered]
set chains {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set from [expr {$c * $count / $scan_chains}]
    set to [expr {($c + 1) * $count / $scan_chains - 1}]
    set groups {}
    foreach inst [lrange $ordered $from $to] {
        dict lappend groups [list $falling($inst) $branch($inst)] $inst
    }

    # Rising groups first. Within an edge, groups that hold a flop other than a first stage go last
    set keys {}
    dict for {key members} $groups {
        set plain 0
        foreach inst $members { if {!$first_stage($inst)} { set plain 1 } }
        lappend keys [list "[lindex $key 0]$plain[lindex $key 1]" $key]
    }
    set keys [lmap entry [lsort -index 0 $keys] { lindex $entry 1 }]

    # First stages at the front of each group, so that a group ends on a plain flop: a synchronizer's
    # first stage must feed its second stage alone, never a lockup latch or the chain's output
    set chain {}
    foreach key $keys {
        set early {}
        set late {}
        foreach inst [dict get $groups $key] {
            if {$first_stage($inst)} { lappend early $inst } else { lappend late $inst }
        }
        lappend chain {*}$early {*}$late
    }
    if {$first_stage([lindex $chain end])} { error "scan: chain $c can only end on a synchronizer's first stage" }
    lappend chains $chain
}

# Scan-in pads and the scan inputs of the HO_DATA multiplexers
proc pad_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan: no pad $name" }
    return [[$inst findITerm $pin] getNet]
}

# Scan input of the multiplexer before HO_DATA[i], which the netlist brings from the RTL tied low
proc scan_out_input {index} {
    set block [ord::get_db_block]
    set mux [net_driver [[[$block findInst u_pad_HO_DATA_$index] findITerm c2p] getNet]]
    if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "scan: HO_DATA\[$index\] has no multiplexer before its pad"
    }
    set select [net_root [[$mux findITerm S] getNet]]
    if {$select eq "NULL" || [$select getId] != [[pad_net u_pad_TEST_MODE p2c] getId]} {
        error "scan: [$mux getName] is not selected by TEST_MODE"
    }
    set input [$mux findITerm A1]
    set net [$input getNet]
    if {$net ne "NULL" && ![tied [net_root $net]]} { error "scan: the scan input of [$mux getName] is already driven" }
    return $input
}

# The repair buffers and the tie cell that a tie-off net leaves without loads
proc drop_tie_off {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^sg13g2_(buf|inv)} $master]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {/ _ \\ {} \[ _ \] _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
    $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_high_cell]
set latches 0
set first_stage_steps 0
set lengths {}
set c 0
foreach chain $chains {
    set previous_net [pad_net u_pad_HI_DATA_$c p2c]
    set previous NULL
    foreach inst $chain {
        # After a synchronizer's first stage no latch goes in, since that stage must feed nothing but its
        # second stage and a scan input. The step's hold in shift mode is left to hold repair.
        set step [expr {$previous ne "NULL" && $branch($previous) ne $branch($inst) && $falling($previous) == $falling($inst)}]
        if {$step && $first_stage($previous)} {
            incr first_stage_steps
        } elseif {$step} {
            # Lockup latch, open while the launching flop's clock is low
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$latches"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_${c}_${latches}_tie"]
            set high [odb::dbNet_create $block "scan_lockup_${c}_${latches}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            place_near $latch $previous $inst
            place_near $tie $previous $inst
            set previous_net [output_net $latch Q]
            incr latches
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $inst
    }
    set input [scan_out_input $c]
    set old [$input getNet]
    if {$old ne "NULL"} { $input disconnect }
    $input connect $previous_net
    if {$old ne "NULL"} { drop_tie_off $old }
    lappend lengths [llength $chain]
    incr c
}
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
puts "scan stitch: $first_stage_steps steps between clock branches after a synchronizer's first stage, without a latch"

connect_supplies
write_stage $::env(STAGE_OUT)
