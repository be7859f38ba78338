# Picture of the revision 1.1 layout with the change's cells in one colour and the spare clusters in
# another, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen)

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_IN)

# Highlight groups 0 and 1 are drawn in two of the GUI's fixed colours
gui::show [format {
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    select -type Inst -name {eco_link_downs_*} -highlight 0
    select -type Inst -name {u_core/u_reg_file/u_link_downs/*} -highlight 0
    select -type Inst -name {spare_*} -highlight 1
    save_image -resolution 2.0 %s
    exit
} $::env(STAGE_OUT)] false
