// Self-checking top-level testbench of gcr
`timescale 1ns / 1ps

module gcr_tb;

  // Sizes and limits
  localparam int MaxSegments = 65536;
  localparam int MaxBeats = 262144;
  localparam int MaxBins = MaxBeats / 256;
  localparam int MaxCases = 8;
  localparam int BinAllowance = 128;
  localparam int IdleLimit = 6000;
  localparam int TailCycles = 640;
  localparam int RunLimit = 2000000;
  localparam int AxiWaitLimit = 64;
  localparam int ReadyWaitLimit = 64;
  localparam int StatusWaitLimit = 4000;
  localparam int ReleaseOffsets = 6;
  localparam int ErrorLimit = 20;
  localparam int Never = 32'h7fff_ffff;

  // Register map
  localparam logic [7:0] AddrCtrl = 8'h00;
  localparam logic [7:0] AddrStatus = 8'h04;
  localparam logic [7:0] AddrSegCount = 8'h08;
  localparam logic [7:0] AddrJobCount = 8'h0C;
  localparam logic [7:0] AddrBinCount = 8'h10;
  localparam logic [7:0] AddrStallCount = 8'h14;
  localparam logic [7:0] AddrId = 8'h18;
  localparam logic [31:0] IdValue = 32'h4743_5202;
  localparam int MappedWords = 7;

  // Responses
  localparam logic [1:0] OkayResponse = 2'b00;
  localparam logic [1:0] SlaveErrorResponse = 2'b10;

  // Write channel orders
  localparam int Together = 0;
  localparam int AddressFirst = 1;
  localparam int DataFirst = 2;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic         fabric_phase;
  logic         seg_valid;
  logic [111:0] seg_data;
  logic         seg_ready;
  logic         cov_valid;
  logic [63:0]  cov_data;
  logic         cov_ready;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [127:0] fb_in_data;
  logic [7:0]   fb_in_side;
  logic [127:0] fb_out_data;
  logic [7:0]   fb_out_side;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock and cycle phases
  //
  // Each core cycle k starts at rising edge k. Tests act at control_point,
  // inputs change at drive_point (a quarter period after the edge) and outputs
  // are read at sample_point (three quarters), so a zero-delay netlist sees the
  // same timing as the RTL. Even edges are the fabric clock's rising edges.
  real  period_ns = 7.5;
  real  quarter_ns;
  int   edge_index = -1;
  event control_point;
  event drive_point;
  event sample_point;

  initial begin : clock_source
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    quarter_ns = period_ns / 4.0;
    #(2.0 * quarter_ns);
    forever begin
      clk = 1'b1;
      edge_index = edge_index + 1;
      #(quarter_ns / 2.0);
      -> control_point;
      #(quarter_ns / 2.0);
      -> drive_point;
      #(quarter_ns);
      clk = 1'b0;
      #(quarter_ns);
      -> sample_point;
      #(quarter_ns);
    end
  end

  function automatic bit is_fabric_edge(input int index);
    return (index % 2) == 0;
  endfunction

  // Word addresses above ID are unmapped
  function automatic bit is_unmapped(input logic [7:0] address);
    return address[7:2] > AddrId[7:2];
  endfunction

  function automatic logic [1:0] address_response(input logic [7:0] address);
    return is_unmapped(address) ? SlaveErrorResponse : OkayResponse;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response === OkayResponse) return "OKAY";
    if (response === SlaveErrorResponse) return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  // Run state and error reporting
  string test_name;
  int    seed = 1;
  int    error_count = 0;
  int    last_activity = 0;
  bit    run_done = 1'b0;

  // The calling process stops here, because $finish only takes effect at the
  // end of the time step and the verdict must be the last line.
  task automatic finish_run();
    if (!run_done) begin
      run_done = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("errors: %0d", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever @(control_point);
  endtask

  task automatic report_error(input string text);
    if (run_done) return;
    error_count = error_count + 1;
    if (error_count <= ErrorLimit) $display("BENCH ERROR cycle %0d: %s", edge_index, text);
    if (error_count == ErrorLimit) begin
      $display("error limit reached, run stopped");
      finish_run();
    end
  endtask

  // Random numbers
  //
  // The bench keeps its own xorshift generators so that a run repeats exactly
  // on RTL and on netlists, whatever the simulator does with $urandom.
  logic [31:0] source_random;
  logic [31:0] sink_random;
  logic [31:0] bus_random;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_percent(inout logic [31:0] state);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % 100);
  endfunction

  // Case files and their bins
  //
  // Bit 112 of a segment entry and bit 64 of a beat entry mark an entry that no
  // file has filled, which shows a short or long file. Reserved segment bits
  // are loaded as they are, because the format case sets some of them.
  logic [112:0] seg_mem  [MaxSegments];
  logic [64:0]  beat_mem [MaxBeats];
  logic [31:0]  count_mem [5];

  int case_count = 0;
  int seg_fill = 0;
  int beat_fill = 0;
  int bin_fill = 0;
  string case_name     [MaxCases];
  int    case_seg_base [MaxCases];
  int    case_segments [MaxCases];
  int    case_beat_base[MaxCases];
  int    case_beats    [MaxCases];
  int    case_spans    [MaxCases];
  int    case_bin_base [MaxCases];
  int    case_bins     [MaxCases];

  int          bin_first_seg [MaxBins];
  int          bin_cycles    [MaxBins];
  int          bin_jobs      [MaxBins];
  logic [7:0]  bin_tag       [MaxBins];

  // Rows and span group of one segment, as setup computes them
  function automatic int segment_jobs(input logic [111:0] segment, output bit has_rows);
    int p0x, p0y, p1x, p2x, p2y;
    int y_min, y_max, x_min, row_low, row_high, group;
    p0x = int'($signed(segment[15:0]));
    p0y = int'($signed(segment[31:16]));
    p1x = int'($signed(segment[47:32]));
    p2x = int'($signed(segment[79:64]));
    p2y = int'($signed(segment[95:80]));
    has_rows = 1'b0;
    if (p0y == p2y) return 0;
    y_min = (p2y < p0y) ? p2y : p0y;
    y_max = (p2y < p0y) ? p0y : p2y;
    row_low = (y_min + 31) >>> 8;
    if (row_low < 0) row_low = 0;
    row_high = ((y_max + 223) >>> 8) - 1;
    if (row_high > 31) row_high = 31;
    if (row_low > row_high) return 0;
    x_min = p0x;
    if (p1x < x_min) x_min = p1x;
    if (p2x < x_min) x_min = p2x;
    group = x_min >>> 10;
    if (group < 0) group = 0;
    if (group > 7) group = 7;
    has_rows = 1'b1;
    return (row_high - row_low + 1) * (8 - group);
  endfunction

  // Split segments first to last into bins, returning the span updates
  function automatic int index_bins(input int first, input int last, input int bin_base,
                                    output int bin_total);
    int jobs;
    int slots;
    int spans;
    int bin;
    bit has_rows;
    bin_total = 0;
    spans = 0;
    slots = 0;
    for (int index = first; index <= last; index++) begin
      bin = bin_base + bin_total;
      if (slots == 0 && bin_cycles[bin] == 0) bin_first_seg[bin] = index;
      jobs = segment_jobs(seg_mem[index][111:0], has_rows);
      spans += jobs;
      slots += jobs;
      bin_jobs[bin] += jobs;
      bin_cycles[bin] += (jobs > 0) ? jobs : 1;
      if (seg_mem[index][96]) begin
        if (!has_rows) slots += 1;
        if (slots == 1) bin_cycles[bin] += 1;
        bin_tag[bin] = seg_mem[index][104:97];
        bin_total += 1;
        slots = 0;
      end
    end
    return spans;
  endfunction

  task automatic load_case(input string name, output int index);
    string path;
    int bin_total;
    int spans;
    index = case_count;
    case_count += 1;
    case_name[index] = name;
    foreach (count_mem[i]) count_mem[i] = '1;
    path = {"tests/cases/", name, ".cnt.hex"};
    $readmemh(path, count_mem);
    if (count_mem[3] === '1 || count_mem[4] !== '1) begin
      report_error($sformatf("%s does not hold exactly four counts", path));
      finish_run();
    end
    case_seg_base[index] = seg_fill;
    case_segments[index] = int'(count_mem[0]);
    case_beat_base[index] = beat_fill;
    case_beats[index] = int'(count_mem[1]);
    case_spans[index] = int'(count_mem[2]);
    case_bin_base[index] = bin_fill;
    case_bins[index] = int'(count_mem[3]);
    if (seg_fill + case_segments[index] >= MaxSegments || beat_fill + case_beats[index] >= MaxBeats
        || case_segments[index] == 0) begin
      report_error($sformatf("case %s: %0d segments and %0d beats do not fit the bench",
                             name, case_segments[index], case_beats[index]));
      finish_run();
    end

    path = {"tests/cases/", name, ".seg.hex"};
    $readmemh(path, seg_mem, seg_fill);
    for (int i = 0; i < case_segments[index]; i++) begin
      if (seg_mem[seg_fill + i][112]) begin
        report_error($sformatf("%s: segment %0d is missing", path, i));
        finish_run();
      end
    end
    if (!seg_mem[seg_fill + case_segments[index]][112]) begin
      report_error($sformatf("%s holds more than %0d segments", path, case_segments[index]));
    end
    if (!seg_mem[seg_fill + case_segments[index] - 1][96]) begin
      report_error($sformatf("%s does not end with a last-in-bin segment", path));
    end

    path = {"tests/cases/", name, ".cov.hex"};
    $readmemh(path, beat_mem, beat_fill);
    for (int i = 0; i < case_beats[index]; i++) begin
      if (beat_mem[beat_fill + i][64]) begin
        report_error($sformatf("%s: beat %0d is missing", path, i));
        finish_run();
      end
    end
    if (!beat_mem[beat_fill + case_beats[index]][64]) begin
      report_error($sformatf("%s holds more than %0d beats", path, case_beats[index]));
    end

    spans = index_bins(seg_fill, seg_fill + case_segments[index] - 1, bin_fill, bin_total);
    if (bin_total != case_bins[index] || case_beats[index] != 256 * bin_total) begin
      report_error($sformatf("case %s: %0d bins in the segments, %0d bins and %0d beats counted",
                             name, bin_total, case_bins[index], case_beats[index]));
    end
    if (spans != case_spans[index]) begin
      report_error($sformatf("case %s: %0d span updates from the segments, %0d counted",
                             name, spans, case_spans[index]));
    end
    for (int i = 0; i < case_beats[index]; i++) begin
      if (beat_mem[beat_fill + i][63:48] != {bin_tag[bin_fill + i / 256], 8'(i % 256)}) begin
        report_error($sformatf("%s: beat %0d has position 0x%04h", path, i,
                               beat_mem[beat_fill + i][63:48]));
        break;
      end
    end
    seg_fill += case_segments[index];
    beat_fill += case_beats[index];
    bin_fill += bin_total;
    $display("case %s: %0d segments, %0d bins, %0d span updates", name, case_segments[index],
             case_bins[index], case_spans[index]);
  endtask

  // Synthetic content
  //
  // The bench builds segments whose crossings need no solver. A line on the
  // left edge (p0x = p1x = p2x = 0) crosses every sample row it walks at x = 0.
  // A segment that starts flat exactly on a sample row and ends less than a
  // quarter pixel lower crosses only that row, at its start (den = 0, so t = 0).
  // Horizontal segments issue no job. Contributions go into an image of the
  // bin, which is resolved as the specification describes.
  int synthetic_winding [256][4][4];

  function automatic logic [111:0] make_segment(input int p0x, input int p0y, input int p1x,
                                                input int p1y, input int p2x, input int p2y,
                                                input bit last, input logic [7:0] tag);
    return {7'b0, tag, last, 16'(p2y), 16'(p2x), 16'(p1y), 16'(p1x), 16'(p0y), 16'(p0x)};
  endfunction

  function automatic void add_segment(input logic [111:0] segment);
    seg_mem[seg_fill] = {1'b0, segment};
    seg_fill += 1;
  endfunction

  function automatic void clear_synthetic();
    foreach (synthetic_winding[address, row, pixel]) synthetic_winding[address][row][pixel] = 0;
  endfunction

  function automatic void add_contribution(input int address, input int row, input int pixel,
                                           input int value);
    int sum;
    sum = synthetic_winding[address][row][pixel] + value;
    if (sum > 127) sum = 127;
    if (sum < -128) sum = -128;
    synthetic_winding[address][row][pixel] = sum;
  endfunction

  // Left-edge line over pixel rows first to last, downwards for direction +1
  function automatic void add_edge_line(input int first, input int last, input int direction);
    int top;
    int bottom;
    top = first * 256;
    bottom = (last + 1) * 256;
    if (direction > 0) add_segment(make_segment(0, top, 0, (top + bottom) / 2, 0, bottom, 1'b0, 8'h00));
    else add_segment(make_segment(0, bottom, 0, (top + bottom) / 2, 0, top, 1'b0, 8'h00));
    for (int row = first; row <= last; row++) begin
      for (int span = 0; span < 8; span++) begin
        for (int k = 0; k < 4; k++) begin
          for (int pixel = 0; pixel < 4; pixel++) add_contribution(row * 8 + span, k, pixel, 16 * direction);
        end
      end
    end
  endfunction

  // Flat start on sample row k of a pixel row, at x in Q8.8
  function automatic void add_flat_start(input int row, input int k, input int x);
    int y;
    int group;
    int edge_distance;
    y = row * 256 + 32 * (2 * k + 1);
    add_segment(make_segment(x, y, x + 512, y, x + 512, y + 32, 1'b0, 8'h00));
    group = x >>> 10;
    if (group < 0) group = 0;
    if (group > 7) group = 7;
    for (int span = group; span < 8; span++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        edge_distance = (4 * span + pixel + 1) * 256 - x;
        if (edge_distance < 0) edge_distance = 0;
        if (edge_distance > 256) edge_distance = 256;
        add_contribution(row * 8 + span, k, pixel, (edge_distance + 8) >> 4);
      end
    end
  endfunction

  // Marker segment and the 256 expected beats of the image
  function automatic void add_synthetic_bin(input logic [7:0] tag);
    add_segment(make_segment(512, 4096, 700, 4096, 900, 4096, 1'b1, tag));
    add_synthetic_beats(tag);
  endfunction

  function automatic void add_synthetic_beats(input logic [7:0] tag);
    int level;
    int sum;
    logic [3:0] mask;
    logic [47:0] pixels;
    for (int address = 0; address < 256; address++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        sum = 0;
        for (int k = 0; k < 4; k++) begin
          level = synthetic_winding[address][k][pixel];
          if (level < 0) level = -level;
          if (level > 16) level = 16;
          sum += level;
          mask[k] = level >= 8;
        end
        pixels[12 * pixel +: 12] = {mask, 8'((sum * 255 + 32) >> 6)};
      end
      beat_mem[beat_fill] = {1'b0, tag, 8'(address), pixels};
      beat_fill += 1;
    end
  endfunction

  // Take the segments and beats built since first_seg and first_beat into a case
  function automatic void extend_case(input int index, input int first_seg, input int first_beat);
    int bin_total;
    int spans;
    spans = index_bins(first_seg, seg_fill - 1, bin_fill, bin_total);
    case_segments[index] += seg_fill - first_seg;
    case_beats[index] += beat_fill - first_beat;
    case_spans[index] += spans;
    case_bins[index] += bin_total;
    bin_fill += bin_total;
  endfunction

  function automatic int new_case(input string name);
    int index;
    index = case_count;
    case_count += 1;
    case_name[index] = name;
    case_seg_base[index] = seg_fill;
    case_segments[index] = 0;
    case_beat_base[index] = beat_fill;
    case_beats[index] = 0;
    case_spans[index] = 0;
    case_bin_base[index] = bin_fill;
    case_bins[index] = 0;
    return index;
  endfunction

  // Segment source
  int source_next = 0;
  int source_end = 0;
  int source_gap_percent = 0;
  int source_gap_after = -1;
  bit source_restart = 1'b0;
  bit seg_taken = 1'b0;
  int seg_transfers = 0;
  int seg_edge [MaxSegments];

  always @(drive_point) begin : source_drive
    bit gap;
    gap = 1'b0;
    if (source_restart) begin
      source_restart = 1'b0;
      seg_taken = 1'b0;
      seg_valid = 1'b0;
    end else if (seg_taken) begin
      gap = (source_next == source_gap_after);
      source_next = source_next + 1;
      seg_taken = 1'b0;
      seg_valid = 1'b0;
    end
    if (!seg_valid && !gap && source_next < source_end) begin
      if (source_gap_percent == 0 || draw_percent(source_random) >= source_gap_percent) begin
        seg_valid = 1'b1;
        seg_data = seg_mem[source_next][111:0];
      end
    end
    if (!seg_valid) seg_data = {next_random(source_random)[15:0], next_random(source_random),
                                next_random(source_random), next_random(source_random)};
  end

  // Coverage sink
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int sink_hold_after = -1;
  int expect_next = 0;
  int expect_end = 0;
  int expect_case = 0;
  bit bound_check = 1'b0;
  int bound_reported = -1;
  int beat_edge [MaxBeats];
  int bin_done_edge [MaxBins];

  always @(drive_point) begin : sink_drive
    if (sink_hold) begin
      cov_ready = 1'b0;
    end else if (sink_ready_percent >= 100) begin
      cov_ready = 1'b1;
    end else begin
      cov_ready = draw_percent(sink_random) < sink_ready_percent;
    end
  end

  // Resets
  //
  // core_low_edge is the first edge that samples rst_n low and core_high_edge
  // the first that samples it high again. The fabric pair counts fabric edges
  // in the same way.
  bit core_reset_request = 1'b1;
  bit fabric_reset_request = 1'b1;
  int core_low_edge = 0;
  int core_high_edge = Never;
  int fabric_low_edge = 2;
  int fabric_high_edge = Never;

  always @(drive_point) begin : reset_drive
    rst_n = !core_reset_request;
    if (is_fabric_edge(edge_index)) s_axil_aresetn = !fabric_reset_request;
  end

  function automatic bit in_core_reset(input int cycle);
    return cycle >= core_low_edge && cycle <= core_high_edge;
  endfunction

  function automatic bit in_fabric_reset(input int cycle);
    return cycle >= fabric_low_edge && cycle < fabric_high_edge;
  endfunction

  // Fabric phase and pass-through bus
  logic [135:0] bus_history [4];

  always @(drive_point) begin : phase_and_bus_drive
    fabric_phase = is_fabric_edge(edge_index);
    {fb_in_side, fb_in_data} = {next_random(bus_random)[7:0], next_random(bus_random),
                                next_random(bus_random), next_random(bus_random),
                                next_random(bus_random)};
    bus_history[edge_index % 4] = {fb_in_side, fb_in_data};
  end

  // Windows in which bvalid and rvalid may be high, from the edge that took the
  // request to the edge that took the response
  int b_open_edge = Never;
  int b_close_edge = Never;
  int r_open_edge = Never;
  int r_close_edge = Never;

  // CTRL.enable as written, and the cycles in which seg_ready must be low for it
  bit ctrl_enable = 1'b1;
  int enable_low_from = Never;
  int enable_low_until = Never;

  // Sampling and checks
  logic        ready_history [64];
  logic        previous_cov_valid = 1'b0;
  logic [63:0] previous_cov_data;
  bit          previous_cov_taken;
  logic        previous_bvalid = 1'b0;
  logic [1:0]  previous_bresp;
  bit          previous_b_taken;
  logic        previous_rvalid = 1'b0;
  logic [33:0] previous_r_payload;
  bit          previous_r_taken;
  logic [40:0] previous_axi_outputs;

  always @(sample_point) begin : sample_all
    int cycle;
    int offset;
    int bin;
    int deadline;
    bit cov_taken;
    bit fabric_next;
    logic [40:0] axi_outputs;
    logic [63:0] expected;
    cycle = edge_index;
    fabric_next = is_fabric_edge(cycle + 1);

    // Segment transfer
    ready_history[cycle % 64] = seg_ready;
    if (seg_valid && seg_ready) begin
      seg_taken = 1'b1;
      seg_edge[source_next] = cycle + 1;
      seg_transfers += 1;
      last_activity = cycle;
    end

    // Beat transfer and comparison
    cov_taken = cov_valid && cov_ready;
    if (cov_valid && expect_next >= expect_end && !in_core_reset(cycle)) begin
      report_error($sformatf("cov_valid with no beat expected, cov_data 0x%016h", cov_data));
    end else if (cov_taken && expect_next < expect_end) begin
      offset = expect_next - case_beat_base[expect_case];
      bin = case_bin_base[expect_case] + offset / 256;
      expected = beat_mem[expect_next][63:0];
      if (cov_data !== expected) begin
        report_error($sformatf("case %s beat %0d (bin %0d, word %0d): expected 0x%016h, got 0x%016h",
                               case_name[expect_case], offset, offset / 256, offset % 256,
                               expected, cov_data));
      end
      beat_edge[expect_next] = cycle + 1;
      if (offset % 256 == 255) bin_done_edge[bin] = cycle + 1;
      if (expect_next == sink_hold_after) sink_hold = 1'b1;
      expect_next += 1;
      last_activity = cycle;
    end

    // Cycle bound per bin
    if (bound_check && expect_next < expect_end) begin
      offset = expect_next - case_beat_base[expect_case];
      bin = case_bin_base[expect_case] + offset / 256;
      if (bin != bound_reported && seg_edge[bin_first_seg[bin]] >= 0) begin
        deadline = seg_edge[bin_first_seg[bin]] + bin_cycles[bin] + 256;
        if (bin > case_bin_base[expect_case]) begin
          if (bin_done_edge[bin - 1] + ((bin_cycles[bin] > 256) ? bin_cycles[bin] : 256) > deadline) begin
            deadline = bin_done_edge[bin - 1] + ((bin_cycles[bin] > 256) ? bin_cycles[bin] : 256);
          end
        end
        deadline += BinAllowance;
        if (cycle + 1 > deadline) begin
          report_error($sformatf("case %s bin %0d (%0d slot cycles) not finished by cycle %0d",
                                 case_name[expect_case], bin - case_bin_base[expect_case],
                                 bin_cycles[bin], deadline));
          bound_reported = bin;
        end
      end
    end

    // Core reset rules
    if (in_core_reset(cycle)) begin
      if (seg_ready) report_error("seg_ready high while the core reset acts");
      if (cov_valid) report_error("cov_valid high while the core reset acts");
    end
    if (cycle == core_high_edge + 1 && ctrl_enable && !seg_ready) begin
      report_error("seg_ready not high at the second edge that samples rst_n high");
    end
    if (!in_core_reset(cycle) && cycle >= enable_low_from && cycle <= enable_low_until && seg_ready) begin
      report_error("seg_ready high while CTRL.enable is clear");
    end

    // Coverage stream protocol
    if (previous_cov_valid && !previous_cov_taken && !in_core_reset(cycle)) begin
      if (!cov_valid) begin
        report_error("cov_valid fell without a transfer");
      end else if (cov_data !== previous_cov_data) begin
        report_error($sformatf("cov_data changed from 0x%016h to 0x%016h while waiting",
                               previous_cov_data, cov_data));
      end
    end
    previous_cov_valid = cov_valid;
    previous_cov_data = cov_data;
    previous_cov_taken = cov_taken;

    // Pass-through bus
    if (cycle >= 3 && {fb_out_side, fb_out_data} !== bus_history[(cycle - 2) % 4]) begin
      report_error($sformatf("pass-through out 0x%034h, expected 0x%034h",
                             {fb_out_side, fb_out_data}, bus_history[(cycle - 2) % 4]));
    end

    // AXI outputs move only at fabric edges
    axi_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                   s_axil_rvalid, s_axil_rdata, s_axil_rresp};
    if (cycle >= 3 && !is_fabric_edge(cycle) && axi_outputs !== previous_axi_outputs) begin
      report_error($sformatf("AXI outputs changed at core edge %0d, which is not a fabric edge",
                             cycle));
    end
    previous_axi_outputs = axi_outputs;

    // Fabric reset rules
    if (in_fabric_reset(cycle)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        report_error("AXI ready or valid high while the fabric reset acts");
      end
    end
    if (cycle == fabric_high_edge) begin
      if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
        report_error("AXI ready outputs not high at the first fabric edge that samples the reset high");
      end
    end

    // Write and read responses
    if (cycle >= 3 && !in_fabric_reset(cycle)) begin
      if (s_axil_bvalid && !(cycle >= b_open_edge && cycle < b_close_edge)) begin
        report_error("bvalid high with no write response due");
      end
      if (s_axil_rvalid && !(cycle >= r_open_edge && cycle < r_close_edge)) begin
        report_error("rvalid high with no read response due");
      end
      if (!s_axil_bvalid && s_axil_bresp !== OkayResponse) begin
        report_error($sformatf("bresp %s while bvalid is low, expected OKAY",
                               response_name(s_axil_bresp)));
      end
      if (!s_axil_rvalid && s_axil_rresp !== OkayResponse) begin
        report_error($sformatf("rresp %s while rvalid is low, expected OKAY",
                               response_name(s_axil_rresp)));
      end
      if (previous_bvalid && !previous_b_taken) begin
        if (!s_axil_bvalid) report_error("bvalid fell without a transfer");
        else if (s_axil_bresp !== previous_bresp) report_error("bresp changed while waiting");
      end
      if (previous_rvalid && !previous_r_taken) begin
        if (!s_axil_rvalid) report_error("rvalid fell without a transfer");
        else if ({s_axil_rdata, s_axil_rresp} !== previous_r_payload) begin
          report_error("rdata or rresp changed while waiting");
        end
      end
    end
    previous_bvalid = s_axil_bvalid;
    previous_bresp = s_axil_bresp;
    previous_b_taken = fabric_next && s_axil_bvalid && s_axil_bready;
    previous_rvalid = s_axil_rvalid;
    previous_r_payload = {s_axil_rdata, s_axil_rresp};
    previous_r_taken = fabric_next && s_axil_rvalid && s_axil_rready;

    // Watchdog
    if (cycle - last_activity > IdleLimit) begin
      report_error($sformatf("no transfer for %0d cycles", IdleLimit));
      finish_run();
    end
    if (cycle > RunLimit) begin
      report_error($sformatf("run longer than %0d cycles", RunLimit));
      finish_run();
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(control_point);
  endtask

  task automatic wait_fabric_control();
    do @(control_point); while (!is_fabric_edge(edge_index));
  endtask

  task automatic wait_fabric_drive();
    do @(drive_point); while (!is_fabric_edge(edge_index));
  endtask

  task automatic wait_fabric_sample();
    do @(sample_point); while (is_fabric_edge(edge_index));
  endtask

  task automatic wait_beats(input int index);
    while (expect_next < case_beat_base[index] + case_beats[index]) @(control_point);
  endtask

  task automatic wait_segments_taken(input int count);
    int start;
    start = seg_transfers;
    while (seg_transfers < start + count) @(control_point);
  endtask

  // Input ready
  // seg_ready is read at the sample point like every other output, where a
  // netlist has settled too. The time-out ends the run, because every later
  // step needs the input.
  task automatic wait_input_ready(input string what);
    int start;
    start = edge_index;
    forever begin
      @(sample_point);
      if (seg_ready && !seg_valid) break;
      if (edge_index - start >= ReadyWaitLimit) begin
        report_error($sformatf("seg_ready not high within %0d cycles %s", ReadyWaitLimit, what));
        finish_run();
      end
    end
    @(control_point);
  endtask

  // AXI4-Lite master
  //
  // The master drives after fabric edges and samples before them. Every
  // transaction checks the ready and response timing of the interface document
  // and returns at a control point.
  function automatic void note_write(input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobes, input int effect_edge);
    if (address[7:2] == AddrCtrl[7:2] && strobes[0]) begin
      if (ctrl_enable && !data[0]) begin
        enable_low_from = effect_edge + 2;
        enable_low_until = Never;
      end else if (!ctrl_enable && data[0]) begin
        enable_low_until = effect_edge;
      end
      ctrl_enable = data[0];
    end
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, input int order, input int response_delay,
                           output int effect_edge);
    int address_edge;
    int data_edge;
    int waited;
    int delay;
    bit first_sample;
    address_edge = -1;
    data_edge = -1;
    effect_edge = -1;
    waited = 0;

    wait_fabric_drive();
    s_axil_bready = (response_delay == 0);
    if (order != DataFirst) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
    end
    if (order != AddressFirst) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobes;
    end

    // Address and data
    while (address_edge < 0 || data_edge < 0) begin
      wait_fabric_sample();
      if (address_edge >= 0 && s_axil_awready) report_error("awready high while an address is held");
      if (data_edge >= 0 && s_axil_wready) report_error("wready high while data is held");
      if (address_edge >= 0 && data_edge < 0 && !s_axil_wready) report_error("wready low with no data held");
      if (data_edge >= 0 && address_edge < 0 && !s_axil_awready) report_error("awready low with no address held");
      if (s_axil_awvalid && s_axil_awready) address_edge = edge_index + 1;
      if (s_axil_wvalid && s_axil_wready) data_edge = edge_index + 1;
      if (address_edge >= 0 && data_edge >= 0) begin
        effect_edge = (address_edge > data_edge) ? address_edge : data_edge;
        b_open_edge = effect_edge;
        b_close_edge = Never;
        note_write(address, data, strobes, effect_edge);
        last_activity = edge_index;
      end
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error($sformatf("write to 0x%02h not accepted", address));
        finish_run();
      end
      wait_fabric_drive();

      // The address lines change once the address is taken, so that a
      // response decoded from the port instead of the held address shows.
      if (address_edge >= 0) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = ~address;
      end
      if (data_edge >= 0) s_axil_wvalid = 1'b0;
      if (order == AddressFirst && address_edge >= 0 && data_edge < 0 && !s_axil_wvalid
          && edge_index >= address_edge + 4) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
      end
      if (order == DataFirst && data_edge >= 0 && address_edge < 0 && !s_axil_awvalid
          && edge_index >= data_edge + 4) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
    end

    // Response
    delay = response_delay;
    first_sample = 1'b1;
    waited = 0;
    forever begin
      wait_fabric_sample();
      if (first_sample && !s_axil_bvalid) report_error("bvalid not raised at the edge that took the write");
      first_sample = 1'b0;
      if (s_axil_awready || s_axil_wready) report_error("write channel ready while a response is pending");
      if (s_axil_bvalid && s_axil_bready) begin
        b_close_edge = edge_index + 1;
        if (s_axil_bresp !== address_response(address)) begin
          report_error($sformatf("write to 0x%02h answered %s, expected %s", address,
                                 response_name(s_axil_bresp),
                                 response_name(address_response(address))));
        end
        last_activity = edge_index;
        break;
      end
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error($sformatf("no write response for 0x%02h", address));
        finish_run();
      end
      wait_fabric_drive();
      if (delay > 0) delay -= 1;
      s_axil_bready = (delay == 0);
    end
    wait_fabric_drive();
    s_axil_bready = 1'b0;
    wait_fabric_sample();
    if (!s_axil_awready || !s_axil_wready) report_error("write channel not ready after the response");
    @(control_point);
  endtask

  task automatic axi_read(input logic [7:0] address, input int response_delay,
                          output logic [31:0] data, output int accept_edge);
    int waited;
    int delay;
    bit first_sample;
    accept_edge = -1;
    data = '0;
    waited = 0;

    wait_fabric_drive();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = (response_delay == 0);
    while (accept_edge < 0) begin
      wait_fabric_sample();
      if (s_axil_arready) begin
        accept_edge = edge_index + 1;
        r_open_edge = accept_edge;
        r_close_edge = Never;
        last_activity = edge_index;
      end
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error($sformatf("read of 0x%02h not accepted", address));
        finish_run();
      end
      wait_fabric_drive();
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = ~address;

    delay = response_delay;
    first_sample = 1'b1;
    waited = 0;
    forever begin
      wait_fabric_sample();
      if (first_sample && !s_axil_rvalid) report_error("rvalid not raised at the edge that took the read");
      first_sample = 1'b0;
      if (s_axil_arready) report_error("arready high while a read response is pending");
      if (s_axil_rvalid && s_axil_rready) begin
        r_close_edge = edge_index + 1;
        data = s_axil_rdata;
        if (s_axil_rresp !== address_response(address)) begin
          report_error($sformatf("read of 0x%02h answered %s, expected %s", address,
                                 response_name(s_axil_rresp),
                                 response_name(address_response(address))));
        end
        if (is_unmapped(address) && data !== 32'h0) begin
          report_error($sformatf("read of unmapped 0x%02h returned 0x%08h, expected zero", address,
                                 data));
        end
        last_activity = edge_index;
        break;
      end
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error($sformatf("no read data for 0x%02h", address));
        finish_run();
      end
      wait_fabric_drive();
      if (delay > 0) delay -= 1;
      s_axil_rready = (delay == 0);
    end
    wait_fabric_drive();
    s_axil_rready = 1'b0;
    wait_fabric_sample();
    if (!s_axil_arready) report_error("arready low after the read response");
    @(control_point);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int effect_edge;
    axi_write(address, data, 4'hF, Together, 0, effect_edge);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int accept_edge;
    axi_read(address, 0, data, accept_edge);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, value,
                             expected));
    end
  endtask

  // STATUS polled until its masked fields match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                             input string what, output logic [31:0] status);
    int start;
    start = edge_index;
    forever begin
      read_register(AddrStatus, status);
      if ((status & mask) == expected) break;
      if (edge_index - start >= StatusWaitLimit) begin
        report_error($sformatf("STATUS reads 0x%08h, not 0x%08h under mask 0x%08h within %0d cycles %s",
                               status, expected, mask, StatusWaitLimit, what));
        finish_run();
      end
    end
  endtask

  // Case traffic
  task automatic start_case(input int index);
    @(control_point);
    expect_case = index;
    expect_next = case_beat_base[index];
    expect_end = case_beat_base[index] + case_beats[index];
    source_next = case_seg_base[index];
    source_end = case_seg_base[index] + case_segments[index];
    source_restart = 1'b1;
  endtask

  // Counters and STATUS once a case has drained
  //
  // The counters are expected at their values before the case plus the case's
  // own figures, wrapping at 2^32. The end of the run checks them again.
  logic [31:0] base_segments = 32'h0;
  logic [31:0] base_spans = 32'h0;
  logic [31:0] base_bins = 32'h0;
  logic [31:0] final_segments = 32'h0;
  logic [31:0] final_spans = 32'h0;
  logic [31:0] final_bins = 32'h0;

  task automatic expect_counters(input string what);
    expect_register(AddrSegCount, final_segments, {what, " SEG_COUNT"});
    expect_register(AddrJobCount, final_spans, {what, " JOB_COUNT"});
    expect_register(AddrBinCount, final_bins, {what, " BIN_COUNT"});
    expect_register(AddrStatus, 32'h0, {what, " STATUS when idle"});
  endtask

  task automatic check_counters(input int index, input string what);
    wait_cycles(64);
    final_segments = base_segments + 32'(case_segments[index]);
    final_spans = base_spans + 32'(case_spans[index]);
    final_bins = base_bins + 32'(case_bins[index]);
    expect_counters(what);
  endtask

  task automatic finish_case(input int index);
    wait_beats(index);
    check_counters(index, case_name[index]);
    $display("case %s: %0d beats compared, the last at edge %0d", case_name[index], case_beats[index],
             beat_edge[case_beat_base[index] + case_beats[index] - 1]);
  endtask

  // Runs
  task automatic run_plain(input string name, input bit bounded);
    int index;
    load_case(name, index);
    bound_check = bounded;
    start_case(index);
    finish_case(index);
  endtask

  // Case format, then a bin of flat starts on each sample row
  task automatic run_format();
    int index;
    int first_seg;
    int first_beat;
    load_case("format", index);
    first_seg = seg_fill;
    first_beat = beat_fill;
    clear_synthetic();
    add_flat_start(3, 0, 1152);
    add_flat_start(10, 1, 2368);
    add_flat_start(17, 2, 4368);
    add_flat_start(29, 3, 6848);
    add_synthetic_bin(8'h5F);
    extend_case(index, first_seg, first_beat);
    $display("case format: beats from %0d are the flat starts built by the bench",
             first_beat - case_beat_base[index]);
    bound_check = 1'b1;
    start_case(index);
    finish_case(index);
  endtask

  task automatic run_random();
    int index;
    load_case("random_a", index);
    source_gap_percent = 30;
    start_case(index);
    finish_case(index);
  endtask

  // Word 255 of one bin is held at the output until a later bin stalls
  task automatic run_backpressure();
    int index;
    int held_bin;
    int waited;
    bit stalled;
    logic [31:0] status;
    load_case("random_b", index);
    if (case_bins[index] < 4) begin
      report_error("case random_b needs at least four bins for the held beat");
      finish_run();
    end
    held_bin = (case_bins[index] >= 5) ? 1 : 0;
    sink_ready_percent = 60;
    sink_hold_after = case_beat_base[index] + 256 * held_bin + 254;
    start_case(index);

    while (!sink_hold) @(control_point);
    stalled = 1'b0;
    waited = 0;
    while (!stalled && waited < 4000) begin
      read_register(AddrStatus, status);
      if (status[1]) stalled = 1'b1;
      waited = edge_index - beat_edge[sink_hold_after];
    end
    if (!stalled) report_error($sformatf("no stall within %0d cycles of holding word 255", waited));
    @(sample_point);
    if (!cov_valid || cov_data[55:48] != 8'd255) begin
      report_error($sformatf("word 255 of bin %0d not offered while held", held_bin));
    end
    if (!status[4]) report_error("STATUS.cov_valid clear while a beat is held");
    wait_cycles(32);
    $display("word 255 of bin %0d held for %0d cycles, stall seen", held_bin,
             edge_index - beat_edge[sink_hold_after]);
    @(control_point);
    sink_hold = 1'b0;
    finish_case(index);
  endtask

  // Heavy and light bins with seg_valid held high and one gap in the third bin
  task automatic run_heavy_light();
    int index;
    int held;
    int first_seg;
    int start_edge;
    bit stalled;
    logic [31:0] stalls;
    logic [31:0] status;
    load_case("heavy_light", index);
    if (case_bins[index] < 3) begin
      report_error("case heavy_light needs at least three bins");
      finish_run();
    end
    source_gap_after = bin_first_seg[case_bin_base[index] + 2];
    sink_ready_percent = 50;
    start_case(index);
    while (expect_next < case_beat_base[index] + 3 * 256) @(control_point);
    sink_ready_percent = 100;
    wait_beats(index);
    if (seg_transfers != case_segments[index]) begin
      report_error($sformatf("%0d segments accepted, the case has %0d", seg_transfers,
                             case_segments[index]));
    end
    check_counters(index, "heavy_light");
    read_register(AddrStallCount, stalls);
    if (stalls == 0) report_error("STALL_COUNT is zero, so the case never stalled");
    $display("heavy_light: %0d stall cycles, %0d segments accepted", stalls, seg_transfers);

    // Three small bins with the output held. The third is a lone marker, so
    // setup is empty by the time its first slot stalls at the entry.
    write_register(AddrSegCount, 32'h0);
    write_register(AddrJobCount, 32'h0);
    write_register(AddrBinCount, 32'h0);
    held = new_case("held_small");
    first_seg = seg_fill;
    clear_synthetic();
    add_edge_line(2, 3, 1);
    add_synthetic_bin(8'hB1);
    clear_synthetic();
    add_edge_line(10, 10, -1);
    add_synthetic_bin(8'hB2);
    clear_synthetic();
    add_synthetic_bin(8'hB3);
    extend_case(held, first_seg, case_beat_base[held]);
    sink_hold = 1'b1;
    start_case(held);
    wait_segments_taken(case_segments[held]);
    stalled = 1'b0;
    start_edge = edge_index;
    while (!stalled && edge_index < start_edge + 2000) begin
      read_register(AddrStatus, status);
      stalled = status[1];
    end
    if (!stalled) report_error("the lone marker bin never stalled");
    wait_cycles(64);
    sink_hold = 1'b0;
    finish_case(held);
  endtask

  // Core reset alone in mid-traffic, then case short from the first cycle after it
  //
  // The source stops after the first segment of bin 3 and the output is held
  // in bin 1. Bin 2 then fills buffer 0 and the first slot of bin 3 waits for
  // buffer 1, so the reset meets a stall, jobs in the tiles, two held buffers
  // and a waiting beat, whatever the cycle timing of the design.
  task automatic run_core_reset();
    int traffic;
    int fresh;
    int reset_start;
    int release_edge;
    int effect_edge;
    int accept_edge;
    int seg_before;
    logic [31:0] value;
    logic [31:0] status;
    load_case("random_a", traffic);
    load_case("short", fresh);
    if (case_bins[traffic] < 4) begin
      report_error("case random_a needs at least four bins for the core reset");
      finish_run();
    end
    sink_ready_percent = 80;
    start_case(traffic);
    source_end = bin_first_seg[case_bin_base[traffic] + 3] + 1;
    while (expect_next < case_beat_base[traffic] + 356) @(control_point);

    // Beats held at the output, AXI traffic before the reset
    sink_hold = 1'b1;
    read_register(AddrSegCount, value);
    seg_before = seg_transfers;
    if (value == 0 || value > seg_before) begin
      report_error($sformatf("SEG_COUNT 0x%08h before the reset, %0d segments taken", value,
                             seg_before));
    end
    write_register(AddrCtrl, 32'h1);

    // Stall, both buffers held and a beat waiting, with the input free, so
    // that the fall of seg_ready is seen
    wait_status(32'h1E, 32'h1E, "before the core reset", status);
    wait_input_ready("before the core reset");

    // Reset of at least 24 cycles, with a write and reads inside it. The AXI
    // tasks end the run if a transfer hangs.
    reset_start = edge_index;
    core_reset_request = 1'b1;
    core_low_edge = reset_start + 1;
    core_high_edge = Never;
    fork
      begin
        wait_cycles(4);
        axi_write(AddrSegCount, 32'h0000_1234, 4'hF, Together, 0, effect_edge);
        axi_read(AddrJobCount, 0, value, accept_edge);
        if (value != 0) report_error($sformatf("JOB_COUNT 0x%08h during the core reset", value));
        if (accept_edge < core_low_edge + 2) report_error("JOB_COUNT read before the reset acted");
        expect_register(AddrId, IdValue, "ID during the core reset");
      end
      begin
        while (edge_index < reset_start + 24) @(control_point);
      end
    join
    release_edge = edge_index;
    if (effect_edge + 1 <= core_low_edge + 1 || effect_edge + 1 > release_edge + 1) begin
      report_error("the counter write did not land inside the core reset");
    end

    // First cycle after the reset: new segments, AXI write and read
    core_reset_request = 1'b0;
    core_high_edge = release_edge + 1;
    expect_case = fresh;
    expect_next = case_beat_base[fresh];
    expect_end = case_beat_base[fresh] + case_beats[fresh];
    source_next = case_seg_base[fresh];
    source_end = case_seg_base[fresh] + case_segments[fresh];
    source_restart = 1'b1;
    sink_hold = 1'b0;
    sink_ready_percent = 100;
    fork
      axi_write(AddrCtrl, 32'h1, 4'hF, Together, 0, effect_edge);
      begin
        axi_read(AddrBinCount, 0, value, accept_edge);
        if (value != 0) report_error($sformatf("BIN_COUNT 0x%08h after the core reset", value));
      end
    join
    expect_register(AddrCtrl, 32'h1, "CTRL after the core reset");
    wait_cycles(4);
    if (seg_edge[case_seg_base[fresh]] != release_edge + 3) begin
      report_error($sformatf("first segment after the reset taken at edge %0d, expected %0d",
                             seg_edge[case_seg_base[fresh]], release_edge + 3));
    end
    $display("core reset from edge %0d to %0d, STATUS 0x%02h before it, %0d beats of random_a",
             core_low_edge, core_high_edge, status, beat_edge_count(traffic));
    finish_case(fresh);
  endtask

  function automatic int beat_edge_count(input int index);
    int count;
    count = 0;
    for (int i = 0; i < case_beats[index]; i++) begin
      if (beat_edge[case_beat_base[index] + i] >= 0) count += 1;
    end
    return count;
  endfunction

  // Fabric reset alone in mid-traffic, with a read and a write address pending
  task automatic run_fabric_reset();
    int index;
    bit read_taken;
    bit address_taken;
    int reset_start;
    int release_edge;
    int accept_edge;
    int effect_edge;
    int waited;
    logic [31:0] value;
    load_case("random_b", index);
    sink_ready_percent = 70;
    start_case(index);
    while (expect_next < case_beat_base[index] + ((case_beats[index] / 2 < 300)
                                                  ? case_beats[index] / 2 : 300)) begin
      @(control_point);
    end

    // Segments stopped by CTRL, so that the reset can be seen to restore it
    write_register(AddrCtrl, 32'h0);
    expect_register(AddrCtrl, 32'h0, "CTRL after clearing enable");

    // A read whose data is not taken and a write address without data
    wait_fabric_drive();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = AddrStatus;
    s_axil_rready = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = AddrCtrl;
    read_taken = 1'b0;
    address_taken = 1'b0;
    waited = 0;
    while (!read_taken || !address_taken) begin
      wait_fabric_sample();
      if (s_axil_arvalid && s_axil_arready) begin
        read_taken = 1'b1;
        r_open_edge = edge_index + 1;
        r_close_edge = Never;
      end
      if (s_axil_awvalid && s_axil_awready) address_taken = 1'b1;
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error("AXI requests not accepted before the fabric reset");
        finish_run();
      end
      wait_fabric_drive();
      if (read_taken) s_axil_arvalid = 1'b0;
      if (address_taken) s_axil_awvalid = 1'b0;
    end
    wait_cycles(4);

    // Fabric reset for four fabric cycles
    wait_fabric_control();
    reset_start = edge_index;
    fabric_reset_request = 1'b1;
    fabric_low_edge = reset_start + 2;
    fabric_high_edge = Never;
    r_close_edge = fabric_low_edge;
    ctrl_enable = 1'b1;
    enable_low_until = fabric_low_edge;
    while (edge_index < reset_start + 8) @(control_point);
    release_edge = edge_index;
    fabric_reset_request = 1'b0;
    fabric_high_edge = release_edge + 2;

    // Access in the first fabric cycle after the reset
    axi_read(AddrCtrl, 0, value, accept_edge);
    if (value != 32'h1) report_error($sformatf("CTRL reads 0x%08h after the fabric reset", value));
    if (accept_edge != release_edge + 4) begin
      report_error($sformatf("read after the fabric reset taken at edge %0d, expected %0d",
                             accept_edge, release_edge + 4));
    end
    axi_write(AddrCtrl, 32'h1, 4'hF, DataFirst, 0, effect_edge);
    $display("fabric reset from edge %0d to %0d", fabric_low_edge, fabric_high_edge);
    finish_case(index);
  endtask

  // Register map, request ordering, counters and enable
  task automatic run_axi();
    int index;
    int heavy;
    int count_edge;
    int first_seg;
    int accept_edge;
    int effect_edge;
    int read_edge;
    int latency;
    int expected_count;
    int collision_seg;
    logic [31:0] value;
    logic [31:0] read_value;
    load_case("heavy_light", heavy);

    // Reset values, ID and address decoding
    expect_register(AddrCtrl, 32'h1, "CTRL reset value");
    expect_register(AddrStatus, 32'h0, "STATUS reset value");
    expect_register(AddrSegCount, 32'h0, "SEG_COUNT reset value");
    expect_register(AddrJobCount, 32'h0, "JOB_COUNT reset value");
    expect_register(AddrBinCount, 32'h0, "BIN_COUNT reset value");
    expect_register(AddrStallCount, 32'h0, "STALL_COUNT reset value");
    expect_register(AddrId, IdValue, "ID");
    expect_register(8'h1B, IdValue, "ID with address bits 1:0 set");
    expect_register(8'h02, 32'h1, "CTRL with address bit 1 set");
    expect_register(8'h1C, 32'h0, "unmapped 0x1C");
    expect_register(8'h40, 32'h0, "unmapped 0x40");
    expect_register(8'hFC, 32'h0, "unmapped 0xFC");

    // CTRL with byte strobes
    axi_write(AddrCtrl, 32'hFFFF_FFFE, 4'b1110, Together, 0, effect_edge);
    expect_register(AddrCtrl, 32'h1, "CTRL after a write without byte 0");
    axi_write(AddrCtrl, 32'h0, 4'b0000, Together, 0, effect_edge);
    expect_register(AddrCtrl, 32'h1, "CTRL after a write with no strobe");
    axi_write(AddrCtrl, 32'h0, 4'b0001, Together, 0, effect_edge);
    expect_register(AddrCtrl, 32'h0, "CTRL after clearing byte 0");
    axi_write(AddrCtrl, 32'hFFFF_FFFF, 4'b1111, Together, 0, effect_edge);
    expect_register(AddrCtrl, 32'h1, "CTRL after writing all ones");

    // CTRL written with the address first and with the data first
    axi_write(AddrCtrl, 32'h0, 4'b0001, AddressFirst, 0, effect_edge);
    expect_register(AddrCtrl, 32'h0, "CTRL cleared with the address first");
    axi_write(AddrCtrl, 32'h1, 4'b0001, DataFirst, 0, effect_edge);
    expect_register(AddrCtrl, 32'h1, "CTRL set with the data first");
    axi_write(AddrCtrl, 32'h0, 4'b0001, DataFirst, 1, effect_edge);
    expect_register(AddrCtrl, 32'h0, "CTRL cleared with the data first");
    axi_write(AddrCtrl, 32'h1, 4'b0001, AddressFirst, 1, effect_edge);
    expect_register(AddrCtrl, 32'h1, "CTRL set with the address first");

    // Read-only and unmapped addresses ignore writes
    write_register(AddrId, 32'h0);
    write_register(AddrStatus, 32'hFFFF_FFFF);
    write_register(8'h1C, 32'hFFFF_FFFF);
    write_register(8'h80, 32'h1234_5678);
    expect_register(AddrId, IdValue, "ID after a write");
    expect_register(AddrStatus, 32'h0, "STATUS after a write");
    expect_register(8'h1C, 32'h0, "unmapped 0x1C after a write");
    expect_register(8'h80, 32'h0, "unmapped 0x80 after a write");
    expect_register(AddrCtrl, 32'h1, "CTRL after unmapped writes");
    expect_register(AddrSegCount, 32'h0, "SEG_COUNT after unmapped writes");

    // Write and read of one address at one edge return the old value
    fork
      axi_write(AddrCtrl, 32'h0, 4'hF, Together, 0, effect_edge);
      axi_read(AddrCtrl, 0, read_value, read_edge);
    join
    if (effect_edge != read_edge) report_error("write and read of CTRL not taken at one edge");
    if (read_value != 32'h1) begin
      report_error($sformatf("CTRL read at the edge of its write returns 0x%08h, expected 0x1",
                             read_value));
    end
    expect_register(AddrCtrl, 32'h0, "CTRL after the same-edge write");
    write_register(AddrCtrl, 32'h1);

    // Different addresses at one edge
    fork
      axi_write(AddrStallCount, 32'h77, 4'hF, Together, 0, effect_edge);
      axi_read(AddrId, 0, read_value, read_edge);
    join
    if (effect_edge != read_edge) report_error("write and read of two registers not taken at one edge");
    if (read_value != IdValue) report_error("ID read beside a write");
    expect_register(AddrStallCount, 32'h77, "STALL_COUNT written beside a read");

    // Address before data, data before address, slow response ready
    axi_write(AddrSegCount, 32'h1111_1111, 4'hF, AddressFirst, 3, effect_edge);
    axi_write(AddrJobCount, 32'h2222_2222, 4'hF, DataFirst, 2, effect_edge);
    axi_write(AddrBinCount, 32'h3333_3333, 4'hF, Together, 1, effect_edge);
    axi_read(AddrSegCount, 3, read_value, read_edge);
    if (read_value != 32'h1111_1111) report_error($sformatf("SEG_COUNT 0x%08h", read_value));
    axi_read(AddrJobCount, 2, read_value, read_edge);
    if (read_value != 32'h2222_2222) report_error($sformatf("JOB_COUNT 0x%08h", read_value));
    expect_register(AddrBinCount, 32'h3333_3333, "BIN_COUNT");

    // Byte strobes on a counter
    write_register(AddrBinCount, 32'h0);
    axi_write(AddrBinCount, 32'hAABB_CCDD, 4'b0101, Together, 0, effect_edge);
    expect_register(AddrBinCount, 32'h00BB_00DD, "BIN_COUNT after strobes 0101");
    axi_write(AddrBinCount, 32'h1122_3344, 4'b1010, DataFirst, 0, effect_edge);
    expect_register(AddrBinCount, 32'h11BB_33DD, "BIN_COUNT after strobes 1010");

    write_register(AddrSegCount, 32'h0);
    write_register(AddrJobCount, 32'h0);
    write_register(AddrBinCount, 32'h0);
    write_register(AddrStallCount, 32'h0);

    // Synthetic bin: horizontal segments, two left-edge lines and the marker
    index = new_case("synthetic");
    first_seg = seg_fill;
    clear_synthetic();
    for (int i = 0; i < 48; i++) begin
      add_segment(make_segment(768 + 16 * i, 1408, 1024, 1408, 2304, 1408, 1'b0, 8'h00));
    end
    add_edge_line(4, 9, 1);
    add_edge_line(8, 11, -1);
    add_synthetic_bin(8'hA5);
    extend_case(index, first_seg, case_beat_base[index]);
    if (case_spans[index] != 80) report_error("synthetic bin does not hold 80 span updates");

    // Counter latency: one segment one core edge before the read that samples it
    sink_hold = 1'b1;
    expect_case = index;
    expect_next = case_beat_base[index];
    expect_end = expect_next + 256;
    wait_fabric_control();
    source_next = first_seg;
    source_end = first_seg + 1;
    source_restart = 1'b1;
    axi_read(AddrSegCount, 0, read_value, accept_edge);
    if (seg_edge[first_seg] != accept_edge - 1) begin
      report_error($sformatf("latency probe: segment at edge %0d, read at edge %0d",
                             seg_edge[first_seg], accept_edge));
    end
    if (read_value > 1) report_error($sformatf("SEG_COUNT 0x%08h after one segment", read_value));
    latency = (read_value == 1) ? 0 : 1;
    $display("SEG_COUNT counts a segment %0d core edges after its transfer", latency);
    expect_register(AddrSegCount, 32'h1, "SEG_COUNT after one segment");

    // Counter write against increments, with a segment taken at every edge
    source_end = first_seg + 28;
    wait_segments_taken(8);
    axi_write(AddrSegCount, 32'h0000_5000, 4'hF, Together, 0, count_edge);
    while (seg_transfers < 28) @(control_point);
    expected_count = 32'h5000;
    collision_seg = -1;
    for (int i = first_seg + 1; i < first_seg + 28; i++) begin
      if (seg_edge[i] >= count_edge + 2 - latency) expected_count += 1;
      if (seg_edge[i] == count_edge + 1 - latency) collision_seg = i;
    end
    if (collision_seg < 0) report_error("no increment fell in the core cycle of the counter write");
    wait_cycles(8);
    expect_register(AddrSegCount, expected_count, "SEG_COUNT written during increments");

    // Enable cleared and set while segments are offered
    source_end = first_seg + 48;
    wait_segments_taken(4);
    axi_write(AddrCtrl, 32'h0, 4'hF, Together, 0, effect_edge);
    if (!ready_history[(effect_edge + 1) % 64]) begin
      report_error("seg_ready fell before the second core edge after the CTRL write");
    end
    wait_cycles(150);
    expect_register(AddrStatus, 32'h0, "STATUS with enable clear");
    expected_count = seg_transfers;
    axi_write(AddrCtrl, 32'h1, 4'hF, Together, 0, effect_edge);
    while (edge_index < effect_edge + 4) @(control_point);
    @(sample_point);
    if (!seg_ready && seg_transfers == expected_count) begin
      report_error("seg_ready not back by the fourth core edge after setting enable");
    end

    // Lines and marker, with the bin held at the output
    source_end = seg_fill;
    while (seg_transfers < seg_fill - first_seg) @(control_point);
    do @(sample_point); while (!cov_valid);
    wait_cycles(40);
    expect_register(AddrStatus, 32'h14, "STATUS with the first beat held");
    sink_hold = 1'b0;
    wait_beats(index);
    wait_cycles(64);
    expected_count = 32'h5000;
    for (int i = first_seg + 1; i < seg_fill; i++) begin
      if (seg_edge[i] >= count_edge + 2 - latency) expected_count += 1;
    end
    expect_register(AddrSegCount, expected_count, "SEG_COUNT after the synthetic bin");
    expect_register(AddrJobCount, 32'd80, "JOB_COUNT after the synthetic bin");
    expect_register(AddrBinCount, 32'd1, "BIN_COUNT after the synthetic bin");
    expect_register(AddrStallCount, 32'd0, "STALL_COUNT after one bin");
    expect_register(AddrStatus, 32'h0, "STATUS after the synthetic bin");

    // Heavy traffic from counts just below 2^32, so that every counter wraps,
    // a counter read while it counts, and the stall counter
    base_segments = 32'hFFFF_FFF0;
    base_spans = 32'hFFFF_FC00;
    base_bins = 32'hFFFF_FFFE;
    write_register(AddrSegCount, base_segments);
    write_register(AddrJobCount, base_spans);
    write_register(AddrBinCount, base_bins);
    write_register(AddrStallCount, 32'h0);
    start_case(heavy);
    wait_segments_taken(20);
    axi_read(AddrSegCount, 0, read_value, accept_edge);
    value = base_segments;
    for (int i = case_seg_base[heavy]; i < case_seg_base[heavy] + case_segments[heavy]; i++) begin
      if (seg_edge[i] >= 0 && seg_edge[i] <= accept_edge - 1 - latency) value += 1;
    end
    if (read_value != value) begin
      report_error($sformatf("SEG_COUNT read at edge %0d while counting: 0x%08h, expected 0x%08h",
                             accept_edge, read_value, value));
    end
    wait_beats(heavy);
    check_counters(heavy, "heavy_light after the register tests");
    read_register(AddrStallCount, value);
    if (value == 0) report_error("STALL_COUNT is zero after heavy traffic");
    $display("axi: %0d stall cycles in heavy_light", value);
  endtask

  // Unmapped addresses
  //
  // The bench keeps the value that each register should read. Each unmapped
  // access is followed by a mapped one, so that a response code left over from
  // the access before would show.
  logic [31:0] register_value [MappedWords];
  string       register_name [MappedWords] = '{"CTRL", "STATUS", "SEG_COUNT", "JOB_COUNT",
                                               "BIN_COUNT", "STALL_COUNT", "ID"};

  function automatic void note_register_write(input logic [7:0] address, input logic [31:0] data);
    if (address[7:2] == AddrCtrl[7:2]) register_value[0] = {31'd0, data[0]};
    if (address[7:2] >= AddrSegCount[7:2] && address[7:2] <= AddrStallCount[7:2]) begin
      register_value[address[7:2]] = data;
    end
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] address);
    return is_unmapped(address) ? 32'h0 : register_value[address[7:2]];
  endfunction

  task automatic expect_one_edge(input string what, input int write_edge, input int read_edge);
    if (write_edge != read_edge) begin
      report_error($sformatf("%s taken at edges %0d and %0d, expected one edge", what, write_edge,
                             read_edge));
    end
  endtask

  task automatic expect_every_register(input string what);
    for (int word = 0; word < MappedWords; word++) begin
      expect_register(8'(4 * word), register_value[word], {register_name[word], " ", what});
    end
  endtask

  // A write and a read left waiting for a fabric reset. The write offers its
  // address alone, or its data too, so that its response waits.
  task automatic leave_requests_open(input logic [7:0] write_address, input bit with_data,
                                     input logic [7:0] read_address);
    bit read_taken;
    bit write_taken;
    int waited;
    wait_fabric_drive();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = write_address;
    s_axil_wvalid = with_data;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = read_address;
    read_taken = 1'b0;
    write_taken = 1'b0;
    waited = 0;
    while (!read_taken || !write_taken) begin
      wait_fabric_sample();
      if (s_axil_arvalid && s_axil_arready) begin
        read_taken = 1'b1;
        r_open_edge = edge_index + 1;
        r_close_edge = Never;
      end
      if (s_axil_awvalid && s_axil_awready && (s_axil_wready || !with_data)) begin
        write_taken = 1'b1;
        if (with_data) begin
          b_open_edge = edge_index + 1;
          b_close_edge = Never;
        end
      end
      waited += 1;
      if (waited > AxiWaitLimit) begin
        report_error("AXI requests not accepted before the fabric reset");
        finish_run();
      end
      wait_fabric_drive();
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = ~read_address;
      end
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = ~write_address;
        s_axil_wvalid = 1'b0;
      end
    end
    last_activity = edge_index;

    // Responses held while ready is low
    repeat (3) begin
      wait_fabric_sample();
      if (!s_axil_rvalid) begin
        report_error($sformatf("rvalid low while the read of 0x%02h waits, expected high",
                               read_address));
      end else if (s_axil_rresp !== address_response(read_address)) begin
        report_error($sformatf("read of 0x%02h waits with %s, expected %s", read_address,
                               response_name(s_axil_rresp),
                               response_name(address_response(read_address))));
      end else if (s_axil_rdata !== expected_read(read_address)) begin
        report_error($sformatf("read of 0x%02h waits with 0x%08h, expected 0x%08h", read_address,
                               s_axil_rdata, expected_read(read_address)));
      end
      if (with_data && !s_axil_bvalid) begin
        report_error($sformatf("bvalid low while the write to 0x%02h waits, expected high",
                               write_address));
      end else if (with_data && s_axil_bresp !== address_response(write_address)) begin
        report_error($sformatf("write to 0x%02h waits with %s, expected %s", write_address,
                               response_name(s_axil_bresp),
                               response_name(address_response(write_address))));
      end
    end
    @(control_point);
  endtask

  // Fabric reset of four fabric cycles, which drops the requests left open
  task automatic pulse_fabric_reset(output int release_edge);
    int reset_start;
    wait_fabric_control();
    reset_start = edge_index;
    fabric_reset_request = 1'b1;
    fabric_low_edge = reset_start + 2;
    fabric_high_edge = Never;
    if (b_close_edge == Never) b_close_edge = fabric_low_edge;
    if (r_close_edge == Never) r_close_edge = fabric_low_edge;
    if (!ctrl_enable) enable_low_until = fabric_low_edge;
    ctrl_enable = 1'b1;
    register_value[0] = 32'h1;
    while (edge_index < reset_start + 8) @(control_point);
    release_edge = edge_index;
    fabric_reset_request = 1'b0;
    fabric_high_edge = release_edge + 2;
  endtask

  task automatic run_unmapped();
    logic [7:0]  unmapped_address [11];
    logic [7:0]  address;
    logic [7:0]  mapped_address;
    logic [31:0] data;
    logic [31:0] read_value;
    int          word;
    int          effect_edge;
    int          read_edge;
    int          release_edge;
    int          first_release;
    unmapped_address = '{8'h1C, 8'h1F, 8'h20, 8'h3C, 8'h40, 8'h5D, 8'h7C, 8'h80, 8'hB6, 8'hFC,
                         8'hFF};

    // Reset values, ID and address bits 1:0
    foreach (register_value[i]) register_value[i] = 32'h0;
    register_value[0] = 32'h1;
    register_value[6] = IdValue;
    expect_every_register("reset value");
    for (int i = 0; i < MappedWords; i++) begin
      expect_register(8'(4 * i + 3), register_value[i],
                      {register_name[i], " with address bits 1:0 set"});
    end

    // Writes to STATUS and ID in every order
    for (int order = Together; order <= DataFirst; order++) begin
      axi_write(AddrStatus, 32'hFFFF_FFFF, 4'hF, order, order + 1, effect_edge);
      axi_write(8'h1B, 32'h0, 4'hF, order, 3 - order, effect_edge);
      axi_write(AddrId, 32'hFFFF_FFFF, 4'hF, order, 0, effect_edge);
    end
    expect_register(AddrStatus, 32'h0, "STATUS after writes");
    expect_register(AddrId, IdValue, "ID after writes");

    // Every write order and response delay, mapped and unmapped in turn
    foreach (unmapped_address[i]) begin
      address = unmapped_address[i];
      for (int order = Together; order <= DataFirst; order++) begin
        axi_write(address, {address, 8'h5A, address, 8'hA4}, 4'hF, order, (i + order) % 5,
                  effect_edge);
        word = (3 * i + order) % MappedWords;
        mapped_address = 8'(4 * word + order);
        data = (word == 0) ? 32'h1 : {8'(i), 8'(order), 8'(word), 8'h3C};
        axi_write(mapped_address, data, 4'hF, order, (i + order + 2) % 5, effect_edge);
        note_register_write(mapped_address, data);
      end
      axi_read(address, i % 5, read_value, read_edge);
      word = i % MappedWords;
      axi_read(8'(4 * word), (i + 3) % 5, read_value, read_edge);
      if (read_value !== register_value[word]) begin
        report_error($sformatf("%s read after an unmapped read returns 0x%08h, expected 0x%08h",
                               register_name[word], read_value, register_value[word]));
      end
    end
    expect_every_register("after the unmapped sweep");

    // Unmapped writes whose low address bits match a register, of all ones
    // with CTRL.enable clear and of zeros with it set
    write_register(AddrCtrl, 32'h0);
    note_register_write(AddrCtrl, 32'h0);
    for (int i = 0; i < MappedWords; i++) begin
      axi_write(8'(4 * (i + 8)), 32'hFFFF_FFFF, 4'hF, i % 3, 0, effect_edge);
      axi_write(8'(4 * (i + 16)), 32'hFFFF_FFFF, 4'hF, (i + 1) % 3, 0, effect_edge);
      axi_write(8'(4 * (i + 32)), 32'hFFFF_FFFF, 4'hF, (i + 2) % 3, 0, effect_edge);
    end
    expect_every_register("after unmapped writes of all ones");
    write_register(AddrCtrl, 32'h1);
    note_register_write(AddrCtrl, 32'h1);
    for (int i = 0; i < MappedWords; i++) begin
      axi_write(8'(4 * (i + 8)), 32'h0, 4'hF, (i + 2) % 3, 0, effect_edge);
      axi_write(8'(4 * (i + 16)), 32'h0, 4'hF, i % 3, 0, effect_edge);
      axi_write(8'(4 * (i + 32)), 32'h0, 4'hF, (i + 1) % 3, 0, effect_edge);
    end
    expect_every_register("after unmapped writes of zeros");

    // CTRL write beside an unmapped read
    fork
      axi_write(AddrCtrl, 32'h0, 4'hF, Together, 2, effect_edge);
      axi_read(8'h1C, 1, read_value, read_edge);
    join
    note_register_write(AddrCtrl, 32'h0);
    expect_one_edge("CTRL write and unmapped read", effect_edge, read_edge);

    // Unmapped write beside a CTRL read
    fork
      axi_write(8'h20, 32'hFFFF_FFFF, 4'hF, Together, 1, effect_edge);
      axi_read(AddrCtrl, 2, read_value, read_edge);
    join
    expect_one_edge("unmapped write and CTRL read", effect_edge, read_edge);
    if (read_value !== 32'h0) begin
      report_error($sformatf("CTRL read beside an unmapped write returns 0x%08h, expected 0x0",
                             read_value));
    end
    expect_register(AddrCtrl, 32'h0, "CTRL after an unmapped write beside its read");

    // Unmapped write beside an ID read
    fork
      axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF, Together, 0, effect_edge);
      axi_read(AddrId, 0, read_value, read_edge);
    join
    expect_one_edge("unmapped write and ID read", effect_edge, read_edge);
    if (read_value !== IdValue) begin
      report_error($sformatf("ID read beside an unmapped write returns 0x%08h, expected 0x%08h",
                             read_value, IdValue));
    end

    // SEG_COUNT write beside a read of word 10, then a write of word 18
    // beside a SEG_COUNT read
    fork
      axi_write(AddrSegCount, 32'h5555_AAAA, 4'hF, Together, 3, effect_edge);
      axi_read(8'h28, 0, read_value, read_edge);
    join
    note_register_write(AddrSegCount, 32'h5555_AAAA);
    expect_one_edge("SEG_COUNT write and unmapped read", effect_edge, read_edge);
    fork
      axi_write(8'h48, 32'h0, 4'hF, Together, 0, effect_edge);
      axi_read(AddrSegCount, 3, read_value, read_edge);
    join
    expect_one_edge("unmapped write and SEG_COUNT read", effect_edge, read_edge);
    if (read_value !== 32'h5555_AAAA) begin
      report_error($sformatf("SEG_COUNT read beside an unmapped write returns 0x%08h, expected 0x%08h",
                             read_value, 32'h5555_AAAA));
    end
    expect_every_register("after requests at one edge");
    write_register(AddrCtrl, 32'h1);
    note_register_write(AddrCtrl, 32'h1);

    // Fabric reset with an unmapped write address held and an unmapped read
    // waiting, then mapped requests in the first cycle after it
    leave_requests_open(8'h80, 1'b0, 8'hFC);
    pulse_fabric_reset(release_edge);
    first_release = release_edge;
    fork
      axi_write(AddrJobCount, 32'h0000_7001, 4'hF, DataFirst, 1, effect_edge);
      axi_read(AddrCtrl, 2, read_value, read_edge);
    join
    note_register_write(AddrJobCount, 32'h0000_7001);
    if (read_edge != release_edge + 4) begin
      report_error($sformatf("CTRL read after the fabric reset taken at edge %0d, expected %0d",
                             read_edge, release_edge + 4));
    end
    if (read_value !== 32'h1) begin
      report_error($sformatf("CTRL reads 0x%08h after the fabric reset, expected 0x1", read_value));
    end

    // Fabric reset with an unmapped write response and an ID read waiting,
    // then unmapped requests in the first cycle after it
    leave_requests_open(8'h3C, 1'b1, AddrId);
    pulse_fabric_reset(release_edge);
    fork
      axi_write(8'h1C, 32'hFFFF_FFFF, 4'hF, Together, 2, effect_edge);
      axi_read(8'h40, 3, read_value, read_edge);
    join
    expect_one_edge("unmapped write and read after the fabric reset", effect_edge, read_edge);
    if (read_edge != release_edge + 4) begin
      report_error($sformatf("unmapped read after the fabric reset taken at edge %0d, expected %0d",
                             read_edge, release_edge + 4));
    end
    expect_every_register("after the fabric resets");

    // Counters for the idle tail
    final_segments = register_value[AddrSegCount[7:2]];
    final_spans = register_value[AddrJobCount[7:2]];
    final_bins = register_value[AddrBinCount[7:2]];
    $display("unmapped: %0d unmapped addresses swept, fabric resets released at edges %0d and %0d",
             $size(unmapped_address), first_release, release_edge);
  endtask

  // STATUS against the segment and the stall that it reports
  //
  // One left-edge line over all 32 rows is a whole bin of 256 jobs, so the
  // sequencer holds it for at least 256 cycles after seg_in takes it, with
  // nothing behind it in seg_in or setup. Then the three small bins of
  // heavy_light, six times, with the output let go one cycle later each time,
  // so that one STATUS read falls on the first cycle without the stall.
  // STALL_COUNT, read during the stall and after the drain, places that cycle.
  task automatic run_status();
    int index;
    int first_seg;
    int taken_edge;
    int accept_edge;
    int samples;
    int poll_start;
    int count_cycle;
    int free_cycle;
    int hits;
    int hits_before;
    int after;
    int sample_cycle [$];
    logic [31:0] sample_status [$];
    logic [31:0] status;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;

    // Sequencer alone busy
    index = new_case("long_segment");
    first_seg = seg_fill;
    clear_synthetic();
    add_edge_line(0, 31, 1);
    seg_mem[seg_fill - 1][104:96] = {8'hC1, 1'b1};
    add_synthetic_beats(8'hC1);
    extend_case(index, first_seg, case_beat_base[index]);
    start_case(index);
    while (seg_edge[case_seg_base[index]] < 0) @(control_point);
    taken_edge = seg_edge[case_seg_base[index]];
    samples = 0;
    do begin
      axi_read(AddrStatus, 0, status, accept_edge);
      if (accept_edge - 1 <= taken_edge + 255) begin
        samples += 1;
        if (!status[0]) begin
          report_error($sformatf("STATUS.seg_busy clear %0d cycles after a segment of 256 jobs was taken",
                                 accept_edge - 1 - taken_edge));
        end
      end
    end while (accept_edge - 1 <= taken_edge + 255);
    finish_case(index);
    $display("status: %0d STATUS reads while the segment of 256 jobs was inside", samples);

    // Stall released at each offset
    hits = 0;
    for (int offset = 0; offset < ReleaseOffsets; offset++) begin
      base_segments = final_segments;
      base_spans = final_spans;
      base_bins = final_bins;
      index = new_case($sformatf("stall_release_%0d", offset));
      first_seg = seg_fill;
      clear_synthetic();
      add_edge_line(2, 3, 1);
      add_synthetic_bin(8'hD0 + 8'(3 * offset));
      clear_synthetic();
      add_edge_line(10, 10, -1);
      add_synthetic_bin(8'hD1 + 8'(3 * offset));
      clear_synthetic();
      add_synthetic_bin(8'hD2 + 8'(3 * offset));
      extend_case(index, first_seg, case_beat_base[index]);
      sink_hold = 1'b1;
      start_case(index);
      wait_segments_taken(case_segments[index]);
      wait_status(32'h0E, 32'h0E, "with the output held", status);
      axi_read(AddrStallCount, 0, stalls_before, accept_edge);
      count_cycle = accept_edge - 1;

      // STATUS read back to back from the fabric edge poll_start, with the
      // output let go at poll_start + offset
      sample_cycle.delete();
      sample_status.delete();
      poll_start = edge_index;
      after = -1;
      fork
        begin
          while (edge_index < poll_start + offset) @(control_point);
          sink_hold = 1'b0;
        end
        begin
          while (after != 0) begin
            axi_read(AddrStatus, 0, status, accept_edge);
            sample_cycle.push_back(accept_edge - 1);
            sample_status.push_back(status);
            if (after < 0 && !status[1]) after = 2;
            if (after > 0) after -= 1;
            if (edge_index - poll_start > StatusWaitLimit) begin
              report_error("the stall did not end after the output was let go");
              finish_run();
            end
          end
        end
      join
      finish_case(index);
      axi_read(AddrStallCount, 0, stalls_after, accept_edge);

      // The stall lasted from before count_cycle to free_cycle - 1
      free_cycle = count_cycle + int'(stalls_after - stalls_before);
      hits_before = hits;
      foreach (sample_cycle[i]) begin
        if (sample_cycle[i] < free_cycle && !sample_status[i][1]) begin
          report_error($sformatf("STATUS.stall clear at cycle %0d, the stall ended at cycle %0d",
                                 sample_cycle[i], free_cycle));
        end
        if (sample_cycle[i] >= free_cycle && sample_status[i][1]) begin
          report_error($sformatf("STATUS.stall set at cycle %0d, the stall ended at cycle %0d",
                                 sample_cycle[i], free_cycle));
        end
        if (sample_cycle[i] == free_cycle) begin
          hits += 1;
          if (sample_status[i][3:2] != 2'b01 && sample_status[i][3:2] != 2'b10) begin
            report_error($sformatf("STATUS.held 2'b%b in the first cycle without the stall, expected one buffer",
                                   sample_status[i][3:2]));
          end
        end
        if (sample_cycle[i] == free_cycle + 1 && sample_status[i][3:2] != 2'b11) begin
          report_error($sformatf("STATUS.held 2'b%b in the second cycle without the stall, expected both",
                                 sample_status[i][3:2]));
        end
      end
      $display("status: output let go at cycle %0d, stall ended at cycle %0d, STATUS read at %0d cycles, %0d of them the first without the stall",
               poll_start + offset, free_cycle, sample_cycle.size(), hits - hits_before);
    end
    if (hits == 0) begin
      report_error($sformatf("no STATUS read fell on the first cycle without the stall in %0d tries",
                             ReleaseOffsets));
    end
  endtask

  // Idle tail
  //
  // A bin that the block makes up, for example from the segment left in
  // setup's output register, waits for the drain of the bin before it. The
  // tail therefore lasts longer than two drains, and no beat may appear in it.
  task automatic idle_tail(input string what);
    if (expect_next < expect_end) begin
      report_error($sformatf("%0d beats missing at the %s", expect_end - expect_next, what));
    end
    wait_cycles(TailCycles);
    if (seg_valid) report_error("segment offered during the idle tail");
    expect_counters({what, ":"});
  endtask

  // Core reset of eight cycles while idle
  task automatic reset_when_idle();
    int reset_start;
    reset_start = edge_index;
    core_reset_request = 1'b1;
    core_low_edge = reset_start + 1;
    core_high_edge = Never;
    while (edge_index < reset_start + 8) @(control_point);
    core_reset_request = 1'b0;
    core_high_edge = edge_index + 1;
    wait_input_ready("after the closing core reset");
  endtask

  // Sustained workload and its span rate
  task automatic run_workload();
    int index;
    int last_bin_beat;
    int cycles;
    real rate;
    load_case("workload", index);
    bound_check = 1'b1;
    start_case(index);
    finish_case(index);
    last_bin_beat = case_beat_base[index] + case_beats[index] - 256;
    cycles = beat_edge[last_bin_beat] - seg_edge[case_seg_base[index]];
    rate = real'(case_spans[index]) / real'(cycles);
    $display("workload: %0d span updates in %0d cycles", case_spans[index], cycles);
    $display("FIGURE span_rate %.3f", rate);
    if (rate < 0.9) report_error($sformatf("span rate %.3f is below 0.9", rate));
  endtask

  // Start-up and dispatch
  initial begin : main
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "format";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    source_random = 32'h9E37_79B9 ^ seed;
    sink_random = 32'h85EB_CA6B ^ (seed << 8);
    bus_random = 32'hC2B2_AE35 ^ (seed << 16);
    $display("run %s, seed %0d", test_name, seed);

    foreach (seg_mem[i]) seg_mem[i] = {1'b1, 112'h0};
    foreach (beat_mem[i]) beat_mem[i] = {1'b1, 64'h0};
    foreach (seg_edge[i]) seg_edge[i] = -1;
    foreach (beat_edge[i]) beat_edge[i] = -1;
    foreach (bin_done_edge[i]) bin_done_edge[i] = -1;
    foreach (bin_cycles[i]) bin_cycles[i] = 0;
    foreach (bin_jobs[i]) bin_jobs[i] = 0;

    rst_n = 1'b0;
    fabric_phase = 1'b0;
    seg_valid = 1'b0;
    seg_data = '0;
    cov_ready = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    fb_in_data = '0;
    fb_in_side = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Fabric reset ends first, so that enable is set when the core leaves reset
    while (edge_index < 8) @(control_point);
    fabric_reset_request = 1'b0;
    fabric_high_edge = 10;
    while (edge_index < 12) @(control_point);
    core_reset_request = 1'b0;
    core_high_edge = 13;
    wait_input_ready("after the first core reset");
    last_activity = edge_index;
    expect_register(AddrId, IdValue, "ID after reset");

    case (test_name)
      "format":       run_format();
      "hazard":       run_plain("hazard", 1'b1);
      "random":       run_random();
      "backpressure": run_backpressure();
      "heavy_light":  run_heavy_light();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "axi":          run_axi();
      "workload":     run_workload();
      "unmapped":     run_unmapped();
      "status":       run_status();
      default:        report_error({"unknown test ", test_name});
    endcase

    // Idle tails around a core reset with nothing in flight
    idle_tail("end of the run");
    reset_when_idle();
    final_segments = 32'h0;
    final_spans = 32'h0;
    final_bins = 32'h0;
    idle_tail("closing core reset");
    expect_register(AddrStallCount, 32'h0, "closing core reset STALL_COUNT");
    $display("run %s ended at cycle %0d", test_name, edge_index);
    finish_run();
  end

endmodule
