--- a/tb/gcr_tb.sv
+++ b/tb/gcr_tb.sv
@@ -26,7 +26,12 @@
   localparam logic [7:0] AddrBinCount = 8'h10;
   localparam logic [7:0] AddrStallCount = 8'h14;
   localparam logic [7:0] AddrId = 8'h18;
-  localparam logic [31:0] IdValue = 32'h4743_5201;
+  localparam logic [31:0] IdValue = 32'h4743_5202;
+  localparam int MappedWords = 7;
+
+  // Responses
+  localparam logic [1:0] OkayResponse = 2'b00;
+  localparam logic [1:0] SlaveErrorResponse = 2'b10;
 
   // Write channel orders
   localparam int Together = 0;
@@ -143,6 +148,21 @@
     return (index % 2) == 0;
   endfunction
 
+  // Word addresses above ID are unmapped
+  function automatic bit is_unmapped(input logic [7:0] address);
+    return address[7:2] > AddrId[7:2];
+  endfunction
+
+  function automatic logic [1:0] address_response(input logic [7:0] address);
+    return is_unmapped(address) ? SlaveErrorResponse : OkayResponse;
+  endfunction
+
+  function automatic string response_name(input logic [1:0] response);
+    if (response === OkayResponse) return "OKAY";
+    if (response === SlaveErrorResponse) return "SLVERR";
+    return $sformatf("%b", response);
+  endfunction
+
   // Run state and error reporting
   string test_name;
   int    seed = 1;
@@ -720,6 +740,14 @@
       if (s_axil_rvalid && !(cycle >= r_open_edge && cycle < r_close_edge)) begin
         report_error("rvalid high with no read response due");
       end
+      if (!s_axil_bvalid && s_axil_bresp !== OkayResponse) begin
+        report_error($sformatf("bresp %s while bvalid is low, expected OKAY",
+                               response_name(s_axil_bresp)));
+      end
+      if (!s_axil_rvalid && s_axil_rresp !== OkayResponse) begin
+        report_error($sformatf("rresp %s while rvalid is low, expected OKAY",
+                               response_name(s_axil_rresp)));
+      end
       if (previous_bvalid && !previous_b_taken) begin
         if (!s_axil_bvalid) report_error("bvalid fell without a transfer");
         else if (s_axil_bresp !== previous_bresp) report_error("bresp changed while waiting");
@@ -859,7 +887,13 @@
         finish_run();
       end
       wait_fabric_drive();
-      if (address_edge >= 0) s_axil_awvalid = 1'b0;
+
+      // The address lines change once the address is taken, so that a
+      // response decoded from the port instead of the held address shows.
+      if (address_edge >= 0) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr = ~address;
+      end
       if (data_edge >= 0) s_axil_wvalid = 1'b0;
       if (order == AddressFirst && address_edge >= 0 && data_edge < 0 && !s_axil_wvalid
           && edge_index >= address_edge + 4) begin
@@ -885,7 +919,11 @@
       if (s_axil_awready || s_axil_wready) report_error("write channel ready while a response is pending");
       if (s_axil_bvalid && s_axil_bready) begin
         b_close_edge = edge_index + 1;
-        if (s_axil_bresp != 2'b00) report_error($sformatf("bresp %0d", s_axil_bresp));
+        if (s_axil_bresp !== address_response(address)) begin
+          report_error($sformatf("write to 0x%02h answered %s, expected %s", address,
+                                 response_name(s_axil_bresp),
+                                 response_name(address_response(address))));
+        end
         last_activity = edge_index;
         break;
       end
@@ -934,6 +972,7 @@
       wait_fabric_drive();
     end
     s_axil_arvalid = 1'b0;
+    s_axil_araddr = ~address;
 
     delay = response_delay;
     first_sample = 1'b1;
@@ -946,7 +985,15 @@
       if (s_axil_rvalid && s_axil_rready) begin
         r_close_edge = edge_index + 1;
         data = s_axil_rdata;
-        if (s_axil_rresp != 2'b00) report_error($sformatf("rresp %0d", s_axil_rresp));
+        if (s_axil_rresp !== address_response(address)) begin
+          report_error($sformatf("read of 0x%02h answered %s, expected %s", address,
+                                 response_name(s_axil_rresp),
+                                 response_name(address_response(address))));
+        end
+        if (is_unmapped(address) && data !== 32'h0) begin
+          report_error($sformatf("read of unmapped 0x%02h returned 0x%08h, expected zero", address,
+                                 data));
+        end
         last_activity = edge_index;
         break;
       end
@@ -1582,6 +1629,303 @@
     $display("axi: %0d stall cycles in heavy_light", value);
   endtask
 
+  // Unmapped addresses
+  //
+  // The bench keeps the value that each register should read. Each unmapped
+  // access is followed by a mapped one, so that a response code left over from
+  // the access before would show.
+  logic [31:0] register_value [MappedWords];
+  string       register_name [MappedWords] = '{"CTRL", "STATUS", "SEG_COUNT", "JOB_COUNT",
+                                               "BIN_COUNT", "STALL_COUNT", "ID"};
+
+  function automatic void note_register_write(input logic [7:0] address, input logic [31:0] data);
+    if (address[7:2] == AddrCtrl[7:2]) register_value[0] = {31'd0, data[0]};
+    if (address[7:2] >= AddrSegCount[7:2] && address[7:2] <= AddrStallCount[7:2]) begin
+      register_value[address[7:2]] = data;
+    end
+  endfunction
+
+  function automatic logic [31:0] expected_read(input logic [7:0] address);
+    return is_unmapped(address) ? 32'h0 : register_value[address[7:2]];
+  endfunction
+
+  task automatic expect_one_edge(input string what, input int write_edge, input int read_edge);
+    if (write_edge != read_edge) begin
+      report_error($sformatf("%s taken at edges %0d and %0d, expected one edge", what, write_edge,
+                             read_edge));
+    end
+  endtask
+
+  task automatic expect_every_register(input string what);
+    for (int word = 0; word < MappedWords; word++) begin
+      expect_register(8'(4 * word), register_value[word], {register_name[word], " ", what});
+    end
+  endtask
+
+  // A write and a read left waiting for a fabric reset. The write offers its
+  // address alone, or its data too, so that its response waits.
+  task automatic leave_requests_open(input logic [7:0] write_address, input bit with_data,
+                                     input logic [7:0] read_address);
+    bit read_taken;
+    bit write_taken;
+    int waited;
+    wait_fabric_drive();
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    s_axil_awvalid = 1'b1;
+    s_axil_awaddr = write_address;
+    s_axil_wvalid = with_data;
+    s_axil_wdata = 32'hFFFF_FFFF;
+    s_axil_wstrb = 4'hF;
+    s_axil_arvalid = 1'b1;
+    s_axil_araddr = read_address;
+    read_taken = 1'b0;
+    write_taken = 1'b0;
+    waited = 0;
+    while (!read_taken || !write_taken) begin
+      wait_fabric_sample();
+      if (s_axil_arvalid && s_axil_arready) begin
+        read_taken = 1'b1;
+        r_open_edge = edge_index + 1;
+        r_close_edge = Never;
+      end
+      if (s_axil_awvalid && s_axil_awready && (s_axil_wready || !with_data)) begin
+        write_taken = 1'b1;
+        if (with_data) begin
+          b_open_edge = edge_index + 1;
+          b_close_edge = Never;
+        end
+      end
+      waited += 1;
+      if (waited > AxiWaitLimit) begin
+        report_error("AXI requests not accepted before the fabric reset");
+        finish_run();
+      end
+      wait_fabric_drive();
+      if (read_taken) begin
+        s_axil_arvalid = 1'b0;
+        s_axil_araddr = ~read_address;
+      end
+      if (write_taken) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr = ~write_address;
+        s_axil_wvalid = 1'b0;
+      end
+    end
+    last_activity = edge_index;
+
+    // Responses held while ready is low
+    repeat (3) begin
+      wait_fabric_sample();
+      if (!s_axil_rvalid) begin
+        report_error($sformatf("rvalid low while the read of 0x%02h waits, expected high",
+                               read_address));
+      end else if (s_axil_rresp !== address_response(read_address)) begin
+        report_error($sformatf("read of 0x%02h waits with %s, expected %s", read_address,
+                               response_name(s_axil_rresp),
+                               response_name(address_response(read_address))));
+      end else if (s_axil_rdata !== expected_read(read_address)) begin
+        report_error($sformatf("read of 0x%02h waits with 0x%08h, expected 0x%08h", read_address,
+                               s_axil_rdata, expected_read(read_address)));
+      end
+      if (with_data && !s_axil_bvalid) begin
+        report_error($sformatf("bvalid low while the write to 0x%02h waits, expected high",
+                               write_address));
+      end else if (with_data && s_axil_bresp !== address_response(write_address)) begin
+        report_error($sformatf("write to 0x%02h waits with %s, expected %s", write_address,
+                               response_name(s_axil_bresp),
+                               response_name(address_response(write_address))));
+      end
+    end
+    @(control_point);
+  endtask
+
+  // Fabric reset of four fabric cycles, which drops the requests left open
+  task automatic pulse_fabric_reset(output int release_edge);
+    int reset_start;
+    wait_fabric_control();
+    reset_start = edge_index;
+    fabric_reset_request = 1'b1;
+    fabric_low_edge = reset_start + 2;
+    fabric_high_edge = Never;
+    if (b_close_edge == Never) b_close_edge = fabric_low_edge;
+    if (r_close_edge == Never) r_close_edge = fabric_low_edge;
+    if (!ctrl_enable) enable_low_until = fabric_low_edge;
+    ctrl_enable = 1'b1;
+    register_value[0] = 32'h1;
+    while (edge_index < reset_start + 8) @(control_point);
+    release_edge = edge_index;
+    fabric_reset_request = 1'b0;
+    fabric_high_edge = release_edge + 2;
+  endtask
+
+  task automatic run_unmapped();
+    logic [7:0]  unmapped_address [11];
+    logic [7:0]  address;
+    logic [7:0]  mapped_address;
+    logic [31:0] data;
+    logic [31:0] read_value;
+    int          word;
+    int          effect_edge;
+    int          read_edge;
+    int          release_edge;
+    int          first_release;
+    unmapped_address = '{8'h1C, 8'h1F, 8'h20, 8'h3C, 8'h40, 8'h5D, 8'h7C, 8'h80, 8'hB6, 8'hFC,
+                         8'hFF};
+
+    // Reset values, ID and address bits 1:0
+    foreach (register_value[i]) register_value[i] = 32'h0;
+    register_value[0] = 32'h1;
+    register_value[6] = IdValue;
+    expect_every_register("reset value");
+    for (int i = 0; i < MappedWords; i++) begin
+      expect_register(8'(4 * i + 3), register_value[i],
+                      {register_name[i], " with address bits 1:0 set"});
+    end
+
+    // Writes to STATUS and ID in every order
+    for (int order = Together; order <= DataFirst; order++) begin
+      axi_write(AddrStatus, 32'hFFFF_FFFF, 4'hF, order, order + 1, effect_edge);
+      axi_write(8'h1B, 32'h0, 4'hF, order, 3 - order, effect_edge);
+      axi_write(AddrId, 32'hFFFF_FFFF, 4'hF, order, 0, effect_edge);
+    end
+    expect_register(AddrStatus, 32'h0, "STATUS after writes");
+    expect_register(AddrId, IdValue, "ID after writes");
+
+    // Every write order and response delay, mapped and unmapped in turn
+    foreach (unmapped_address[i]) begin
+      address = unmapped_address[i];
+      for (int order = Together; order <= DataFirst; order++) begin
+        axi_write(address, {address, 8'h5A, address, 8'hA4}, 4'hF, order, (i + order) % 5,
+                  effect_edge);
+        word = (3 * i + order) % MappedWords;
+        mapped_address = 8'(4 * word + order);
+        data = (word == 0) ? 32'h1 : {8'(i), 8'(order), 8'(word), 8'h3C};
+        axi_write(mapped_address, data, 4'hF, order, (i + order + 2) % 5, effect_edge);
+        note_register_write(mapped_address, data);
+      end
+      axi_read(address, i % 5, read_value, read_edge);
+      word = i % MappedWords;
+      axi_read(8'(4 * word), (i + 3) % 5, read_value, read_edge);
+      if (read_value !== register_value[word]) begin
+        report_error($sformatf("%s read after an unmapped read returns 0x%08h, expected 0x%08h",
+                               register_name[word], read_value, register_value[word]));
+      end
+    end
+    expect_every_register("after the unmapped sweep");
+
+    // Unmapped writes whose low address bits match a register, of all ones
+    // with CTRL.enable clear and of zeros with it set
+    write_register(AddrCtrl, 32'h0);
+    note_register_write(AddrCtrl, 32'h0);
+    for (int i = 0; i < MappedWords; i++) begin
+      axi_write(8'(4 * (i + 8)), 32'hFFFF_FFFF, 4'hF, i % 3, 0, effect_edge);
+      axi_write(8'(4 * (i + 16)), 32'hFFFF_FFFF, 4'hF, (i + 1) % 3, 0, effect_edge);
+      axi_write(8'(4 * (i + 32)), 32'hFFFF_FFFF, 4'hF, (i + 2) % 3, 0, effect_edge);
+    end
+    expect_every_register("after unmapped writes of all ones");
+    write_register(AddrCtrl, 32'h1);
+    note_register_write(AddrCtrl, 32'h1);
+    for (int i = 0; i < MappedWords; i++) begin
+      axi_write(8'(4 * (i + 8)), 32'h0, 4'hF, (i + 2) % 3, 0, effect_edge);
+      axi_write(8'(4 * (i + 16)), 32'h0, 4'hF, i % 3, 0, effect_edge);
+      axi_write(8'(4 * (i + 32)), 32'h0, 4'hF, (i + 1) % 3, 0, effect_edge);
+    end
+    expect_every_register("after unmapped writes of zeros");
+
+    // CTRL write beside an unmapped read
+    fork
+      axi_write(AddrCtrl, 32'h0, 4'hF, Together, 2, effect_edge);
+      axi_read(8'h1C, 1, read_value, read_edge);
+    join
+    note_register_write(AddrCtrl, 32'h0);
+    expect_one_edge("CTRL write and unmapped read", effect_edge, read_edge);
+
+    // Unmapped write beside a CTRL read
+    fork
+      axi_write(8'h20, 32'hFFFF_FFFF, 4'hF, Together, 1, effect_edge);
+      axi_read(AddrCtrl, 2, read_value, read_edge);
+    join
+    expect_one_edge("unmapped write and CTRL read", effect_edge, read_edge);
+    if (read_value !== 32'h0) begin
+      report_error($sformatf("CTRL read beside an unmapped write returns 0x%08h, expected 0x0",
+                             read_value));
+    end
+    expect_register(AddrCtrl, 32'h0, "CTRL after an unmapped write beside its read");
+
+    // Unmapped write beside an ID read
+    fork
+      axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF, Together, 0, effect_edge);
+      axi_read(AddrId, 0, read_value, read_edge);
+    join
+    expect_one_edge("unmapped write and ID read", effect_edge, read_edge);
+    if (read_value !== IdValue) begin
+      report_error($sformatf("ID read beside an unmapped write returns 0x%08h, expected 0x%08h",
+                             read_value, IdValue));
+    end
+
+    // SEG_COUNT write beside a read of word 10, then a write of word 18
+    // beside a SEG_COUNT read
+    fork
+      axi_write(AddrSegCount, 32'h5555_AAAA, 4'hF, Together, 3, effect_edge);
+      axi_read(8'h28, 0, read_value, read_edge);
+    join
+    note_register_write(AddrSegCount, 32'h5555_AAAA);
+    expect_one_edge("SEG_COUNT write and unmapped read", effect_edge, read_edge);
+    fork
+      axi_write(8'h48, 32'h0, 4'hF, Together, 0, effect_edge);
+      axi_read(AddrSegCount, 3, read_value, read_edge);
+    join
+    expect_one_edge("unmapped write and SEG_COUNT read", effect_edge, read_edge);
+    if (read_value !== 32'h5555_AAAA) begin
+      report_error($sformatf("SEG_COUNT read beside an unmapped write returns 0x%08h, expected 0x%08h",
+                             read_value, 32'h5555_AAAA));
+    end
+    expect_every_register("after requests at one edge");
+    write_register(AddrCtrl, 32'h1);
+    note_register_write(AddrCtrl, 32'h1);
+
+    // Fabric reset with an unmapped write address held and an unmapped read
+    // waiting, then mapped requests in the first cycle after it
+    leave_requests_open(8'h80, 1'b0, 8'hFC);
+    pulse_fabric_reset(release_edge);
+    first_release = release_edge;
+    fork
+      axi_write(AddrJobCount, 32'h0000_7001, 4'hF, DataFirst, 1, effect_edge);
+      axi_read(AddrCtrl, 2, read_value, read_edge);
+    join
+    note_register_write(AddrJobCount, 32'h0000_7001);
+    if (read_edge != release_edge + 4) begin
+      report_error($sformatf("CTRL read after the fabric reset taken at edge %0d, expected %0d",
+                             read_edge, release_edge + 4));
+    end
+    if (read_value !== 32'h1) begin
+      report_error($sformatf("CTRL reads 0x%08h after the fabric reset, expected 0x1", read_value));
+    end
+
+    // Fabric reset with an unmapped write response and an ID read waiting,
+    // then unmapped requests in the first cycle after it
+    leave_requests_open(8'h3C, 1'b1, AddrId);
+    pulse_fabric_reset(release_edge);
+    fork
+      axi_write(8'h1C, 32'hFFFF_FFFF, 4'hF, Together, 2, effect_edge);
+      axi_read(8'h40, 3, read_value, read_edge);
+    join
+    expect_one_edge("unmapped write and read after the fabric reset", effect_edge, read_edge);
+    if (read_edge != release_edge + 4) begin
+      report_error($sformatf("unmapped read after the fabric reset taken at edge %0d, expected %0d",
+                             read_edge, release_edge + 4));
+    end
+    expect_every_register("after the fabric resets");
+
+    // Counters for the idle tail
+    final_segments = register_value[AddrSegCount[7:2]];
+    final_spans = register_value[AddrJobCount[7:2]];
+    final_bins = register_value[AddrBinCount[7:2]];
+    $display("unmapped: %0d unmapped addresses swept, fabric resets released at edges %0d and %0d",
+             $size(unmapped_address), first_release, release_edge);
+  endtask
+
   // Idle tail
   //
   // A bin that the block makes up, for example from the segment left in
@@ -1686,6 +2030,7 @@
       "fabric_reset": run_fabric_reset();
       "axi":          run_axi();
       "workload":     run_workload();
+      "unmapped":     run_unmapped();
       default:        report_error({"unknown test ", test_name});
     endcase
 
