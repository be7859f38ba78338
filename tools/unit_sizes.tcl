# Cell count of each unit: the chip synthesized as in synth.tcl, with every module kept
# argv: output folder, SDC file, top module, then the RTL files

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set top [lindex $argv 2]
set sources [lrange $argv 3 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x32 512x32 256x48 256x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
source $platform/setRC.tcl

set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlh*}
set_thread_count $threads
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Every module kept, so that the count falls to the units
set_keep_hierarchy -all

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort medium
report_cell_usage > $out/cells_by_unit.txt
