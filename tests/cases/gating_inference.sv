// A register file written at a pointer under a push that a full flag stops, with the pointer reset
// through a synchronizer, as the crossing FIFO's storage is, for the clock gate inference trial

module enable_internal_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        full,
  input  logic [3:0]  read_address,
  input  logic [33:0] data,
  output logic [33:0] read_data
);

  logic [33:0] memory [16];
  logic [3:0]  pointer;
  logic        push;
  logic        meta;
  logic        release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 4'(push);
    end
  end

  assign push = write & ~full;

  always_ff @(posedge clk) begin
    if (push) begin
      memory[pointer] <= data;
    end
  end

  assign read_data = memory[read_address];

endmodule
