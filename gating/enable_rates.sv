// Enable rate of every clock gate on the workload, bound into the clock_gate wrapper

`timescale 1ns / 1ps

module enable_rates #(
  parameter realtime WINDOW_START_NS = 73462.0,
  parameter realtime WINDOW_END_NS = 373462.0
) (
  input logic clk,
  input logic enable
);

  longint window_cycles = 0;
  longint window_enabled = 0;
  longint run_cycles = 0;
  longint run_enabled = 0;

  // The latch is transparent while clk is low, so the value read at the rising edge is the one the
  // gate acts on
  always @(posedge clk) begin
    run_cycles++;
    if (enable === 1'b1)
      run_enabled++;
    if ($realtime >= WINDOW_START_NS && $realtime < WINDOW_END_NS) begin
      window_cycles++;
      if (enable === 1'b1)
        window_enabled++;
    end
  end

  // %m may name a scope below this instance (Verilator adds the final block's own), so the path is
  // cut at the bound instance's name
  final begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = path.len();
    for (int i = path.len() - 15; i >= 0; i--)
      if (path.substr(i, i + 14) == ".u_enable_rates") begin
        cut = i;
        break;
      end
    $display("ENABLE %s %0d %0d %0d %0d", path.substr(0, cut - 1), window_cycles, window_enabled,
             run_cycles, run_enabled);
  end

endmodule

bind clock_gate enable_rates u_enable_rates (
  .clk(clk),
  .enable(enable)
);
