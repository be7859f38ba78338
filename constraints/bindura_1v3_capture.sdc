# Scan capture mode from release 1.3, with the scan enable timed
source [file join [file dirname [info script]] bindura_common.sdc]
source [file join [file dirname [info script]] bindura_test.sdc]

# Scan enable
# HI_FRAME is the scan enable in test mode. The tester drops it before the capture edge and raises it
# again after, so it gets the same budget as every other tester input instead of case analysis, and
# the path from its pad through the enable tree to each scan flop and clock gate is checked.
set_input_delay -clock core_clk -max 18.0 [get_ports HI_FRAME]
set_input_delay -clock core_clk -min 4.0 [get_ports HI_FRAME]
