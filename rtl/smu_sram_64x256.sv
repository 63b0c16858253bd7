// Single-port 64x256 path stack macro

module smu_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro draws its clock pin's power on every edge, enabled or not, so its clock runs only in
  // the cycles of a read or a write. Idle cycles leave the memory and the read data as they were.
  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  // The macro registers its own read data, so rdata is valid the cycle after a read.
  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
