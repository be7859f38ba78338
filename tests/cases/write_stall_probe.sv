// Host ingress probe for the write stall study, bound into the testbench by hand and never part
// of the bench's file list. It reads the design's hierarchy, so it runs on the RTL only.
module write_stall_probe;
  int hold_off_cycles = 0;
  int staging_stalls = 0;
  int frames = 0;
  int posts = 0;
  realtime frame_ends[$];
  realtime longest_ns = 0;
  realtime latency_ns;

  always @(negedge bindura_tb.HI_FRAME) begin
    frames++;
    frame_ends.push_back($realtime);
  end

  // A word waits while the previous one sits in the staging write register. The mutant holds
  // it off in exactly these cycles, because the register is always accepted here.
  always @(posedge bindura_tb.dut.u_core.u_host_ingress.clk) begin
    if (bindura_tb.dut.u_core.u_host_ingress.in_valid && bindura_tb.dut.u_core.u_host_ingress.os_wr_valid
        && !bindura_tb.dut.u_core.u_host_ingress.fifo_rd_abort)
      hold_off_cycles++;
    if (bindura_tb.dut.u_core.u_host_ingress.os_wr_valid && !bindura_tb.dut.u_core.u_host_ingress.os_wr_ready)
      staging_stalls++;
    if (bindura_tb.dut.u_core.u_host_ingress.post_valid) begin
      posts++;
      if (frame_ends.size() > 0) begin
        latency_ns = $realtime - frame_ends.pop_front();
        if (latency_ns > longest_ns)
          longest_ns = latency_ns;
      end
    end
  end

  // Frames and posts pair up in order only where every frame is posted, as in the workload
  final
    $display("PROBE hold_off_cycles %0d staging_stalls %0d frames %0d posts %0d longest_frame_end_to_post_ns %0.3f",
             hold_off_cycles, staging_stalls, frames, posts, longest_ns);
endmodule

bind bindura_tb write_stall_probe u_write_stall_probe();
