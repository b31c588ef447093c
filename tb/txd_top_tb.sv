// Texture fetch top-level testbench

`timescale 1ns/1ps

module txd_top_tb;

  import txd_codec_pkg::*;

  // clocks and resets
  real ref_period = 26.042;
  real pclk_period = 10.0;
  real scan_period = 10.0;
  logic ref_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  // APB
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [7:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // request port
  logic req_valid = 1'b0;
  wire req_ready;
  logic [41:0] req_hdr = '0;
  logic [2:0] req_pair = '0;

  // L2 port
  wire l2_req_valid;
  wire l2_req_ready;
  wire [47:0] l2_req_data;
  wire l2_rsp_valid;
  wire [511:0] l2_rsp_data;
  wire l2_rsp_credit;
  wire l2_rst_n;
  wire core_clk_out;

  // texel ports
  wire [3:0] tex_valid;
  logic [3:0] tex_ready = '0;
  wire [1023:0] tex_data;

  wire core_clk = core_clk_out;

  txd_top dut (
    .rst_n        (rst_n),
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_hdr      (req_hdr),
    .req_pair     (req_pair),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit),
    .l2_rst_n     (l2_rst_n),
    .core_clk_out (core_clk_out),
    .tex_valid    (tex_valid),
    .tex_ready    (tex_ready),
    .tex_data     (tex_data)
  );

  // bench state judged only after the reset has acted
  bit armed = 1'b0;
  bit apb_armed = 1'b0;

  txd_l2_model u_l2 (
    .clk          (core_clk),
    .armed        (armed),
    .l2_rst_n     (l2_rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit)
  );

  txd_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] FLUSH = 8'h04;
  localparam logic [7:0] PLL_DIV = 8'h08;
  localparam logic [7:0] PLL_BAND = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] REQ_COUNT = 8'h14;
  localparam logic [7:0] MISS_COUNT = 8'h18;
  localparam logic [7:0] BEAT_COUNT = 8'h1C;
  localparam int LOCK = 0;
  localparam int CORE_READY = 1;
  localparam int FLUSH_BUSY = 2;
  localparam int REF_READY = 3;

  // run settings
  string test = "workload";
  int seed = 1;
  int max_errors = 1;
  int errors = 0;
  longint cycle = 0;

  // Report a failure with the core cycle; stop at the error limit
  task automatic fail(string text);
    errors++;
    $display("[%0t] ERROR (%s, core cycle %0d): %s", $time, test, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $fatal(1, "%s", text);
    end
  endtask

  //--------------------------------------------------------------------------
  // clock generators

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      ref_period = text.atoreal();
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial forever #(pclk_period / 2.0) pclk = ~pclk;

  // Toggle the scan clock only where a run uses scan mode
  initial forever begin
    #(scan_period / 2.0);
    if (scan_mode)
      scan_clk = ~scan_clk;
  end

  //--------------------------------------------------------------------------
  // surfaces

  logic [39:0] next_body_line = 40'h80_0000_0000;
  subblock_t surface [16];
  bit wide_fields = 1'b0;

  // Write the bench surface into the L2 memory: body lines, then the header quarter
  task automatic write_superblock(input logic [41:0] hdr);
    logic [127:0] header;
    logic [39:0] line;
    logic [39:0] header_line;
    logic [511:0] header_data;
    pair_t code0;
    pair_t code1;
    pair_t body;
    int size0;
    int size1;
    bit raw0;
    bit raw1;
    bit two;
    int quarter;

    header = '0;
    header[39:0] = next_body_line;
    line = next_body_line;
    for (int p = 0; p < 8; p++) begin
      encode(surface[2*p], wide_fields, $urandom, code0, size0, raw0);
      encode(surface[2*p+1], wide_fields, $urandom, code1, size1, raw1);
      body = code0 | (code1 << size0);
      two = (size0 + size1) > 512;
      if (decode_pair(body, {raw1, raw0}) != {surface[2*p+1], surface[2*p]})
        fail($sformatf("bench codec self-check failed on header %h pair %0d", hdr, p));
      header[40+p] = two;
      header[48+2*p] = raw0;
      header[48+2*p+1] = raw1;
      store_line(line, body[511:0]);
      line = line + 40'd1;
      if (two) begin
        store_line(line, body[1023:512]);
        line = line + 40'd1;
      end
    end

    // Leave unwritten lines between bodies so that a wrong address is seen
    next_body_line = line + 40'd3;

    header_line = hdr[41:2];
    quarter = int'(hdr[1:0]);
    header_data = u_l2.line_data(header_line);
    header_data[128*quarter +: 128] = header;
    u_l2.mem[header_line] = header_data;
  endtask

  task automatic store_line(input logic [39:0] line, input logic [511:0] data);
    if (u_l2.mem.exists(line)) begin
      if (u_l2.mem[line] != data)
        fail($sformatf("bench surface overwrites L2 line %h", line));
    end
    u_l2.mem[line] = data;
  endtask

  task automatic generate_half_superblock(input logic [41:0] hdr);
    wide_fields = 1'b0;
    for (int s = 0; s < 16; s++)
      surface[s] = make_subblock(HALF, 0, 0);
    write_superblock(hdr);
  endtask

  task automatic generate_random_superblock(input logic [41:0] hdr);
    kind_t kind;
    wide_fields = $urandom_range(1);
    for (int s = 0; s < 16; s++) begin
      kind = kind_t'($urandom_range(3));
      surface[s] = make_subblock(kind, 0, 0);
    end
    write_superblock(hdr);
  endtask

  // Random texels are stored raw, so every pair is two beats
  task automatic generate_raw_superblock(input logic [41:0] hdr);
    wide_fields = 1'b0;
    for (int s = 0; s < 16; s++)
      surface[s] = make_subblock(RANDOM, 0, 0);
    write_superblock(hdr);
  endtask

  // Exact size: 64 + 4*q_total + 16*p_total bits, checked against the encoder
  task automatic exact(input int s, input int q_total, input int p_total, input int expected);
    surface[s] = make_subblock(EXACT, q_total, p_total);
    if (size_of(surface[s]) != expected)
      fail($sformatf("bench generator: subblock %0d coded %0d bits, wanted %0d", s, size_of(surface[s]), expected));
  endtask

  // Boundary superblock: sizes 508, 512, 516 (raw), raw pairs, two-beat, lopsided and worst-split pairs
  task automatic generate_boundary_superblock(input logic [41:0] hdr, input int variant);
    wide_fields = 1'b0;
    if (variant == 0) begin
      exact(0, 0, 28, 512);
      surface[1] = make_subblock(ZERO, 0, 0);
      exact(2, 3, 27, 508);
      surface[3] = make_subblock(ZERO, 0, 0);
      exact(4, 1, 28, 0);
      exact(5, 1, 2, 100);
      surface[6] = make_subblock(RANDOM, 0, 0);
      surface[7] = make_subblock(RANDOM, 0, 0);
      exact(8, 0, 21, 400);
      exact(9, 1, 2, 100);
      exact(10, 0, 24, 448);
      surface[11] = make_subblock(ZERO, 0, 0);
      surface[12] = make_subblock(ZERO, 0, 0);
      surface[13] = make_subblock(ZERO, 0, 0);
      exact(14, 1, 2, 100);
      exact(15, 1, 28, 0);
    end else begin
      // Width fields of 8 written as 9..15, raw subblocks at odd offsets
      wide_fields = 1'b1;
      surface[0] = make_texels('{quad: 16'h0008, pixel: 16'h0000}, $urandom);
      surface[1] = make_texels('{quad: 16'h0000, pixel: 16'h0080}, $urandom);
      surface[2] = make_subblock(RANDOM, 0, 0);
      surface[3] = make_subblock(ZERO, 0, 0);
      surface[4] = make_subblock(ZERO, 0, 0);
      surface[5] = make_subblock(RANDOM, 0, 0);
      exact(6, 8, 20, 416);
      exact(7, 4, 4, 144);
      exact(8, 0, 20, 384);
      exact(9, 8, 6, 192);
      exact(10, 32, 0, 192);
      exact(11, 16, 24, 512);
      exact(12, 2, 7, 184);
      exact(13, 0, 0, 64);
      surface[14] = make_texels('{quad: 16'h0800, pixel: 16'h8000}, $urandom);
      exact(15, 0, 26, 480);
    end
    write_superblock(hdr);
  endtask

  // Surfaces are generated by one process, so that the generator is built once.
  typedef struct {
    logic [41:0] hdr;
    int kind;
  } build_job_t;

  build_job_t build_jobs[$];
  int builds_issued = 0;
  int builds_done = 0;

  initial forever begin
    wait (build_jobs.size() != 0);
    case (build_jobs[0].kind)
      0: generate_half_superblock(build_jobs[0].hdr);
      1: generate_random_superblock(build_jobs[0].hdr);
      2, 3: generate_boundary_superblock(build_jobs[0].hdr, build_jobs[0].kind - 2);
      default: generate_raw_superblock(build_jobs[0].hdr);
    endcase
    void'(build_jobs.pop_front());
    builds_done++;
  end

  task automatic build(input logic [41:0] hdr, input int kind);
    build_job_t job;
    int ticket;
    job.hdr = hdr;
    job.kind = kind;
    ticket = builds_issued;
    builds_issued++;
    build_jobs.push_back(job);
    wait (builds_done > ticket);
  endtask

  task automatic make_half_superblock(input logic [41:0] hdr);
    build(hdr, 0);
  endtask

  task automatic make_random_superblock(input logic [41:0] hdr);
    build(hdr, 1);
  endtask

  task automatic make_boundary_superblock(input logic [41:0] hdr, input int variant);
    build(hdr, 2 + variant);
  endtask

  task automatic make_raw_superblock(input logic [41:0] hdr);
    build(hdr, 4);
  endtask

  //--------------------------------------------------------------------------
  // case files

  localparam int MAX_LINES = 8192;
  localparam int MAX_REQUESTS = 4096;
  logic [31:0] case_count [2];
  logic [39:0] case_addr [MAX_LINES];
  logic [511:0] case_data [MAX_LINES];
  logic [44:0] case_req [MAX_REQUESTS];
  logic [1023:0] case_tex [MAX_REQUESTS];
  int case_requests = 0;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Load a case set into the L2 memory; returns 0 when the files are absent
  task automatic load_cases(input string name, output bit found);
    string prefix;
    int lines;
    prefix = {"tests/cases/", name};
    found = file_exists({prefix, "_count.hex"});
    if (!found) begin
      $display("case set %s not found, using bench surfaces", name);
      return;
    end
    $readmemh({prefix, "_count.hex"}, case_count);
    lines = int'(case_count[0]);
    case_requests = int'(case_count[1]);
    if (lines > MAX_LINES || case_requests > MAX_REQUESTS)
      fail($sformatf("case set %s too large for the bench: %0d lines, %0d requests", name, lines, case_requests));
    $readmemh({prefix, "_addr.hex"}, case_addr, 0, lines - 1);
    $readmemh({prefix, "_data.hex"}, case_data, 0, lines - 1);
    $readmemh({prefix, "_req.hex"}, case_req, 0, case_requests - 1);
    $readmemh({prefix, "_tex.hex"}, case_tex, 0, case_requests - 1);
    for (int i = 0; i < lines; i++)
      store_line(case_addr[i], case_data[i]);
    $display("case set %s: %0d lines, %0d requests", name, lines, case_requests);
  endtask

  //--------------------------------------------------------------------------
  // request driver and scoreboard

  typedef struct {
    logic [41:0] hdr;
    logic [2:0] pair;
    bit has_expected;
    pair_t expected;
  } request_t;

  typedef struct {
    pair_t texels;
    longint number;
    logic [41:0] hdr;
    logic [2:0] pair;
    longint accepted;
  } expect_t;

  request_t pending[$];
  logic [41:0] pool[$];
  bit loose_header [logic [41:0]];
  bit pending_through_reset = 1'b0;
  expect_t lane_queue [4][$];
  int lane_word [4];
  int outstanding [logic [41:0]];
  int valid_percent = 100;
  int ready_percent [4] = '{100, 100, 100, 100};
  longint accepted_total = 0;
  longint accepted_since_reset = 0;
  longint words_total = 0;
  longint last_progress = 0;
  int core_resets = 0;
  bit in_core_reset = 1'b0;
  int reset_age = 0;
  int lane_skew_seen = 0;
  localparam int LANE_RESET_SKEW = 4;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = 0;
  bit ready_seen_after_reset = 1'b0;
  longint first_accept_cycle = 0;

  // throughput window
  longint window_start = -1;
  longint window_end = -1;
  longint window_texels = 0;

  // latency probe
  longint last_beat_capture = 0;
  longint first_valid_cycle [4][4];

  // stability tracking
  bit held_valid [4];
  logic [255:0] held_data [4];
  longint stability_violation = -1;
  string stability_text;

  function automatic int outstanding_of(logic [41:0] hdr);
    if (outstanding.exists(hdr))
      return outstanding[hdr];
    return 0;
  endfunction

  task automatic send(input logic [41:0] hdr, input logic [2:0] pair);
    request_t request;
    request.hdr = hdr;
    request.pair = pair;
    request.has_expected = 1'b0;
    request.expected = '0;
    pending.push_back(request);
    outstanding[hdr] = outstanding_of(hdr) + 1;
  endtask

  task automatic send_case(input int index);
    request_t request;
    request.hdr = case_req[index][44:3];
    request.pair = case_req[index][2:0];
    request.has_expected = 1'b1;
    request.expected = case_tex[index];
    pending.push_back(request);
    outstanding[request.hdr] = outstanding_of(request.hdr) + 1;
  endtask

  // Predict the texels of a request from the L2 memory as it stands
  function automatic pair_t predict(logic [41:0] hdr, logic [2:0] pair);
    logic [511:0] header_line;
    logic [127:0] header;
    logic [39:0] line;
    pair_t body;
    header_line = u_l2.line_data(hdr[41:2]);
    header = header_line[128*int'(hdr[1:0]) +: 128];
    line = header[39:0];
    for (int q = 0; q < int'(pair); q++)
      line = line + (header[40+q] ? 40'd2 : 40'd1);
    body = '0;
    body[511:0] = u_l2.line_data(line);
    if (header[40+int'(pair)])
      body[1023:512] = u_l2.line_data(line + 40'd1);
    return decode_pair(body, header[48+2*int'(pair) +: 2]);
  endfunction

  task automatic accept_request();
    request_t request;
    expect_t entry;
    int lane;
    request = pending.pop_front();
    entry.texels = predict(request.hdr, request.pair);
    if (request.has_expected && request.expected != entry.texels)
      fail($sformatf("case file and bench decoder disagree on header %h pair %0d", request.hdr, request.pair));
    entry.number = accepted_since_reset;
    entry.hdr = request.hdr;
    entry.pair = request.pair;
    entry.accepted = cycle;
    lane = int'(accepted_since_reset % 4);
    lane_queue[lane].push_back(entry);
    accepted_since_reset++;
    accepted_total++;
  endtask

  // Drop everything in flight when the core is reset
  task automatic drop_expected();
    expect_t entry;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_queue[lane].size() != 0) begin
        entry = lane_queue[lane].pop_front();
        outstanding[entry.hdr] = outstanding_of(entry.hdr) - 1;
      end
      lane_word[lane] = 0;
      held_valid[lane] = 1'b0;
    end
    accepted_since_reset = 0;
  endtask

  task automatic check_word(input int lane);
    expect_t entry;
    logic [255:0] got;
    logic [255:0] want;
    int word;
    got = tex_data[256*lane +: 256];
    if (lane_queue[lane].size() == 0) begin
      fail($sformatf("texel word on lane %0d with no request outstanding: %h", lane, got));
      return;
    end
    entry = lane_queue[lane][0];
    word = lane_word[lane];
    want = entry.texels[256*word +: 256];
    if (first_valid_cycle[lane][word] == 0)
      first_valid_cycle[lane][word] = cycle;
    if (got !== want && !loose_header.exists(entry.hdr)) begin
      for (int n = 0; n < 8; n++)
        if (got[32*n +: 32] !== want[32*n +: 32]) begin
          fail($sformatf("lane %0d request %0d (header %h pair %0d, accepted at cycle %0d) word %0d texel %0d: expected %h, got %h; word expected %h got %h",
                         lane, entry.number, entry.hdr, entry.pair, entry.accepted, word, n,
                         want[32*n +: 32], got[32*n +: 32], want, got));
          break;
        end
    end
    words_total++;
    last_progress = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_texels += 8;
    if (word == 3) begin
      void'(lane_queue[lane].pop_front());
      outstanding[entry.hdr] = outstanding_of(entry.hdr) - 1;
      lane_word[lane] = 0;
    end else begin
      lane_word[lane] = word + 1;
    end
  endtask

  // A malformed request can read ring rows that were never written, which four-state
  // simulation shows as unknown texels.
  function automatic bit loose_head(int lane);
    return lane_queue[lane].size() != 0 && loose_header.exists(lane_queue[lane][0].hdr);
  endfunction

  // Core-clock monitor: reset, request handshake, texel checks, port drive
  always @(posedge core_clk) begin
    cycle++;
    if (armed) begin

      // control outputs known after reset
      if ($isunknown({req_ready, l2_req_valid, l2_rsp_credit, tex_valid, l2_rst_n}))
        fail($sformatf("unknown control output: req_ready=%b l2_req_valid=%b l2_rsp_credit=%b tex_valid=%b l2_rst_n=%b",
                       req_ready, l2_req_valid, l2_rsp_credit, tex_valid, l2_rst_n));
      if (l2_req_valid && $isunknown(l2_req_data))
        fail("unknown l2_req_data with l2_req_valid");
      for (int lane = 0; lane < 4; lane++)
        if (tex_valid[lane] && $isunknown(tex_data[256*lane +: 256]) && !loose_head(lane))
          fail($sformatf("unknown tex_data on lane %0d with tex_valid", lane));

      if (!l2_rst_n) begin
        if (!in_core_reset) begin
          core_resets++;
          reset_fall_cycle = cycle;
          $display("[%0t] core reset seen at cycle %0d", $time, cycle);
        end
        reset_age = in_core_reset ? reset_age + 1 : 0;
        in_core_reset = 1'b1;
        ready_seen_after_reset = 1'b0;
        if (req_ready)
          fail("req_ready high while l2_rst_n is low");

        // The lanes enter reset a few cycles after l2_rst_n falls; their words then are lost.
        if (tex_valid != 0) begin
          if (reset_age >= LANE_RESET_SKEW)
            fail($sformatf("tex_valid %b %0d cycles after l2_rst_n fell", tex_valid, reset_age));
          if (reset_age + 1 > lane_skew_seen)
            lane_skew_seen = reset_age + 1;
        end
        drop_expected();
        stability_violation = -1;
        if (pending_through_reset && pending.size() == 0 && pool.size() != 0)
          send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
      end else begin
        if (in_core_reset) begin
          in_core_reset = 1'b0;
          reset_rise_cycle = cycle;
        end

        // A request must be taken in the first cycle that req_ready rises after a reset.
        if (req_ready && !ready_seen_after_reset) begin
          ready_seen_after_reset = 1'b1;
          first_accept_cycle = req_valid ? cycle : -1;
        end
        if (req_valid && req_ready)
          accept_request();

        if (l2_rsp_valid)
          last_beat_capture = cycle;

        // valid/ready hold, forgiven when a core reset follows within a few cycles
        for (int lane = 0; lane < 4; lane++) begin
          if (held_valid[lane] && (!tex_valid[lane] || tex_data[256*lane +: 256] !== held_data[lane]) &&
              stability_violation < 0) begin
            stability_violation = cycle;
            stability_text = $sformatf("lane %0d tex_valid/tex_data changed while tex_ready was low (valid %b, data %h, held %h)",
                                       lane, tex_valid[lane], tex_data[256*lane +: 256], held_data[lane]);
          end
          held_valid[lane] = tex_valid[lane] && !tex_ready[lane];
          held_data[lane] = tex_data[256*lane +: 256];
          if (tex_valid[lane] && tex_ready[lane])
            check_word(lane);
        end
        if (stability_violation >= 0 && cycle - stability_violation > 8)
          fail(stability_text);
      end
    end

    // request valid holds until accepted, through a reset too
    if (!req_valid || (req_ready && armed && l2_rst_n)) begin
      if (pending.size() != 0 && $urandom_range(99) < valid_percent) begin
        req_valid <= 1'b1;
        req_hdr <= pending[0].hdr;
        req_pair <= pending[0].pair;
      end else begin
        req_valid <= 1'b0;
      end
    end

    for (int lane = 0; lane < 4; lane++)
      tex_ready[lane] <= ($urandom_range(99) < ready_percent[lane]);
  end

  // L2 model and APB master errors
  always @(u_l2.errors)
    if (u_l2.errors != 0)
      fail({"L2 port: ", u_l2.last_error});

  always @(u_apb.errors)
    if (u_apb.errors != 0)
      fail({"APB: ", u_apb.last_error});

  //--------------------------------------------------------------------------
  // APB checks

  logic [31:0] apb_data;
  bit apb_error;
  int apb_waits;
  bit apb_aborted;

  // APB transfers also go through one process.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } apb_job_t;

  apb_job_t apb_jobs[$];
  int apb_issued = 0;
  int apb_done = 0;

  initial forever begin
    wait (apb_jobs.size() != 0);
    u_apb.transfer(apb_jobs[0].write, apb_jobs[0].address, apb_jobs[0].data, apb_data, apb_error, apb_waits, apb_aborted);
    if (!apb_aborted && $isunknown({apb_error, apb_data}))
      fail($sformatf("unknown PRDATA or PSLVERR at address %h", apb_jobs[0].address));
    void'(apb_jobs.pop_front());
    apb_done++;
  end

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    apb_job_t job;
    int ticket;
    job.write = write;
    job.address = address;
    job.data = data;
    ticket = apb_issued;
    apb_issued++;
    apb_jobs.push_back(job);
    wait (apb_done > ticket);
  endtask

  // Wait states allowed for a transfer that meets no reset
  function automatic int wait_limit(input bit write, input logic [7:0] address);
    if (write && (address == PLL_DIV || address == PLL_BAND))
      return 30;
    if (!write && (address == REQ_COUNT || address == MISS_COUNT || address == BEAT_COUNT))
      return 16;
    return 2;
  endfunction

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_error)
      fail($sformatf("PSLVERR on write of %h to %h", data, address));
    if (apb_waits > wait_limit(1'b1, address))
      fail($sformatf("write to %h took %0d wait states, limit %0d", address, apb_waits, wait_limit(1'b1, address)));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0);
    if (apb_error)
      fail($sformatf("PSLVERR on read of %h", address));
    if (apb_waits > wait_limit(1'b0, address))
      fail($sformatf("read of %h took %0d wait states, limit %0d", address, apb_waits, wait_limit(1'b0, address)));
    data = apb_data;
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Flush and wait for FLUSH_BUSY to fall; STATUS lags by its synchronizer
  task automatic flush_and_wait();
    apb_write(FLUSH, 1);
    repeat (4) @(posedge pclk);
    wait_status(32'h4, 32'h0, 200);
  endtask

  // Poll STATUS until the given bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("STATUS stayed %h, waiting for %h under mask %h", data, value, mask));
  endtask

  // Check APB outputs at their reset values from the third cycle of presetn low
  int presetn_low_cycles = 0;
  always @(posedge pclk) begin
    presetn_low_cycles <= presetn ? 0 : presetn_low_cycles + 1;
    if (apb_armed) begin
      if ($isunknown({apb_pready}))
        fail("unknown PREADY");
      if (presetn_low_cycles >= 3 && (apb_pready || apb_pslverr || apb_prdata != 0))
        fail($sformatf("APB outputs not at reset values while presetn is low: PREADY %b PSLVERR %b PRDATA %h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  //--------------------------------------------------------------------------
  // common steps

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    while (pending.size() != 0 || lane_queue[0].size() != 0 || lane_queue[1].size() != 0 ||
           lane_queue[2].size() != 0 || lane_queue[3].size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d pending, lanes %0d %0d %0d %0d outstanding",
                       limit, pending.size(), lane_queue[0].size(), lane_queue[1].size(),
                       lane_queue[2].size(), lane_queue[3].size()));
        return;
      end
    end
  endtask

  // Pulse rst_n for a number of core cycles and wait for the core to come back
  task automatic pulse_rst_n(input int length);
    int resets_before;
    resets_before = core_resets;
    @(posedge core_clk);
    #0.2;
    rst_n = 1'b0;
    core_cycles(length);
    #0.2;
    rst_n = 1'b1;
    wait_reset_seen(resets_before, 400);
  endtask

  task automatic wait_reset_seen(input int resets_before, input int limit);
    longint start;
    start = cycle;
    while (core_resets == resets_before || in_core_reset || !req_ready) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("core reset not seen or not ended after %0d cycles (l2_rst_n %b req_ready %b)", limit, l2_rst_n, req_ready));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(input int limit);
    longint start;
    start = cycle;
    while (!l2_rst_n || !req_ready) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("core not out of reset after %0d cycles (l2_rst_n %b req_ready %b)", limit, l2_rst_n, req_ready));
        return;
      end
    end
  endtask

  // Measure the core clock period over 64 cycles
  task automatic check_core_period(input int divider);
    realtime start;
    real period;
    real expected;
    @(posedge core_clk);
    start = $realtime;
    repeat (64) @(posedge core_clk);
    period = ($realtime - start) / 64.0;
    expected = ref_period * 2.0 / divider;
    $display("core clock period %0.4f ns (DIV %0d gives %0.4f ns)", period, divider, expected);
    if (period < expected * 0.99 || period > expected * 1.01)
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns for DIV %0d", period, expected, divider));
  endtask

  // Reset everything from an unknown state and wait for the core
  task automatic start_up();
    int edges;
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    repeat (6) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (6) @(negedge pclk);
    apb_armed = 1'b1;
    presetn = 1'b1;

    // The core reset has acted after many core edges with rst_n low.
    edges = 0;
    while (edges < 24) begin
      @(posedge core_clk);
      edges++;
    end
    armed = 1'b1;
    #0.2;
    rst_n = 1'b1;
    wait_core_ready(2000);
    $display("[%0t] core ready at cycle %0d", $time, cycle);
  endtask

  // Background traffic of hits over a pool of superblocks
  bit keep_traffic = 1'b0;
  int traffic_depth = 8;

  always @(posedge core_clk)
    if (keep_traffic && pool.size() != 0)
      while (pending.size() < traffic_depth)
        send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));

  // Superblock header indices: set in [7:0], tag above
  function automatic logic [41:0] header_index(int tag, int set);
    return {34'(tag) + 34'h0c3_0000, 8'(set)};
  endfunction

  //--------------------------------------------------------------------------
  // runs

  // Workload: half-size bodies, header hits, fixed credit latency
  task automatic run_workload(input int credit_latency);
    bit found;
    logic [41:0] hdr;
    longint start;
    real figure;
    localparam int WINDOW = 1200;

    load_cases("halfsize", found);
    if (found) begin
      for (int i = 0; i < case_requests; i++) begin
        hdr = case_req[i][44:3];
        if (!(hdr inside {pool}))
          pool.push_back(hdr);
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        hdr = header_index(i + 1, 8'h20 + i / 2);
        make_half_superblock(hdr);
        pool.push_back(hdr);
      end
    end

    // Warm the header cache with short L2 latency
    u_l2.credit_latency_min = credit_latency;
    u_l2.credit_latency_max = credit_latency;
    u_l2.header_latency_min = 12;
    u_l2.header_latency_max = 12;
    u_l2.data_latency_min = 12;
    u_l2.data_latency_max = 12;
    if (found)
      for (int i = 0; i < case_requests; i++)
        send_case(i);
    else
      foreach (pool[i])
        send(pool[i], 3'($urandom_range(7)));
    wait_idle(20000);
    $display("[%0t] cache warm: %0d header fetches, %0d requests", $time, u_l2.header_fetches, accepted_total);

    // Sustained hits at the workload latency
    u_l2.data_latency_min = 40;
    u_l2.data_latency_max = 40;
    start = accepted_total;
    if (found)
      for (int i = 0; i < case_requests; i++)
        send_case(i);
    while (pending.size() < 1800)
      send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
    while (accepted_total - start < 300)
      @(posedge core_clk);
    window_start = cycle + 1;
    window_end = window_start + WINDOW;
    while (cycle < window_end)
      @(posedge core_clk);
    if (pending.size() == 0)
      fail("bench ran out of requests inside the throughput window");
    wait_idle(5000);
    figure = real'(window_texels) / WINDOW;
    $display("throughput window: %0d texels in %0d cycles from cycle %0d", window_texels, WINDOW, window_start);
    $display("FIGURE texels_per_cycle %0.3f", figure);
    if (u_l2.split_waits != 0)
      $display("note: %0d cycles with a two-beat response waiting for its second credit", u_l2.split_waits);
  endtask

  // Request one superblock serially and return the header fetches it caused
  task automatic request_serial(input logic [41:0] hdr, input logic [2:0] pair, output int fetches);
    int fetch_base;
    fetch_base = u_l2.header_fetches;
    send(hdr, pair);
    wait_idle(4000);
    fetches = u_l2.header_fetches - fetch_base;
  endtask

  // Misses: fills, boundary pairs, one cold superblock back to back, set conflicts and LRU
  task automatic run_misses();
    bit found;
    logic [41:0] boundary [4];
    logic [41:0] hdr;
    logic [41:0] lru [3];
    int fetches;
    int fetch_base;
    int expected_fetch [9] = '{1, 1, 0, 1, 0, 1, 1, 0, 1};
    int order [9] = '{0, 1, 0, 2, 0, 1, 2, 1, 0};
    int lane;
    longint beat;
    longint first;
    longint second;

    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 6;
    u_l2.header_latency_min = 20;
    u_l2.header_latency_max = 54;
    u_l2.data_latency_min = 20;
    u_l2.data_latency_max = 54;

    // Boundary case set: every pair, first cold then warm
    load_cases("boundary", found);
    if (found) begin
      for (int i = 0; i < case_requests; i++)
        send_case(i);
      wait_idle(40000);
      for (int i = 0; i < case_requests; i++)
        send_case(i);
      wait_idle(40000);
      $display("[%0t] boundary case set passed twice", $time);
    end

    // Bench boundary superblocks, cold one request at a time
    for (int b = 0; b < 4; b++) begin
      boundary[b] = header_index(100 + b, 8'h40 + b);
      make_boundary_superblock(boundary[b], b % 2);
    end
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 8; p++) begin
        request_serial(boundary[b], 3'(p), fetches);
        if (fetches != (p == 0 ? 1 : 0))
          fail($sformatf("header %h pair %0d caused %0d header fetches, expected %0d", boundary[b], p, fetches, p == 0 ? 1 : 0));
      end
    $display("[%0t] boundary superblocks passed serially", $time);

    // Back-to-back, all pairs, mixed superblocks
    for (int r = 0; r < 64; r++)
      send(boundary[$urandom_range(3)], 3'($urandom_range(7)));
    wait_idle(20000);

    // One cold superblock back to back must fill once
    hdr = header_index(200, 8'h60);
    make_boundary_superblock(hdr, 0);
    fetch_base = u_l2.header_fetches;
    for (int p = 0; p < 8; p++)
      send(hdr, 3'(p));
    for (int p = 7; p >= 0; p--)
      send(hdr, 3'(p));
    wait_idle(20000);
    if (u_l2.header_fetches - fetch_base != 1)
      fail($sformatf("16 back-to-back requests to cold header %h made %0d header fetches, expected 1",
                     hdr, u_l2.header_fetches - fetch_base));

    // Two cold superblocks interleaved, with a warm one between
    fetch_base = u_l2.header_fetches;
    make_half_superblock(header_index(201, 8'h61));
    make_half_superblock(header_index(202, 8'h62));
    for (int r = 0; r < 12; r++) begin
      send(header_index(201, 8'h61), 3'(r % 8));
      send(boundary[0], 3'(r % 8));
      send(header_index(202, 8'h62), 3'(r % 8));
    end
    wait_idle(20000);
    if (u_l2.header_fetches - fetch_base != 2)
      fail($sformatf("interleaved cold superblocks made %0d header fetches, expected 2", u_l2.header_fetches - fetch_base));
    $display("[%0t] back-to-back misses fill once", $time);

    // Set conflicts: three tags in one set, LRU replacement seen in the fetches
    for (int t = 0; t < 3; t++) begin
      lru[t] = header_index(300 + t, 8'h77);
      make_half_superblock(lru[t]);
    end
    foreach (order[i]) begin
      request_serial(lru[order[i]], 3'($urandom_range(7)), fetches);
      if (fetches != expected_fetch[i])
        fail($sformatf("LRU step %0d (tag %0d of set 77): %0d header fetches, expected %0d", i, order[i], fetches, expected_fetch[i]));
    end
    $display("[%0t] set conflicts and LRU replacement as expected", $time);

    // Measure latency at the ports: worst-split pair 4 of boundary superblock 0, idle block
    u_l2.data_latency_min = 20;
    u_l2.data_latency_max = 20;
    core_cycles(20);
    lane = int'(accepted_since_reset % 4);
    for (int w = 0; w < 4; w++)
      first_valid_cycle[lane][w] = 0;
    send(boundary[0], 3'd4);
    wait_idle(2000);
    beat = last_beat_capture;
    first = first_valid_cycle[lane][0] - beat;
    second = first_valid_cycle[lane][2] - beat;
    $display("latency from the body beat's capture to the first texel word: subblock 8 %0d, subblock 9 %0d cycles", first, second);
    $display("FIGURE beat_to_texel_cycles %0d", second > first ? second : first);
  endtask

  // Backpressure on every port
  task automatic run_backpressure();
    logic [41:0] hdr;
    logic [41:0] raw_pool[$];
    bit found;
    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 6;
    u_l2.header_latency_min = 8;
    u_l2.header_latency_max = 54;
    u_l2.data_latency_min = 8;
    u_l2.data_latency_max = 54;
    u_l2.stall_percent = 30;
    valid_percent = 70;
    for (int i = 0; i < 16; i++) begin
      hdr = header_index(400 + i, 8'h80 + i / 2);
      if (i % 4 == 3)
        make_boundary_superblock(hdr, i % 2);
      else
        make_half_superblock(hdr);
      pool.push_back(hdr);
    end
    for (int lane = 0; lane < 4; lane++)
      ready_percent[lane] = 30 + 15 * lane;
    load_cases("boundary", found);
    if (found)
      for (int i = 0; i < case_requests; i++)
        send_case(i);
    for (int i = 0; i < 400; i++)
      send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
    wait_idle(40000);

    // Back up each lane in turn behind two-beat pairs until its output buffer is full
    // and its staging used up, and then send one-beat pairs, which must wait at the
    // last free beat while the lane drains slowly.
    for (int i = 0; i < 4; i++) begin
      hdr = header_index(440 + i, 8'h88 + i);
      make_raw_superblock(hdr);
      raw_pool.push_back(hdr);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ready_percent = '{100, 100, 100, 100};
      ready_percent[lane] = 0;
      for (int i = 0; i < 300; i++)
        send(raw_pool[$urandom_range(3)], 3'($urandom_range(7)));
      for (int i = 0; i < 160; i++)
        send(pool[4 * ($urandom_range(3)) + $urandom_range(2)], 3'($urandom_range(7)));
      core_cycles(1200);
      ready_percent[lane] = 10;
      core_cycles(600);
      ready_percent[lane] = 100;
      wait_idle(20000);
    end
    ready_percent = '{100, 100, 100, 100};

    // Fill the 64 outstanding L2 requests at each quarter of the request count
    for (int offset = 0; offset < 64; offset += 16)
      fill_outstanding(offset, header_index(500 + offset, 8'h40 + offset));
    valid_percent = 70;

    // One lane held off for a while, then bursts
    ready_percent = '{0, 100, 100, 100};
    for (int i = 0; i < 200; i++)
      send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
    core_cycles(400);
    ready_percent = '{100, 100, 0, 100};
    core_cycles(200);
    ready_percent = '{50, 50, 50, 50};
    wait_idle(40000);
    $display("[%0t] %0d requests, %0d texel words checked under backpressure", $time, accepted_total, words_total);
  endtask

  // Hold the L2's responses while one-beat hits fill staging and with it the 64
  // outstanding requests, the oldest being L2 request number offset mod 64 since the
  // reset, and then look up a miss behind them. Every request must still deliver.
  task automatic fill_outstanding(input int offset, input logic [41:0] cold);
    int sent_before;
    int need;
    make_half_superblock(cold);
    ready_percent = '{100, 100, 100, 100};
    valid_percent = 100;
    forever begin
      wait_idle(20000);
      sent_before = u_l2.header_fetches + u_l2.body_fetches;
      need = (offset - sent_before) & 63;
      if (need == 0)
        break;
      for (int i = 0; i < need; i++)
        send(pool[4 * ($urandom_range(3)) + $urandom_range(2)], 3'($urandom_range(7)));
    end
    u_l2.hold = 1'b1;
    for (int i = 0; i < 64; i++)
      send(pool[4 * ($urandom_range(3)) + $urandom_range(2)], 3'($urandom_range(7)));
    send(cold, 3'($urandom_range(7)));
    core_cycles(200);
    $display("[%0t] %0d L2 requests outstanding from number %0d, %0d requests waiting", $time,
             u_l2.responses.size(), sent_before, pending.size());
    u_l2.hold = 1'b0;
    wait_idle(20000);
  endtask

  // Rewrite a superblock in place: same header index, new body
  task automatic rewrite_superblock(input logic [41:0] hdr);
    longint start;
    start = cycle;
    while (outstanding_of(hdr) != 0) begin
      @(posedge core_clk);
      if (cycle - start > 5000) begin
        fail($sformatf("requests to %h never completed", hdr));
        return;
      end
    end
    make_half_superblock(hdr);
  endtask

  task automatic make_pool(input int count, input int tag_base);
    logic [41:0] hdr;
    for (int i = 0; i < count; i++) begin
      hdr = header_index(tag_base + i, 8'hA0 + i);
      make_half_superblock(hdr);
      pool.push_back(hdr);
    end
  endtask

  // Compare BEAT_COUNT with the beats that the L2 model sent since a base
  task automatic expect_beats(input int base, input string where);
    logic [31:0] data;
    apb_read(BEAT_COUNT, data);
    if (data !== 32'(u_l2.beats_sent - base))
      fail($sformatf("BEAT_COUNT %s: read %0d, the L2 model sent %0d beats", where, data, u_l2.beats_sent - base));
  endtask

  // APB registers, unmapped addresses, counters and flushes
  task automatic run_apb();
    logic [31:0] data;
    logic [41:0] rewritten;
    logic [41:0] cold;
    int fetch_base;
    int fetches;
    int misses;
    int beat_base;
    int beats;
    logic [7:0] unmapped [4] = '{8'h20, 8'h24, 8'h80, 8'hFC};
    logic [7:0] unaligned [4] = '{8'h01, 8'h06, 8'h13, 8'h1E};

    // reset values
    apb_expect(CTRL, 0, 32'hFFFF_FFFF);
    apb_expect(PLL_DIV, 55, 32'hFF);
    apb_expect(PLL_BAND, 6, 32'hF);
    apb_expect(STATUS, 32'hB, 32'hF);
    apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(FLUSH, 0, 32'hFFFF_FFFF);

    // unmapped addresses
    apb_write(CTRL, 1);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0);
      if (!apb_error || apb_data != 0)
        fail($sformatf("read of unmapped %h: PSLVERR %b data %h, expected PSLVERR and 0", unmapped[i], apb_error, apb_data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFE);
      if (!apb_error)
        fail($sformatf("write to unmapped %h gave no PSLVERR", unmapped[i]));
    end
    foreach (unaligned[i]) begin
      apb_access(1'b0, unaligned[i], '0);
      if (!apb_error || apb_data != 0)
        fail($sformatf("read of unaligned %h: PSLVERR %b data %h, expected PSLVERR and 0", unaligned[i], apb_error, apb_data));
    end
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(REQ_COUNT, 32'h1234_5678);
    apb_write(MISS_COUNT, 32'h1234_5678);
    apb_write(BEAT_COUNT, 32'h1234_5678);
    apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(CTRL, 1, 32'hFFFF_FFFF);
    apb_expect(PLL_DIV, 55, 32'hFF);
    apb_write(CTRL, 0);
    apb_expect(CTRL, 0, 32'hFFFF_FFFF);

    // counters count only while enabled
    u_l2.header_latency_min = 10;
    u_l2.header_latency_max = 40;
    u_l2.data_latency_min = 10;
    u_l2.data_latency_max = 40;
    make_pool(8, 500);
    for (int i = 0; i < 20; i++)
      send(pool[i % 8], 3'(i % 8));
    wait_idle(10000);
    apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
    if (u_l2.beats_sent == 0)
      fail("no L2 beat sent while COUNT_EN was 0");
    apb_write(CTRL, 1);
    fetch_base = u_l2.header_fetches;
    beat_base = u_l2.beats_sent;

    // Two-beat pairs keep the beat count apart from requests plus misses.
    make_half_superblock(header_index(520, 8'hB0));
    make_raw_superblock(header_index(521, 8'hB1));
    for (int i = 0; i < 37; i++)
      send(i % 9 == 4 ? header_index(520 + i % 2, 8'hB0 + i % 2) : pool[i % 8], 3'(i % 8));
    wait_idle(10000);
    misses = u_l2.header_fetches - fetch_base;
    apb_expect(REQ_COUNT, 37, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, misses, 32'hFFFF_FFFF);
    expect_beats(beat_base, "with COUNT_EN set");
    beats = u_l2.beats_sent - beat_base;
    apb_write(CTRL, 0);
    for (int i = 0; i < 10; i++)
      send(pool[i % 8], 3'(i % 8));
    wait_idle(10000);
    apb_expect(REQ_COUNT, 37, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, misses, 32'hFFFF_FFFF);
    if (u_l2.beats_sent - beat_base == beats)
      fail("no L2 beat sent while COUNT_EN was 0 again");
    apb_expect(BEAT_COUNT, beats, 32'hFFFF_FFFF);
    apb_write(BEAT_COUNT, 32'h0);
    apb_expect(BEAT_COUNT, beats, 32'hFFFF_FFFF);
    $display("[%0t] counters: 37 requests, %0d misses, %0d beats", $time, misses, beats);

    // Count beats again from the held value, across both flushes below.
    apb_write(CTRL, 1);
    beat_base = u_l2.beats_sent - beats;

    // FLUSH during traffic, one superblock rewritten
    keep_traffic = 1'b1;
    core_cycles(200);
    rewritten = pool[3];
    pool.delete(3);
    rewrite_superblock(rewritten);
    flush_and_wait();
    for (int p = 0; p < 8; p++)
      send(rewritten, 3'(p));
    pool.push_back(rewritten);
    core_cycles(300);
    keep_traffic = 1'b0;
    wait_idle(10000);

    // After a flush, every header misses again
    fetch_base = u_l2.header_fetches;
    foreach (pool[i])
      send(pool[i], 3'(0));
    wait_idle(10000);
    flush_and_wait();
    foreach (pool[i])
      send(pool[i], 3'(1));
    wait_idle(10000);
    if (u_l2.header_fetches - fetch_base != pool.size())
      fail($sformatf("after a flush %0d superblocks made %0d header fetches, expected %0d",
                     pool.size(), u_l2.header_fetches - fetch_base, pool.size()));
    expect_beats(beat_base, "after a flush during traffic");
    $display("[%0t] flush during traffic passed", $time);

    // FLUSH while a fill is in flight
    cold = header_index(530, 8'hC0);
    make_half_superblock(cold);
    u_l2.hold = 1'b1;
    send(cold, 3'd5);
    fetch_base = u_l2.fetches_of(cold[41:2]);
    while (u_l2.fetches_of(cold[41:2]) == fetch_base)
      @(posedge core_clk);
    apb_write(FLUSH, 1);
    repeat (4) @(posedge pclk);
    apb_read(STATUS, data);
    if (!data[FLUSH_BUSY])
      fail($sformatf("STATUS %h: FLUSH_BUSY low while a header fill is held in the L2", data));
    repeat (20) @(posedge pclk);
    apb_read(STATUS, data);
    if (!data[FLUSH_BUSY])
      fail($sformatf("STATUS %h: FLUSH_BUSY fell while a header fill is still held in the L2", data));
    apb_write(FLUSH, 1);
    u_l2.hold = 1'b0;
    wait_status(32'h4, 32'h0, 200);
    wait_idle(10000);
    request_serial(cold, 3'd6, fetches);
    if (fetches != 1)
      fail($sformatf("request after a flush during a fill made %0d header fetches, expected 1", fetches));
    expect_beats(beat_base, "after a flush during a fill");
    $display("[%0t] flush during a fill passed, BEAT_COUNT %0d", $time, u_l2.beats_sent - beat_base);

    // Core in reset: STATUS, counters and FLUSH give errors
    apb_write(CTRL, 1);
    #0.1;
    rst_n = 1'b0;
    wait_status(32'h2, 32'h0, 100);
    apb_access(1'b0, REQ_COUNT, '0);
    if (!apb_error || apb_data != 0)
      fail($sformatf("REQ_COUNT read with the core in reset: PSLVERR %b data %h", apb_error, apb_data));
    apb_access(1'b0, MISS_COUNT, '0);
    if (!apb_error || apb_data != 0)
      fail($sformatf("MISS_COUNT read with the core in reset: PSLVERR %b data %h", apb_error, apb_data));
    apb_access(1'b0, BEAT_COUNT, '0);
    if (!apb_error || apb_data != 0)
      fail($sformatf("BEAT_COUNT read with the core in reset: PSLVERR %b data %h", apb_error, apb_data));
    apb_access(1'b1, BEAT_COUNT, 32'hFFFF_FFFF);
    if (apb_error)
      fail("BEAT_COUNT write with the core in reset gave PSLVERR");
    apb_access(1'b1, FLUSH, 1);
    if (!apb_error)
      fail("FLUSH write with the core in reset gave no PSLVERR");
    apb_access(1'b0, FLUSH, '0);
    if (apb_error || apb_data != 0)
      fail($sformatf("FLUSH read with the core in reset: PSLVERR %b data %h, expected no error and 0", apb_error, apb_data));
    apb_access(1'b0, CTRL, '0);
    if (apb_error || apb_data != 1)
      fail($sformatf("CTRL read with the core in reset: PSLVERR %b data %h, expected no error and 1", apb_error, apb_data));
    rst_n = 1'b1;
    wait_status(32'h2, 32'h2, 100);
    apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(MISS_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(BEAT_COUNT, 0, 32'hFFFF_FFFF);
    apb_expect(CTRL, 1, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'hB, 32'hF);
    beat_base = u_l2.beats_sent;
    for (int i = 0; i < 12; i++)
      send(pool[i % 8], 3'(i % 8));
    wait_idle(10000);
    apb_expect(REQ_COUNT, 12, 32'hFFFF_FFFF);
    expect_beats(beat_base, "after a core reset");
    $display("[%0t] registers with the core in reset passed", $time);
  endtask

  // Start a PLL word write and assert one reset after a number of pclk edges
  logic [31:0] pll_div_now = 55;

  task automatic pll_write_with_reset(input logic [7:0] address, input logic [31:0] value, input int delay,
                                      input int which, output bit completed, output bit error);
    bit done;
    done = 1'b0;
    completed = 1'b0;
    error = 1'b0;

    // Start just after a pclk edge, so that the setup phase is sampled at the next one.
    @(posedge pclk);
    #0.2;
    fork
      begin
        apb_access(1'b1, address, value);
        completed = !apb_aborted;
        error = apb_error;
        done = 1'b1;
      end
      begin
        repeat (delay) @(posedge pclk);
        if (which == 0) begin
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end else begin
          @(negedge ref_clk);
          ref_rst_n = 1'b0;
          repeat (4) @(negedge ref_clk);
          ref_rst_n = 1'b1;
        end
      end
    join
  endtask

  // Wait out a PLL word acknowledge: 8 ref_clk and 8 pclk cycles, with margin
  task automatic ack_wait();
    repeat (10) @(posedge ref_clk);
    repeat (10) @(posedge pclk);
  endtask

  // Name the cycle of a PLL word write in which presetn falls
  function automatic string write_cycle(input int delay, input int length);
    if (delay == 0)
      return "setup phase";
    if (delay == 1)
      return "access phase";
    if (delay < length - 1)
      return $sformatf("wait state %0d", delay - 1);
    if (delay == length - 1)
      return "PREADY";
    return "after PREADY";
  endfunction

  // Check the PLL words and the core after presetn has met a PLL_DIV write
  task automatic check_pll_outcome(input string where, input logic [31:0] expected, input bit changed,
                                   input int resets_before);
    logic [31:0] data;
    ack_wait();
    wait_status(32'hB, 32'hB, 400);
    apb_read(PLL_DIV, data);
    if (data[7:0] != expected[7:0])
      fail($sformatf("presetn in %s: PLL_DIV reads %0d, expected %0d", where, data[7:0], expected[7:0]));
    apb_read(PLL_BAND, data);
    if (data[3:0] != 6)
      fail($sformatf("presetn in %s: PLL_BAND reads %0d, expected 6", where, data[3:0]));
    if (!changed && core_resets != resets_before)
      fail($sformatf("presetn in %s: the core was reset, but no PLL word changed", where));
    if (changed && core_resets == resets_before)
      fail($sformatf("presetn in %s: PLL_DIV changed, but the core was not reset", where));
    pll_div_now = expected;
    check_core_period(pll_div_now);
  endtask

  // presetn in each cycle of a PLL_DIV write, from the setup phase to two cycles after
  // PREADY, first with a master that leaves the bus at the next pclk edge and then with
  // one that leaves it as soon as presetn falls. A write whose access phase is not
  // sampled before the reset must leave the words alone, and every later one must
  // deliver its word.
  task automatic sweep_presetn_pll(input int length);
    bit completed;
    bit error;
    bit taken;
    logic [31:0] target;
    logic [31:0] expected;
    int resets_before;
    string master;
    string outcome;
    string where;

    for (int round = 0; round < 2; round++) begin
      u_apb.async_reset = round == 1;

      // Point the cut bus at PLL_BAND in the second round, so that a late band select shows.
      u_apb.cut_address = round == 1 ? PLL_BAND : 8'h40;
      master = "synchronous";
      if (round == 1)
        master = "asynchronous";
      for (int delay = 0; delay <= length + 1; delay++) begin
        target = pll_div_now == 55 ? 54 : 55;
        taken = delay >= (u_apb.async_reset ? 2 : 1);
        expected = taken ? target : pll_div_now;
        where = $sformatf("cycle %0d (%s) of a PLL_DIV write of %0d, %s master", delay,
                          write_cycle(delay, length), target, master);
        resets_before = core_resets;
        pll_write_with_reset(PLL_DIV, target, delay, 0, completed, error);
        if (completed && error)
          fail($sformatf("presetn in %s: the write ended with PSLVERR", where));
        if (completed && !taken)
          fail($sformatf("presetn in %s: the write completed", where));
        check_pll_outcome(where, expected, taken, resets_before);
        outcome = "cut, no write";
        if (taken)
          outcome = completed ? "completed" : "cut, word delivered";
        $display("[%0t] presetn in %s: PLL_DIV %0d, %s", $time, where, pll_div_now, outcome);
      end
    end
    u_apb.async_reset = 1'b0;
    u_apb.cut_address = 8'h40;
    $display("[%0t] presetn across PLL word transfers passed", $time);
  endtask

  // A PLL_DIV write started just after a presetn that cut the previous one in its
  // access phase finds that write's handshake still busy, so its word waits. presetn
  // in each cycle of the waiting write must still deliver its word once its access
  // phase has been sampled.
  task automatic sweep_presetn_held_pll(input int length);
    bit completed;
    bit error;
    logic [31:0] words [$];
    logic [31:0] expected;
    int resets_before;
    string where;

    for (int delay = 0; delay <= length + 1; delay++) begin
      words.delete();
      for (int value = 53; value <= 55; value++)
        if (value != pll_div_now)
          words.push_back(value);
      expected = delay >= 1 ? words[1] : words[0];
      where = $sformatf("cycle %0d of a PLL_DIV write of %0d that waits behind a cut write of %0d",
                        delay, words[1], words[0]);
      resets_before = core_resets;

      // Cut the first write after its access phase. The setup phase of the second is
      // then sampled at the first edge after the APB side leaves reset.
      pll_write_with_reset(PLL_DIV, words[0], 1, 0, completed, error);
      @(posedge pclk);
      pll_write_with_reset(PLL_DIV, words[1], delay, 0, completed, error);
      if (completed && error)
        fail($sformatf("presetn in %s: the write ended with PSLVERR", where));
      check_pll_outcome(where, expected, 1'b1, resets_before);
      $display("[%0t] presetn in %s: PLL_DIV %0d", $time, where, pll_div_now);
    end
    $display("[%0t] presetn across waiting PLL word writes passed", $time);
  endtask

  // ref_rst_n in each cycle of a PLL word transfer
  task automatic sweep_ref_rst_pll(input int length);
    logic [31:0] data;
    bit completed;
    bit error;
    logic [31:0] target;
    for (int delay = 0; delay <= length + 1; delay++) begin
      target = 54;
      pll_write_with_reset(PLL_DIV, target, delay, 1, completed, error);
      ack_wait();
      wait_status(32'hB, 32'hB, 400);
      apb_read(PLL_DIV, data);
      if (data[7:0] != 55)
        fail($sformatf("ref_rst_n at cycle %0d of a PLL_DIV write (ended %s): PLL_DIV reads %0d, expected 55",
                       delay, error ? "with PSLVERR" : "without error", data[7:0]));
      apb_read(PLL_BAND, data);
      if (data[3:0] != 6)
        fail($sformatf("ref_rst_n at cycle %0d of a PLL_DIV write: PLL_BAND reads %0d, expected 6", delay, data[3:0]));
      pll_div_now = 55;
      check_core_period(pll_div_now);
    end
    $display("[%0t] ref_rst_n across PLL word transfers passed", $time);
  endtask

  // ref_rst_n in each cycle of a PLL_DIV write that waits behind a write cut by presetn
  // in its access phase. The reference reset cancels both words.
  task automatic sweep_ref_rst_held_pll(input int length);
    logic [31:0] data;
    bit completed;
    bit error;
    string outcome;
    for (int delay = 0; delay <= length + 1; delay++) begin
      pll_write_with_reset(PLL_DIV, 54, 1, 0, completed, error);
      @(posedge pclk);
      pll_write_with_reset(PLL_DIV, 53, delay, 1, completed, error);
      ack_wait();
      wait_status(32'hB, 32'hB, 400);
      apb_read(PLL_DIV, data);
      if (data[7:0] != 55)
        fail($sformatf("ref_rst_n at cycle %0d of a PLL_DIV write behind a cut one: PLL_DIV reads %0d, expected 55",
                       delay, data[7:0]));
      apb_read(PLL_BAND, data);
      if (data[3:0] != 6)
        fail($sformatf("ref_rst_n at cycle %0d of a PLL_DIV write behind a cut one: PLL_BAND reads %0d, expected 6",
                       delay, data[3:0]));
      pll_div_now = 55;
      check_core_period(pll_div_now);
      outcome = "without error";
      if (error)
        outcome = "with PSLVERR";
      $display("[%0t] ref_rst_n at cycle %0d of a PLL_DIV write behind a cut one: ended %s, PLL_DIV 55",
               $time, delay, outcome);
    end
    $display("[%0t] ref_rst_n across waiting PLL word writes passed", $time);
  endtask

  // Measure a PLL word write: change DIV and put it back
  task automatic pll_write_length(output int length);
    apb_write(PLL_DIV, 54);
    length = apb_waits + 2;
    wait_status(32'hB, 32'hB, 400);
    apb_write(PLL_DIV, 55);
    wait_status(32'hB, 32'hB, 400);
    pll_div_now = 55;
    $display("PLL_DIV write takes %0d pclk cycles", length);
  endtask

  // PLL word writes during traffic
  task automatic run_pll();
    logic [31:0] data;
    int length;
    int resets_before;
    bit completed;
    bit error;
    logic [31:0] target;

    make_pool(12, 600);
    keep_traffic = 1'b1;
    core_cycles(300);

    // plain word writes
    resets_before = core_resets;
    apb_write(PLL_DIV, 54);
    length = apb_waits + 2;
    $display("PLL_DIV write took %0d pclk cycles", length);
    if (apb_waits < 2)
      fail($sformatf("PLL_DIV write acknowledged after %0d wait cycles, before the reference side can answer", apb_waits));
    apb_expect(PLL_DIV, 54, 32'hFF);
    wait_status(32'h3, 32'h3, 400);
    if (core_resets == resets_before)
      fail("PLL_DIV change did not reset the core");
    check_core_period(54);
    core_cycles(300);
    apb_write(PLL_BAND, 5);
    apb_expect(PLL_BAND, 5, 32'hF);
    wait_status(32'h3, 32'h3, 400);
    core_cycles(300);
    apb_write(PLL_BAND, 6);
    apb_write(PLL_DIV, 55);
    wait_status(32'h3, 32'h3, 400);
    check_core_period(55);
    pll_div_now = 55;

    keep_traffic = 1'b0;
    wait_idle(10000);
    run_on_scan_clock();
  endtask

  // Switch the core clock to scan_clk through the PLL bypass (scan_mode high, scan_en
  // low) and back, with the core held in reset across each switch
  task automatic run_on_scan_clock();
    realtime scan_rise;
    realtime start;
    real period;
    int resets_before;
    longint words_before;

    resets_before = core_resets;
    @(posedge core_clk);
    #0.2;
    rst_n = 1'b0;
    core_cycles(4);
    scan_mode = 1'b1;
    core_cycles(24);
    #0.2;
    rst_n = 1'b1;
    wait_reset_seen(resets_before, 400);

    // Check that every core clock edge is a scan_clk edge
    fork
      begin
        fork
          forever begin
            @(posedge scan_clk);
            scan_rise = $realtime;
          end
        join_none
        @(posedge core_clk);
        start = $realtime;
        for (int i = 0; i < 64; i++) begin
          @(posedge core_clk);
          period = ($realtime - start) / (i + 1);
          #0.1;
          if ($realtime - scan_rise > 0.15)
            fail($sformatf("core clock edge at %0t is not a scan_clk edge (last at %0t)", $realtime - 0.1, scan_rise));
        end
        disable fork;
      end
    join
    $display("core clock period %0.4f ns on scan_clk (%0.4f ns)", period, scan_period);
    if (period < scan_period * 0.99 || period > scan_period * 1.01)
      fail($sformatf("core clock period %0.4f ns in the bypass, expected %0.4f ns", period, scan_period));

    // Run traffic with misses on the scan clock
    words_before = words_total;
    make_pool(4, 640);
    keep_traffic = 1'b1;
    core_cycles(1500);
    keep_traffic = 1'b0;
    wait_idle(10000);
    $display("[%0t] %0d texel words checked on scan_clk", $time, words_total - words_before);
    if (words_total - words_before < 400)
      fail($sformatf("only %0d texel words on scan_clk", words_total - words_before));

    // Return to the PLL
    resets_before = core_resets;
    @(posedge core_clk);
    #0.2;
    rst_n = 1'b0;
    core_cycles(4);
    scan_mode = 1'b0;
    core_cycles(24);
    #0.2;
    rst_n = 1'b1;
    wait_reset_seen(resets_before, 400);
    check_core_period(55);
  endtask

  // Check the request taken in the first cycle after a reset
  task automatic check_first_access();
    if (first_accept_cycle < 0)
      fail("no request accepted in the first cycle that req_ready rose");
  endtask

  // rst_n alone: mid-traffic, and in each cycle of a two-beat response
  task automatic run_reset_core();
    longint held_from;
    logic [41:0] two_beat;
    logic [41:0] cold;
    int fetch_base;
    int resets_before;
    longint start;
    int lane;

    make_pool(8, 700);
    two_beat = header_index(720, 8'hD0);
    make_boundary_superblock(two_beat, 0);
    pool.push_back(two_beat);
    apb_write(CTRL, 1);
    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 6;
    keep_traffic = 1'b1;
    core_cycles(400);

    // mid-traffic at the minimum length
    pulse_rst_n(16);
    $display("rst_n to l2_rst_n rising: %0d core cycles", reset_rise_cycle - reset_fall_cycle);
    core_cycles(4);
    check_first_access();
    core_cycles(400);

    // rst_n with every lane backed up: texel ports held, staging full
    ready_percent = '{0, 0, 0, 0};
    held_from = accepted_total;
    core_cycles(1500);
    $display("%0d requests accepted with every texel port held", accepted_total - held_from);
    pulse_rst_n(16);
    ready_percent = '{100, 100, 100, 100};
    core_cycles(600);
    ready_percent = '{30, 60, 10, 100};
    core_cycles(300);
    pulse_rst_n(16);
    ready_percent = '{100, 100, 100, 100};
    core_cycles(300);
    $display("[%0t] rst_n with the lanes backed up passed", $time);

    // The L2 holds a two-beat response; release it at each offset from the reset edge.
    keep_traffic = 1'b0;
    wait_idle(10000);
    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 2;
    for (int offset = 0; offset < 8; offset++) begin
      send(two_beat, 3'd1);
      wait_idle(5000);
      u_l2.hold = 1'b1;
      send(two_beat, 3'd0);
      start = cycle;
      while (u_l2.responses.size() == 0 || !u_l2.responses[0].two || u_l2.credits.size() < 2) begin
        @(posedge core_clk);
        if (cycle - start > 500) begin
          fail("two-beat body fetch and its two credits not seen");
          break;
        end
      end
      core_cycles(2);
      send(two_beat, 3'd3);
      send(pool[0], 3'd1);
      resets_before = core_resets;
      #0.2;
      rst_n = 1'b0;
      core_cycles(offset);
      u_l2.hold = 1'b0;
      core_cycles(16 - offset);
      #0.2;
      rst_n = 1'b1;
      wait_reset_seen(resets_before, 400);
      core_cycles(4);
      check_first_access();
      wait_idle(5000);
    end
    $display("[%0t] rst_n across two-beat responses passed", $time);

    // rst_n at the edge at which the L2 takes a header fetch, then the header rewritten
    cold = header_index(730, 8'hD8);
    make_half_superblock(cold);
    fetch_base = u_l2.fetches_of(cold[41:2]);
    send(cold, 3'd2);
    while (u_l2.fetches_of(cold[41:2]) == fetch_base)
      @(posedge core_clk);
    resets_before = core_resets;
    #0.2;
    rst_n = 1'b0;
    core_cycles(16);
    #0.2;
    rst_n = 1'b1;
    wait_reset_seen(resets_before, 400);
    rewrite_superblock(cold);
    send(cold, 3'd2);
    send(cold, 3'd3);
    wait_idle(5000);
    $display("[%0t] rst_n at a header fetch passed", $time);

    // traffic after the sweep, counters restarted
    keep_traffic = 1'b1;
    core_cycles(300);
    keep_traffic = 1'b0;
    wait_idle(10000);
    apb_expect(STATUS, 32'hB, 32'hF);
    apb_expect(CTRL, 1, 32'hFFFF_FFFF);
    apb_expect(REQ_COUNT, accepted_since_reset, 32'hFFFF_FFFF);
  endtask

  // presetn alone at its minimum length, mid-traffic, access in the first cycle after
  task automatic run_reset_apb();
    int pll_length;
    int length;
    int count;
    int fetch_base;
    int fetches;
    logic [31:0] data;
    int resets_before;
    bit completed;
    bit error;

    make_pool(8, 800);
    apb_write(PLL_DIV, 54);
    pll_length = apb_waits + 2;
    wait_status(32'h3, 32'h3, 400);
    apb_write(CTRL, 1);
    keep_traffic = 1'b1;
    core_cycles(300);
    resets_before = core_resets;

    // alone, between transfers
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, PLL_DIV, '0);
    if (apb_error || apb_data[7:0] != 54)
      fail($sformatf("first access after presetn: PLL_DIV read %h PSLVERR %b, expected 54", apb_data, apb_error));
    apb_expect(CTRL, 0, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'hB, 32'hF);

    // during a register read and during a write
    for (int delay = 0; delay < 3; delay++) begin
      fork
        apb_access(1'b0, REQ_COUNT, '0);
        begin
          repeat (delay) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_write(CTRL, 1);
      apb_expect(CTRL, 1, 32'hFFFF_FFFF);
      fork
        apb_access(1'b1, CTRL, 0);
        begin
          repeat (delay) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_expect(CTRL, 0, 32'hFFFF_FFFF);
    end
    core_cycles(300);
    keep_traffic = 1'b0;
    wait_idle(10000);
    if (core_resets != resets_before)
      fail("presetn alone reset the core");
    apb_expect(PLL_DIV, 54, 32'hFF);
    apb_expect(STATUS, 32'hB, 32'hF);

    // presetn in each cycle of a counter snapshot read; a late answer must be dropped
    apb_write(CTRL, 1);
    core_cycles(8);
    for (int i = 0; i < 20; i++)
      send(pool[i % 8], 3'(i % 8));
    wait_idle(10000);
    apb_read(REQ_COUNT, data);
    count = data;
    length = apb_waits + 2;
    for (int delay = 0; delay <= length + 1; delay++) begin
      fork
        apb_access(1'b0, REQ_COUNT, '0);
        presetn_pulse(delay);
      join
      apb_expect(CTRL, 0, 32'hFFFF_FFFF);
      apb_expect(REQ_COUNT, count, 32'hFFFF_FFFF);
      apb_write(CTRL, 1);
      core_cycles(8);
      for (int i = 0; i < 4; i++)
        send(pool[i], 3'(i));
      wait_idle(10000);
      count += 4;
      apb_expect(REQ_COUNT, count, 32'hFFFF_FFFF);
    end
    $display("[%0t] presetn across counter reads passed", $time);

    // presetn in each cycle of a FLUSH write; a flush once requested is carried out
    for (int delay = 0; delay <= 3; delay++) begin
      foreach (pool[i])
        send(pool[i], 3'(i % 8));
      wait_idle(10000);
      fetch_base = u_l2.header_fetches;
      fork
        apb_access(1'b1, FLUSH, 1);
        presetn_pulse(delay);
      join
      repeat (4) @(posedge pclk);
      wait_status(32'h4, 32'h0, 200);
      request_serial(pool[0], 3'd0, fetches);
      if (delay >= 2 && fetches != 1)
        fail($sformatf("presetn %0d cycles into a FLUSH write: the flush was lost (%0d header fetches after it)", delay, fetches));
      if (fetches > 1)
        fail($sformatf("presetn %0d cycles into a FLUSH write: %0d header fetches for one request", delay, fetches));
    end
    $display("[%0t] presetn across FLUSH writes passed", $time);

    // presetn in each cycle of a PLL word transfer
    pll_div_now = 54;
    $display("PLL_DIV write takes %0d pclk cycles", pll_length);
    sweep_presetn_pll(pll_length);
    sweep_presetn_held_pll(pll_length);
  endtask

  // Pulse presetn for its minimum length after a number of pclk edges
  task automatic presetn_pulse(input int delay);
    repeat (delay) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // ref_rst_n alone at its minimum length, mid-traffic, access in the first cycle after
  task automatic run_reset_ref();
    int length;
    logic [31:0] data;
    int resets_before;
    bit accepted;

    make_pool(8, 900);
    keep_traffic = 1'b1;
    core_cycles(300);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        apb_write(PLL_DIV, 54);
        wait_status(32'h3, 32'h3, 400);
        check_core_period(54);
        core_cycles(200);
      end
      resets_before = core_resets;
      @(negedge ref_clk);
      ref_rst_n = 1'b0;
      repeat (4) @(negedge ref_clk);
      ref_rst_n = 1'b1;
      @(posedge pclk);
      apb_access(1'b1, PLL_BAND, 5);
      accepted = !apb_error;
      wait_status(32'hB, 32'hB, 400);
      if (core_resets == resets_before)
        fail("ref_rst_n did not reset the core");
      apb_expect(PLL_DIV, 55, 32'hFF);
      apb_expect(PLL_BAND, accepted ? 5 : 6, 32'hF);
      $display("PLL_BAND write in the first pclk cycle after ref_rst_n: %s", accepted ? "accepted" : "PSLVERR");
      check_core_period(55);
      if (accepted) begin
        apb_write(PLL_BAND, 6);
        wait_status(32'hB, 32'hB, 400);
      end
      core_cycles(300);
    end
    // PLL word write while the reference side is held in reset
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    repeat (20) @(posedge pclk);
    apb_read(STATUS, data);
    if (data[REF_READY] || data[CORE_READY])
      fail($sformatf("STATUS %h with ref_rst_n low: REF_READY and CORE_READY must be 0", data));
    apb_access(1'b1, PLL_DIV, 50);
    if (!apb_error)
      fail("PLL_DIV write with the reference side in reset gave no PSLVERR");
    apb_access(1'b1, PLL_BAND, 3);
    if (!apb_error)
      fail("PLL_BAND write with the reference side in reset gave no PSLVERR");
    apb_expect(PLL_DIV, 55, 32'hFF);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    wait_status(32'hB, 32'hB, 400);
    apb_expect(PLL_DIV, 55, 32'hFF);
    apb_expect(PLL_BAND, 6, 32'hF);
    check_core_period(55);

    pll_write_length(length);
    sweep_ref_rst_pll(length);
    sweep_ref_rst_held_pll(length);
    keep_traffic = 1'b0;
    wait_idle(10000);
  endtask

  // All three resets together at their minimum lengths
  task automatic run_reset_all();
    logic [31:0] data;
    make_pool(8, 1000);
    for (int round = 0; round < 2; round++) begin
      apb_write(CTRL, 1);
      if (round == 1) begin
        apb_write(PLL_DIV, 54);
        wait_status(32'h3, 32'h3, 400);
      end
      keep_traffic = 1'b1;
      core_cycles(300);
      fork
        begin
          @(posedge core_clk);
          #0.2;
          rst_n = 1'b0;
          core_cycles(16);
          #0.2;
          rst_n = 1'b1;
        end
        begin
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          apb_access(1'b0, CTRL, '0);
          if (apb_error || apb_data != 0)
            fail($sformatf("first access after all resets: CTRL %h PSLVERR %b, expected 0", apb_data, apb_error));
        end
        begin
          ref_rst_n = 1'b0;
          repeat (4) @(negedge ref_clk);
          ref_rst_n = 1'b1;
        end
      join
      wait_status(32'hB, 32'hB, 400);
      apb_expect(PLL_DIV, 55, 32'hFF);
      apb_expect(PLL_BAND, 6, 32'hF);
      apb_expect(CTRL, 0, 32'hFFFF_FFFF);
      apb_expect(REQ_COUNT, 0, 32'hFFFF_FFFF);
      check_core_period(55);
      check_first_access();
      core_cycles(300);
      keep_traffic = 1'b0;
      wait_idle(10000);
    end
  endtask

  // Everything mixed, from the seed
  task automatic run_random();
    logic [41:0] hdr;
    bit found;
    int choice;
    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 6;
    u_l2.header_latency_min = 4;
    u_l2.header_latency_max = 54;
    u_l2.data_latency_min = 4;
    u_l2.data_latency_max = 54;
    u_l2.stall_percent = $urandom_range(40);
    valid_percent = 50 + $urandom_range(50);
    for (int lane = 0; lane < 4; lane++)
      ready_percent[lane] = 40 + $urandom_range(60);
    for (int i = 0; i < 24; i++) begin
      hdr = header_index(1100 + i, $urandom_range(15));
      choice = $urandom_range(9);
      if (choice < 5)
        make_half_superblock(hdr);
      else if (choice < 8)
        make_random_superblock(hdr);
      else
        make_boundary_superblock(hdr, choice % 2);
      pool.push_back(hdr);
    end
    load_cases("random", found);
    if (found)
      for (int i = 0; i < case_requests; i++)
        send_case(i);
    for (int step = 0; step < 12; step++) begin
      for (int i = 0; i < 60; i++)
        send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
      choice = $urandom_range(9);
      if (choice == 0) begin
        core_cycles($urandom_range(200));
        pulse_rst_n(16 + $urandom_range(20));
      end else if (choice == 1) begin
        apb_write(FLUSH, 1);
      end else if (choice == 2) begin
        hdr = header_index(1200 + step, $urandom_range(15));
        make_random_superblock(hdr);
        pool.push_back(hdr);
      end else if (choice == 3) begin
        for (int lane = 0; lane < 4; lane++)
          ready_percent[lane] = $urandom_range(100);
      end
      core_cycles($urandom_range(300));
    end
    for (int lane = 0; lane < 4; lane++)
      if (ready_percent[lane] < 20)
        ready_percent[lane] = 20;
    wait_idle(40000);
    $display("[%0t] %0d requests, %0d texel words, %0d core resets", $time, accepted_total, words_total, core_resets);
  endtask

  //--------------------------------------------------------------------------
  // input that breaks the format

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = $urandom;
    return line;
  endfunction

  // Write a superblock whose pairs claim more than their beats hold. Pair 0 has a first subblock
  // coded to 704 bits in one beat, pairs 1 to 3 raw flags in one beat, pair 4 two coded 400-bit
  // subblocks in one beat, pair 5 two beats of coded subblocks that need 1408 bits, and pairs 6
  // and 7 random lines. With random_pairs set, every pair is random lines with random flags.
  task automatic write_malformed_superblock(input logic [41:0] hdr, input bit random_pairs);
    logic [127:0] header;
    logic [39:0] line;
    logic [511:0] header_data;
    pair_t code0;
    pair_t code1;
    pair_t body;
    int size0;
    int size1;
    bit raw0;
    bit raw1;
    bit two;
    logic [1:0] raw;

    header = '0;
    header[39:0] = next_body_line;
    line = next_body_line;
    for (int p = 0; p < 8; p++) begin
      body = {random_line(), random_line()};
      raw = 2'b00;
      two = 1'b0;
      if (random_pairs || p >= 6) begin
        raw = 2'($urandom_range(3));
        two = 1'($urandom_range(1));
      end else if (p == 0) begin
        body[31:0] = body[31:0] | 32'h8888_8888;
      end else if (p <= 3) begin
        raw = 2'(p);
      end else if (p == 4) begin
        encode(make_texels(widths_for(0, 21, $urandom), $urandom), 1'b0, 0, code0, size0, raw0);
        encode(make_texels(widths_for(0, 21, $urandom), $urandom), 1'b0, 0, code1, size1, raw1);
        if (size0 != 400 || size1 != 400 || raw0 || raw1)
          fail($sformatf("bench generator: subblocks of %0d and %0d bits, wanted 400", size0, size1));
        body = code0 | (code1 << size0);
      end else begin
        body[31:0] = body[31:0] | 32'h8888_8888;
        body[704 +: 32] = body[704 +: 32] | 32'h8888_8888;
        two = 1'b1;
      end
      header[40+p] = two;
      header[48+2*p +: 2] = raw;
      store_line(line, body[511:0]);
      line = line + 40'd1;
      if (two) begin
        store_line(line, body[1023:512]);
        line = line + 40'd1;
      end
    end
    next_body_line = line + 40'd3;

    header_data = u_l2.line_data(hdr[41:2]);
    header_data[128*int'(hdr[1:0]) +: 128] = header;
    u_l2.mem[hdr[41:2]] = header_data;
    loose_header[hdr] = 1'b1;
  endtask

  // Pad with good requests until the next request goes to lane 0
  task automatic send_lane0_next();
    while ((accepted_since_reset + longint'(pending.size())) % 4 != 0)
      send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
  endtask

  // Send malformed pairs to lane 0 among good requests on every lane
  task automatic run_malformed();
    logic [41:0] broken [2];
    logic [41:0] hdr;
    int loose_count;
    u_l2.credit_latency_min = 2;
    u_l2.credit_latency_max = 6;
    u_l2.header_latency_min = 8;
    u_l2.header_latency_max = 40;
    u_l2.data_latency_min = 8;
    u_l2.data_latency_max = 40;
    for (int i = 0; i < 6; i++) begin
      hdr = header_index(700 + i, 8'hD0 + i);
      if (i < 4)
        make_half_superblock(hdr);
      else
        make_boundary_superblock(hdr, i % 2);
      pool.push_back(hdr);
    end
    broken[0] = header_index(710, 8'hD8);
    broken[1] = header_index(711, 8'hD9);
    write_malformed_superblock(broken[0], 1'b0);
    write_malformed_superblock(broken[1], 1'b1);

    // Send each broken pair alone to lane 0, with good requests on the other lanes and after it
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 8; p++) begin
        send_lane0_next();
        send(broken[b], 3'(p));
        for (int i = 0; i < 11; i++)
          send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
        wait_idle(4000);
        core_cycles(4);
        if (!req_ready)
          fail($sformatf("req_ready low with the block idle after header %h pair %0d", broken[b], p));
      end
    $display("[%0t] 16 malformed pairs on lane 0 alone: four words each, %0d texel words so far", $time, words_total);

    // Mix broken pairs on lane 0 into hits, with gaps and backpressure
    valid_percent = 70;
    ready_percent = '{50, 70, 85, 100};
    loose_count = 0;
    for (int i = 0; i < 400; i++)
      if ((accepted_since_reset + longint'(pending.size())) % 4 == 0 && $urandom_range(2) == 0) begin
        send(broken[$urandom_range(1)], 3'($urandom_range(7)));
        loose_count++;
      end else begin
        send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
      end
    wait_idle(20000);
    $display("[%0t] %0d malformed pairs among 400 requests, %0d texel words so far", $time, loose_count, words_total);

    // Finish with good requests on every lane
    valid_percent = 100;
    ready_percent = '{100, 100, 100, 100};
    for (int i = 0; i < 200; i++)
      send(pool[$urandom_range(pool.size() - 1)], 3'($urandom_range(7)));
    wait_idle(10000);
    core_cycles(4);
    if (!req_ready)
      fail("req_ready low with the block idle after the malformed pairs");
  endtask

  //--------------------------------------------------------------------------
  // watchdog

  initial begin
    longint last;
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", limit_us));
      end
      forever begin
        #2000;
        if (armed && l2_rst_n && words_total == last && (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 ||
            lane_queue[2].size() != 0 || lane_queue[3].size() != 0))
          fail($sformatf("watchdog: no texel word for 2 us with requests outstanding (%0d words so far; %0d pending, lanes %0d %0d %0d %0d, req_valid %b req_ready %b, L2 responses %0d credits %0d hold %b)",
                         words_total, pending.size(), lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(),
                         lane_queue[3].size(), req_valid, req_ready, u_l2.responses.size(), u_l2.credits.size(), u_l2.hold));
        last = words_total;
      end
    join_none
  end

  //--------------------------------------------------------------------------
  // saturation

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
  localparam int REQ_REGISTER = 0;
  localparam int MISS_REGISTER = 1;
  localparam int BEAT_REGISTER = 2;

  // Deposit request, taken by the wrapper txd_top_sat_tb at a falling core clock edge. The plain bench
  // has no wrapper, so a deposit there fails.
  bit deposit_valid = 1'b0;
  bit deposit_done = 1'b0;
  int deposit_which = 0;
  logic [31:0] deposit_value = '0;

  task automatic deposit_count(input int which, input logic [31:0] value);
    @(posedge core_clk);
    deposit_which = which;
    deposit_value = value;
    deposit_done = 1'b0;
    deposit_valid = 1'b1;
    repeat (2) @(posedge core_clk);
    deposit_valid = 1'b0;
    if (!deposit_done)
      fail("no counter deposit taken: run saturate with the top txd_top_sat_tb");
  endtask

  function automatic logic [7:0] counter_address(input int which);
    return which == REQ_REGISTER ? REQ_COUNT : (which == MISS_REGISTER ? MISS_COUNT : BEAT_COUNT);
  endfunction

  function automatic string counter_name(input int which);
    return which == REQ_REGISTER ? "REQ_COUNT" : (which == MISS_REGISTER ? "MISS_COUNT" : "BEAT_COUNT");
  endfunction

  // events of each counter as the bench sees them
  function automatic longint counter_events(input int which);
    return which == REQ_REGISTER ? accepted_total :
           (which == MISS_REGISTER ? longint'(u_l2.header_fetches) : longint'(u_l2.beats_sent));
  endfunction

  function automatic logic [31:0] saturated(input logic [31:0] start, input longint events);
    longint sum;
    sum = longint'(start) + events;
    return sum >= longint'(ALL_ONES) ? ALL_ONES : 32'(sum);
  endfunction

  // Own counts: the value each counter started from and its events at that moment
  logic [31:0] count_start [3];
  longint events_start [3];

  task automatic restart_count(input int which, input logic [31:0] value);
    count_start[which] = value;
    events_start[which] = counter_events(which);
  endtask

  // Deposit every counter close to all ones with the block idle, and read each back
  task automatic deposit_all(input logic [31:0] values [3]);
    for (int which = 0; which < 3; which++) begin
      deposit_count(which, values[which]);
      restart_count(which, values[which]);
      apb_expect(counter_address(which), values[which], ALL_ONES);
    end
  endtask

  // Compare each counter with its own count; counted tells whether COUNT_EN was set
  task automatic expect_counts(input bit counted, input string where);
    logic [31:0] data;
    logic [31:0] expected;
    for (int which = 0; which < 3; which++) begin
      expected = counted ? saturated(count_start[which], counter_events(which) - events_start[which]) : count_start[which];
      apb_read(counter_address(which), data);
      if (data !== expected)
        fail($sformatf("%s %s: read %h, expected %h (start %h, %0d events)", counter_name(which), where, data,
                       expected, count_start[which], counter_events(which) - events_start[which]));
    end
  endtask

  // Send the events that take a counter from all ones less one to all ones and past it, and start a
  // snapshot read a number of core cycles before them (a negative delay starts the read after them).
  // The read must give one of those two values.
  task automatic snapshot_at_saturation(input int which, input int delay, input logic [41:0] first,
                                        input logic [41:0] second, input int requests, output logic [31:0] data);
    deposit_count(which, ALL_ONES - 1);
    fork
      begin
        if (delay > 0)
          core_cycles(delay);
        for (int i = 0; i < requests; i++)
          send(i == 0 ? first : second, 3'(i));
      end
      begin
        if (delay < 0)
          core_cycles(-delay);
        apb_read(counter_address(which), data);
      end
    join
    wait_idle(10000);
    if (data !== ALL_ONES - 1 && data !== ALL_ONES)
      fail($sformatf("%s read %h with the events sent %0d core cycles after the read began, expected %h or %h",
                     counter_name(which), data, delay, ALL_ONES - 1, ALL_ONES));
    apb_expect(counter_address(which), ALL_ONES, ALL_ONES);
  endtask

  // Saturation of the three counters, from deposits close to all ones
  task automatic run_saturate();
    logic [41:0] raw;
    logic [41:0] cold;
    logic [31:0] data;
    logic [31:0] near [3];
    int below;
    int held;

    u_l2.header_latency_min = 10;
    u_l2.header_latency_max = 10;
    u_l2.data_latency_min = 10;
    u_l2.data_latency_max = 10;
    make_pool(8, 700);
    raw = header_index(720, 8'hD0);
    make_raw_superblock(raw);
    foreach (pool[i])
      send(pool[i], 3'(i));
    send(raw, 3'd0);
    wait_idle(10000);
    apb_write(CTRL, 1);
    repeat (4) @(posedge pclk);

    // Counted events carry each counter to all ones, where it holds.
    near = '{ALL_ONES - 3, ALL_ONES - 2, ALL_ONES - 5};
    deposit_all(near);
    for (int i = 0; i < 8; i++) begin
      cold = header_index(740 + i, 8'hE0 + i);
      make_half_superblock(cold);
      send(cold, 3'(i));
      wait_idle(10000);
      expect_counts(1'b1, $sformatf("after %0d cold requests", i + 1));
    end
    send(pool[0], 3'd1);
    send(raw, 3'd2);
    wait_idle(10000);
    expect_counts(1'b1, "after hits at all ones");
    $display("[%0t] saturation: all three counters hold at all ones after %0d requests, %0d misses, %0d beats", $time,
             counter_events(REQ_REGISTER) - events_start[REQ_REGISTER],
             counter_events(MISS_REGISTER) - events_start[MISS_REGISTER],
             counter_events(BEAT_REGISTER) - events_start[BEAT_REGISTER]);

    // COUNT_EN low at all ones and just below it, then set again
    apb_write(CTRL, 0);
    repeat (4) @(posedge pclk);
    for (int which = 0; which < 3; which++)
      restart_count(which, ALL_ONES);
    cold = header_index(760, 8'hE8);
    make_half_superblock(cold);
    send(cold, 3'd0);
    send(raw, 3'd3);
    wait_idle(10000);
    expect_counts(1'b0, "at all ones with COUNT_EN low");
    apb_write(REQ_COUNT, 0);
    apb_write(MISS_COUNT, 0);
    apb_write(BEAT_COUNT, 0);
    expect_counts(1'b0, "at all ones after writes");
    near = '{ALL_ONES - 1, ALL_ONES - 1, ALL_ONES - 2};
    deposit_all(near);
    cold = header_index(761, 8'hE9);
    make_half_superblock(cold);
    send(cold, 3'd1);
    send(raw, 3'd4);
    wait_idle(10000);
    expect_counts(1'b0, "below all ones with COUNT_EN low");
    apb_write(CTRL, 1);
    repeat (4) @(posedge pclk);
    for (int which = 0; which < 3; which++)
      restart_count(which, near[which]);
    for (int i = 0; i < 3; i++) begin
      cold = header_index(762 + i, 8'hEA + i);
      make_half_superblock(cold);
      send(cold, 3'(i));
      send(raw, 3'(5 + i));
      wait_idle(10000);
      expect_counts(1'b1, $sformatf("after COUNT_EN set again and %0d cold requests", i + 1));
    end
    $display("[%0t] saturation: COUNT_EN changes at and below all ones passed", $time);

    // snapshot reads across the moment of saturation
    for (int which = 0; which < 3; which++) begin
      below = 0;
      held = 0;
      for (int delay = -80; delay < 48; delay++) begin
        if (which == MISS_REGISTER)
          flush_and_wait();
        if (which == REQ_REGISTER)
          snapshot_at_saturation(which, delay, pool[(delay + 80) % 8], pool[(delay + 80) % 8], 2, data);
        else if (which == MISS_REGISTER)
          snapshot_at_saturation(which, delay, pool[2 * ((delay + 80) % 4)], pool[2 * ((delay + 80) % 4) + 1], 2, data);
        else
          snapshot_at_saturation(which, delay, raw, raw, 1, data);
        if (data === ALL_ONES)
          held++;
        else
          below++;
      end
      $display("[%0t] saturation: %s snapshots %0d below all ones, %0d at all ones", $time, counter_name(which), below, held);
      if (below == 0 || held == 0)
        fail($sformatf("%s snapshots did not straddle the moment of saturation", counter_name(which)));
    end

    // A core reset clears a saturated counter, which then counts from 0.
    for (int which = 0; which < 3; which++)
      apb_expect(counter_address(which), ALL_ONES, ALL_ONES);
    pulse_rst_n(16);
    wait_status(32'h2, 32'h2, 100);
    for (int which = 0; which < 3; which++)
      restart_count(which, 0);
    expect_counts(1'b1, "after a core reset");
    apb_expect(CTRL, 1, ALL_ONES);
    for (int i = 0; i < 4; i++)
      send(pool[i], 3'(i));
    send(raw, 3'd6);
    wait_idle(10000);
    expect_counts(1'b1, "counting again after a core reset");
    $display("[%0t] saturation: core reset at all ones passed", $time);
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("txd_top_tb: test %s seed %0d ref_clk %0.3f ns", test, seed, ref_period);

    start_up();
    check_core_period(55);
    apb_expect(STATUS, 32'hB, 32'hF);

    case (test)
      "workload": run_workload(2);
      "workload_slow": run_workload(6);
      "misses": run_misses();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "pll": run_pll();
      "reset_core": begin
        pending_through_reset = 1'b1;
        run_reset_core();
      end
      "reset_apb": run_reset_apb();
      "reset_ref": run_reset_ref();
      "reset_all": begin
        pending_through_reset = 1'b1;
        run_reset_all();
      end
      "random": run_random();
      "malformed": run_malformed();
      "saturate": run_saturate();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(20000);
    core_cycles(20);
    if (tex_valid != 0)
      fail($sformatf("tex_valid %b with no request outstanding", tex_valid));
    if (lane_skew_seen != 0)
      $display("note: tex_valid seen up to %0d cycles after l2_rst_n fell", lane_skew_seen);
    $display("%s: %0d requests, %0d texel words, %0d header fetches, %0d body fetches, %0d core resets",
             test, accepted_total, words_total, u_l2.header_fetches, u_l2.body_fetches, core_resets);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
