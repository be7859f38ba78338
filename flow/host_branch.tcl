# Release 1.2: the registers that launch the forwarded host output bus (HO_DATA, HO_FRAME and the HO_CLK
# toggle flop) on one branch of the built tree
#
# Gathered about the toggle flop before detailed placement (flow/host_output.tcl), the 18 mostly fall into
# the tree builder's clusters under one parent net, but the builder may still hang one of them on a leaf
# of a neighbouring branch, as it did for HO_DATA[0] once the four groups with a non-zero reset value were
# gated. Each such register is moved to the nearest leaf under the parent that feeds the most of them
# and has room under the fanout limit, so that every leaf net that clocks them is fed by one net
# (specification, Clock gating). Where every leaf there is full, as the tree of release 1.3 left them, the
# register swaps clock pins with a flop under that parent, which takes the register's old leaf. No cell
# is added or moved.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/host_tree.tcl
read_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Sign-off's fanout limit, on every net of the tree
set leaf_fanout 8

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers [host_output_registers $block "host branch"]

# Registers by the parent net of their leaf
set by_parent [dict create]
foreach inst $registers {
    set leaf [[$inst findITerm CLK] getNet]
    set parent [parent_of $leaf]
    if {$parent eq "NULL"} { error "host branch: the clock net [$leaf getName] of [$inst getName] is not a leaf of the tree" }
    dict lappend by_parent [$parent getName] $inst
}
set main ""
dict for {name insts} $by_parent {
    if {$main eq "" || [llength $insts] > [llength [dict get $by_parent $main]]} { set main $name }
}
set parent [$block findNet $main]

# The leaves under the main parent
set leaves {}
foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
    set out [[$cell findITerm X] getNet]
    if {$out ne "NULL"} { lappend leaves $out }
}

set moved {}
dict for {name insts} $by_parent {
    if {$name eq $main} continue
    foreach inst $insts {
        lassign [center $inst] x y
        set best NULL
        set best_distance 0
        foreach leaf $leaves {
            if {[loads $leaf] >= $leaf_fanout} continue
            lassign [center [[$leaf getFirstOutput] getInst]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set pin [$inst findITerm CLK]
        set from [$pin getNet]
        if {$best ne "NULL"} {
            $pin disconnect
            $pin connect $best
            lappend moved [format "%s from %s to %s (%.1f um from its buffer)" [string map {\\ {}} [$inst getName]] \
                [$from getName] [$best getName] [expr {$best_distance / double($micron)}]]
            continue
        }

        # Every leaf under the parent is full: swap clock pins with the other flop under the parent that
        # sits nearest the register's own leaf buffer, so that both leaves keep their fanout
        lassign [center [[$from getFirstOutput] getInst]] fx fy
        set partner NULL
        foreach leaf $leaves {
            lassign [center [[$leaf getFirstOutput] getInst]] lx ly
            foreach iterm [$leaf getITerms] {
                if {![$iterm isInputSignal]} continue
                set other [$iterm getInst]
                if {[lsearch -exact $registers $other] >= 0} continue
                if {![regexp {^sg13g2_s?df} [[$other getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
                lassign [center $other] ox oy
                set distance [expr {abs($ox - $fx) + abs($oy - $fy) + abs($lx - $x) + abs($ly - $y)}]
                if {$partner eq "NULL" || $distance < $best_distance} {
                    set partner $iterm
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$partner eq "NULL"} {
            error "host branch: no leaf under $main has room or a flop to swap for [$inst getName]"
        }
        $partner disconnect
        $pin disconnect
        $pin connect $best
        $partner connect $from
        lappend moved [format "%s from %s to %s, swapped with %s" [string map {\\ {}} [$inst getName]] \
            [$from getName] [$best getName] [string map {\\ {}} [[$partner getInst] getName]]]
    }
}

foreach line $moved { puts "host branch: moved $line" }
puts [format "host branch: 18 registers under %s, %d moved" $main [llength $moved]]

write_stage $::env(STAGE_OUT)
