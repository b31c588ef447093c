// PLL simulation model

`timescale 1ns/1ps

module txd_pll (
  input  REF_CLK,
  input  [7:0] DIV,
  input  [3:0] BAND,
  input  BYPASS,
  input  BYPASS_CLK,
  output CLK_OUT,
  output LOCK
);

  localparam int LOCK_CYCLES = 16;

  // start from power-on values
  // verilator lint_off PROCASSINIT
  reg osc = 1'b0;
  reg lock = 1'b0;
  reg started = 1'b0;
  reg [7:0] div_seen = 8'd0;
  reg [3:0] band_seen = 4'd0;
  integer lock_count = 0;
  // verilator lint_on PROCASSINIT
  integer ref_edges = 0;
  integer high_ps = 0;
  integer low_ps = 0;
  realtime last_edge = 0.0;
  realtime ref_period = 0.0;
  integer period_ps;

  // drop LOCK at a word change and raise it 16 cycles later
  always @(posedge REF_CLK) begin
    if (started && (DIV !== div_seen || BAND !== band_seen)) begin
      lock <= 1'b0;
      lock_count <= 0;
    end else if (lock_count < LOCK_CYCLES - 1) begin
      lock_count <= lock_count + 1;
    end else begin
      lock <= 1'b1;
    end
    started <= 1'b1;
    div_seen <= DIV;
    band_seen <= BAND;
  end

  // measure the reference period
  initial begin
    forever begin
      @(posedge REF_CLK);
      if (ref_edges > 0) begin
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (ref_edges < 2) begin
        ref_edges = ref_edges + 1;
      end

      // Round the output period to 1 ps. An unknown or zero divider stops the
      // oscillator low.
      if (ref_edges < 2 || $isunknown(DIV) || DIV == 8'd0) begin
        high_ps = 0;
        low_ps = 0;
      end else begin
        period_ps = $rtoi(ref_period * 2000.0 / DIV + 0.5);
        high_ps = period_ps / 2;
        low_ps = period_ps - high_ps;
      end
    end
  end

  // Run the oscillator, low first. Both half periods are at least 1 ps here.
  // verilator lint_off ZERODLY
  initial begin
    forever begin
      if (high_ps == 0) begin
        osc = 1'b0;
        @(posedge REF_CLK);
      end else begin
        #(low_ps * 1ps);
        if (high_ps != 0) begin
          osc = 1'b1;
          #(high_ps * 1ps);
        end
        osc = 1'b0;
      end
    end
  end

  // verilator lint_on ZERODLY

  assign CLK_OUT = BYPASS ? BYPASS_CLK : osc;
  assign LOCK = lock;

endmodule
