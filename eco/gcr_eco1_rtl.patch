--- a/rtl/gcr_regs.sv
+++ b/rtl/gcr_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [5:0] STALL_COUNT = 6'h05;
   localparam logic [5:0] ID          = 6'h06;
 
-  localparam logic [31:0] ID_VALUE = 32'h47435201;
+  localparam logic [31:0] ID_VALUE = 32'h47435202;
 
   // Fabric reset register
   logic fabric_rst_n;
@@ -72,10 +72,8 @@
   assign s_axil_awready = fabric_rst_n & ~aw_held & ~bvalid_q;
   assign s_axil_wready  = fabric_rst_n & ~w_held & ~bvalid_q;
   assign s_axil_bvalid  = fabric_rst_n & bvalid_q;
-  assign s_axil_bresp   = 2'b00;
   assign s_axil_arready = fabric_rst_n & ~rvalid_q;
   assign s_axil_rvalid  = fabric_rst_n & rvalid_q;
-  assign s_axil_rresp   = 2'b00;
 
   // Transfers
   logic aw_take;
@@ -147,6 +145,12 @@
     aw_word <= s_axil_awaddr[7:2];
   end
 
+  // Write response
+  // aw_word holds the address of the write in flight until the next write is
+  // accepted, which is never while a response is pending, so its decode needs
+  // no register of its own.
+  assign s_axil_bresp = {s_axil_bvalid & (aw_word > ID), 1'b0};
+
   always_ff @(posedge w_gclk) begin
     w_data <= s_axil_wdata;
     w_strb <= s_axil_wstrb;
@@ -269,10 +273,16 @@
     .gated_clk (r_gclk)
   );
 
+  // Read response
+  logic r_unmapped;
+
   always_ff @(posedge r_gclk) begin
     s_axil_rdata <= read_value;
+    r_unmapped   <= s_axil_araddr[7:2] > ID;
   end
 
+  assign s_axil_rresp = {s_axil_rvalid & r_unmapped, 1'b0};
+
   // Core copy of the enable
   // One core register between CTRL and the segment input puts the fall of
   // seg_ready at the second core edge after the write.
