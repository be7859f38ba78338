# The monitor's notch on the finished layout: no cell and no signal wire in it, supplies only on the grid's layers.
# Reads STAGE_IN, a routed DEF. STAGE_EDIT may name a script that changes the design first.
# Prints PASS or FAIL for each rule, the supply straps that cross the notch, and exits 1 if any rule fails.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)
if {[info exists ::env(STAGE_EDIT)]} { source $::env(STAGE_EDIT) }

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc rule {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} { format %.2f [expr {$value / double($::micron)}] }
proc overlaps {x0 y0 x1 y1} {
    lassign $::notch nx0 ny0 nx1 ny1
    expr {min($x1, $nx1) > max($x0, $nx0) && min($y1, $ny1) > max($y0, $ny0)}
}

# The notch, as the floorplan derives it from the core box, in database units
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [expr {round($site_width * $micron)}]
set row [expr {round($row_height * $micron)}]
set notch [list [expr {$core_x1 - round(($core_x1 - $core_x0) * $notch_width_share / $site) * $site}] \
    [expr {$core_y1 - round(($core_y1 - $core_y0) * $notch_height_share / $row) * $row}] $core_x1 $core_y1]
puts "notch: ([um [lindex $notch 0]], [um [lindex $notch 1]]) to ([um [lindex $notch 2]], [um [lindex $notch 3]]) um"

# Its keep-outs: one placement blockage and a routing blockage on every signal layer, each exactly the notch
set kept {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} { lappend kept placement }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} { lappend kept [[$box getTechLayer] getName] }
}
set missing {}
foreach name {placement Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$name ni $kept} { lappend missing $name }
}
rule notch_keepouts [expr {![llength $missing]}] "placement and Metal1 to Metal5 blockages on the notch[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"

# Cells: none of any kind may reach into the notch, fillers and taps included
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend inside "[$inst getName] ([[$inst getMaster] getName])" }
}
rule notch_cells [expr {![llength $inside]}] "[llength $inside] cells in the notch [join [lrange $inside 0 4] {, }]"

# Extent of a via's shapes about its origin
proc via_reach {via} {
    set x0 0
    set y0 0
    set x1 0
    set y1 0
    foreach box [$via getBoxes] {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list $x0 $y0 $x1 $y1
}

# Signal wires: every segment of every routed net, grown by half its layer's width, and every via's shapes.
# A patch (RECT) is taken as a square of the wire's width, since the decoder gives no patch size in Tcl.
# Decoder operations: new path (path, junction, short, virtual wire), point, via or patch, end
set starts {0 1 2 3}
set points {4 5}
set vias {6 7 8}
set end 12
set wired {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last {}
    set half 0
    set hits 0
    while {[set op [$decoder next]] != $end} {
        if {$op in $starts} {
            set last {}
            set half [expr {[[$decoder getLayer] getWidth] / 2}]
        } elseif {$op in $points} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last px py
                if {[overlaps [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                        [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]} { incr hits }
            } elseif {[overlaps [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
                incr hits
            }
            set last [list $x $y]
        } elseif {$op in $vias && [llength $last]} {
            lassign $last x y
            set reach [list [expr {-$half}] [expr {-$half}] $half $half]
            if {$op != 8} {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set reach [via_reach $via]
                set half [expr {[[$via getTopLayer] getWidth] / 2}]
            }
            lassign $reach dx0 dy0 dx1 dy1
            if {[overlaps [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]} { incr hits }
        }
    }
    if {$hits} { lappend wired "[$net getName] ($hits)" }
}
rule notch_wires [expr {![llength $wired]}] "[llength $wired] signal nets with wires in the notch [join [lrange $wired 0 4] {, }]"

# Supplies: only the grid's straps may cross the notch, and they are listed for the monitor
set straps {}
set vias {}
set stray {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
                set on_grid [expr {[[$via getBottomLayer] getName] in $supply_layers && [[$via getTopLayer] getName] in $supply_layers}]
            } else {
                set layer [[$sbox getTechLayer] getName]
                set on_grid [expr {$layer in $supply_layers}]
            }
            if {!$on_grid || [$net getSigType] ni {POWER GROUND}} {
                lappend stray "[$net getName] $layer at ([um [$sbox xMin]], [um [$sbox yMin]])"
                continue
            }
            if {[$sbox isVia]} {
                dict incr vias "[$net getName] $layer"
                continue
            }
            if {[$sbox getDX] > [$sbox getDY]} {
                set where "y [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]"
            } else {
                set where "x [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]"
            }
            dict lappend straps "[$net getName] $layer" $where
        }
    }
}
rule notch_supplies [expr {![llength $stray]}] "[llength $stray] special wires in the notch off the grid's layers $supply_layers [join [lrange $stray 0 4] {, }]"
dict for {key places} $straps {
    puts "strap: $key crosses the notch at [join [lsort -unique $places] {, }] um"
}
dict for {key count} $vias { puts "strap: $key vias in the notch $count" }

puts "check_notch: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
