// Counter deposit wrapper of the top testbench

`timescale 1ns/1ps

module txd_top_sat_tb;

  txd_top_tb bench ();

  // Load the RTL's counter register that the bench asks for. Only the saturate run asks, because
  // counting to all ones through the ports would take 2^32 events.
  always @(negedge bench.core_clk) begin
    if (bench.deposit_valid && !bench.deposit_done) begin
      case (bench.deposit_which)
        0: bench.dut.u_ctl.u_csr.req_count = bench.deposit_value;
        1: bench.dut.u_ctl.u_csr.miss_count = bench.deposit_value;
        default: bench.dut.u_ctl.u_csr.beat_count = bench.deposit_value;
      endcase
      bench.deposit_done = 1'b1;
    end
  end

endmodule
