// Bindura-SRIO chip: pad ring, scan multiplexing, TX_CLK delay and the core
// Lint takes the inout pad pins for drivers and reports the input buses as unread
/* verilator lint_off UNUSEDSIGNAL */
module bindura (
  input  wire [19:0] RX_DATA,
  input  wire        RX_CLK,
  output wire [19:0] TX_DATA,
  output wire        TX_CLK,
  input  wire        REFCLK,
  input  wire [15:0] HI_DATA,
  input  wire        HI_FRAME,
  input  wire        HI_CLK,
  output wire        HI_READY,
  output wire [15:0] HO_DATA,
  output wire        HO_FRAME,
  output wire        HO_CLK,
  input  wire        HO_READY,
  input  wire        RESET_N,
  input  wire        TEST_MODE,
  input  wire        CORE_CLK,
  input  wire        SPI_SCLK,
  input  wire        SPI_CS_N,
  input  wire        SPI_MOSI,
  output wire        SPI_MISO
);
/* verilator lint_on UNUSEDSIGNAL */

  logic [19:0] rx_data;
  logic        rx_clk;
  logic [19:0] tx_data;
  logic        tx_clk_delayed;
  logic        refclk;
  logic [15:0] hi_data;
  logic        hi_frame;
  logic        hi_clk;
  logic        hi_ready;
  logic [15:0] ho_data;
  logic [15:0] ho_data_pad;
  logic        ho_frame;
  logic        ho_clk;
  logic        ho_ready;
  logic        reset_n;
  logic        test_mode;
  logic        scan_en;
  logic        core_clk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  // Scan chain ends
  // Tied low here. The layout flow joins the last flop of chain i to the scan input of the
  // multiplexer before HO_DATA[i] once the chains are stitched.
  logic [15:0] scan_out;

  assign scan_out = '0;

  // Test mode: HI_FRAME is scan enable and HO_DATA carries the scan outputs
  assign scan_en = test_mode & hi_frame;

  // The functional constraints cut hold and bound setup on every scan data pin, because no flop
  // loads its scan data while TEST_MODE is low. This holds the scan enable to that.
  assert property (@(posedge core_clk) !test_mode |-> !scan_en)
    else $error("scan enable high on a core_clk edge with TEST_MODE low");

  // Scan outputs before the HO_DATA pads
  // Kit cells, because synthesis folded a plain select into the output logic while the scan inputs
  // were still tied low, and the flow had to build the multiplexers again in the layout.
  scan_mux u_scan_mux_0 (.functional(ho_data[0]), .scan(scan_out[0]), .test_mode(test_mode), .out(ho_data_pad[0]));
  scan_mux u_scan_mux_1 (.functional(ho_data[1]), .scan(scan_out[1]), .test_mode(test_mode), .out(ho_data_pad[1]));
  scan_mux u_scan_mux_2 (.functional(ho_data[2]), .scan(scan_out[2]), .test_mode(test_mode), .out(ho_data_pad[2]));
  scan_mux u_scan_mux_3 (.functional(ho_data[3]), .scan(scan_out[3]), .test_mode(test_mode), .out(ho_data_pad[3]));
  scan_mux u_scan_mux_4 (.functional(ho_data[4]), .scan(scan_out[4]), .test_mode(test_mode), .out(ho_data_pad[4]));
  scan_mux u_scan_mux_5 (.functional(ho_data[5]), .scan(scan_out[5]), .test_mode(test_mode), .out(ho_data_pad[5]));
  scan_mux u_scan_mux_6 (.functional(ho_data[6]), .scan(scan_out[6]), .test_mode(test_mode), .out(ho_data_pad[6]));
  scan_mux u_scan_mux_7 (.functional(ho_data[7]), .scan(scan_out[7]), .test_mode(test_mode), .out(ho_data_pad[7]));
  scan_mux u_scan_mux_8 (.functional(ho_data[8]), .scan(scan_out[8]), .test_mode(test_mode), .out(ho_data_pad[8]));
  scan_mux u_scan_mux_9 (.functional(ho_data[9]), .scan(scan_out[9]), .test_mode(test_mode), .out(ho_data_pad[9]));
  scan_mux u_scan_mux_10 (.functional(ho_data[10]), .scan(scan_out[10]), .test_mode(test_mode), .out(ho_data_pad[10]));
  scan_mux u_scan_mux_11 (.functional(ho_data[11]), .scan(scan_out[11]), .test_mode(test_mode), .out(ho_data_pad[11]));
  scan_mux u_scan_mux_12 (.functional(ho_data[12]), .scan(scan_out[12]), .test_mode(test_mode), .out(ho_data_pad[12]));
  scan_mux u_scan_mux_13 (.functional(ho_data[13]), .scan(scan_out[13]), .test_mode(test_mode), .out(ho_data_pad[13]));
  scan_mux u_scan_mux_14 (.functional(ho_data[14]), .scan(scan_out[14]), .test_mode(test_mode), .out(ho_data_pad[14]));
  scan_mux u_scan_mux_15 (.functional(ho_data[15]), .scan(scan_out[15]), .test_mode(test_mode), .out(ho_data_pad[15]));

  // Forwarded transmit clock
  delay_line u_tx_clk_delay (
    .clk_in(refclk),
    .clk_out(tx_clk_delayed)
  );

  bindura_core u_core (
    .core_clk(core_clk),
    .refclk(refclk),
    .rx_clk(rx_clk),
    .hi_clk(hi_clk),
    .spi_sclk(spi_sclk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .tx_data(tx_data),
    .hi_data(hi_data),
    .hi_frame(hi_frame),
    .hi_ready(hi_ready),
    .ho_data(ho_data),
    .ho_frame(ho_frame),
    .ho_clk(ho_clk),
    .ho_ready(ho_ready),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Pads, in ring order on each side
  // Their supply pins are joined by the global connections of the floorplan, not in the netlist.
  // The kit models the pad pin as inout, which lint takes for a second driver of an input port.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */
  // South, west to east
  sg13g2_IOPadIn u_pad_RX_DATA_0 (.pad(RX_DATA[0]), .p2c(rx_data[0]));
  sg13g2_IOPadIn u_pad_RX_DATA_1 (.pad(RX_DATA[1]), .p2c(rx_data[1]));
  sg13g2_IOPadIn u_pad_RX_DATA_2 (.pad(RX_DATA[2]), .p2c(rx_data[2]));
  sg13g2_IOPadIn u_pad_RX_DATA_3 (.pad(RX_DATA[3]), .p2c(rx_data[3]));
  sg13g2_IOPadIn u_pad_RX_DATA_4 (.pad(RX_DATA[4]), .p2c(rx_data[4]));
  sg13g2_IOPadIn u_pad_RX_DATA_5 (.pad(RX_DATA[5]), .p2c(rx_data[5]));
  sg13g2_IOPadIn u_pad_RX_DATA_6 (.pad(RX_DATA[6]), .p2c(rx_data[6]));
  sg13g2_IOPadIn u_pad_RX_DATA_7 (.pad(RX_DATA[7]), .p2c(rx_data[7]));
  sg13g2_IOPadIn u_pad_RX_DATA_8 (.pad(RX_DATA[8]), .p2c(rx_data[8]));
  sg13g2_IOPadIn u_pad_RX_DATA_9 (.pad(RX_DATA[9]), .p2c(rx_data[9]));
  sg13g2_IOPadIn u_pad_RX_DATA_10 (.pad(RX_DATA[10]), .p2c(rx_data[10]));
  sg13g2_IOPadIn u_pad_RX_DATA_11 (.pad(RX_DATA[11]), .p2c(rx_data[11]));
  sg13g2_IOPadIn u_pad_RX_DATA_12 (.pad(RX_DATA[12]), .p2c(rx_data[12]));
  sg13g2_IOPadIn u_pad_RX_DATA_13 (.pad(RX_DATA[13]), .p2c(rx_data[13]));
  sg13g2_IOPadIn u_pad_RX_DATA_14 (.pad(RX_DATA[14]), .p2c(rx_data[14]));
  sg13g2_IOPadIn u_pad_RX_DATA_15 (.pad(RX_DATA[15]), .p2c(rx_data[15]));
  sg13g2_IOPadIn u_pad_RX_DATA_16 (.pad(RX_DATA[16]), .p2c(rx_data[16]));
  sg13g2_IOPadIn u_pad_RX_DATA_17 (.pad(RX_DATA[17]), .p2c(rx_data[17]));
  sg13g2_IOPadIn u_pad_RX_DATA_18 (.pad(RX_DATA[18]), .p2c(rx_data[18]));
  sg13g2_IOPadIn u_pad_RX_DATA_19 (.pad(RX_DATA[19]), .p2c(rx_data[19]));
  sg13g2_IOPadIn u_pad_RX_CLK (.pad(RX_CLK), .p2c(rx_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  // East, south to north
  sg13g2_IOPadOut16mA u_pad_TX_DATA_0 (.pad(TX_DATA[0]), .c2p(tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_1 (.pad(TX_DATA[1]), .c2p(tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_2 (.pad(TX_DATA[2]), .c2p(tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_3 (.pad(TX_DATA[3]), .c2p(tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_4 (.pad(TX_DATA[4]), .c2p(tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_5 (.pad(TX_DATA[5]), .c2p(tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_6 (.pad(TX_DATA[6]), .c2p(tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_7 (.pad(TX_DATA[7]), .c2p(tx_data[7]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_8 (.pad(TX_DATA[8]), .c2p(tx_data[8]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_9 (.pad(TX_DATA[9]), .c2p(tx_data[9]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_10 (.pad(TX_DATA[10]), .c2p(tx_data[10]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_11 (.pad(TX_DATA[11]), .c2p(tx_data[11]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_12 (.pad(TX_DATA[12]), .c2p(tx_data[12]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_13 (.pad(TX_DATA[13]), .c2p(tx_data[13]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_14 (.pad(TX_DATA[14]), .c2p(tx_data[14]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_15 (.pad(TX_DATA[15]), .c2p(tx_data[15]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_16 (.pad(TX_DATA[16]), .c2p(tx_data[16]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_17 (.pad(TX_DATA[17]), .c2p(tx_data[17]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_18 (.pad(TX_DATA[18]), .c2p(tx_data[18]));
  sg13g2_IOPadOut16mA u_pad_TX_DATA_19 (.pad(TX_DATA[19]), .c2p(tx_data[19]));
  sg13g2_IOPadOut16mA u_pad_TX_CLK (.pad(TX_CLK), .c2p(tx_clk_delayed));
  sg13g2_IOPadIn u_pad_REFCLK (.pad(REFCLK), .p2c(refclk));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // North, east to west
  sg13g2_IOPadOut16mA u_pad_HO_DATA_0 (.pad(HO_DATA[0]), .c2p(ho_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_1 (.pad(HO_DATA[1]), .c2p(ho_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_2 (.pad(HO_DATA[2]), .c2p(ho_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_3 (.pad(HO_DATA[3]), .c2p(ho_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_4 (.pad(HO_DATA[4]), .c2p(ho_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_5 (.pad(HO_DATA[5]), .c2p(ho_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_6 (.pad(HO_DATA[6]), .c2p(ho_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_7 (.pad(HO_DATA[7]), .c2p(ho_data_pad[7]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_8 (.pad(HO_DATA[8]), .c2p(ho_data_pad[8]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_9 (.pad(HO_DATA[9]), .c2p(ho_data_pad[9]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_10 (.pad(HO_DATA[10]), .c2p(ho_data_pad[10]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_11 (.pad(HO_DATA[11]), .c2p(ho_data_pad[11]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_12 (.pad(HO_DATA[12]), .c2p(ho_data_pad[12]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_13 (.pad(HO_DATA[13]), .c2p(ho_data_pad[13]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_14 (.pad(HO_DATA[14]), .c2p(ho_data_pad[14]));
  sg13g2_IOPadOut16mA u_pad_HO_DATA_15 (.pad(HO_DATA[15]), .c2p(ho_data_pad[15]));
  sg13g2_IOPadOut16mA u_pad_HO_FRAME (.pad(HO_FRAME), .c2p(ho_frame));
  sg13g2_IOPadOut16mA u_pad_HO_CLK (.pad(HO_CLK), .c2p(ho_clk));
  sg13g2_IOPadIn u_pad_HO_READY (.pad(HO_READY), .p2c(ho_ready));
  sg13g2_IOPadIn u_pad_RESET_N (.pad(RESET_N), .p2c(reset_n));
  sg13g2_IOPadIn u_pad_TEST_MODE (.pad(TEST_MODE), .p2c(test_mode));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  sg13g2_IOPadIn u_pad_CORE_CLK (.pad(CORE_CLK), .p2c(core_clk));

  // West, north to south
  sg13g2_IOPadIn u_pad_HI_DATA_0 (.pad(HI_DATA[0]), .p2c(hi_data[0]));
  sg13g2_IOPadIn u_pad_HI_DATA_1 (.pad(HI_DATA[1]), .p2c(hi_data[1]));
  sg13g2_IOPadIn u_pad_HI_DATA_2 (.pad(HI_DATA[2]), .p2c(hi_data[2]));
  sg13g2_IOPadIn u_pad_HI_DATA_3 (.pad(HI_DATA[3]), .p2c(hi_data[3]));
  sg13g2_IOPadIn u_pad_HI_DATA_4 (.pad(HI_DATA[4]), .p2c(hi_data[4]));
  sg13g2_IOPadIn u_pad_HI_DATA_5 (.pad(HI_DATA[5]), .p2c(hi_data[5]));
  sg13g2_IOPadIn u_pad_HI_DATA_6 (.pad(HI_DATA[6]), .p2c(hi_data[6]));
  sg13g2_IOPadIn u_pad_HI_DATA_7 (.pad(HI_DATA[7]), .p2c(hi_data[7]));
  sg13g2_IOPadIn u_pad_HI_DATA_8 (.pad(HI_DATA[8]), .p2c(hi_data[8]));
  sg13g2_IOPadIn u_pad_HI_DATA_9 (.pad(HI_DATA[9]), .p2c(hi_data[9]));
  sg13g2_IOPadIn u_pad_HI_DATA_10 (.pad(HI_DATA[10]), .p2c(hi_data[10]));
  sg13g2_IOPadIn u_pad_HI_DATA_11 (.pad(HI_DATA[11]), .p2c(hi_data[11]));
  sg13g2_IOPadIn u_pad_HI_DATA_12 (.pad(HI_DATA[12]), .p2c(hi_data[12]));
  sg13g2_IOPadIn u_pad_HI_DATA_13 (.pad(HI_DATA[13]), .p2c(hi_data[13]));
  sg13g2_IOPadIn u_pad_HI_DATA_14 (.pad(HI_DATA[14]), .p2c(hi_data[14]));
  sg13g2_IOPadIn u_pad_HI_DATA_15 (.pad(HI_DATA[15]), .p2c(hi_data[15]));
  sg13g2_IOPadIn u_pad_HI_FRAME (.pad(HI_FRAME), .p2c(hi_frame));
  sg13g2_IOPadIn u_pad_HI_CLK (.pad(HI_CLK), .p2c(hi_clk));
  sg13g2_IOPadOut30mA u_pad_HI_READY (.pad(HI_READY), .c2p(hi_ready));
  sg13g2_IOPadIn u_pad_SPI_SCLK (.pad(SPI_SCLK), .p2c(spi_sclk));
  sg13g2_IOPadIn u_pad_SPI_CS_N (.pad(SPI_CS_N), .p2c(spi_cs_n));
  sg13g2_IOPadIn u_pad_SPI_MOSI (.pad(SPI_MOSI), .p2c(spi_mosi));
  sg13g2_IOPadOut30mA u_pad_SPI_MISO (.pad(SPI_MISO), .c2p(spi_miso));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
