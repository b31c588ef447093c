// Unknown control outputs after reset

`timescale 1ns/1ps

// decode lane
module txd_xcheck_lane_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  wire [3:0] scan_out;
  wire link_free;
  wire tex_valid;
  wire [255:0] tex_data;
  int errors = 0;
  int checked = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  txd_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .link_cmd_valid(1'b0),
    .link_cmd_raw(2'b00),
    .link_cmd_two(1'b0),
    .link_qtr_valid(1'b0),
    .link_qtr_data(128'd0),
    .link_free(link_free),
    .tex_valid(tex_valid),
    .tex_ready(1'b1),
    .tex_data(tex_data)
  );

  // Sample the outputs half a cycle after each rising edge.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({link_free, tex_valid})) begin
        errors++;
        if (errors <= 20) begin
          $display("xcheck: ERROR at %0t: link_free %b, tex_valid %b", $time, link_free, tex_valid);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: lane reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    $display("xcheck: link_free %b, tex_valid %b at the end of reset", link_free, tex_valid);

    // From here reset has acted for its minimum length.
    rst_n <= 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("xcheck: %0d samples after reset, %0d with an unknown output", checked, errors);
    if (errors == 0 && checked >= CHECK_CYCLES) begin
      $display("CHECK PASS xcheck lane");
      $finish;
    end
    $display("CHECK FAIL xcheck lane");
    $fatal(1, "unknown lane outputs");
  end

endmodule

// whole block
module txd_xcheck_top_tb;

  localparam real REF_PERIOD_NS = 26.042;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int REF_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int LOCK_TIMEOUT_CYCLES = 200;
  localparam int RELEASE_TIMEOUT_CYCLES = 400;
  localparam int WATCHDOG_NS = 100000;

  logic ref_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [21:0] scan_out;
  wire req_ready;
  wire l2_req_valid;
  wire [47:0] l2_req_data;
  wire l2_rsp_credit;
  wire l2_rst_n;
  wire core_clk_out;
  wire [3:0] tex_valid;
  wire [1023:0] tex_data;

  int errors = 0;
  int core_checked = 0;
  int apb_checked = 0;

  always #(REF_PERIOD_NS / 2) ref_clk = ~ref_clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Every input is idle in the functional mode.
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
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_hdr(42'd0),
    .req_pair(3'd0),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b1),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(1'b0),
    .l2_rsp_data(512'd0),
    .l2_rsp_credit(l2_rsp_credit),
    .l2_rst_n(l2_rst_n),
    .core_clk_out(core_clk_out),
    .tex_valid(tex_valid),
    .tex_ready(4'hf),
    .tex_data(tex_data)
  );

  // Sample each domain's outputs half a cycle after its rising edge.
  always @(negedge core_clk_out) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown({req_ready, l2_req_valid, l2_rsp_credit, l2_rst_n, tex_valid})) begin
        errors++;
        if (errors <= 20) begin
          $display("xcheck: ERROR at %0t: req_ready %b, l2_req_valid %b, l2_rsp_credit %b, l2_rst_n %b, tex_valid %b",
                   $time, req_ready, l2_req_valid, l2_rsp_credit, l2_rst_n, tex_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        if (errors <= 20) begin
          $display("xcheck: ERROR at %0t: apb_pready %b, apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Stop a run whose core clock has stopped.
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("xcheck: no result after %0d ns", WATCHDOG_NS);
    $display("CHECK FAIL xcheck top");
    $fatal(1, "time-out");
  end

  // reference and APB resets
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (REF_RESET_CYCLES) @(posedge ref_clk);
    ref_rst_n <= 1'b1;
    $display("xcheck: reference reset released at %0t", $time);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    apb_checking = 1'b1;
    $display("xcheck: APB reset released at %0t", $time);
  end

  // Hold the core reset until the PLL has locked and then for its minimum length.
  initial begin
    fork
      begin
        wait (dut.u_pll.LOCK === 1'b1);
      end
      begin
        repeat (LOCK_TIMEOUT_CYCLES) @(posedge ref_clk);
        $display("xcheck: the PLL did not lock within %0d reference cycles", LOCK_TIMEOUT_CYCLES);
        $display("CHECK FAIL xcheck top");
        $fatal(1, "no lock");
      end
    join_any
    disable fork;
    $display("xcheck: PLL locked at %0t", $time);

    repeat (CORE_RESET_CYCLES) @(posedge core_clk_out);
    $display("xcheck: req_ready %b, l2_req_valid %b, l2_rsp_credit %b, l2_rst_n %b, tex_valid %b at the end of reset",
             req_ready, l2_req_valid, l2_rsp_credit, l2_rst_n, tex_valid);
    rst_n <= 1'b1;
    core_checking = 1'b1;
    $display("xcheck: core reset released at %0t", $time);

    // The core stays in reset until the reference side has settled, so wait for l2_rst_n.
    fork
      begin
        wait (l2_rst_n === 1'b1);
      end
      begin
        repeat (RELEASE_TIMEOUT_CYCLES) @(posedge ref_clk);
      end
    join_any
    disable fork;
    if (l2_rst_n !== 1'b1) begin
      $display("xcheck: the core did not leave reset within %0d reference cycles", RELEASE_TIMEOUT_CYCLES);
      $display("CHECK FAIL xcheck top");
      $fatal(1, "core held in reset");
    end
    $display("xcheck: core out of reset at %0t", $time);

    repeat (CHECK_CYCLES) @(posedge core_clk_out);
    @(negedge core_clk_out);
    core_checking = 1'b0;
    apb_checking = 1'b0;

    $display("xcheck: req_ready %b, l2_rst_n %b, apb_pready %b at the end", req_ready, l2_rst_n, apb_pready);
    $display("xcheck: %0d core and %0d APB samples after reset, %0d with an unknown output", core_checked,
             apb_checked, errors);
    if (errors == 0 && core_checked >= CHECK_CYCLES && apb_checked > 0) begin
      $display("CHECK PASS xcheck top");
      $finish;
    end
    $display("CHECK FAIL xcheck top");
    $fatal(1, "unknown top outputs");
  end

endmodule
