// Decode lane testbench

`timescale 1ns/1ps

module txd_lane_tb;

  import txd_codec_pkg::*;

  real period = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic link_cmd_valid = 1'b0;
  logic [1:0] link_cmd_raw = '0;
  logic link_cmd_two = 1'b0;
  logic link_qtr_valid = 1'b0;
  logic [127:0] link_qtr_data = '0;
  wire link_free;
  wire tex_valid;
  logic tex_ready = 1'b0;
  wire [255:0] tex_data;

  txd_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .link_cmd_valid(link_cmd_valid),
    .link_cmd_raw  (link_cmd_raw),
    .link_cmd_two  (link_cmd_two),
    .link_qtr_valid(link_qtr_valid),
    .link_qtr_data (link_qtr_data),
    .link_free     (link_free),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data)
  );

  string test = "stream";
  int seed = 1;
  int max_errors = 1;
  int errors = 0;
  longint cycle = 0;
  bit armed = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("[%0t] ERROR (%s, cycle %0d): %s", $time, test, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $fatal(1, "%s", text);
    end
  endtask

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    forever #(period / 2.0) clk = ~clk;
  end

  //--------------------------------------------------------------------------
  // requests as the top would send them

  typedef struct {
    pair_t body;
    logic [1:0] raw;
    bit two;
    pair_t texels;
    bit loose;
  } request_t;

  request_t requests[$];
  request_t sent[$];
  request_t expected[$];
  int command_gap_percent = 0;
  int beat_gap_percent = 0;
  int ready_percent = 100;
  int free_beats = 16;
  int beats_received = 0;
  int beats_freed = 0;
  int words = 0;
  int word_index = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_texels = 0;
  longint last_command_cycle = -1;

  bit loose_shown = 1'b0;

  // quarter stream state
  bit in_beat = 1'b0;
  int quarter = 0;
  int beat = 0;
  request_t streaming;
  bit streaming_valid = 1'b0;

  // Build a request from a pair of subblocks with the bench encoder
  function automatic request_t make_request(subblock_t first, subblock_t second, bit wide);
    request_t request;
    pair_t code0;
    pair_t code1;
    int size0;
    int size1;
    bit raw0;
    bit raw1;
    encode(first, wide, $urandom, code0, size0, raw0);
    encode(second, wide, $urandom, code1, size1, raw1);
    request.body = code0 | (code1 << size0);
    request.raw = {raw1, raw0};
    request.two = (size0 + size1) > 512;
    request.texels = {second, first};
    request.loose = 1'b0;
    return request;
  endfunction

  // Drive commands and quarters, take texel words
  always @(posedge clk) begin
    cycle++;

    if (armed && !rst_n) begin
      link_cmd_valid <= 1'b0;
      link_qtr_valid <= 1'b0;
    end else if (armed) begin

      // staging returned
      if (link_free) begin
        beats_freed++;
        free_beats++;
        if (beats_freed > beats_received)
          fail($sformatf("link_free returned %0d beats, only %0d received", beats_freed, beats_received));
      end

      // texel words
      if (tex_valid && tex_ready)
        check_word();

      // A malformed command can read ring rows that were never written, which four-state
      // simulation shows as unknown texels. The flag is nonblocking so that the port checks
      // see it for the word on the port, whichever block runs first.
      loose_shown <= expected.size() != 0 && expected[0].loose;

      // command
      link_cmd_valid <= 1'b0;
      if (requests.size() != 0 && free_beats >= (requests[0].two ? 2 : 1) &&
          $urandom_range(99) >= command_gap_percent) begin
        request_t request;
        request = requests.pop_front();
        free_beats -= request.two ? 2 : 1;
        link_cmd_valid <= 1'b1;
        link_cmd_raw <= request.raw;
        link_cmd_two <= request.two;
        sent.push_back(request);
        expected.push_back(request);
        last_command_cycle = cycle;
      end

      // quarters: four in consecutive cycles per beat, a command at least a cycle ahead
      link_qtr_valid <= 1'b0;
      if (!in_beat && !streaming_valid && sent.size() != 0 && !(sent.size() == 1 && last_command_cycle == cycle)) begin
        streaming = sent.pop_front();
        streaming_valid = 1'b1;
        beat = 0;
      end
      if (!in_beat && streaming_valid && $urandom_range(99) >= beat_gap_percent) begin
        in_beat = 1'b1;
        quarter = 0;
      end
      if (in_beat) begin
        link_qtr_valid <= 1'b1;
        link_qtr_data <= streaming.body[512*beat + 128*quarter +: 128];
        quarter++;
        if (quarter == 4) begin
          in_beat = 1'b0;
          beats_received++;
          beat++;
          if (beat == (streaming.two ? 2 : 1))
            streaming_valid = 1'b0;
        end
      end
    end

    tex_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic check_word();
    logic [255:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("texel word with no request outstanding: %h", tex_data));
      return;
    end
    want = expected[0].texels[256*word_index +: 256];
    if (!expected[0].loose && tex_data !== want)
      for (int n = 0; n < 8; n++)
        if (tex_data[32*n +: 32] !== want[32*n +: 32]) begin
          fail($sformatf("request %0d word %0d texel %0d (raw %b two %b): expected %h, got %h; word expected %h got %h",
                         words / 4, word_index, n, expected[0].raw, expected[0].two, want[32*n +: 32],
                         tex_data[32*n +: 32], want, tex_data));
          break;
        end
    words++;
    if (cycle >= window_start && cycle < window_end)
      window_texels += 8;
    if (word_index == 3) begin
      void'(expected.pop_front());
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  // Reset port values, hold of tex_data
  bit held_valid = 1'b0;
  logic [255:0] held_data;
  int reset_cycles = 0;
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (armed) begin
      if ($isunknown({tex_valid, link_free}))
        fail($sformatf("unknown control output: tex_valid %b link_free %b", tex_valid, link_free));
      if (reset_cycles >= 3 && (tex_valid || link_free))
        fail($sformatf("tex_valid %b link_free %b with the lane in reset", tex_valid, link_free));
      if (rst_n && reset_cycles == 0 && held_valid && (!tex_valid || tex_data !== held_data))
        fail($sformatf("tex_valid/tex_data changed while tex_ready was low: valid %b data %h, held %h", tex_valid, tex_data, held_data));
      if (tex_valid && $isunknown(tex_data) && !loose_shown)
        fail("unknown tex_data with tex_valid");
    end
    held_valid = tex_valid && !tex_ready && rst_n;
    held_data = tex_data;
  end

  //--------------------------------------------------------------------------
  // steps

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    while (requests.size() != 0 || sent.size() != 0 || streaming_valid || in_beat || expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d to send, %0d bodies to send, %0d expected, %0d free beats",
                       limit, requests.size(), sent.size(), expected.size(), free_beats));
        return;
      end
    end
  endtask

  // Synchronous reset: drop everything in flight
  task automatic lane_reset(input int length);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    requests.delete();
    sent.delete();
    expected.delete();
    streaming_valid = 1'b0;
    in_beat = 1'b0;
    word_index = 0;
    free_beats = 16;
    beats_received = 0;
    beats_freed = 0;
    #0.2;
    rst_n = 1'b1;
  endtask

  function automatic subblock_t random_subblock(int kind);
    subblock_t texels;
    case (kind)
      0: texels = make_texels(widths_for(int'($urandom_range(16)), int'($urandom_range(8)), $urandom), $urandom);
      1: texels = make_texels(widths_for(int'($urandom_range(32)), int'($urandom_range(28)), $urandom), $urandom);
      2: for (int i = 0; i < 16; i++)
           texels[32*i +: 32] = $urandom;
      default: begin
        texels = '0;
        for (int i = 0; i < 16; i++)
          texels[32*i +: 32] = 32'hff10_2030;
      end
    endcase
    return texels;
  endfunction

  // Half-size pairs: each subblock at most 256 bits
  function automatic subblock_t half_subblock();
    subblock_t texels;
    int p_total;
    int q_total;
    p_total = int'($urandom_range(8));
    q_total = int'($urandom_range((192 - 16 * p_total) / 8));
    texels = make_texels(widths_for(q_total, p_total, $urandom), $urandom);
    return texels;
  endfunction

  //--------------------------------------------------------------------------
  // case files

  localparam int MAX_LINES = 8192;
  localparam int MAX_REQUESTS = 4096;
  logic [31:0] case_count [2];
  logic [39:0] case_addr [MAX_LINES];
  logic [511:0] case_data [MAX_LINES];
  logic [44:0] case_req [MAX_REQUESTS];
  logic [1023:0] case_tex [MAX_REQUESTS];
  logic [511:0] lines [logic [39:0]];

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [511:0] line_of(logic [39:0] address);
    if (lines.exists(address))
      return lines[address];
    return '0;
  endfunction

  // Queue every request of a case set, expected texels from the file
  task automatic queue_cases(input string name, output int count);
    string prefix;
    int line_count;
    logic [41:0] hdr;
    logic [127:0] header;
    logic [39:0] line;
    int pair;
    request_t request;
    prefix = {"tests/cases/", name};
    count = 0;
    if (!file_exists({prefix, "_count.hex"})) begin
      fail($sformatf("case set %s missing", name));
      return;
    end
    $readmemh({prefix, "_count.hex"}, case_count);
    line_count = int'(case_count[0]);
    count = int'(case_count[1]);
    $readmemh({prefix, "_addr.hex"}, case_addr, 0, line_count - 1);
    $readmemh({prefix, "_data.hex"}, case_data, 0, line_count - 1);
    $readmemh({prefix, "_req.hex"}, case_req, 0, count - 1);
    $readmemh({prefix, "_tex.hex"}, case_tex, 0, count - 1);
    lines.delete();
    for (int i = 0; i < line_count; i++)
      lines[case_addr[i]] = case_data[i];
    for (int i = 0; i < count; i++) begin
      hdr = case_req[i][44:3];
      pair = int'(case_req[i][2:0]);
      header = line_of(hdr[41:2])[128*int'(hdr[1:0]) +: 128];
      line = header[39:0];
      for (int q = 0; q < pair; q++)
        line = line + (header[40+q] ? 40'd2 : 40'd1);
      request.two = header[40+pair];
      request.raw = header[48+2*pair +: 2];
      request.body = '0;
      request.body[511:0] = line_of(line);
      if (request.two)
        request.body[1023:512] = line_of(line + 40'd1);
      request.texels = case_tex[i];
      request.loose = 1'b0;
      if (decode_pair(request.body, request.raw) != request.texels)
        fail($sformatf("case %s request %0d: file and bench decoder disagree", name, i));
      requests.push_back(request);
    end
    $display("case set %s: %0d requests queued", name, count);
  endtask

  //--------------------------------------------------------------------------
  // runs

  task automatic run_stream();
    localparam int WINDOW = 800;
    real figure;
    for (int i = 0; i < 400; i++)
      requests.push_back(make_request(half_subblock(), half_subblock(), 1'b0));
    repeat (200) @(posedge clk);
    window_start = cycle + 1;
    window_end = window_start + WINDOW;
    while (cycle < window_end)
      @(posedge clk);
    if (requests.size() == 0)
      fail("bench ran out of requests inside the throughput window");
    wait_idle(5000);
    figure = real'(window_texels) / WINDOW;
    $display("throughput window: %0d texels in %0d cycles", window_texels, WINDOW);
    $display("FIGURE texels_per_cycle %0.3f", figure);
    if (figure < 8.0)
      fail($sformatf("lane delivered %0.3f texels a cycle, expected 8", figure));
  endtask

  task automatic run_cases();
    int count;
    queue_cases("boundary", count);
    wait_idle(20000);
    queue_cases("random", count);
    wait_idle(40000);
    queue_cases("halfsize", count);
    wait_idle(40000);
  endtask

  task automatic run_backpressure();
    int count;
    command_gap_percent = 30;
    beat_gap_percent = 30;
    ready_percent = 40;
    queue_cases("boundary", count);
    for (int i = 0; i < 200; i++)
      requests.push_back(make_request(random_subblock($urandom_range(3)), random_subblock($urandom_range(3)), $urandom_range(1)));
    repeat (300) @(posedge clk);
    ready_percent = 0;
    repeat (200) @(posedge clk);
    ready_percent = 100;
    repeat (100) @(posedge clk);
    ready_percent = 20;
    wait_idle(40000);
    meet_drain();

    // Fill the output buffer and then staging behind a held texel port, and drain at
    // several rates. Only a full output buffer stops the alignment, so that staging
    // is read from the register file and the ring waits for its halves.
    for (int round = 0; round < 4; round++) begin
      command_gap_percent = 0;
      beat_gap_percent = 10 * round;
      ready_percent = 0;
      for (int i = 0; i < 200; i++)
        requests.push_back(make_request(random_subblock($urandom_range(3)), random_subblock($urandom_range(3)), $urandom_range(1)));
      wait_full(3000);
      repeat (50 + $urandom_range(50)) @(posedge clk);

      // Hold and release the port in bursts, which keeps the buffer near full
      while (requests.size() > 40) begin
        ready_percent = 0;
        repeat (5 + $urandom_range(40)) @(posedge clk);
        ready_percent = 100;
        repeat (5 + $urandom_range(40)) @(posedge clk);
      end
      ready_percent = 70 + 10 * round;
      wait_idle(40000);
    end
  endtask

  // Stall the alignment with one beat left in staging, release the port and send the
  // next beats 0 to 15 cycles later. They then arrive while the staged rows are still
  // being read from the register file.
  task automatic meet_drain();
    command_gap_percent = 0;
    beat_gap_percent = 0;
    for (int delay = 0; delay < 32; delay++) begin
      ready_percent = 0;
      stall_alignment(400);
      ready_percent = 100;
      repeat (delay % 16) @(posedge clk);
      for (int i = 0; i < 2; i++)
        requests.push_back(make_request(half_subblock(), half_subblock(), 1'b0));
      repeat (6) @(posedge clk);
    end
    ready_percent = 100;
    wait_idle(20000);
    $display("[%0t] 32 staging drains met by new beats, %0d texel words so far", $time, words);
  endtask

  // Send one-beat pairs one at a time until a beat waits in staging
  task automatic stall_alignment(input int limit);
    int count;
    count = 0;
    wait_sent(2000);
    repeat (30) @(posedge clk);
    while (free_beats == 16) begin
      requests.push_back(make_request(half_subblock(), half_subblock(), 1'b0));
      wait_sent(2000);
      repeat (30) @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("alignment not stalled after %0d requests with tex_ready low", limit));
        return;
      end
    end
  endtask

  // Wait until every queued body has gone out on the link
  task automatic wait_sent(input int limit);
    longint start;
    start = cycle;
    while (requests.size() != 0 || sent.size() != 0 || streaming_valid || in_beat) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("bodies not sent after %0d cycles: %0d free beats", limit, free_beats));
        return;
      end
    end
  endtask

  // Wait until at most one staging beat is free and no beat is on the link
  task automatic wait_full(input int limit);
    longint start;
    start = cycle;
    while (free_beats > 1 || in_beat) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("staging not full after %0d cycles with tex_ready low: %0d free beats", limit, free_beats));
        return;
      end
    end
    $display("[%0t] staging full behind a held texel port, %0d texel words so far", $time, words);
  endtask

  task automatic run_random();
    for (int round = 0; round < 4; round++) begin
      command_gap_percent = $urandom_range(60);
      beat_gap_percent = $urandom_range(60);
      ready_percent = 20 + $urandom_range(80);
      for (int i = 0; i < 150; i++)
        requests.push_back(make_request(random_subblock($urandom_range(3)), random_subblock($urandom_range(3)), $urandom_range(1)));
      if (round == 1 || round == 3) begin
        repeat (100 + $urandom_range(300)) @(posedge clk);
        lane_reset(16);
        for (int i = 0; i < 100; i++)
          requests.push_back(make_request(random_subblock($urandom_range(3)), random_subblock($urandom_range(3)), $urandom_range(1)));
      end
      wait_idle(40000);
    end
  endtask

  //--------------------------------------------------------------------------
  // bodies that break the format

  localparam int FORMS = 7;
  int only_form = -1;

  function automatic pair_t random_body();
    pair_t body;
    for (int i = 0; i < 32; i++)
      body[32*i +: 32] = $urandom;
    return body;
  endfunction

  function automatic string form_name(int form);
    case (form)
      0: return "one beat, first subblock coded to 704 bits";
      1: return "one beat, first subblock raw";
      2: return "one beat, second subblock raw";
      3: return "one beat, both subblocks raw";
      4: return "one beat, two coded 400-bit subblocks";
      5: return "random body, random raw flags and beat count";
      default: return "two beats, coded subblocks of 1408 bits";
    endcase
  endfunction

  // Queue a command whose body claims more than its beats hold. Its texels are not judged.
  task automatic queue_malformed(input int form);
    request_t request;
    pair_t code0;
    pair_t code1;
    int size0;
    int size1;
    bit raw0;
    bit raw1;
    request.body = random_body();
    request.raw = 2'b00;
    request.two = 1'b0;
    request.texels = '0;
    request.loose = 1'b1;
    case (form)
      0: request.body[31:0] = request.body[31:0] | 32'h8888_8888;
      1: request.raw = 2'b01;
      2: request.raw = 2'b10;
      3: request.raw = 2'b11;
      4: begin
        encode(make_texels(widths_for(0, 21, $urandom), $urandom), 1'b0, 0, code0, size0, raw0);
        encode(make_texels(widths_for(0, 21, $urandom), $urandom), 1'b0, 0, code1, size1, raw1);
        if (size0 != 400 || size1 != 400 || raw0 || raw1)
          fail($sformatf("bench generator: subblocks of %0d and %0d bits, wanted 400", size0, size1));
        request.body = code0 | (code1 << size0);
      end
      5: begin
        request.raw = 2'($urandom_range(3));
        request.two = 1'($urandom_range(1));
      end
      default: begin
        request.body[31:0] = request.body[31:0] | 32'h8888_8888;
        request.body[704 +: 32] = request.body[704 +: 32] | 32'h8888_8888;
        request.two = 1'b1;
      end
    endcase
    if (!request.two)
      request.body[1023:512] = '0;
    requests.push_back(request);
  endtask

  function automatic request_t good_request();
    return make_request(random_subblock($urandom_range(3)), random_subblock($urandom_range(3)), $urandom_range(1));
  endfunction

  task automatic run_malformed();
    int form;
    int loose_count;

    // Send each form alone, then good pairs behind it
    for (form = 0; form < FORMS; form++) begin
      if (only_form >= 0 && form != only_form)
        continue;
      for (int round = 0; round < 4; round++) begin
        command_gap_percent = 20 * round;
        beat_gap_percent = 20 * round;
        ready_percent = 100 - 20 * round;
        queue_malformed(form);
        for (int i = 0; i < 3; i++)
          requests.push_back(good_request());
        wait_idle(3000);
      end
      $display("[%0t] %s: four words each, good pairs after it checked, %0d words so far", $time, form_name(form), words);
    end
    if (only_form >= 0)
      return;

    // Mix the forms into random pairs with gaps and backpressure
    command_gap_percent = 20;
    beat_gap_percent = 20;
    ready_percent = 50;
    loose_count = 0;
    for (int i = 0; i < 300; i++)
      if ($urandom_range(3) == 0) begin
        queue_malformed($urandom_range(FORMS - 1));
        loose_count++;
      end else begin
        requests.push_back(good_request());
      end
    wait_idle(40000);
    $display("[%0t] %0d malformed commands among 300, %0d words so far", $time, loose_count, words);

    // Fill staging behind a held port with malformed and good pairs, then drain
    command_gap_percent = 0;
    beat_gap_percent = 0;
    ready_percent = 0;
    for (int i = 0; i < 100; i++)
      if (i % 3 == 0)
        queue_malformed($urandom_range(FORMS - 1));
      else
        requests.push_back(good_request());
    wait_full(3000);
    repeat (100) @(posedge clk);
    ready_percent = 60;
    wait_idle(40000);
    $display("[%0t] staging filled and drained with malformed commands, %0d words so far", $time, words);
  endtask

  //--------------------------------------------------------------------------
  // watchdog and main

  initial begin
    int limit_us;
    limit_us = 100;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("form=%d", only_form));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("txd_lane_tb: test %s seed %0d clk %0.3f ns", test, seed, period);

    // The reset has acted after a few edges with rst_n low.
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    armed = 1'b1;
    #0.2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    case (test)
      "stream": run_stream();
      "cases": run_cases();
      "backpressure": run_backpressure();
      "random": run_random();
      "malformed": run_malformed();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(20000);
    repeat (20) @(posedge clk);
    if (tex_valid)
      fail("tex_valid with no request outstanding");
    if (beats_freed != beats_received)
      fail($sformatf("%0d beats received, %0d freed at the end", beats_received, beats_freed));
    $display("%s: %0d texel words checked, %0d beats", test, words, beats_received);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
