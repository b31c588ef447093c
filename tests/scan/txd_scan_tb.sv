// Lane scan shift test

`timescale 1ns/1ps

module txd_scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire link_free;
  wire tex_valid;
  wire [255:0] tex_data;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int errors = 0;
  longint edges = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

  // Hold the lane in reset with its functional inputs idle, so only the chains move.
  txd_lane dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_cmd_valid(1'b0),
    .link_cmd_raw(2'b00),
    .link_cmd_two(1'b0),
    .link_qtr_valid(1'b0),
    .link_qtr_data(128'd0),
    .link_free(link_free),
    .tex_valid(tex_valid),
    .tex_ready(1'b0),
    .tex_data(tex_data)
  );

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("scan: ERROR %s", text);
    end
  endtask

  // Shift one pattern through every chain and compare each output bit with the bit sent one chain
  // length earlier. Inputs change on the falling edge, outputs are read there too.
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
    @(negedge clk);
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
      @(negedge clk);
    end

    // The zero flush clears the unknown start state, so it gives each chain's inversion.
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
          $display("scan: chain %0d delays the first edge by %0d cycles", chain, first_change[chain]);
        end
      end
    end
    $display("scan: %s pattern shifted for %0d cycles, %0d errors so far", name, steps, errors);
  endtask

  initial begin
    // chain lengths and inversions from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] <= 0) begin
        $display("scan: no length or inversion given for chain %0d", chain);
        $display("CHECK FAIL scan");
        $fatal(1, "missing chain data");
      end
      invert[chain] = value[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      $display("scan: chain %0d has %0d flops in the netlist, %s", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting");
    end

    repeat (2) @(posedge clk);
    shift(0, "zero");
    shift(1, "one");
    shift(2, "alternating");
    shift(3, "random");

    if (errors == 0) begin
      $display("FIGURE scan_chain_cycles %0d", longest);
      $display("CHECK PASS scan");
      $finish;
    end
    $display("CHECK FAIL scan (%0d errors)", errors);
    $fatal(1, "scan shift failed");
  end

endmodule
