# Clock gate inference trial: one module with the release synthesis settings (register names kept,
# test-enabled gates on groups of 8 bits and more)
# argv: output folder, top module, SDC file, source files

set out [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_lgcp_1}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

read_rtl -top $top {*}$sources
read_sdc $sdc
synthesize
write_netlist $out/$top.v
