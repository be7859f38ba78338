// Host input lane: DDR capture of HI_DATA, word assembly into the host crossing, HI_READY.
// The upper half-word is taken on the rising HI_CLK edge and the lower half on the falling edge.
// Each word is held for one cycle so that the next sample tells whether it ended the frame.
// HI_READY carries the core's permission as steady high (all frames), toggling (responses only) or low.
module hi_lane (
  input  logic        hi_clk,
  input  logic        hi_fall_clk,
  input  logic        rst_n,
  input  logic [15:0] hi_data,
  input  logic        hi_frame,
  input  logic        permit_all,
  input  logic        permit_response,
  output logic        hi_ready,
  output logic        fifo_wr_en,
  output logic [33:0] fifo_wr_data,
  input  logic        fifo_wr_full,
  input  logic        fifo_wr_ready
);

  logic [15:0] upper_data;
  logic        upper_frame;
  logic [15:0] lower_data;
  logic        lower_frame;
  logic        word_in_frame;
  logic        last_in_frame;
  logic        skip_frame;
  logic        held_valid;
  logic        held_sof;
  logic [31:0] held_word;
  logic        permit_all_sync;
  logic        permit_response_sync;

  // Rising edge capture
  always_ff @(posedge hi_clk or negedge rst_n) begin
    if (!rst_n)
      upper_frame <= 1'b0;
    else
      upper_frame <= hi_frame;
  end

  always_ff @(posedge hi_clk) begin
    upper_data <= hi_data;
  end

  // Falling edge capture
  always_ff @(posedge hi_fall_clk or negedge rst_n) begin
    if (!rst_n)
      lower_frame <= 1'b0;
    else
      lower_frame <= hi_frame;
  end

  always_ff @(posedge hi_fall_clk) begin
    lower_data <= hi_data;
  end

  // A word belongs to a frame only when HI_FRAME was high on both halves
  assign word_in_frame = upper_frame && lower_frame;

  // Word assembly
  // After the crossing was not ready, the rest of a frame in progress is skipped, so the core
  // never sees a frame without its header word.
  always_ff @(posedge hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_in_frame <= 1'b0;
      skip_frame <= 1'b0;
      held_valid <= 1'b0;
      held_sof <= 1'b0;
    end else begin
      last_in_frame <= word_in_frame;
      if (!fifo_wr_ready) begin
        skip_frame <= 1'b1;
        held_valid <= 1'b0;
      end else if (skip_frame) begin
        if (!word_in_frame)
          skip_frame <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        held_valid <= word_in_frame;
        held_sof <= !last_in_frame;
      end
    end
  end

  always_ff @(posedge hi_clk) begin
    if (word_in_frame)
      held_word <= {upper_data, lower_data};
  end

  // Crossing write
  // A word that meets a full crossing is lost; the frame then fails its length check in the core.
  assign fifo_wr_en = held_valid && fifo_wr_ready && !fifo_wr_full;
  assign fifo_wr_data = {held_sof, !word_in_frame, held_word};

  // Permission
  sync_bit u_sync_permit_all (
    .clk  (hi_clk),
    .rst_n(rst_n),
    .d    (permit_all),
    .q    (permit_all_sync)
  );

  sync_bit u_sync_permit_response (
    .clk  (hi_clk),
    .rst_n(rst_n),
    .d    (permit_response),
    .q    (permit_response_sync)
  );

  always_ff @(posedge hi_clk or negedge rst_n) begin
    if (!rst_n)
      hi_ready <= 1'b0;
    else if (!fifo_wr_ready)
      hi_ready <= 1'b0;
    else if (permit_all_sync && permit_response_sync)
      hi_ready <= 1'b1;
    else if (permit_response_sync)
      hi_ready <= !hi_ready;
    else
      hi_ready <= 1'b0;
  end

endmodule
