// PLL black box

module txd_pll (
  input  REF_CLK,
  input  [7:0] DIV,
  input  [3:0] BAND,
  input  BYPASS,
  input  BYPASS_CLK,
  output CLK_OUT,
  output LOCK
);
endmodule
