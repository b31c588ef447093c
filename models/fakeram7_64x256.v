// 64x256 SRAM model

module fakeram7_64x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input clk;
  input ce_in;
  input we_in;
  input [5:0] addr_in;
  input [255:0] wd_in;
  output [255:0] rd_out;

  reg [255:0] mem [0:63];
  reg [255:0] rd_out;

  // Read the old word, then write the new one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
