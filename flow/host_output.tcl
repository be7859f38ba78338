# Release 1.2: the registers that launch the forwarded host output bus (HO_DATA, HO_FRAME and the HO_CLK
# toggle flop) gathered about the toggle flop, before the reset trees and detailed placement
#
# Global placement pulls each of them towards its pad on the north side, above the SRAMs and the notch,
# where there is no row, and legalization then drops each at the nearest free site: in the first 1.2
# layouts HO_FRAME and HO_DATA[0] came to rest 180 um and 1,100 um from the others, and the tree builder,
# which clusters sinks by place, hung them on other branches. Gathered within a few tens of micrometres,
# the 18 form the tree builder's clusters of their own, under one parent (specification, Clock gating).

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
read_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The 18 registers, by the names that synthesis gives them (the clock report finds them the same way)
set registers {}
set anchor NULL
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_core/u_host_egress/(ho_data|ho_frame|ho_clk)(\[|\$)} $name -> kind]} continue
    lappend registers $inst
    if {$kind eq "ho_clk"} { set anchor $inst }
}
if {[llength $registers] != 18 || $anchor eq "NULL"} {
    error "host output: [llength $registers] registers found, not 18 with the HO_CLK flop"
}

proc spread {registers anchor} {
    lassign [center $anchor] ax ay
    set far 0
    foreach inst $registers {
        lassign [center $inst] x y
        set far [expr {max($far, abs($x - $ax) + abs($y - $ay))}]
    }
    return $far
}
set before [spread $registers $anchor]

# Each register to the toggle flop's place, then legal rows about it. The spare cells are FIRM and stay.
lassign [$anchor getLocation] anchor_x anchor_y
foreach inst $registers {
    if {$inst eq $anchor} continue
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

set after [spread $registers $anchor]
set xs {}
set ys {}
foreach inst $registers {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
}
puts [format "host output: 18 registers within %.1f x %.1f um about the HO_CLK flop at (%.1f, %.1f), up to %.1f um from it (before: %.1f um)" \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}] \
    [expr {$anchor_x / double($micron)}] [expr {$anchor_y / double($micron)}] \
    [expr {$after / double($micron)}] [expr {$before / double($micron)}]]

write_stage $::env(STAGE_OUT)
