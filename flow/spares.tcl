# Release 1.2: spare cell clusters on the global placement, fixed before detailed placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spare_cells.tcl
read_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Clusters
set spares [place_spare_cells "spare cells"]
connect_supplies
set grid_points {}
foreach inst $spares {
    dict set grid_points [$inst getName] [$inst getLocation]
}

# Legalized with the rest of the placement
detailed_placement

# Fixed and kept
# FIRM holds them against the placers, and dont_touch against repair. The tie nets are kept too,
# because each drives 20 inputs and repair_design would otherwise buffer it for fanout.
set tie_nets {}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] eq $spare_tie} { lappend tie_nets [[$inst findITerm L_LO] getNet] }
}
set_dont_touch [get_cells [lmap inst $spares { $inst getName }]]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

# Clearance from the notch and the SRAM halos, both of which the floorplan holds as blockages
set moved 0
set clearance ""
foreach inst $spares {
    lassign [dict get $grid_points [$inst getName]] grid_x grid_y
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - $grid_x) + abs($y - $grid_y))}]
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        set gap [expr {max([$keepout xMin] - [$box xMax], [$box xMin] - [$keepout xMax],
            [$keepout yMin] - [$box yMax], [$box yMin] - [$keepout yMax])}]
        if {$clearance eq "" || $gap < $clearance} { set clearance $gap }
    }
}
if {$clearance < 0} { error "spares: a spare cell overlaps the notch or an SRAM halo" }

set kept 0
foreach inst $spares {
    if {[$inst getPlacementStatus] eq "FIRM" && [$inst isDoNotTouch]} { incr kept }
}
foreach net $tie_nets {
    if {[$net isDoNotTouch]} { incr kept }
}
if {$kept != [llength $spares] + [llength $tie_nets]} { error "spares: [expr {[llength $spares] + [llength $tie_nets] - $kept}] cells or tie nets are not kept" }
puts [format "spares: %d clusters of %d cells, fixed and dont_touch with their tie nets, up to %.1f um from their grid points, %.1f um or more from the notch and SRAM halos" \
    [llength $tie_nets] [llength $spares] [expr {$moved / double($micron)}] [expr {$clearance / double($micron)}]]

write_stage $::env(STAGE_OUT)
