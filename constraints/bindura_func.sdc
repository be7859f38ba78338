# Functional mode
source [file join [file dirname [info script]] bindura_common.sdc]

# Case analysis
# TEST_MODE is tied low on the board in normal operation, which selects the functional clocks.
set_case_analysis 0 [get_ports TEST_MODE]

# core_clk and the host output clock
create_clock -name core_clk -period 10.0 [get_ports CORE_CLK]
create_generated_clock -name ho_clk -source [get_ports CORE_CLK] -divide_by 2 [get_ports HO_CLK]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks ho_clk]

set_output_delay -clock ho_clk -max 4.5 [get_ports {HO_DATA[*] HO_FRAME}]
set_output_delay -clock ho_clk -min 1.0 [get_ports {HO_DATA[*] HO_FRAME}]
set_output_delay -clock ho_clk -clock_fall -add_delay -max 4.5 [get_ports {HO_DATA[*] HO_FRAME}]
set_output_delay -clock ho_clk -clock_fall -add_delay -min 1.0 [get_ports {HO_DATA[*] HO_FRAME}]

# refclk and the forwarded transmit clock
create_clock -name refclk -period 16.0 [get_ports REFCLK]
create_generated_clock -name tx_clk -source [get_ports REFCLK] -divide_by 1 [get_ports TX_CLK]
set_clock_uncertainty -setup 0.48 [get_clocks {refclk tx_clk}]

set_output_delay -clock tx_clk -max 6.0 [get_ports {TX_DATA[*]}]
set_output_delay -clock tx_clk -min -1.5 [get_ports {TX_DATA[*]}]

# rx_clk from the serializer
create_clock -name rx_clk -period 16.0 [get_ports RX_CLK]
set_clock_uncertainty -setup 0.48 [get_clocks rx_clk]

set_input_delay -clock rx_clk -max 7.0 [get_ports {RX_DATA[*]}]
set_input_delay -clock rx_clk -min 2.0 [get_ports {RX_DATA[*]}]

# hi_clk from the host, double data rate on both edges
create_clock -name hi_clk -period 20.0 [get_ports HI_CLK]
set_clock_uncertainty -setup 0.60 [get_clocks hi_clk]

set_input_delay -clock hi_clk -max 4.5 [get_ports {HI_DATA[*] HI_FRAME}]
set_input_delay -clock hi_clk -min 1.0 [get_ports {HI_DATA[*] HI_FRAME}]
set_input_delay -clock hi_clk -clock_fall -add_delay -max 4.5 [get_ports {HI_DATA[*] HI_FRAME}]
set_input_delay -clock hi_clk -clock_fall -add_delay -min 1.0 [get_ports {HI_DATA[*] HI_FRAME}]
set_output_delay -clock hi_clk -max 4.5 [get_ports HI_READY]
set_output_delay -clock hi_clk -min 1.0 [get_ports HI_READY]

# spi_sclk, mode 0
create_clock -name spi_sclk -period 100.0 [get_ports SPI_SCLK]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]

# The master changes MOSI and CS_N after the falling edge
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {SPI_MOSI SPI_CS_N}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {SPI_MOSI SPI_CS_N}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports SPI_MISO]
set_output_delay -clock spi_sclk -min 0.0 [get_ports SPI_MISO]

# Hold uncertainty on every clock
set_clock_uncertainty -hold 0.05 [all_clocks]

# Transition on every clock path
set_max_transition -clock_path $clock_transition_limit [all_clocks]

# Crossings between the asynchronous clocks
# Every crossing passes a Gray-pointer FIFO, a two-flop synchronizer or the SPI toggle handshake, so
# only the skew between the bits matters: each path is held to one core_clk period and not checked for hold.
foreach other {refclk rx_clk hi_clk spi_sclk} {
    # Core to the other domain: FIFO write pointers, permits and soft resets
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
    # No hold check across asynchronous clocks, since the maximum delay above bounds the crossing
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
    # The other domain to core: FIFO words and pointers, status bits and the SPI request
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
    # No hold check across asynchronous clocks, since the maximum delay above bounds the crossing
    set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
}

# Scan data in functional mode
# TEST_MODE low holds the scan enable at 0, so no flop loads its scan data pin. These paths, some of which join two
# clock domains at a lockup latch, are only bounded here: the shift mode times them at the scan clock.
# Before the scan flops are swapped in there is no such pin to name.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} { set_max_delay 10.0 -ignore_clock_latency -to $scan_data }
# No hold check on the scan data pins in functional mode, for the same reason
if {[llength $scan_data]} { set_false_path -hold -to $scan_data }

# Asynchronous inputs
# RESET_N and HO_READY enter through synchronizers, so their delay is only bounded to one core_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {RESET_N HO_READY}]
# No hold check on the asynchronous inputs, since the synchronizers take any arrival
set_false_path -hold -from [get_ports {RESET_N HO_READY}]
