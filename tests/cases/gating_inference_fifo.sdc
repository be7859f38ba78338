# The crossing FIFO alone, for the clock gate inference trial: both clocks, the ports on their own
# clock, and the crossings bounded as in the functional constraints
create_clock -name write_clock -period 10 [get_ports wr_clk]
create_clock -name read_clock -period 16 [get_ports rd_clk]
set_input_delay 1 -clock write_clock [get_ports {wr_en wr_data* wr_rst_n}]
set_input_delay 1 -clock read_clock [get_ports {rd_en rd_rst_n}]
set_output_delay 1 -clock write_clock [get_ports {wr_full wr_ready wr_abort}]
set_output_delay 1 -clock read_clock [get_ports {rd_data* rd_empty rd_ready rd_abort}]
set_max_delay 10 -ignore_clock_latency -from [get_clocks write_clock] -to [get_clocks read_clock]
set_max_delay 10 -ignore_clock_latency -from [get_clocks read_clock] -to [get_clocks write_clock]
