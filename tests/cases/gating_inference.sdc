# Clock and port timing of the clock gate inference trial
create_clock -name clk -period 10 [get_ports clk]
set_input_delay 1 -clock clk [get_ports {rst_n write full read_address data}]
set_output_delay 1 -clock clk [all_outputs]
