// Read data into the SPI target's MISO flop: bound to spi_target, and skipped in netlist runs,
// which have no spi_target
module spi_read_hold_check (
  input logic        read_phase,
  input logic [31:0] spi_rdata
);

  // The falling-edge MISO flop picks bits of spi_rdata through a plain multiplexer, so the register
  // file must have updated it before the read phase and hold it until the transfer ends
  always @(spi_rdata)
    assert (!read_phase)
    else $error("SPI read data changed inside the read phase");

endmodule

bind spi_target spi_read_hold_check u_read_hold_check (
  .read_phase(read_phase),
  .spi_rdata(spi_rdata)
);
