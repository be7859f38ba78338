# Holds the placed chip and the layout settings to the floorplan and scan targets.
# Reads STAGE_IN, a placed DEF. STAGE_EDIT may name a script that changes the design first.
# Prints PASS or FAIL for each rule and exits 1 if any fails.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl
source $flow/scan_trace.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)
if {[info exists ::env(STAGE_EDIT)]} { source $::env(STAGE_EDIT) }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set failures 0

proc rule {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} { expr {$value / double($::micron)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}
proc near {a b} { expr {abs($a - $b) < 1.0} }

# Core box and notch, as the floorplan derives them from the rows' extent
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set notch_x0 [expr {$core_x1 - round(($core_x1 - $core_x0) * $notch_width_share / $site_width) * $site_width}]
set notch_y0 [expr {$core_y1 - round(($core_y1 - $core_y0) * $notch_height_share / $row_height) * $row_height}]
set notch [list $notch_x0 $notch_y0 $core_x1 $core_y1]
set die_size [expr {[lindex $die 2] - [lindex $die 0]}]

# SRAMs
set macros [find_macros]
set macro_box {}
dict for {name inst} $macros { dict set macro_box $name [box_um [$inst getBBox]] }

# Utilization of the free part of the L
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [overlap $core $notch]}]
dict for {name box} $macro_box {
    set blocked [overlap [grow $box $macro_halo] $core]
    set free [expr {$free - $blocked + [overlap [grow $box $macro_halo] $notch]}]
}
set utilization [expr {$cell_area / $free}]
set side_need 0.0
foreach side {south east north west} {
    set pads [set pads_$side]
    set side_need [expr {max($side_need, [llength $pads] * $pad_width + [llength [supply_gaps $pads]] * $supply_pad_gap)}]
}
set die_pads [expr {2 * ($ring_offset + $pad_depth) + $side_need}]
rule utilization [expr {$utilization <= $core_utilization + 0.10}] \
    [format "%.1f%% of %.0f um2 free in the L (planned %.0f%%, at most 10 points more after repair)" \
        [expr {100 * $utilization}] $free [expr {100 * $core_utilization}]]
rule die [expr {$die_size >= $die_pads - 0.5}] [format "die %.1f um, pad ring needs %.1f um" $die_size $die_pads]

# Keep-outs: the notch
set blocked 0
foreach blockage [$block getBlockages] {
    if {[overlap [box_um [$blockage getBBox]] $notch] >= [overlap $notch $notch] - 1.0} { set blocked 1 }
}
rule notch_placement $blocked "a placement blockage covers the notch [lmap v $notch { format %.1f $v }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [overlap [box_um $box] $notch] >= [overlap $notch $notch] - 1.0} { set covered 1 }
    }
    rule notch_routing_$layer $covered "a routing blockage on $layer covers the notch"
}
set inside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isCore] || [$master isBlock])} continue
    if {[overlap [box_um [$inst getBBox]] $notch] > 0.0} { lappend inside [$inst getName] }
}
rule notch_cells [expr {![llength $inside]}] "[llength $inside] cells in the notch [lrange $inside 0 4]"
set rows_inside 0
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $notch] > 0.0} { incr rows_inside }
}
rule notch_rows [expr {!$rows_inside}] "$rows_inside rows reach into the notch"

# Keep-outs: the SRAM halos
set in_halo {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [box_um [$inst getBBox]]
    dict for {name macro} $macro_box {
        if {[overlap $box [grow $macro [expr {$macro_halo - 0.01}]]] > 0.0} { lappend in_halo [$inst getName] }
    }
}
rule halo [expr {![llength $in_halo]}] "[llength $in_halo] cells within $macro_halo um of an SRAM [lrange $in_halo 0 4]"

# Pads: every pad on its side, in order, and the supply pads with room beside them
foreach {side axis} {south x east y north x west y} {
    set pads [set pads_$side]
    set problems {}
    set previous ""
    set orients {}
    foreach pad $pads {
        set inst [$block findInst $pad]
        if {$inst eq "NULL"} { lappend problems "$pad missing"; continue }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set at [dict get {south y0 east x1 north y1 west x0} $side]
        set edge [dict get [list south [expr {$ring_offset}] east [expr {$die_size - $ring_offset}] \
            north [expr {$die_size - $ring_offset}] west $ring_offset] $side]
        if {![near [set $at] $edge]} { lappend problems "$pad is not on the $side side" }
        lappend orients [$inst getOrient]
        set position [expr {$axis eq "x" ? $x0 : $y0}]
        if {$previous ne ""} {
            lassign $previous name last
            # South and east run up the axis, north and west down it, counter-clockwise
            set rising [expr {$side in {south east}}]
            set gap [expr {$rising ? $position - $last - $pad_width : $last - $position - $pad_width}]
            if {$gap < -0.01} { lappend problems "$pad comes before $name" }
            if {([string match u_pad_*v*_? $pad] || [string match u_pad_*v*_? $name]) && $gap < $supply_pad_gap - 0.01} {
                lappend problems "[format %.1f $gap] um between $name and $pad"
            }
        }
        set previous [list $pad $position]
    }
    if {[llength [lsort -unique $orients]] > 1} { lappend problems "pads turned unlike: [lsort -unique $orients]" }
    rule pads_$side [expr {![llength $problems]}] "[llength $pads] pads [expr {[llength $problems] ? [lrange $problems 0 3] : {in order}}]"
}
set corners 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $corner_cell} { incr corners }
}
rule pad_corners [expr {$corners == 4}] "$corners corner cells"

# SRAMs: orientation, edge and place as the floorplan plans them
rule macro_count [expr {[dict size $macros] == [dict size $macro_places]}] "[dict size $macros] SRAMs found by master"
dict for {name spec} $macro_places {
    if {![dict exists $macros $name]} { rule macro_$name 0 "missing"; continue }
    lassign $spec orient where
    set inst [dict get $macros $name]
    lassign [dict get $macro_box $name] x0 y0 x1 y1
    set problems {}
    if {[$inst getOrient] ne $orient} { lappend problems "turned [$inst getOrient], planned $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "not fixed ([$inst getPlacementStatus])" }
    if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} { lappend problems "outside the core" }
    if {[overlap [list $x0 $y0 $x1 $y1] $notch] > 0.0} { lappend problems "in the notch" }
    switch -glob $where {
        north_west_arm_* {
            if {!([near $y1 $core_y1]) || $x1 > $notch_x0 + 0.01} { lappend problems "not on the west arm's north edge" }
        }
        south_west_arm_* {
            if {!([near $y0 $core_y0]) || $x1 > $notch_x0 + 0.01} { lappend problems "not on the west arm's south edge" }
        }
        south_east_arm_west_end {
            if {!([near $y0 $core_y0]) || $x0 < $notch_x0 - 0.01 || $x0 > $notch_x0 + 2 * $macro_channel} {
                lappend problems "not at the west end of the east arm's south edge"
            }
        }
        under_notch_* {
            if {!([near $y1 $notch_y0]) || $x0 < $notch_x0 - 0.01} { lappend problems "not under the notch" }
        }
        notch_west_edge {
            if {!([near $x1 $notch_x0]) || $y0 < $notch_y0 - 0.01} { lappend problems "not against the notch's west edge" }
        }
    }
    rule macro_$name [expr {![llength $problems]}] "[format {%s at (%.1f, %.1f)} [$inst getOrient] $x0 $y0] [join $problems {, }]"
}
set names [dict keys $macro_box]
set tight {}
foreach a $names {
    foreach b $names {
        if {[string compare $a $b] >= 0} continue
        lassign [dict get $macro_box $a] ax0 ay0 ax1 ay1
        lassign [dict get $macro_box $b] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < $macro_channel - 0.01} { lappend tight "$a-$b [format %.1f $gap]" }
    }
}
set west_strip [expr {[lindex [dict get $macro_box ib0] 0] - $core_x0}]
if {$west_strip < $macro_channel - 0.01} { lappend tight "west of ib0 [format %.1f $west_strip]" }
rule macro_channels [expr {![llength $tight]}] "channels of at least $macro_channel um [join $tight {, }]"

# Scan: 16 chains from the HI_DATA pads to the HO_DATA multiplexers
set flop_masters [dict values $scan_flops]
set plain_masters [dict keys $scan_flops]
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $flop_masters} { lappend flops $inst }
    if {$master in $plain_masters} { lappend plain [$inst getName] }
}
rule scan_swap [expr {![llength $plain]}] "[llength $flops] scan flops, [llength $plain] flops left without scan [lrange $plain 0 3]"

set scan_enable [scan_enable_net]
if {$scan_enable eq "NULL"} { rule scan_enable_net 0 "no scan enable net" }
set off_enable {}
foreach inst $flops {
    if {[net_root [[$inst findITerm SCE] getNet]] ne $scan_enable} { lappend off_enable [$inst getName] }
}
rule scan_enable [expr {![llength $off_enable]}] "[llength $off_enable] flops whose SCE is not the scan enable [lrange $off_enable 0 3]"

lassign [flop_roles $flops] branches edges first_stages
set seen {}
set lengths {}
set chain_problems {}
for {set c 0} {$c < $scan_chains} {incr c} {
    set pad [$block findInst u_pad_HI_DATA_$c]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last NULL
    while {1} {
        set next {}
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $flop_masters) || ($pin eq "D" && $master eq $lockup_cell)} { lappend next $inst }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} { lappend chain_problems "chain $c loops"; break }
        dict set seen $inst $c
        if {[[$inst getMaster] getName] in $flop_masters} {
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    set mux [scan_driver [[[$block findInst u_pad_HO_DATA_$c] findITerm c2p] getNet]]
    set reaches 0
    if {$mux ne "NULL" && $net ne "NULL"} {
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [scan_driver [$iterm getNet]] eq $last} { set reaches 1 }
        }
    }
    if {!$reaches} { lappend chain_problems "chain $c does not reach HO_DATA\[$c\]" }
    if {$last ne "NULL" && [dict get $first_stages $last]} { lappend chain_problems "chain $c ends on a synchronizer's first stage [$last getName]" }
}
set chained 0
foreach inst [dict keys $seen] {
    if {[[$inst getMaster] getName] in $flop_masters} { incr chained }
}
set unchained [expr {[llength $flops] - $chained}]
if {$unchained} { lappend chain_problems "$unchained scan flops in no chain" }
rule scan_chains [expr {![llength $chain_problems]}] \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops [join [lrange $chain_problems 0 3] {, }]"

# Lockup latches where the clock branch changes along a chain, except after a synchronizer's first
# stage, which must feed nothing but its second stage and a scan input
set missing 0
set after_first_stage 0
foreach inst $flops {
    set source [[$inst findITerm SCD] getNet]
    if {$source eq "NULL"} continue
    set driver [scan_driver $source]
    if {$driver eq "NULL" || ![dict exists $branches $driver]} continue
    if {[dict get $branches $driver] ne [dict get $branches $inst] && [dict get $edges $driver] == [dict get $edges $inst]} {
        if {[dict get $first_stages $driver]} { incr after_first_stage } else { incr missing }
    }
}
set lockup_first_stages 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_cell} continue
    set driver [scan_driver [[$inst findITerm D] getNet]]
    if {$driver ne "NULL" && [dict exists $first_stages $driver] && [dict get $first_stages $driver]} { incr lockup_first_stages }
}
rule scan_lockups [expr {!$missing && !$lockup_first_stages}] \
    "$missing steps between clock branches without a lockup latch, $lockup_first_stages lockup latches fed by a synchronizer's first stage ($after_first_stage steps after a first stage go without one)"

# Routing layers: signals on Metal1 to Metal5, the top metals for the grid
lassign $signal_layers bottom top
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
rule layers [expr {$top eq "Metal5" && [lsearch $order $bottom] >= 0 && [lsearch $order $bottom] <= [lsearch $order $top] \
    && $supply_layers eq {TopMetal1 TopMetal2}}] "signals on $bottom to $top, supplies on $supply_layers"

puts "check_floorplan: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
