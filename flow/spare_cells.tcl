# Spare cell clusters for metal-only changes

# No flop goes in a cluster. With its clock tied off a flop is an unclocked register, which the
# constraint checks count as an unconstrained endpoint, and on a clock leaf it would change the tree.
set spare_cells {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2}
set spare_tie sg13g2_tielo
set spare_pitch 220.0
set spare_keepout 10.0

proc in_box {x y box margin} {
    expr {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin}
}

# One cluster on every point of the grid that lies on a row and is clear of the SRAMs, their halos
# and the placement blockages (the notch among them). Inputs are tied low and outputs left open.
# The clusters are placed, not legalized, and the spare instances are returned, ties included.
proc place_spare_cells {stage} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]

    # Keep-outs
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend keepouts [list [$inst getBBox] [expr {round(($::macro_halo + $::spare_keepout) * $micron)}]]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend keepouts [list [$blockage getBBox] [expr {round($::spare_keepout * $micron)}]]
    }

    # Grid points
    set core [$block getCoreArea]
    set pitch [expr {round($::spare_pitch * $micron)}]
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            set free 1
            foreach keepout $keepouts {
                if {[in_box $x $y {*}$keepout]} { set free 0 }
            }
            set on_row 0
            foreach row [$block getRows] {
                if {[in_box $x $y [$row getBBox] 0]} { set on_row 1 }
            }
            if {$free && $on_row} { lappend points [list $x $y] }
        }
    }

    # Clusters
    set spares {}
    set cluster 0
    foreach point $points {
        lassign $point x y
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_${cluster}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        if {$low eq "NULL"} { error "$stage: net spare_${cluster}_low exists already" }
        [$tie findITerm L_LO] connect $low
        lappend spares $tie
        set index 0
        foreach master $::spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend spares $inst
            incr index
        }
        foreach inst [lrange $spares end-[llength $::spare_cells] end] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr cluster
    }

    set area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
    puts [format "%s: %d spare clusters of %d cells and a tie, %d cells, %.0f um2" $stage $cluster \
        [llength $::spare_cells] [llength $spares] $area]
    return $spares
}
