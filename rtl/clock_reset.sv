// Test clock selection, reset synchronizers and the self-timed soft resets of every domain.
// RESET_N asserts every domain reset at once and each clocked domain releases it through its
// own synchronizer. A soft reset request holds its domain for 64 core_clk cycles, counted here
// under the hard reset only, so that the request logic never resets itself. In test mode every
// domain runs on core_clk and every reset follows RESET_N directly.
module clock_reset (
  input  logic       core_clk,
  input  logic       refclk,
  input  logic       rx_clk,
  input  logic       hi_clk,
  input  logic       spi_sclk,
  input  logic       reset_n,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic [3:0] soft_reset_req,

  output logic       ref_domain_clk,
  output logic       rx_domain_clk,
  output logic       hi_domain_clk,
  output logic       spi_domain_clk,
  output logic       ref_fall_clk,
  output logic       hi_fall_clk,
  output logic       spi_fall_clk,

  output logic       core_rst_n,
  output logic       core_hard_rst_n,
  output logic       ref_rst_n,
  output logic       rx_rst_n,
  output logic       hi_rst_n,
  output logic       spi_rst_n,

  output logic       core_in_reset,
  output logic       reset_report,
  output logic       cold
);

  localparam int SOFT_CORE = 0;
  localparam int SOFT_REF = 1;
  localparam int SOFT_RX = 2;
  localparam int SOFT_HI = 3;
  localparam int SOFT_RESET_CYCLES = 64;

  logic [3:0] soft_active;
  logic [3:0] domain_reset_n;
  logic       core_rst_n_q;
  logic       report_pending;
  logic       refclk_n;
  logic       hi_clk_n;
  logic       spi_sclk_n;

  // Test clock multiplexers
  clock_mux u_ref_clk_mux (
    .clk0(refclk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(ref_domain_clk)
  );

  clock_mux u_rx_clk_mux (
    .clk0(rx_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(rx_domain_clk)
  );

  clock_mux u_hi_clk_mux (
    .clk0(hi_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(hi_domain_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk0(spi_sclk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(spi_domain_clk)
  );

  // Falling-edge clocks of the lanes
  // The falling-edge flops take the inverted pad clock in functional mode and core_clk itself in
  // test mode. Scan then captures and shifts every flop on the rising edge, which leaves the tester
  // its whole budget on the lanes' ports instead of half a scan period.
  clock_invert u_ref_clk_invert (
    .clk(refclk),
    .clk_n(refclk_n)
  );

  clock_mux u_ref_fall_clk_mux (
    .clk0(refclk_n),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(ref_fall_clk)
  );

  clock_invert u_hi_clk_invert (
    .clk(hi_clk),
    .clk_n(hi_clk_n)
  );

  clock_mux u_hi_fall_clk_mux (
    .clk0(hi_clk_n),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(hi_fall_clk)
  );

  clock_invert u_spi_clk_invert (
    .clk(spi_sclk),
    .clk_n(spi_sclk_n)
  );

  clock_mux u_spi_fall_clk_mux (
    .clk0(spi_sclk_n),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(spi_fall_clk)
  );

  // Hard reset of the core domain
  reset_sync u_core_hard_reset (
    .clk(core_clk),
    .rst_n_in(reset_n),
    .test_mode(test_mode),
    .rst_n_out(core_hard_rst_n)
  );

  // Soft reset timers
  for (genvar d = 0; d < 4; d++) begin : g_soft
    logic [5:0] count;

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
      if (!core_hard_rst_n) begin
        count <= '0;
        soft_active[d] <= 1'b0;
      end else if (soft_reset_req[d]) begin
        count <= 6'(SOFT_RESET_CYCLES - 1);
        soft_active[d] <= 1'b1;
      end else if (count != '0) begin
        count <= count - 6'd1;
      end else begin
        soft_active[d] <= 1'b0;
      end
    end

    assign domain_reset_n[d] = reset_n & (~soft_active[d] | test_mode);
  end

  // Domain reset synchronizers
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(domain_reset_n[SOFT_CORE]),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ref_reset (
    .clk(ref_domain_clk),
    .rst_n_in(domain_reset_n[SOFT_REF]),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_n)
  );

  reset_sync u_rx_reset (
    .clk(rx_domain_clk),
    .rst_n_in(domain_reset_n[SOFT_RX]),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n)
  );

  reset_sync u_hi_reset (
    .clk(hi_domain_clk),
    .rst_n_in(domain_reset_n[SOFT_HI]),
    .test_mode(test_mode),
    .rst_n_out(hi_rst_n)
  );

  // SPI domain reset
  // SPI_SCLK runs only inside a transfer, so no synchronizer can release this reset. It is
  // held while SPI_CS_N is high and released by its falling edge, which is timed as recovery.
  assign spi_rst_n = test_mode ? reset_n : (reset_n & ~spi_cs_n);

  // Core reset status and report
  assign core_in_reset = ~core_rst_n;

  always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
    if (!core_hard_rst_n) begin
      cold <= 1'b1;
      report_pending <= 1'b0;
      core_rst_n_q <= 1'b0;
      reset_report <= 1'b0;
    end else begin
      core_rst_n_q <= core_rst_n;
      reset_report <= report_pending & core_rst_n & ~core_rst_n_q;
      if (soft_reset_req[SOFT_CORE]) begin
        cold <= 1'b0;
        report_pending <= 1'b1;
      end else if (core_rst_n && !core_rst_n_q) begin
        report_pending <= 1'b0;
      end
    end
  end

endmodule
