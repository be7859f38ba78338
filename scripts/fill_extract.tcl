# Wires of the routed DEF (STAGE_IN) extracted as sign-off extracts them, with the GDS step's metal fill
# when FILL_SHAPES names its boxes. Writes SPEF_slow.spef and SPEF_fast.spef.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/settings.tcl
source $flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spef $::env(SPEF)
restore_via_resistance

# Fill as grounded shapes
# Extraction skips the database's own fill (FILLS in DEF) without a word, but it does see the shapes of a
# supply net. Each fill box becomes a shape of one net tied to nothing and typed as ground, so every wire
# beside fill sees it as a grounded neighbour. Real fill floats, so this is the upper bound of its load.
set fill_count 0
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
    set fill [odb::dbNet_create $block metal_fill]
    $fill setSpecial
    $fill setSigType GROUND
    set swire [odb::dbSWire_create $fill ROUTED]
    set file [open $::env(FILL_SHAPES)]
    while {[gets $file line] >= 0} {
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "fill timing: no layer $name" }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
        incr fill_count
    }
    close $file
    if {!$fill_count} { error "fill timing: no fill shapes in $::env(FILL_SHAPES)" }
}
puts "fill timing: $fill_count fill shapes"

# Extraction, then capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off scales it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $spef.spef]
    set output [open ${spef}_$corner.spef w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $output "*C_UNIT $scale PF"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
}
file delete $spef.spef
