// How revision 1.1 joins the released netlist: the new counter unit, its clear from the SPI
// request registers, and its read data merged into the next value of the read data register.
// In revision 1.0 address 0x0007 reads 0, so an OR on the low byte carries the count, and the
// ID's bit 0 (0 in 1.0, 1 in 1.1) is set by an OR as well. The equivalence check proves the
// patched netlist equal to the patched RTL.
module link_downs_join (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        toggle_sync,
  input  logic        toggle_seen,
  input  logic        route_busy,
  input  logic        spi_req_write,
  input  logic [14:0] spi_req_addr,
  input  logic [7:0]  rdata_next,
  output logic [7:0]  rdata_next_eco
);

  logic       request;
  logic       clear;
  logic       read_link_downs;
  logic       read_id;
  logic [7:0] count;

  assign request = (toggle_sync != toggle_seen) & ~route_busy;
  assign clear = request & spi_req_write & (spi_req_addr == 15'h0007) & rst_n;
  assign read_link_downs = request & ~spi_req_write & (spi_req_addr == 15'h0007);
  assign read_id = request & ~spi_req_write & (spi_req_addr == 15'h0000);

  link_downs u_link_downs (
    .clk(clk),
    .rst_n(rst_n),
    .link_up(link_up),
    .clear(clear),
    .count(count)
  );

  assign rdata_next_eco = rdata_next | ({8{read_link_downs}} & count) | {7'b0, read_id};

endmodule
