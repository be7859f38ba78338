// Transmit lane: link words from the transmit crossing become word slots,
// two 8b/10b code groups per refclk cycle. A slot starts every second cycle
// and takes the crossing's show-ahead word, or an idle slot when the crossing
// is empty or not ready. A clock compensation slot goes out every 1250 slots
// ahead of whatever was due.
module tx_lane
  import bindura_pkg::*;
(
  input  logic                   clk,
  input  logic                   fall_clk,
  input  logic                   rst_n,
  output logic                   fifo_rd_en,
  input  logic [LINK_WORD_W-1:0] fifo_rd_data,
  input  logic                   fifo_rd_empty,
  input  logic                   fifo_rd_ready,
  output logic [19:0]            tx_data
);

  localparam int COMPENSATION_PERIOD = 1250;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  logic        slot_start;
  logic [10:0] slot_count;
  logic        compensation_due;
  logic [31:0] slot_chars;
  logic [3:0]  slot_k;
  logic [31:0] next_chars;
  logic [3:0]  next_k;
  logic [1:0]  word_kind;
  logic [7:0]  char_first;
  logic [7:0]  char_second;
  logic        k_first;
  logic        k_second;
  logic [9:0]  code_first;
  logic [9:0]  code_second;
  logic        disparity;
  logic        disparity_between;
  logic        disparity_next;
  logic [19:0] code_pair;

  // Slot timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_start <= 1'b0;
    else
      slot_start <= !slot_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      compensation_due <= 1'b0;
    end else if (slot_start) begin
      if (compensation_due)
        slot_count <= '0;
      else
        slot_count <= slot_count + 11'd1;
      compensation_due <= (slot_count == 11'(COMPENSATION_PERIOD - 2));
    end
  end

  // Slot content
  assign fifo_rd_en = slot_start && !compensation_due && !fifo_rd_empty && fifo_rd_ready;
  assign word_kind = fifo_rd_data[33:32];

  always_comb begin
    next_chars = {K28_5, K29_7, K29_7, K29_7};
    next_k = 4'b1111;
    if (compensation_due) begin
      next_chars = {K28_5, K27_7, K27_7, K27_7};
    end else if (fifo_rd_en && (word_kind == KIND_DATA)) begin
      next_chars = fifo_rd_data[31:0];
      next_k = 4'b0000;
    end else if (fifo_rd_en && (word_kind == KIND_SYMBOL)) begin
      next_chars = {fifo_rd_data[24] ? K28_3 : K28_0, fifo_rd_data[23:0]};
      next_k = 4'b1000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_chars <= {K28_5, K29_7, K29_7, K29_7};
      slot_k <= 4'b1111;
    end else if (slot_start) begin
      slot_chars <= next_chars;
      slot_k <= next_k;
    end
  end

  // Encoding, first half of the slot in the cycle after it was loaded
  always_comb begin
    if (slot_start) begin
      char_first = slot_chars[15:8];
      char_second = slot_chars[7:0];
      k_first = slot_k[1];
      k_second = slot_k[0];
    end else begin
      char_first = slot_chars[31:24];
      char_second = slot_chars[23:16];
      k_first = slot_k[3];
      k_second = slot_k[2];
    end
  end

  encoder_8b10b u_encoder_first (
    .data_in       (char_first),
    .k_in          (k_first),
    .disparity_in  (disparity),
    .code_out      (code_first),
    .disparity_out (disparity_between)
  );

  encoder_8b10b u_encoder_second (
    .data_in       (char_second),
    .k_in          (k_second),
    .disparity_in  (disparity_between),
    .code_out      (code_second),
    .disparity_out (disparity_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      code_pair <= '0;
    end else begin
      disparity <= disparity_next;
      code_pair <= {code_second, code_first};
    end
  end

  // Output flops on the falling edge, a plain move from the rising-edge pair
  always_ff @(posedge fall_clk or negedge rst_n) begin
    if (!rst_n)
      tx_data <= '0;
    else
      tx_data <= code_pair;
  end

endmodule
