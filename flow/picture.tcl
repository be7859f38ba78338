# Picture of a placed or routed stage, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen); PICTURE_WIRES=1 shows
# the signal wires

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)

# The picture is drawn by the GUI, which only takes display settings inside gui::show
gui::show [format {
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Nets/*" visible %s
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Blockages/*" visible true
    save_image -resolution 2.0 %s
    exit
} [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) ? "true" : "false"}] $::env(STAGE_OUT)] false
