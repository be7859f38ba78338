# Clock-domain crossings and asynchronous inputs, each with its scheme

# Static pins
[[crossing]]
scheme = "static"
from = ["TEST_MODE"]
reason = "tied on the board for the whole of each mode and held by case analysis in every SDC"

# In shift and capture every domain runs on core_clk, the reset synchronizers are bypassed and
# RESET_N and HO_READY are timed against core_clk, so the crossings below exist in func only.

# Level synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["HO_READY"]
to = ["u_core.u_host_egress.u_sync_ho_ready.meta"]
modes = ["func"]
reason = "HO_READY has no timing to any clock and passes a two-flop synchronizer in the host egress, which reads it only at frame boundaries"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_ingress.permit_all", "u_core.u_host_ingress.permit_response"]
to = ["u_core.u_hi_lane.u_sync_permit_*.meta"]
modes = ["func"]
reason = "admission levels registered in the core, one two-flop synchronizer each in the hi lane; a skew of one HI_CLK cycle between the two shows as a permission between the old and the new one for that cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_lane.rx_initialized"]
to = ["u_core.u_rx_initialized_sync.meta"]
modes = ["func"]
reason = "link initialization level, registered in the rx lane and taken into the core by a two-flop synchronizer"

# Crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_fifo.wr_gray", "u_core.u_*_fifo.rd_gray"]
to = ["u_core.u_*_fifo.g_*_gray_sync*.u_sync.meta"]
modes = ["func"]
reason = "Gray-pointer FIFO: each pointer is registered in Gray code on its own side and every bit passes a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_*_fifo.memory"]
modes = ["func"]
reason = "Gray-pointer FIFO words on the show-ahead read port; the reader takes a word only while the synchronized write pointer shows it written, and the synchronized read pointer keeps the writer off words not yet read"

# SPI request and read data
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.spi_req_toggle"]
to = ["u_core.u_reg_file.u_toggle_sync.meta"]
modes = ["func"]
reason = "SPI request toggle, registered on SPI_SCLK and taken into the core by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.spi_req_write", "u_core.u_spi_target.spi_req_addr", "u_core.u_spi_target.spi_req_wdata"]
to = ["u_core.u_reg_file.*"]
modes = ["func"]
reason = "SPI toggle handshake with held data: the request fields change on the SPI_SCLK edge that flips the toggle and then hold until the next transfer, and the register file acts on them only while the synchronized toggle differs from the one it last served"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.spi_rdata"]
to = ["u_core.u_spi_target.miso"]
modes = ["func"]
reason = "read data held by the register file from its update until the next request; the turnaround byte gives the core eight SPI_SCLK periods (800 ns at 10 MHz) to update it, and until then the read phase term holds the falling-edge MISO flop's input at 0; an assertion bound to the SPI target fails any RTL bench run of make bench in which the read data changes inside the read phase"

# Resets
[[crossing]]
scheme = "other"
from = ["RESET_N"]
to = ["u_core.u_spi_target.*"]
modes = ["func"]
reason = "the spi domain has no synchronizer, since SPI_SCLK runs only inside a transfer; RESET_N clears it asynchronously and is released between transfers with SPI_SCLK idle, the shift logic is then released by the falling SPI_CS_N (timed as recovery against spi_sclk), and the toggle and held request keep their reset values through any SPI_SCLK edge near the release, since no request is raised within 16 edges of it; a bench assertion fails any run in which a transfer's request edge comes fewer than 16 SPI_SCLK edges after the release"

[[crossing]]
scheme = "reset"
from = ["RESET_N"]
modes = ["func"]
reason = "reset release synchronizer: RESET_N asserts every domain reset at once and each clocked domain releases it through two flops of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.soft_active"]
modes = ["func"]
reason = "soft resets of the refclk, rx and hi domains, timed for 64 core_clk cycles and released through the reset release synchronizer of the domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_*_reset.release_q", "u_core.u_*_fifo.u_*_clear.release_q"]
modes = ["func"]
reason = "FIFO clearing: a domain reset clears both sides of its crossings, and each side releases the clear, and after it the both-sides-released flag, through two flops of its own clock"
