# Bindura-SRIO from release 1.3: the chip file of the earlier releases with the scan enable timed in
# capture mode. Any other change to signoff/bindura.chip.toml must be made here too.

# The layout reads the flow platform's views, which add the pad cells and the 70 um bond pads
# (physical cells without logic) to the kit's standard cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# The pad cells' Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bindura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bindura_shift.sdc"]

# The scan enable (HI_FRAME) is timed in capture mode against the tester budget, where the
# earlier releases hold it low by case analysis
[[mode]]
name = "capture"
sdc = ["constraints/bindura_1v3_capture.sdc"]

# Scan chains are stitched in the layout on the host data pads; with TEST_MODE low
# the netlist must do exactly what the RTL does
[[inserted]]
hold = { TEST_MODE = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; test mode is checked by the scan shift simulation"

# The board's 10 pF and the driver's edge lie beyond the limits in the pads' Liberty,
# though their tables reach that far
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "pad outside pins carry the board load of 10 pF and the board's input edge; the pad tables cover both"

# Lockup latches between clock branches in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where a chain passes from one clock branch to another"

# Synthesis joins registers that hold equal values from reset on; the equivalence checker
# proves the placed netlist equal to the RTL with them joined (make equivalence)
[[retimed]]
registers = ["u_core.u_outbound_queue.tid_valid", "u_core.u_outbound_queue.txn_accept"]
reason = "synthesis joins each entry's TID-valid flag and the accept strobe with registers equal to them from reset on; proved by the equivalence checker on the placed netlist"
