// Flat scan shift test

`timescale 1ns/1ps

module txd_scan_flat_tb;

  localparam int CHAINS = 22;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 8;
  localparam int PROGRESS_CYCLES = 1000;
  localparam string PATTERNS [4] = '{"zero", "one", "alternating", "random"};

  // The tester drives the three clocks of the shift mode in phase. Each chain stays in one domain, so
  // no chain sees two of them.
  logic tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire req_ready;
  wire l2_req_valid;
  wire [47:0] l2_req_data;
  wire l2_rsp_credit;
  wire l2_rst_n;
  wire core_clk_out;
  wire [3:0] tex_valid;
  wire [1023:0] tex_data;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int errors = 0;
  longint edges = 0;
  longint core_edges = 0;

  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  always @(posedge tester_clk) begin
    edges++;
  end

  always @(posedge core_clk_out) begin
    core_edges++;
  end

  // Hold every reset asserted and every functional input idle, so that only the chains move.
  txd_top dut (
    .rst_n(1'b0),
    .ref_clk(tester_clk),
    .ref_rst_n(1'b0),
    .pclk(tester_clk),
    .presetn(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(tester_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_hdr(42'd0),
    .req_pair(3'd0),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b0),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(1'b0),
    .l2_rsp_data(512'd0),
    .l2_rsp_credit(l2_rsp_credit),
    .l2_rst_n(l2_rst_n),
    .core_clk_out(core_clk_out),
    .tex_valid(tex_valid),
    .tex_ready(4'h0),
    .tex_data(tex_data)
  );

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("scan flat: ERROR %s", text);
    end
  endtask

  // Shift one pattern through every chain and compare each output bit with the bit sent one chain
  // length earlier. Inputs change on the falling edge, and outputs are read there too.
  //   kind 0: all zeros, 1: all ones, 2: alternating, 3: random
  task automatic shift(int kind, string name);
    bit sent [CHAINS][$];
    int first_change [CHAINS];
    logic previous [CHAINS];
    longint start;
    int steps;
    int age;
    logic expected;

    steps = (kind == 3) ? 2 * longest + MARGIN : longest + MARGIN;
    $display("scan flat: %s pattern, %0d cycles", name, steps);
    @(negedge tester_clk);
    start = edges;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_change[chain] = -1;
      previous[chain] = scan_out[chain];
    end

    for (int step = 0; step <= steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        age = int'(edges - start) - length[chain];

        // first arrival of the new pattern
        if (first_change[chain] < 0 && scan_out[chain] !== previous[chain]) begin
          first_change[chain] = int'(edges - start);
        end

        if (kind != 0 && age >= 0) begin
          expected = sent[chain][age] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            fail($sformatf("%s pattern, chain %0d, bit %0d: scan_out %b, expected %b", name, chain, age,
                           scan_out[chain], expected));
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        case (kind)
          0: sent[chain].push_back(1'b0);
          1: sent[chain].push_back(1'b1);
          2: sent[chain].push_back(step[0]);
          default: sent[chain].push_back(1'($urandom));
        endcase
        scan_in[chain] = sent[chain][step];
      end

      if (step > 0 && step % PROGRESS_CYCLES == 0) begin
        $display("scan flat: %s pattern, cycle %0d of %0d, %0d errors", name, step, steps, errors);
      end
      @(negedge tester_clk);
    end

    // The zero flush clears the unknown start state, so it shows each chain's inversion. The first one
    // then marks the length of each chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (kind == 0) begin
        if ($isunknown(scan_out[chain])) begin
          fail($sformatf("chain %0d still shows %b after %0d zeros", chain, scan_out[chain], steps));
        end else if (scan_out[chain] !== 1'(invert[chain])) begin
          fail($sformatf("chain %0d shows %b after a zero flush, so its inversion differs from the netlist's",
                         chain, scan_out[chain]));
        end
      end else if (kind == 1) begin
        if (first_change[chain] != length[chain]) begin
          fail($sformatf("chain %0d: the first one arrived after %0d cycles, the netlist has %0d flops", chain,
                         first_change[chain], length[chain]));
        end else begin
          $display("scan flat: chain %0d delays the first one by %0d cycles", chain, first_change[chain]);
        end
      end
    end
    $display("scan flat: %s pattern done, %0d errors so far", name, errors);
  endtask

  initial begin
    // chain lengths and inversions from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] <= 0) begin
        $display("scan flat: no length or inversion given for chain %0d", chain);
        $display("CHECK FAIL scan flat");
        $fatal(1, "missing chain data");
      end
      invert[chain] = value[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      $display("scan flat: chain %0d has %0d flops in the netlist, %s", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting");
    end

    // Stop after the first pattern that fails. A wrong core clock can make the later patterns run for
    // many minutes, and they would add nothing.
    repeat (2) @(posedge tester_clk);
    for (int kind = 0; kind < 4 && errors == 0; kind++) begin
      shift(kind, PATTERNS[kind]);
    end

    // The core clock must be scan_clk through the PLL bypass, edge for edge.
    if (core_edges != edges) begin
      errors++;
      $display("scan flat: ERROR core_clk_out rose %0d times against %0d edges of scan_clk", core_edges, edges);
    end else begin
      $display("scan flat: core_clk_out followed scan_clk for %0d edges", edges);
    end

    if (errors == 0) begin
      $display("FIGURE scan_flat_chain_cycles %0d", longest);
      $display("CHECK PASS scan flat");
      $finish;
    end
    $display("CHECK FAIL scan flat (%0d errors)", errors);
    $fatal(1, "flat scan shift failed");
  end

endmodule
