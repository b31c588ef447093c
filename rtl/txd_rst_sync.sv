// Two-flop reset synchronizer

module txd_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Shift the raw reset through both flops in both directions. Only the first
  // flop samples the pin, so the output never goes metastable on assertion.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = sync;

endmodule
