// Single-port 256x128 node store macro

module smu_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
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
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
