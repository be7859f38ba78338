// Queue invariant of the link receiver. A squashed decision waits only while the receiver is
// stopped outside a packet, so no packet can close and push behind it.
module link_rx_squashed_check (
  input logic [2:0] queue_count,
  input logic [3:0] queue_squashed,
  input logic       queue_push,
  input logic       squash_now,
  input logic       input_stopped,
  input logic       retry_stopped,
  input logic       in_packet
);

  logic [3:0] occupied;
  logic       squashed_waiting;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign occupied[entry] = 3'(entry) < queue_count;
  end

  assign squashed_waiting = |(queue_squashed & occupied);

  // The push that goes with squash_now is the squashed rest of a streamed packet, and in that
  // cycle every entry is squashed in both copies.
  always @* begin
    assert (!squashed_waiting || (input_stopped || retry_stopped) && !in_packet);
    assert (!queue_push || squash_now || !squashed_waiting);
  end

endmodule
