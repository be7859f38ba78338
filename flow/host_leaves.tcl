# Release 1.4: the leaves that clock the host output registers moved under one parent net of the tree
#
# The tree builder spread the 18 registers (HO_DATA, HO_FRAME and the HO_CLK toggle flop) of 1.4 over
# three leaves under two parents, with every leaf under the parent that feeds the most of them full.
# The host output branch stage would then swap clock pins with flops of that parent, and it left 16
# flops 250 to 300 um from their leaf buffers, with clock edges of up to 226 ps at typical against
# sign-off's 150. Here each leaf that clocks one of the registers under another parent is moved whole,
# buffer and loads as they are, under the parent that feeds the most of them while that parent has
# room under the fanout limit. The branch stage then finds all 18 under one parent. No cell is added
# or moved.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/host_tree.tcl
read_stage $::env(STAGE_IN)

set block [ord::get_db_block]

# Sign-off's fanout limit, on every net of the tree
set parent_fanout 8

set registers [host_output_registers $block "host leaves"]

# Leaves and registers by parent net
set leaves_by_parent [dict create]
set count_by_parent [dict create]
foreach inst $registers {
    set leaf [[$inst findITerm CLK] getNet]
    set parent [parent_of $leaf]
    if {$parent eq "NULL"} { error "host leaves: the clock net [$leaf getName] of [$inst getName] is not a leaf of the tree" }
    dict incr count_by_parent [$parent getName]
    if {![dict exists $leaves_by_parent [$parent getName]] || [$leaf getName] ni [dict get $leaves_by_parent [$parent getName]]} {
        dict lappend leaves_by_parent [$parent getName] [$leaf getName]
    }
}
set main ""
dict for {name count} $count_by_parent {
    if {$main eq "" || $count > [dict get $count_by_parent $main]} { set main $name }
}
set main_net [$block findNet $main]

set moved 0
dict for {name leaves} $leaves_by_parent {
    if {$name eq $main} continue
    foreach leaf_name $leaves {
        if {[loads $main_net] >= $parent_fanout} {
            puts "host leaves: $main is full, $leaf_name stays under $name"
            continue
        }
        set input [[[[$block findNet $leaf_name] getFirstOutput] getInst] findITerm A]
        $input disconnect
        $input connect $main_net
        incr moved
        puts "host leaves: moved $leaf_name from $name to $main"
    }
}
puts "host leaves: $moved leaves moved, $main feeds [loads $main_net]"

write_stage $::env(STAGE_OUT)
