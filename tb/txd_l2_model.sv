// L2 model with credit-based return

module txd_l2_model (
  input  logic         clk,
  input  logic         armed,
  input  logic         l2_rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [47:0]  l2_req_data,
  output logic         l2_rsp_valid,
  output logic [511:0] l2_rsp_data,
  input  logic         l2_rsp_credit
);

  typedef struct {
    logic [39:0] line;
    bit          two;
    bit          header;
    longint      ready;
    int          latency;
  } response_t;

  // memory of 512-bit lines
  logic [511:0] mem [logic [39:0]];

  // settings, changed by the bench between phases
  int credit_latency_min = 2;
  int credit_latency_max = 2;
  int data_latency_min = 40;
  int data_latency_max = 40;
  int header_latency_min = 40;
  int header_latency_max = 40;
  int stall_percent = 0;
  bit hold = 1'b0;

  // statistics
  longint cycle = 0;
  int header_fetches = 0;
  int body_fetches = 0;
  int beats_sent = 0;
  bit request_held = 1'b0;
  logic [47:0] held_request;
  int split_waits = 0;
  int header_fetch_count [logic [39:0]];
  int errors = 0;
  string last_error;

  response_t responses[$];
  longint credits[$];
  longint last_ready = 0;
  int outstanding_beats = 0;
  bit second_pending = 1'b0;
  logic [39:0] second_line;

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] line);
    if (mem.exists(line))
      return mem[line];
    return '0;
  endfunction

  task automatic report(string text);
    errors++;
    last_error = text;
  endtask

  function automatic int fetches_of(logic [39:0] line);
    if (header_fetch_count.exists(line))
      return header_fetch_count[line];
    return 0;
  endfunction

  // Drop everything; the far side is in reset or not yet judged
  task automatic drop_all();
    responses.delete();
    credits.delete();
    outstanding_beats = 0;
    second_pending = 1'b0;
    last_ready = 0;
    request_held = 1'b0;
  endtask

  always @(posedge clk) begin
    response_t entry;
    int beats;
    cycle++;

    if (!armed || !l2_rst_n) begin
      if (armed && l2_req_valid)
        report($sformatf("l2_req_valid high while l2_rst_n is low (cycle %0d)", cycle));
      if (armed && l2_rsp_credit)
        report($sformatf("l2_rsp_credit high while l2_rst_n is low (cycle %0d)", cycle));
      drop_all();
      l2_rsp_valid <= 1'b0;
      l2_rsp_data <= '0;
      l2_req_ready <= ($urandom_range(99) >= stall_percent);
    end else begin

      // request held until taken
      if (request_held && (!l2_req_valid || l2_req_data != held_request))
        report($sformatf("l2_req_valid/l2_req_data changed before the L2 took the request %h (cycle %0d)", held_request, cycle));
      request_held = l2_req_valid && !l2_req_ready;
      held_request = l2_req_data;

      // accept a request
      if (l2_req_valid && l2_req_ready) begin
        entry.line = l2_req_data[39:0];
        entry.two = l2_req_data[40];
        entry.header = l2_req_data[41];
        if (l2_req_data[47:42] != 0)
          report($sformatf("l2_req_data[47:42] not zero: %h (cycle %0d)", l2_req_data, cycle));
        if (entry.header && entry.two)
          report($sformatf("two-beat header fetch of line %h (cycle %0d)", entry.line, cycle));
        if (!mem.exists(entry.line) || (entry.two && !mem.exists(entry.line + 40'd1)))
          report($sformatf("L2 request to an unwritten line %h two=%0d header=%0d (cycle %0d)",
                           entry.line, entry.two, entry.header, cycle));
        if (entry.header) begin
          header_fetches++;
          header_fetch_count[entry.line] = fetches_of(entry.line) + 1;
          entry.ready = cycle + pick(header_latency_min, header_latency_max);
        end else begin
          body_fetches++;
          entry.ready = cycle + pick(data_latency_min, data_latency_max);
        end
        if (entry.ready < last_ready)
          entry.ready = last_ready;
        last_ready = entry.ready;
        entry.latency = pick(credit_latency_min, credit_latency_max);
        responses.push_back(entry);
        if (responses.size() > 64)
          report($sformatf("%0d L2 requests outstanding, more than 64 (cycle %0d)", responses.size(), cycle));
        outstanding_beats += entry.two ? 2 : 1;
      end
      l2_req_ready <= ($urandom_range(99) >= stall_percent);

      // take a credit
      if (l2_rsp_credit) begin
        credits.push_back(cycle);
        if (credits.size() > outstanding_beats)
          report($sformatf("credit granted with no requested beat left to cover it (cycle %0d)", cycle));
      end

      // drive the beat for the next cycle
      l2_rsp_valid <= 1'b0;
      if (second_pending) begin
        if (credits.size() == 0 || credits[0] + responses[0].latency > cycle + 1)
          report($sformatf("bench L2 model: second beat without its credit (cycle %0d)", cycle));
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= line_data(second_line);
        beats_sent++;
        void'(credits.pop_front());
        void'(responses.pop_front());
        outstanding_beats--;
        second_pending = 1'b0;
      end else if (!hold && responses.size() != 0 && responses[0].ready <= cycle + 1) begin
        beats = responses[0].two ? 2 : 1;
        // Both beats of a response go back to back, so the second credit must be old enough too.
        if (credits.size() >= beats && credits[0] + responses[0].latency <= cycle + 1 &&
            (beats == 1 || credits[1] + responses[0].latency <= cycle + 2)) begin
          l2_rsp_valid <= 1'b1;
          l2_rsp_data <= line_data(responses[0].line);
          beats_sent++;
          void'(credits.pop_front());
          outstanding_beats--;
            if (beats == 2) begin
            second_pending = 1'b1;
            second_line = responses[0].line + 40'd1;
          end else begin
            void'(responses.pop_front());
          end
        end else if (beats == 2 && credits.size() >= 1 && credits[0] + responses[0].latency <= cycle + 1) begin
          split_waits++;
        end
      end
    end
  end

endmodule
