# Faults planted in the finished layout before the notch check: each must be reported (check-notch-bad)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set centre_x [expr {round(1700 * $micron)}]
set centre_y [expr {round(1900 * $micron)}]

# The notch opened on Metal3
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal3"} { odb::dbObstruction_destroy $obstruction }
}

# A standard cell moved into the notch
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $centre_x $centre_y
        break
    }
}

# A signal wire across the notch on Metal3
set net [odb::dbNet_create $block notch_crossing]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {round(1200 * $micron)}] $centre_y
$encoder addPoint [expr {round(2300 * $micron)}] $centre_y
$encoder end

# A VDD strap on Metal4 through the notch
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal4] $centre_x [expr {round(1500 * $micron)}] \
    [expr {$centre_x + 2 * $micron}] [expr {round(2300 * $micron)}] STRIPE
