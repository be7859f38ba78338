# Synthesis of the netlist change of an ECO: one small module, mapped as the chip was, without clock
# gates, so that its flops take the clock tree's leaf nets directly
# argv: output netlist, top module, then the RTL files

set out [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlh* sg13g2_dlygate*}
set_thread_count 1
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
synthesize -effort medium
report_cell_usage
write_netlist $out
