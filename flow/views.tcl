# Hand-off views of the routed chip, or with CORNER set the parasitics and timing model of that corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

set views [file dirname $::env(STAGE_OUT)]
file mkdir $views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

if {$corner eq ""} {
    read_stage $::env(STAGE_IN)
    set top [[ord::get_db_block] getName]

    # Constraints of each mode, with the clocks propagated through the built tree
    foreach file $::env(STAGE_SDC) {
        set mode [lindex [split [file rootname [file tail $file]] _] end]
        read_constraints $file $mode
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode $views/${top}_$mode.sdc
    }

    # Netlist without the cells that only the layout has: fill, corners, pad fillers and bond pads
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
            if {!$signals || [$master getType] eq "COVER"} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/$top.v

    # Abstract
    # A bond pad carries its port on every layer from Metal2 up, while the database draws the port on one
    # of them, and the abstract would take the bond pad's other layers for obstructions over the pin.
    # So in this session each bond pad's shapes join its port, and its other obstructions become blockages.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "COVER"} continue
        set transform [$inst getTransform]
        set bbox [$inst getBBox]
        set port NULL
        set port_layers {}
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach bterm [expr {$net eq "NULL" ? {} : [$net getBTerms]}] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMin] < [$bbox xMax] && [$box xMax] > [$bbox xMin] &&
                        [$box yMin] < [$bbox yMax] && [$box yMax] > [$bbox yMin]} {
                        set port $bpin
                        lappend port_layers [$box getTechLayer]
                    }
                }
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$port eq "NULL" || $layer in $port_layers} continue
                    set box [$shape getBox]
                    $transform apply $box
                    odb::dbBox_create $port $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    lappend port_layers $layer
                }
            }
        }
        foreach shape [$master getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer in $port_layers} continue
            set box [$shape getBox]
            $transform apply $box
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        odb::dbInst_destroy $inst
    }
    write_abstract_lef $views/$top.lef
    exit
}

# Views of one corner
set corners [dict create \
    slow [list slow_1p08V_125C 1.12 $slow_libs] \
    typ [list typ_1p20V_25C 1.0 $typ_libs] \
    fast [list fast_1p32V_m40C 0.88 $fast_libs]]
if {![dict exists $corners $corner]} { error "views: no corner $corner, only [dict keys $corners]" }
lassign [dict get $corners $corner] corner_name capacitance_scale libs

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $::env(STAGE_IN)
set top [[ord::get_db_block] getName]

# Via resistance as the technology LEF gives it
restore_via_resistance

# Parasitics
# The pad nets, from each pad cell out to its port, are left out, and so are the bond pads, as in the
# netlist. Sign-off's extraction finds no wire on these nets, and the board load in the constraints stands
# for all beyond the pad cell. Extracted, each would carry 0.4 pF, or 1.6 pF with its bond pad.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} { odb::dbInst_destroy $inst }
}
set pad_nets {}
foreach net [get_nets -of_objects [get_ports *]] { dict set pad_nets [get_full_name $net] 1 }
set inner_nets {}
foreach net [get_nets *] {
    if {![dict exists $pad_nets [get_full_name $net]]} { lappend inner_nets $net }
}

# The platform's rules are nominal only. Capacitance is scaled by the spread of the kit's max and min
# rule sets about them (1.12 at slow, 0.88 at fast), as sign-off extracts its corners.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${top}_$corner.spef
write_spef -nets $inner_nets $spef.nominal
set input [open $spef.nominal]
set output [open $spef w]
while {[gets $input line] >= 0 && ![string match {\*C_UNIT *} $line]} { puts $output $line }
puts $output "*C_UNIT $capacitance_scale PF"
fcopy $input $output
close $input
close $output
file delete $spef.nominal
read_spef $spef

# Timing model of the functional mode
# The constraints are read without their driving cells, which the model would count into every arc.
set file [open $::env(STAGE_SDC)]
set constraints [split [read $file] \n]
close $file
set file [file tempfile undriven .sdc]
foreach line $constraints {
    if {![string match set_driving_cell* $line]} { puts $file $line }
}
close $file
read_sdc $undriven
file delete $undriven

# The model leaves out exceptions that end on pins, such as the bounds on the scan data pins, and would
# then time HI_DATA into the scan chains as crossings. The scan enable is held low in this mode, so the
# checks on those pins are taken out instead.
set_disable_timing -from CLK -to SCD [get_cells -of_objects [get_pins -quiet -hierarchical */SCD]]
write_timing_model -library_name ${top}_$corner_name -cell_name $top $::env(STAGE_OUT)
