# Bindura-SRIO: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ho_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "refclk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "hi_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Port budgets in functional mode, against the clock at its pin

[[timing.port]]
name = ["RX_DATA*"]
modes = ["func"]
input_ns = [2.0, 7.0]

[[timing.port]]
name = ["TX_DATA*"]
modes = ["func"]
output_ns = [-1.5, 6.0]

[[timing.port]]
name = ["HI_DATA*", "HI_FRAME"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true

[[timing.port]]
name = ["HI_READY"]
modes = ["func"]
output_ns = [1.0, 4.5]

[[timing.port]]
name = ["HO_DATA*", "HO_FRAME"]
modes = ["func"]
output_ns = [1.0, 4.5]
both_edges = true

[[timing.port]]
name = ["SPI_MOSI", "SPI_CS_N"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["SPI_MISO"]
modes = ["func"]
output_ns = [0.0, 40.0]

# Test modes: the tester takes the same share of the scan clock's period as the host takes of its window

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [10.0, 45.0]
output_pct = [10.0, 45.0]

# Every port

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput, from the sustained workload

[[goal]]
figure = "bench_out_cycles_per_word"
max = 3.2

[[goal]]
figure = "bench_in_cycles_per_word"
max = 3.2

# Inbound line rate into one host queue, from the inbound_rate run: back-to-back priority-0 requests of the
# largest size are taken at line rate without a retry while HO_READY stays high

[[goal]]
figure = "bench_inbound_rate_cycles_per_word"
max = 3.2

[[goal]]
figure = "bench_inbound_rate_retries"
max = 0

# Outline fixed at RTL freeze: the pad ring needs a 2590 um square die, more than 52% utilization of the free L area needs

[[goal]]
figure = "die_area_um2"
max = 6708100
