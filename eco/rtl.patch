diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -30,6 +30,7 @@
     "rtl/inbound_buffer.sv",
     "rtl/host_egress.sv",
     "rtl/spi_target.sv",
+    "rtl/link_downs.sv",
     "rtl/reg_file.sv",
     "rtl/clock_reset.sv",
     "rtl/bindura_core.sv",
diff -ruN a/rtl/link_downs.sv b/rtl/link_downs.sv
--- a/rtl/link_downs.sv
+++ b/rtl/link_downs.sv
@@ -0,0 +1,31 @@
+// LINK_DOWNS (revision 1.1): counts falls of the link up flag, saturating at 255. A clear in the
+// cycle of a fall leaves a count of 1, as the error counters do. The core reset clears the count
+// and the previous link state together, so the loss that a core reset causes is not counted.
+module link_downs (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       link_up,
+  input  logic       clear,
+  output logic [7:0] count
+);
+
+  logic link_up_q;
+  logic fall;
+
+  assign fall = link_up_q & ~link_up;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      link_up_q <= 1'b0;
+      count <= '0;
+    end else begin
+      link_up_q <= link_up;
+      if (clear) begin
+        count <= {7'b0, fall};
+      end else if (fall && count != 8'hff) begin
+        count <= count + 8'd1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,8 +1,8 @@
 // Register file behind the SPI target: identity, status, control, soft resets, time-outs, error
-// counters and the route table window. The handshake side takes the request toggle through a
-// synchronizer, serves one access and updates spi_rdata and the toggle it has seen together. That
-// side and RESET_COUNT run on the hard reset, so a core soft reset requested here is acknowledged
-// before it asserts and is never replayed. While the core is in reset every read returns all ones
+// counters, the link loss count (revision 1.1) and the route table window. The handshake side
+// takes the request toggle through a synchronizer, serves one access and updates spi_rdata and
+// the toggle it has seen together. That side and RESET_COUNT run on the hard reset, so a core
+// soft reset requested here is acknowledged before it asserts and is never replayed. While the core is in reset every read returns all ones
 // and every write is discarded.
 module reg_file (
   input  logic        clk,
@@ -50,7 +50,7 @@
   input  logic        route_parity_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0101;
   localparam logic [14:0] ADDR_ID = 15'h0000;
   localparam logic [14:0] ADDR_STATUS = 15'h0001;
   localparam logic [14:0] ADDR_CONTROL = 15'h0002;
@@ -58,6 +58,7 @@
   localparam logic [14:0] ADDR_TXN_TIMEOUT = 15'h0004;
   localparam logic [14:0] ADDR_LINK_TIMEOUT = 15'h0005;
   localparam logic [14:0] ADDR_RESET_COUNT = 15'h0006;
+  localparam logic [14:0] ADDR_LINK_DOWNS = 15'h0007;
   localparam logic [10:0] PAGE_COUNTERS = 11'h001;
   localparam logic [6:0] PAGE_ROUTE = 7'h01;
   localparam logic [15:0] TXN_TIMEOUT_RESET = 16'h0100;
@@ -75,6 +76,7 @@
   logic        read_finish;
   logic [31:0] register_value;
   logic [7:0]  reset_count;
+  logic [7:0]  link_downs_count;
   logic [15:0] counter [16];
 
   // Request handshake
@@ -192,6 +194,15 @@
     end
   end
 
+  // Link losses: falls of the link up flag, cleared by any write
+  link_downs u_link_downs (
+    .clk(clk),
+    .rst_n(rst_n),
+    .link_up(link_up),
+    .clear(register_write && spi_req_addr == ADDR_LINK_DOWNS),
+    .count(link_downs_count)
+  );
+
   // Register read
   always_comb begin
     register_value = '0;
@@ -206,6 +217,7 @@
       ADDR_TXN_TIMEOUT: register_value = {16'b0, txn_timeout};
       ADDR_LINK_TIMEOUT: register_value = {16'b0, link_timeout};
       ADDR_RESET_COUNT: register_value = {24'b0, reset_count};
+      ADDR_LINK_DOWNS: register_value = {24'b0, link_downs_count};
       default: ;
     endcase
   end
