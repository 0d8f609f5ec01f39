// Register file.
// The AXI4-Lite slave runs on fabric_clk and holds CTRL, while the counters run
// on clk and are cleared by the core reset. A counter write is captured on the
// fabric edge at which it takes effect and lands at the next core edge, the one
// with phase_q low. Both clocks come from the same root, so every path between
// them is an ordinary synchronous path and needs no synchronizer.
module gcr_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        phase_q,
  input  logic        scan_en,
  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Bits 1:0 of both addresses are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        seg_event,
  input  logic        job_event,
  input  logic        bin_event,
  input  logic        stall,
  input  logic        seg_busy,
  input  logic [1:0]  buf_held,
  input  logic        cov_valid,
  output logic        enable
);

  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] STATUS      = 6'h01;
  localparam logic [5:0] SEG_COUNT   = 6'h02;
  localparam logic [5:0] JOB_COUNT   = 6'h03;
  localparam logic [5:0] BIN_COUNT   = 6'h04;
  localparam logic [5:0] STALL_COUNT = 6'h05;
  localparam logic [5:0] ID          = 6'h06;

  localparam logic [31:0] ID_VALUE = 32'h47435202;

  // Fabric reset register
  logic fabric_rst_n;

  always_ff @(posedge fabric_clk) begin
    fabric_rst_n <= s_axil_aresetn;
  end

  // Channel state
  logic        aw_held;
  logic        w_held;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [5:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  assign s_axil_awready = fabric_rst_n & ~aw_held & ~bvalid_q;
  assign s_axil_wready  = fabric_rst_n & ~w_held & ~bvalid_q;
  assign s_axil_bvalid  = fabric_rst_n & bvalid_q;
  assign s_axil_arready = fabric_rst_n & ~rvalid_q;
  assign s_axil_rvalid  = fabric_rst_n & rvalid_q;

  // Transfers
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_fire;

  assign aw_take    = s_axil_awvalid & s_axil_awready;
  assign w_take     = s_axil_wvalid & s_axil_wready;
  assign ar_take    = s_axil_arvalid & s_axil_arready;
  assign write_fire = (aw_held | aw_take) & (w_held | w_take);

  // The write that fires at this edge
  logic [5:0]  write_word;
  logic        write_enable_bit;
  logic        write_byte0;
  logic        write_counter;

  assign write_word       = aw_held ? aw_word : s_axil_awaddr[7:2];
  assign write_enable_bit = w_held ? w_data[0] : s_axil_wdata[0];
  assign write_byte0      = w_held ? w_strb[0] : s_axil_wstrb[0];
  assign write_counter    = (write_word >= SEG_COUNT) & (write_word <= STALL_COUNT);

  // Control and handshake registers
  logic ctrl_enable;
  logic count_write;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      bvalid_q    <= 1'b0;
      rvalid_q    <= 1'b0;
      count_write <= 1'b0;
      ctrl_enable <= 1'b1;
    end else begin
      aw_held     <= (aw_held | aw_take) & ~write_fire;
      w_held      <= (w_held | w_take) & ~write_fire;
      bvalid_q    <= write_fire | (bvalid_q & ~s_axil_bready);
      rvalid_q    <= ar_take | (rvalid_q & ~s_axil_rready);
      count_write <= write_fire & write_counter;
      if (write_fire & (write_word == CTRL) & write_byte0) begin
        ctrl_enable <= write_enable_bit;
      end
    end
  end

  // Holding registers
  // Address and data stay here until the next write is accepted, which is
  // never before the core edge at which a counter write lands.
  logic aw_gclk;
  logic w_gclk;

  gcr_clock_gate u_aw_gate (
    .clk       (fabric_clk),
    .enable    (aw_take),
    .scan_en   (scan_en),
    .gated_clk (aw_gclk)
  );

  gcr_clock_gate u_w_gate (
    .clk       (fabric_clk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    aw_word <= s_axil_awaddr[7:2];
  end

  // Write response
  // aw_word holds the address of the write in flight until the next write is
  // accepted, which is never while a response is pending, so its decode needs
  // no register of its own.
  assign s_axil_bresp = {s_axil_bvalid & (aw_word > ID), 1'b0};

  always_ff @(posedge w_gclk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  // Counter write
  logic [31:0] strobe_mask;
  logic        count_load;
  logic        load_seg;
  logic        load_job;
  logic        load_bin;
  logic        load_stall;

  assign strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign count_load  = count_write & ~phase_q;
  assign load_seg    = count_load & (aw_word == SEG_COUNT);
  assign load_job    = count_load & (aw_word == JOB_COUNT);
  assign load_bin    = count_load & (aw_word == BIN_COUNT);
  assign load_stall  = count_load & (aw_word == STALL_COUNT);

  // Counters
  logic [31:0] seg_count;
  logic [31:0] job_count;
  logic [31:0] bin_count;
  logic [31:0] stall_count;
  logic        seg_gclk;
  logic        job_gclk;
  logic        bin_gclk;
  logic        stall_gclk;

  gcr_clock_gate u_seg_gate (
    .clk       (clk),
    .enable    (~core_rst_n | seg_event | load_seg),
    .scan_en   (scan_en),
    .gated_clk (seg_gclk)
  );

  gcr_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (~core_rst_n | job_event | load_job),
    .scan_en   (scan_en),
    .gated_clk (job_gclk)
  );

  gcr_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (~core_rst_n | bin_event | load_bin),
    .scan_en   (scan_en),
    .gated_clk (bin_gclk)
  );

  gcr_clock_gate u_stall_gate (
    .clk       (clk),
    .enable    (~core_rst_n | stall | load_stall),
    .scan_en   (scan_en),
    .gated_clk (stall_gclk)
  );

  always_ff @(posedge seg_gclk) begin
    if (!core_rst_n) begin
      seg_count <= '0;
    end else if (load_seg) begin
      seg_count <= (seg_count & ~strobe_mask) | (w_data & strobe_mask);
    end else begin
      seg_count <= seg_count + 32'd1;
    end
  end

  always_ff @(posedge job_gclk) begin
    if (!core_rst_n) begin
      job_count <= '0;
    end else if (load_job) begin
      job_count <= (job_count & ~strobe_mask) | (w_data & strobe_mask);
    end else begin
      job_count <= job_count + 32'd1;
    end
  end

  always_ff @(posedge bin_gclk) begin
    if (!core_rst_n) begin
      bin_count <= '0;
    end else if (load_bin) begin
      bin_count <= (bin_count & ~strobe_mask) | (w_data & strobe_mask);
    end else begin
      bin_count <= bin_count + 32'd1;
    end
  end

  always_ff @(posedge stall_gclk) begin
    if (!core_rst_n) begin
      stall_count <= '0;
    end else if (load_stall) begin
      stall_count <= (stall_count & ~strobe_mask) | (w_data & strobe_mask);
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        r_gclk;

  always_comb begin
    case (s_axil_araddr[7:2])
      CTRL:        read_value = {31'd0, ctrl_enable};
      STATUS:      read_value = {27'd0, cov_valid, buf_held, stall, seg_busy};
      SEG_COUNT:   read_value = seg_count;
      JOB_COUNT:   read_value = job_count;
      BIN_COUNT:   read_value = bin_count;
      STALL_COUNT: read_value = stall_count;
      ID:          read_value = ID_VALUE;
      default:     read_value = 32'd0;
    endcase
  end

  gcr_clock_gate u_r_gate (
    .clk       (fabric_clk),
    .enable    (ar_take),
    .scan_en   (scan_en),
    .gated_clk (r_gclk)
  );

  // Read response
  logic r_unmapped;

  always_ff @(posedge r_gclk) begin
    s_axil_rdata <= read_value;
    r_unmapped   <= s_axil_araddr[7:2] > ID;
  end

  assign s_axil_rresp = {s_axil_rvalid & r_unmapped, 1'b0};

  // Core copy of the enable
  // One core register between CTRL and the segment input puts the fall of
  // seg_ready at the second core edge after the write.
  always_ff @(posedge clk) begin
    enable <= ctrl_enable;
  end

endmodule
