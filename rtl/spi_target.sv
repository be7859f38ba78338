// SPI target, mode 0, MSB first: two command bytes {rw, addr[14:8]} and addr[7:0], then four
// write data bytes, or a turnaround byte and four read data bytes on MISO. The request goes to
// the core as a toggle with its fields held stable. The toggle and the held fields are reset by
// RESET_N only, because SPI_CS_N high resets the rest and must never look like a new request.
module spi_target (
  input  logic        sclk,
  input  logic        sclk_fall,
  input  logic        rst_n,
  input  logic        hard_rst_n,
  input  logic        mosi,
  output logic        miso,

  output logic        spi_req_toggle,
  output logic        spi_req_write,
  output logic [14:0] spi_req_addr,
  output logic [31:0] spi_req_wdata,
  input  logic [31:0] spi_rdata
);

  localparam logic [5:0] LAST_COMMAND_BIT = 6'd15;
  localparam logic [5:0] LAST_WRITE_BIT = 6'd47;
  localparam logic [5:0] FIRST_READ_BIT = 6'd24;
  localparam logic [5:0] LAST_READ_BIT = 6'd55;

  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        command_read;
  logic [14:0] command_addr;
  logic        read_start;
  logic        write_done;
  logic        read_phase;
  logic [4:0]  read_index;

  // Receive shift register and bit counter
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      shift <= {shift[29:0], mosi};
      if (bit_count != 6'h3f) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Command decode
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_addr <= '0;
    end else if (bit_count == LAST_COMMAND_BIT) begin
      command_read <= shift[14];
      command_addr <= {shift[13:0], mosi};
    end
  end

  assign read_start = (bit_count == LAST_COMMAND_BIT) & shift[14];
  assign write_done = (bit_count == LAST_WRITE_BIT) & ~command_read;

  // Held request
  always_ff @(posedge sclk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      spi_req_toggle <= 1'b0;
      spi_req_write <= 1'b0;
      spi_req_addr <= '0;
      spi_req_wdata <= '0;
    end else if (read_start) begin
      spi_req_toggle <= ~spi_req_toggle;
      spi_req_write <= 1'b0;
      spi_req_addr <= {shift[13:0], mosi};
    end else if (write_done) begin
      spi_req_toggle <= ~spi_req_toggle;
      spi_req_write <= 1'b1;
      spi_req_addr <= command_addr;
      spi_req_wdata <= {shift, mosi};
    end
  end

  // Read data
  // MISO changes on the falling edge after bit_count rising edges, for the master to sample on
  // the next rising edge. spi_rdata is held by the core from its update until the next request,
  // which is why a plain multiplexer can pick the bit here.
  assign read_phase = command_read & (bit_count >= FIRST_READ_BIT) & (bit_count <= LAST_READ_BIT);
  assign read_index = ~(bit_count[4:0] - FIRST_READ_BIT[4:0]);

  always_ff @(posedge sclk_fall or negedge rst_n) begin
    if (!rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_phase & spi_rdata[read_index];
    end
  end

endmodule
