// Ports of release 1.1 around either release's SRAM wrapper, for the wrapper proofs

module wrapper_equiv_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Release 1.0's wrapper has no test_enable, so .* leaves that input open there
  smu_sram_256x128 u_wrapper (.*);

endmodule

module wrapper_equiv_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  smu_sram_64x256 u_wrapper (.*);

endmodule
