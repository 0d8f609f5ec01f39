// Four-state run of gcr from an all-X start
`timescale 1ns/1ps
module xprop_tb;

  localparam real PeriodNs = 7.5;
  localparam int ResetCycles = 8;
  localparam int JudgeFrom = 4;
  localparam int BusKnownFrom = 3;
  localparam int StreamFrom = 300;
  localparam int LastCycle = 1800;
  localparam int MaxSegments = 64;

  logic         clk;
  logic         rst_n;
  logic         fabric_phase;
  logic         seg_valid;
  logic [111:0] seg_data;
  wire          seg_ready;
  wire          cov_valid;
  wire  [63:0]  cov_data;
  logic         cov_ready;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic [127:0] fb_in_data;
  logic [7:0]   fb_in_side;
  wire  [127:0] fb_out_data;
  wire  [7:0]   fb_out_side;
  wire  [19:0]  scan_out;

  gcr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_phase   (fabric_phase),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_ready      (seg_ready),
    .cov_valid      (cov_valid),
    .cov_data       (cov_data),
    .cov_ready      (cov_ready),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .fb_in_data     (fb_in_data),
    .fb_in_side     (fb_in_side),
    .fb_out_data    (fb_out_data),
    .fb_out_side    (fb_out_side),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Segment stream
  logic [111:0] segments [MaxSegments];
  int segment_count;
  int next_segment;
  int beats;
  int unknown_count;
  int unknown_at_start;
  int judged;
  logic [31:0] random_state;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic report_unknown(int cycle, string name, string value);
    if (unknown_count < 20) begin
      $display("XPROP ERROR cycle %0d: %s is %s", cycle, name, value);
    end
    unknown_count++;
  endtask

  // AXI4-Lite master
  // One read of STATUS and one write of CTRL during the idle stretch. The
  // master changes its signals only in cycles that begin at a fabric edge.
  task automatic axi_step(int cycle);
    if (cycle == 100) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = 8'h04;
      s_axil_rready = 1'b1;
    end
    if (cycle == 160) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = 8'h00;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h1;
      s_axil_wstrb = 4'hf;
      s_axil_bready = 1'b1;
    end
  endtask

  logic seg_taken;
  logic ar_taken;
  logic aw_taken;
  logic w_taken;

  initial begin
    string path;
    string line;
    int file;
    if (!$value$plusargs("segments=%s", path)) begin
      path = "tests/cases/short.seg.hex";
    end
    file = $fopen(path, "r");
    segment_count = 0;
    if (file != 0) begin
      while (!$feof(file) && segment_count < MaxSegments) begin
        if ($fgets(line, file) != 0 && line.substr(0, 1) != "//"
            && $sscanf(line, "%h", segments[segment_count]) == 1) begin
          segment_count++;
        end
      end
      $fclose(file);
    end
    if (segment_count == 0) begin
      $display("XPROP FAIL no segment read from %s", path);
      $finish;
    end

    next_segment = 0;
    beats = 0;
    unknown_count = 0;
    unknown_at_start = 0;
    judged = 0;
    random_state = 32'h2545_f491;
    seg_taken = 1'b0;
    ar_taken = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;

    // Inputs are known from the start and the design's own state is X
    clk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    seg_valid = 1'b0;
    seg_data = '0;
    cov_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    fb_in_data = 'x;
    fb_in_side = 'x;

    // Cycle n begins at rising edge n. Inputs change at a quarter period and
    // outputs are judged at three quarters.
    fabric_phase = 1'b1;
    for (int cycle = 0; cycle <= LastCycle; cycle++) begin
      #(PeriodNs / 4);
      fabric_phase = cycle % 2 == 0;
      rst_n = cycle >= ResetCycles;
      if (cycle % 2 == 0) begin
        s_axil_aresetn = cycle >= ResetCycles;
        if (ar_taken) begin
          s_axil_arvalid = 1'b0;
        end
        if (aw_taken) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_taken) begin
          s_axil_wvalid = 1'b0;
        end
        axi_step(cycle);
      end
      if (cycle >= BusKnownFrom) begin
        random_state = xorshift(random_state);
        fb_in_data = {4{random_state}};
        fb_in_side = random_state[7:0];
      end
      if (seg_taken) begin
        next_segment++;
        seg_valid = 1'b0;
      end
      if (cycle >= StreamFrom && !seg_valid && next_segment < segment_count) begin
        seg_valid = 1'b1;
        seg_data = segments[next_segment];
      end

      #(PeriodNs / 4);
      clk = 1'b0;
      #(PeriodNs / 4);

      // Start state
      // Before the first edge the registered outputs must still be unknown,
      // which shows that the run is four-state and starts from X.
      if (cycle == 0) begin
        unknown_at_start = $countbits({seg_ready, cov_valid, s_axil_awready, s_axil_wready,
                                       s_axil_bvalid, s_axil_arready, s_axil_rvalid}, 1'bx);
        $display("XPROP %0d of 7 handshake outputs unknown before the first edge", unknown_at_start);
      end

      // Control outputs
      if (cycle >= JudgeFrom) begin
        judged++;
        if ($isunknown(seg_ready)) report_unknown(cycle, "seg_ready", $sformatf("%h", seg_ready));
        if ($isunknown(cov_valid)) report_unknown(cycle, "cov_valid", $sformatf("%h", cov_valid));
        if ($isunknown(s_axil_awready)) report_unknown(cycle, "s_axil_awready", $sformatf("%h", s_axil_awready));
        if ($isunknown(s_axil_wready)) report_unknown(cycle, "s_axil_wready", $sformatf("%h", s_axil_wready));
        if ($isunknown(s_axil_bvalid)) report_unknown(cycle, "s_axil_bvalid", $sformatf("%h", s_axil_bvalid));
        if ($isunknown(s_axil_arready)) report_unknown(cycle, "s_axil_arready", $sformatf("%h", s_axil_arready));
        if ($isunknown(s_axil_rvalid)) report_unknown(cycle, "s_axil_rvalid", $sformatf("%h", s_axil_rvalid));
        if ($isunknown(scan_out)) report_unknown(cycle, "scan_out", $sformatf("%h", scan_out));
        // The tiles are hardened on their own, so their update valid is
        // judged as a control output too, although the top absorbs an
        // unknown one without showing it at its ports.
        if ($isunknown(dut.upd_valid)) report_unknown(cycle, "tile upd_valid", $sformatf("%b", dut.upd_valid));
        if (cov_valid === 1'b1 && $isunknown(cov_data)) report_unknown(cycle, "cov_data", $sformatf("%h", cov_data));
        if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
          report_unknown(cycle, "s_axil_rdata", $sformatf("%h", {s_axil_rresp, s_axil_rdata}));
        end
        if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) report_unknown(cycle, "s_axil_bresp", $sformatf("%h", s_axil_bresp));

        // Both responses read OKAY while their valid is low, so they are
        // known at every cycle, before the first access included.
        if ($isunknown({s_axil_bresp, s_axil_rresp})) begin
          report_unknown(cycle, "s_axil_bresp or s_axil_rresp", $sformatf("%b %b", s_axil_bresp, s_axil_rresp));
        end
      end
      if (cycle >= BusKnownFrom + 2) begin
        if ($isunknown(fb_out_data)) report_unknown(cycle, "fb_out_data", $sformatf("%h", fb_out_data));
        if ($isunknown(fb_out_side)) report_unknown(cycle, "fb_out_side", $sformatf("%h", fb_out_side));
      end

      // Transfers at the coming edge
      seg_taken = seg_valid === 1'b1 && seg_ready === 1'b1;
      if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
        beats++;
      end
      if (cycle % 2 == 1) begin
        ar_taken = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
        aw_taken = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
        w_taken = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      end

      #(PeriodNs / 4);
      clk = 1'b1;
    end

    $display("XPROP %0d cycles judged, %0d of %0d segments taken, %0d beats", judged, next_segment, segment_count, beats);
    if (unknown_at_start == 0) begin
      $display("XPROP FAIL every output was known before the first edge, so the start was not all X");
    end else if (unknown_count != 0) begin
      $display("XPROP FAIL %0d unknown output values", unknown_count);
    end else if (next_segment != segment_count || beats == 0) begin
      $display("XPROP FAIL the segment stream did not pass through");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
