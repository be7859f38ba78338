# Clocks and tester budgets of the shift and capture modes

# Case analysis
# TEST_MODE is held high by the tester: every domain then runs on core_clk through the test clock multiplexers.
set_case_analysis 1 [get_ports TEST_MODE]

# core_clk at the scan rate
create_clock -name core_clk -period 40.0 [get_ports CORE_CLK]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_max_transition -clock_path $clock_transition_limit [get_clocks core_clk]

# Tester budgets: 10% to 45% of the scan period on every port
set tester_inputs [get_ports {RX_DATA[*] RX_CLK HI_DATA[*] HI_CLK HO_READY RESET_N SPI_SCLK SPI_CS_N SPI_MOSI}]
set tester_outputs [get_ports {TX_DATA[*] HI_READY HO_DATA[*] HO_FRAME HO_CLK SPI_MISO}]
set_input_delay -clock core_clk -max 18.0 $tester_inputs
set_input_delay -clock core_clk -min 4.0 $tester_inputs
set_output_delay -clock core_clk -max 18.0 $tester_outputs
set_output_delay -clock core_clk -min 4.0 $tester_outputs

# Forwarded clock
# In test mode REFCLK reaches only TX_CLK, through the delay line, and no scan pattern strobes it:
# the feed-through is bounded to half the scan period instead of timed against the tester.
set_max_delay 20.0 -from [get_ports REFCLK] -to [get_ports TX_CLK]
