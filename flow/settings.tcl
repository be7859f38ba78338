# Bindura-SRIO layout settings, by stage

# Views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_sizes {1024x32 512x32 256x48 256x16}

# The layout reads the views that sign-off reads: the flow platform's where it has them, else the kit's
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
foreach size $sram_sizes {
    set lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
    lappend cell_lefs $lef
}

set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach size $sram_sizes {
    lappend slow_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48

# The pad ring sits inside the seal ring and the bond pads
set ring_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set bond_pad bondpad_70x70
set corner_cell sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Supply pads get this much filler on each side that faces another pad,
# because the kit's supply pads break its rules where they abut
set supply_pad_gap 10.0

# Room between the pad ring and the core box for the core ring
set core_gap 35.0

# Pads in the order of each side, running counter-clockwise round the die
set pads_south {}
for {set i 0} {$i < 20} {incr i} { lappend pads_south u_pad_RX_DATA_$i }
lappend pads_south u_pad_RX_CLK u_pad_vdd_s u_pad_vss_s u_pad_iovdd_s

set pads_east {}
for {set i 0} {$i < 20} {incr i} { lappend pads_east u_pad_TX_DATA_$i }
lappend pads_east u_pad_TX_CLK u_pad_REFCLK u_pad_iovdd_e u_pad_iovss_e

set pads_north {}
for {set i 0} {$i < 16} {incr i} { lappend pads_north u_pad_HO_DATA_$i }
lappend pads_north u_pad_HO_FRAME u_pad_HO_CLK u_pad_HO_READY u_pad_RESET_N u_pad_TEST_MODE \
    u_pad_vdd_n u_pad_vss_n u_pad_CORE_CLK

set pads_west {}
for {set i 0} {$i < 16} {incr i} { lappend pads_west u_pad_HI_DATA_$i }
lappend pads_west u_pad_HI_FRAME u_pad_HI_CLK u_pad_HI_READY u_pad_SPI_SCLK u_pad_SPI_CS_N \
    u_pad_SPI_MOSI u_pad_SPI_MISO u_pad_iovss_w

# Utilization of the free part of the L (core box less notch, SRAMs and halos)
set core_utilization 0.52

# Die edge in microns, or 0 for the larger of the pad ring minimum and the utilization
set die_size 0

# The notch: east half of the core box by its north third
set notch_width_share 0.5
set notch_height_share [expr {1.0 / 3.0}]

set macro_halo 20.0
set macro_channel 40.0

# SRAMs by wrapper instance: orientation and place (see floorplan.tcl)
set macro_places {
    ib0 {R0 north_west_arm_first}
    ib1 {R0 north_west_arm_second}
    os0 {MX south_west_arm_first}
    os1 {MX south_west_arm_second}
    tt  {MX south_east_arm_west_end}
    rb0 {R0 under_notch_first}
    rb1 {R0 under_notch_second}
    rt  {R0 notch_west_edge}
}

# Routing layers
set signal_layers {Metal1 Metal5}
set supply_layers {TopMetal1 TopMetal2}
set layer_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}

# Power grid
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.5
set strap_width 5.0
set strap_pitch 150.0
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Scan
set scan_chains 16
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Global placement
set place_density 0.60
set place_seed 1

# Detailed placement
set dont_use_cells {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Detailed placement
# Longest unbuffered signal wire: the notch makes the north pad nets detour round it
set max_wire_length 600

# Fast corner views, for hold repair at both ends of the range
# The kit's fast SRAM views are characterized at -55 C, the nearest to the cells' -40 C.
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach size $sram_sizes {
    lappend fast_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

# Typical corner views, for reports at the middle of the range
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach size $sram_sizes {
    lappend typ_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}

# Clock tree
# The CORE_CLK trunk runs down the strip west of ib0 and then to the clock centre,
# with a large buffer every trunk_step microns on a double-width, double-spaced route.
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0
set trunk_strip_x 365.0
set trunk_strip_end 1860.0
# Liberty's fanout limit of 8 binds the clock nets too
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# SPI_MISO launches on the falling edge, and its budget leaves no room for a balanced inverted branch
set early_clock_outputs {SPI_MISO}
# The falling-edge branches of these lane clocks are balanced by the place and size of their inverter
set balanced_inverters {u_ref_clk_invert u_hi_clk_invert}
set clock_inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
# The falling-edge branches of the lane clocks are balanced against the rest of their clock by the
# place and size of their inverter
set balanced_inverters {u_ref_clk_invert u_hi_clk_invert}
set clock_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# The forwarded TX_CLK leaves the delay line through this buffer
set forward_clock_buffer sg13g2_buf_8
# SRAM clock pins are delayed into the window from this percentile of the core_clk flops' arrivals
# (less the tolerance) to their mean, by up to this many buffers
set sram_clock_percentile 2
set sram_clock_tolerance 0.02
set sram_clock_stages 4
set sram_clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Timing repair after the tree
set setup_margin 0.1
# The SRAM inputs need this much hold margin to pass at sign-off
set hold_margin 0.1
set hold_buffer_percent 8

# Global routing
# Light Metal2 and Metal3 halve the detailed route on this kit
set route_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Extraction
# Capacitance of each corner against the nominal rules: the spread of the kit's max and min rule sets
set capacitance_scales {slow 1.12 fast 0.88}

# Fill
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so plain fill only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS
# Cell layouts come from the same place as their LEF views
set layer_map $platform/sg13g2.map
set cell_gds [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds]
foreach size $sram_sizes {
    set gds $platform/gds/RM_IHPSG13_1P_${size}_c2_bm_bist.gds
    if {![file exists $gds]} { set gds $kit/sg13g2_sram/gds/RM_IHPSG13_1P_${size}_c2_bm_bist.gds }
    lappend cell_gds $gds
}
# The SRAMs' bit-cell placeholders are empty in the kit's own layouts
set gds_allow_empty {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
