# Board, pad and variation settings for every mode

# Derates for on-chip variation, on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board load on every output
set_load 10.0 [all_outputs]

# Inputs are driven like a mid-size buffer. Clock ports get a board edge instead,
# since the input pad's fall delay grows with the edge
set clock_ports [get_ports {CORE_CLK REFCLK RX_CLK HI_CLK SPI_SCLK}]
set data_inputs [get_ports {RX_DATA[*] HI_DATA[*] HI_FRAME HO_READY RESET_N TEST_MODE SPI_CS_N SPI_MOSI}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_input_transition 0.5 $clock_ports

# Transition limit on every clock path, which each mode sets on its own clocks
set clock_transition_limit 0.5
