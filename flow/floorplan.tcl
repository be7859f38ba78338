# Floorplan: die, pad ring, L-shaped core, SRAMs and keep-outs

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set netlist $::env(STAGE_IN)
set out_db $::env(STAGE_OUT)

read_views
read_verilog $netlist
link_design bindura

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Die size
# The pad ring needs the longest side's pads, their supply gaps and two corners.
set side_need 0.0
foreach side {south east north west} {
    set pads [set pads_$side]
    set need [expr {[llength $pads] * $pad_width + [llength [supply_gaps $pads]] * $supply_pad_gap}]
    set side_need [expr {max($side_need, $need)}]
}
set die_pads [expr {2 * ($ring_offset + $pad_depth) + $side_need}]

# The L must hold the standard cells at the planned utilization beside the SRAMs and their halos.
# Flops count at the area of their scan twins, which they become after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flops [$master getName]]} { set master [$db findMaster [dict get $scan_flops [$master getName]]] }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set width [expr {[$master getWidth] / double($micron)}]
        set height [expr {[$master getHeight] / double($micron)}]
        set macro_blocked [expr {$macro_blocked + ($width + 2 * $macro_halo) * ($height + $macro_halo)}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set core_needed [expr {sqrt(($cell_area / $core_utilization + $macro_blocked) / $l_share)}]
set die_utilization [expr {$core_needed + 2 * ($ring_offset + $pad_depth + $core_gap)}]

if {$die_size > 0} {
    set die $die_size
} else {
    set die [expr {ceil(max($die_pads, $die_utilization))}]
}
puts [format "floorplan: cells %.0f um2, SRAMs with halos %.0f um2" $cell_area $macro_blocked]
puts [format "floorplan: die for the pad ring %.1f um, for %.0f%% utilization %.1f um, chosen %.1f um" \
    $die_pads [expr {100 * $core_utilization}] $die_utilization $die]

# Core box on the row grid, centred inside the pad ring
set inner [expr {$ring_offset + $pad_depth + $core_gap}]
set core_x0 [expr {ceil($inner / $site_width) * $site_width}]
set core_y0 [expr {ceil($inner / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die - $inner - $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die - $inner - $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die $die] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring, its supply pins joined to the chip's nets before the pads abut
connect_supplies
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Rows run west to east and south to north, so the north and west lists are reversed.
set side_length [expr {$die - 2 * ($ring_offset + $pad_depth)}]
foreach {side row} {south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST} {
    set pads [set pads_$side]
    if {$side in {north west}} { set pads [lreverse $pads] }
    set starts [pad_starts $pads $side_length]
    foreach pad $pads start $starts {
        if {[$block findInst $pad] eq "NULL"} { error "floorplan: pad instance $pad is missing" }
        place_pad -row $row -location [expr {$ring_offset + $pad_depth + $start}] $pad
    }
}
place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad u_pad_* -offset [list 5.0 -70.0]

# Ports on the bond pads' Metal5
# A bond pad carries its port on every layer from Metal2 up. The port is drawn on Metal5, the top
# signal layer, since no signal may lie above it.
set port_layer [[ord::get_db_tech] findLayer [lindex $signal_layers end]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] <= [$port_layer getRoutingLevel]} continue
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $port_layer {*}$rect
        }
    }
}
remove_io_rows

# The notch, kept for the monitor
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set notch_x0 [expr {$core_x1 - round($core_width * $notch_width_share / $site_width) * $site_width}]
set notch_y0 [expr {$core_y1 - round($core_height * $notch_height_share / $row_height) * $row_height}]
set notch [list $notch_x0 $notch_y0 $core_x1 $core_y1]
puts [format "floorplan: core box %.2f x %.2f um, notch from (%.2f, %.2f)" $core_width $core_height $notch_x0 $notch_y0]

# SRAMs
set macros [find_macros]
foreach name [dict keys $macro_places] {
    if {![dict exists $macros $name]} { error "floorplan: no SRAM instance for $name" }
}
set size {}
dict for {name inst} $macros {
    set master [$inst getMaster]
    dict set size $name [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}
lassign [dict get $size ib0] ib0_w ib0_h
lassign [dict get $size ib1] ib1_w ib1_h
lassign [dict get $size os0] os0_w os0_h
lassign [dict get $size os1] os1_w os1_h
lassign [dict get $size tt] tt_w tt_h
lassign [dict get $size rb0] rb0_w rb0_h
lassign [dict get $size rb1] rb1_w rb1_h
lassign [dict get $size rt] rt_w rt_h

# Places snap to the routing grid away from the neighbour they are measured from
proc up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
proc down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

# North edge of the west arm: a strip west of ib0 and the channel between them carry the north pad signals
set place(ib1) [list [down [expr {$notch_x0 - $ib1_w}] 0.48] [down [expr {$core_y1 - $ib1_h}] 0.42]]
set place(ib0) [list [up [expr {$core_x0 + $macro_channel}] 0.48] [down [expr {$core_y1 - $ib0_h}] 0.42]]

# South edge of the west arm, and the transaction table at the west end of the east arm
set place(os0) [list [up [expr {$core_x0 + $macro_channel}] 0.48] [up $core_y0 0.42]]
set place(os1) [list [up [expr {[lindex $place(os0) 0] + $os0_w + $macro_channel}] 0.48] [up $core_y0 0.42]]
set place(tt) [list [up [expr {max($notch_x0, [lindex $place(os1) 0] + $os1_w + $macro_channel)}] 0.48] [up $core_y0 0.42]]

# Retry buffer under the notch, rb1 flush with the east edge
set place(rb1) [list [down [expr {$core_x1 - $rb1_w}] 0.48] [down [expr {$notch_y0 - $rb1_h}] 0.42]]
set place(rb0) [list [down [expr {[lindex $place(rb1) 0] - $macro_channel - $rb0_w}] 0.48] [down [expr {$notch_y0 - $rb0_h}] 0.42]]

# Route table against the notch's west edge, clear of ib1's pins
set place(rt) [list [down [expr {$notch_x0 - $rt_w}] 0.48] [up [expr {$notch_y0 + $macro_channel}] 0.42]]

dict for {name spec} $macro_places {
    lassign $spec orient where
    lassign $place($name) x y
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-4s %-3s at (%.2f, %.2f) %s" $name $orient $x $y [$inst getName]]
}

# Rows: none under the SRAMs and their halos, none in the notch
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
cut_rows_in $notch

# Keep-outs over the notch: no cells, and no wires on the signal layers
create_blockage -region $notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $notch { expr {round($value * $micron)} }]
}

# Halos as hard blockages, so that no placer puts cells there
dict for {name inst} $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $micron)}]
    set die_box [$block getDieArea]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$die_box xMin])}] \
        [expr {max([$box yMin] - $halo, [$die_box yMin])}] \
        [expr {min([$box xMax] + $halo, [$die_box xMax])}] [expr {min([$box yMax] + $halo, [$die_box yMax])}]
}

connect_supplies
write_stage $out_db
