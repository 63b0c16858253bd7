// Clock gate check for the top-level bench, bound into every ICG cell of the design. The S-box,
// context and sequencer gates open only for permutation work or reset, so none of them may pass an
// edge once the core has been quiet for GATE_SETTLE cycles. Gates are told apart by their instance
// names, which synthesis and flattening keep. Sign-off's bench may not reach inside the design, so
// this file is compiled only by run_gates.sh.
module smu_tb_gate_check (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);
  timeunit 1ns;
  timeprecision 1ps;

  bit checked = 1'b0;
  bit reported = 1'b0;
  string path;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    checked = contains(path, "u_sbox") || contains(path, "u_context") || contains(path, "u_seq");
  end

  always @(posedge GCLK) begin
    if (checked && !reported && SE === 1'b0 && smu_tb.core_quiet_cycles > smu_tb.GATE_SETTLE) begin
      reported = 1'b1;
      $error("clock gate %s passed an edge after %0d quiet core cycles", path, smu_tb.core_quiet_cycles);
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R smu_tb_gate_check gate_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

// SRAM clock gate check, bound into both macro wrappers. A macro's gated clock may rise only in a
// cycle whose chip enable is high, outside scan shift. The enable is unknown until the first core
// reset, and the four-state simulator lets an unknown latch pass that edge, so only a known low
// enable is judged.
module smu_tb_sram_gate_check (
  input wire clk,
  input wire macro_clk,
  input wire ce,
  input wire test_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  bit reported = 1'b0;

  always @(posedge macro_clk) begin
    if (!reported && test_enable === 1'b0 && ce === 1'b0) begin
      reported = 1'b1;
      $error("clock gate %m passed an edge in a cycle without a read or write");
    end
  end
endmodule

bind smu_sram_256x128 smu_tb_sram_gate_check sram_gate_check (
  .clk(clk), .macro_clk(macro_clk), .ce(ce), .test_enable(test_enable));
bind smu_sram_64x256 smu_tb_sram_gate_check sram_gate_check (
  .clk(clk), .macro_clk(macro_clk), .ce(ce), .test_enable(test_enable));
