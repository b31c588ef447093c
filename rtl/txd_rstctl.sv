// Core reset control

module txd_rstctl
  import txd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clock_ok,
  output logic core_rst_n,
  output logic lane_rst_n,
  output logic l2_rst_n
);

  localparam int COUNT_W = $clog2(LOCK_STABLE_CYCLES);

  logic rst_sync_n;
  logic clock_ok_core;
  logic hold;
  logic [COUNT_W-1:0] stable_count;
  logic core_rst_n_q;
  logic lane_rst_n_q;
  logic l2_rst_n_q;

  // synchronize the pin reset and the reference side status
  txd_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  txd_sync #(.WIDTH(1)) u_sync_clock_ok (
    .clk (clk),
    .d   (clock_ok),
    .q   (clock_ok_core)
  );

  assign hold = !rst_sync_n || !clock_ok_core;

  // count stable cycles before release
  always_ff @(posedge clk) begin
    if (hold) begin
      stable_count <= '0;
    end else if (stable_count != COUNT_W'(LOCK_STABLE_CYCLES - 1)) begin
      stable_count <= stable_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      core_rst_n_q <= 1'b0;
    end else if (stable_count == COUNT_W'(LOCK_STABLE_CYCLES - 1)) begin
      core_rst_n_q <= 1'b1;
    end
  end

  // drive the lane and L2 resets one stage later
  always_ff @(posedge clk) begin
    lane_rst_n_q <= core_rst_n_q;
    l2_rst_n_q <= core_rst_n_q;
  end

  assign core_rst_n = core_rst_n_q;
  assign lane_rst_n = lane_rst_n_q;
  assign l2_rst_n = l2_rst_n_q;

endmodule
