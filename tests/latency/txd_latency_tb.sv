// Header and body latency of the RTL

`timescale 1ns/1ps

module txd_latency_tb;

  localparam int LANES = 4;
  localparam int MAX_LINES = 4096;
  localparam real REF_PERIOD_NS = 26.042;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REQUEST_TIMEOUT_CYCLES = 2000;
  localparam int SETTLE_CYCLES = 8;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic presetn = 1'b0;
  wire core_clk;

  always #(REF_PERIOD_NS / 2) ref_clk = ~ref_clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // ports
  logic req_valid = 1'b0;
  logic [41:0] req_hdr = '0;
  logic [2:0] req_pair = '0;
  wire req_ready;
  wire l2_req_valid;
  wire [47:0] l2_req_data;
  logic l2_rsp_valid = 1'b0;
  logic [511:0] l2_rsp_data = '0;
  wire l2_rsp_credit;
  wire l2_rst_n;
  wire [3:0] tex_valid;
  wire [1023:0] tex_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [21:0] scan_out;

  txd_top dut (
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .req_pair(req_pair),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b1),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit),
    .l2_rst_n(l2_rst_n),
    .core_clk_out(core_clk),
    .tex_valid(tex_valid),
    .tex_ready(4'hf),
    .tex_data(tex_data)
  );

  // Probe the lane command register inputs and the output buffer SRAM pins (pair A is SRAM 0 and 1,
  // pair B is SRAM 2 and 3).
  wire [LANES-1:0] lane_command = {
    dut.u_lane3.link_cmd_valid, dut.u_lane2.link_cmd_valid, dut.u_lane1.link_cmd_valid, dut.u_lane0.link_cmd_valid
  };
  wire [LANES-1:0] lane_write = {
    dut.u_lane3.u_obuf.g_ram[0].u_ram.u_mem.we_in && dut.u_lane3.u_obuf.g_ram[0].u_ram.u_mem.ce_in ||
      dut.u_lane3.u_obuf.g_ram[2].u_ram.u_mem.we_in && dut.u_lane3.u_obuf.g_ram[2].u_ram.u_mem.ce_in,
    dut.u_lane2.u_obuf.g_ram[0].u_ram.u_mem.we_in && dut.u_lane2.u_obuf.g_ram[0].u_ram.u_mem.ce_in ||
      dut.u_lane2.u_obuf.g_ram[2].u_ram.u_mem.we_in && dut.u_lane2.u_obuf.g_ram[2].u_ram.u_mem.ce_in,
    dut.u_lane1.u_obuf.g_ram[0].u_ram.u_mem.we_in && dut.u_lane1.u_obuf.g_ram[0].u_ram.u_mem.ce_in ||
      dut.u_lane1.u_obuf.g_ram[2].u_ram.u_mem.we_in && dut.u_lane1.u_obuf.g_ram[2].u_ram.u_mem.ce_in,
    dut.u_lane0.u_obuf.g_ram[0].u_ram.u_mem.we_in && dut.u_lane0.u_obuf.g_ram[0].u_ram.u_mem.ce_in ||
      dut.u_lane0.u_obuf.g_ram[2].u_ram.u_mem.we_in && dut.u_lane0.u_obuf.g_ram[2].u_ram.u_mem.ce_in
  };

  // case set
  logic [31:0] counts [0:1];
  logic [39:0] line_address [0:MAX_LINES-1];
  logic [511:0] line_data [0:MAX_LINES-1];
  logic [44:0] requests [0:MAX_LINES-1];
  logic [1023:0] expected [0:MAX_LINES-1];
  logic [511:0] memory [logic [39:0]];

  // events, as the number of the rising edge that sampled them
  longint cycle = 0;
  longint request_edges [$];
  longint command_edges [LANES][$];
  longint write_edges [LANES][$];
  longint word_edges [LANES][$];
  logic [255:0] words [LANES][$];
  longint body_beat_edges [$];
  int header_fetches = 0;
  int accepted = 0;

  // limits of the specification, lowered only to see the check fail
  int header_limit = 6;
  int body_limit = 14;

  // results
  int errors = 0;
  int header_worst = -1;
  int header_worst_lane [LANES] = '{-1, -1, -1, -1};
  int body_worst = -1;
  int body_any_worst = -1;
  int body_two_worst = -1;
  int read_worst = -1;
  int hits = 0;
  int worst_splits = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("latency: ERROR %s", text);
    end
  endfunction

  // Record the events of each edge.
  always @(posedge core_clk) begin
    cycle++;
    if (req_valid && req_ready) begin
      request_edges.push_back(cycle);
      accepted++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_command[lane]) begin
        command_edges[lane].push_back(cycle);
      end
      if (lane_write[lane]) begin
        write_edges[lane].push_back(cycle);
      end
      if (tex_valid[lane]) begin
        word_edges[lane].push_back(cycle);
        words[lane].push_back(tex_data[256*lane +: 256]);
      end
    end
  end

  // L2 with the shortest credit latency: a beat is sampled two edges after the edge that sampled its
  // credit, and the two beats of a response go back to back.
  typedef struct {
    logic [39:0] line;
    bit header;
    int beats;
  } fetch_t;

  fetch_t fetches [$];
  longint credits [$];
  int second_beat = 0;

  function automatic logic [511:0] l2_line(logic [39:0] line);
    if (!memory.exists(line)) begin
      fail($sformatf("L2 read of the unlisted line %h", line));
      return '0;
    end
    return memory[line];
  endfunction

  always @(posedge core_clk) begin
    fetch_t fetch;
    l2_rsp_valid <= 1'b0;
    if (l2_rst_n !== 1'b1) begin
      fetches.delete();
      credits.delete();
      second_beat = 0;
    end else begin
      if (l2_req_valid) begin
        fetch.line = l2_req_data[39:0];
        fetch.header = l2_req_data[41];
        fetch.beats = l2_req_data[40] ? 2 : 1;
        fetches.push_back(fetch);
        if (fetch.header) begin
          header_fetches++;
        end
      end
      if (l2_rsp_credit) begin
        credits.push_back(cycle);
      end

      if (second_beat) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= l2_line(fetches[0].line + 40'd1);
        body_beat_edges.push_back(cycle + 1);
        void'(credits.pop_front());
        void'(fetches.pop_front());
        second_beat = 0;
      end else if (fetches.size() != 0 && credits.size() >= fetches[0].beats && credits[0] <= cycle - 1) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= l2_line(fetches[0].line);
        if (!fetches[0].header) begin
          body_beat_edges.push_back(cycle + 1);
        end
        void'(credits.pop_front());
        if (fetches[0].beats == 2) begin
          second_beat = 1;
        end else begin
          void'(fetches.pop_front());
        end
      end
    end
  end

  // Size in bits of a subblock starting at bit offset of a pair body.
  function automatic int subblock_bits(logic [1023:0] body, int offset, bit raw);
    logic [31:0] widths;
    int quad_bits;
    int pixel_bits;
    if (raw) begin
      return 512;
    end
    widths = body[offset +: 32];
    quad_bits = 0;
    pixel_bits = 0;
    for (int component = 0; component < 4; component++) begin
      quad_bits += widths[8*component + 3] ? 8 : int'(widths[8*component +: 3]);
      pixel_bits += widths[8*component + 7] ? 8 : int'(widths[8*component + 4 +: 3]);
    end
    return 64 + 4 * quad_bits + 16 * pixel_bits;
  endfunction

  // Send one request alone, wait for its four texel words and measure it.
  task automatic measure(int index, int pass);
    logic [41:0] header_index;
    logic [2:0] pair;
    logic [127:0] header;
    logic [39:0] body_line;
    bit two;
    bit [1:0] raw;
    logic [1023:0] body;
    int size0;
    int size1;
    int lane;
    int fetches_before;
    longint request_edge;
    longint start;
    bit hit;
    int header_cycles;
    int first_cycles;
    int second_cycles;
    int read_cycles;
    string label;

    {header_index, pair} = requests[index];
    lane = accepted % LANES;

    // header and body of the pair, from the L2 contents
    header = l2_line(header_index[41:2]) >> (128 * header_index[1:0]);
    body_line = header[39:0];
    for (int previous = 0; previous < pair; previous++) begin
      body_line += header[40 + previous] ? 40'd2 : 40'd1;
    end
    two = header[40 + pair];
    raw = header[48 + 2 * pair +: 2];
    body = {two ? l2_line(body_line + 40'd1) : 512'd0, l2_line(body_line)};
    size0 = subblock_bits(body, 0, raw[0]);
    size1 = (size0 < 992) ? subblock_bits(body, size0, raw[1]) : 0;

    // Start from a quiet block.
    request_edges.delete();
    body_beat_edges.delete();
    for (int k = 0; k < LANES; k++) begin
      command_edges[k].delete();
      write_edges[k].delete();
      word_edges[k].delete();
      words[k].delete();
    end
    fetches_before = header_fetches;

    @(posedge core_clk);
    req_valid <= 1'b1;
    req_hdr <= header_index;
    req_pair <= pair;
    start = cycle;
    do begin
      @(posedge core_clk);
    end while (!req_ready && cycle - start < REQUEST_TIMEOUT_CYCLES);
    req_valid <= 1'b0;

    while (words[lane].size() < 4 && cycle - start < REQUEST_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (words[lane].size() < 4) begin
      fail($sformatf("request %0d (pass %0d): %0d texel words on lane %0d after %0d cycles", index, pass,
                     words[lane].size(), lane, REQUEST_TIMEOUT_CYCLES));
      return;
    end

    // Every request must show exactly its own events, or the figures would be wrong.
    if (request_edges.size() != 1 || command_edges[lane].size() != 1 || write_edges[lane].size() != 2 ||
        body_beat_edges.size() != (two ? 2 : 1) || words[lane].size() != 4) begin
      fail($sformatf("request %0d (pass %0d): %0d accepts, %0d commands, %0d writes, %0d body beats, %0d words",
                     index, pass, request_edges.size(), command_edges[lane].size(), write_edges[lane].size(),
                     body_beat_edges.size(), words[lane].size()));
      return;
    end
    for (int word = 0; word < 4; word++) begin
      if (words[lane][word] !== expected[index][256*word +: 256]) begin
        fail($sformatf("request %0d (pass %0d): texel word %0d differs from the case file", index, pass, word));
      end
    end

    // latencies in edges from the capture at the port
    request_edge = request_edges[0];
    hit = (header_fetches == fetches_before);
    header_cycles = int'(command_edges[lane][0] - request_edge);
    first_cycles = int'(write_edges[lane][0] - body_beat_edges[0]);
    second_cycles = int'(write_edges[lane][1] - body_beat_edges[two ? 1 : 0]);
    read_cycles = int'(word_edges[lane][0] - write_edges[lane][0]);

    if (hit) begin
      hits++;
      header_worst = (header_cycles > header_worst) ? header_cycles : header_worst;
      header_worst_lane[lane] = (header_cycles > header_worst_lane[lane]) ? header_cycles : header_worst_lane[lane];
    end
    read_worst = (read_cycles > read_worst) ? read_cycles : read_worst;
    if (two) begin
      body_two_worst = (second_cycles > body_two_worst) ? second_cycles : body_two_worst;
    end else begin
      body_any_worst = (second_cycles > body_any_worst) ? second_cycles : body_any_worst;
    end

    // The worst split is a one-beat coded pair whose first subblock ends in quarter 3.
    label = "";
    if (!two && raw == 2'b00 && size0 > 384) begin
      worst_splits++;
      body_worst = (second_cycles > body_worst) ? second_cycles : body_worst;
      label = ", worst split";
    end

    $display("latency: pass %0d request %0d lane %0d %s: header %0d, subblocks %0d+%0d bits in %0d beats%s: %0d and %0d",
             pass, index, lane, hit ? "hit " : "miss", header_cycles, size0, size1, two ? 2 : 1, label, first_cycles,
             second_cycles);
  endtask

  initial begin
    string cases;
    int lines;
    int total;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("header_limit=%d", header_limit));
    void'($value$plusargs("body_limit=%d", body_limit));
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("latency: no case set given (+cases=PATH/NAME)");
      $display("CHECK FAIL latency");
      $fatal(1, "no case set");
    end

    // load the case set
    counts[0] = 'x;
    $readmemh({cases, "_count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[0] > MAX_LINES ||
        counts[1] == 0 || counts[1] > MAX_LINES) begin
      $display("latency: %s_count.hex is missing or out of range", cases);
      $display("CHECK FAIL latency");
      $fatal(1, "no case set");
    end
    lines = counts[0];
    total = counts[1];
    $readmemh({cases, "_addr.hex"}, line_address, 0, lines - 1);
    $readmemh({cases, "_data.hex"}, line_data, 0, lines - 1);
    $readmemh({cases, "_req.hex"}, requests, 0, total - 1);
    $readmemh({cases, "_tex.hex"}, expected, 0, total - 1);
    for (int line = 0; line < lines; line++) begin
      memory[line_address[line]] = line_data[line];
    end
    $display("latency: %s has %0d lines and %0d requests", cases, lines, total);

    // Stop a run whose core clock has stopped, allowing every request its own time-out.
    fork
      begin
        #((2 * total + 10) * REQUEST_TIMEOUT_CYCLES * 1ns);
        $display("latency: no result after %0d requests' time", 2 * total + 10);
        $display("CHECK FAIL latency");
        $fatal(1, "time-out");
      end
    join_none

    // Reset every domain, and hold the core until the PLL is locked and then for its minimum length.
    repeat (4) @(posedge ref_clk);
    ref_rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    wait (dut.u_pll.LOCK === 1'b1);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
    fork
      wait (req_ready === 1'b1);
      repeat (8 * REQUEST_TIMEOUT_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    if (req_ready !== 1'b1) begin
      $display("latency: the request port did not open after reset");
      $display("CHECK FAIL latency");
      $fatal(1, "no ready");
    end
    $display("latency: core out of reset at %0t", $time);

    // The first pass fills the header cache, and the second mostly hits.
    for (int pass = 1; pass <= 2; pass++) begin
      for (int index = 0; index < total; index++) begin
        measure(index, pass);
      end
    end

    // figures
    if (hits == 0) begin
      fail("no request hit the header cache");
    end
    if (worst_splits == 0) begin
      fail("the case set has no worst-split pair");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("latency: lane %0d request to header on a hit, worst %0d cycles", lane, header_worst_lane[lane]);
    end
    $display("latency: %0d hits, %0d worst-split pairs measured", hits, worst_splits);
    $display("latency: body beat to second subblock, any one-beat pair %0d, last beat of a two-beat pair %0d cycles",
             body_any_worst, body_two_worst);
    $display("FIGURE latency_header_cycles %0d", header_worst);
    $display("FIGURE latency_body_cycles %0d", body_worst);
    $display("FIGURE latency_obuf_read_cycles %0d", read_worst);
    if (header_worst > header_limit) begin
      fail($sformatf("request to header takes %0d cycles, over the limit of %0d", header_worst, header_limit));
    end
    if (body_worst > body_limit) begin
      fail($sformatf("body beat to subblock takes %0d cycles, over the limit of %0d", body_worst, body_limit));
    end

    if (errors == 0) begin
      $display("CHECK PASS latency");
      $finish;
    end
    $display("CHECK FAIL latency (%0d errors)", errors);
    $fatal(1, "latency over the limit or not measured");
  end

endmodule
