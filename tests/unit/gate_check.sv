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
// reset has ended, and the four-state simulator lets an unknown latch pass an edge then, so the
// check is armed when the design's core reset first falls. From then on an unknown enable fails.
module smu_tb_sram_gate_check (
  input wire clk,
  input wire macro_clk,
  input wire ce,
  input wire test_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  bit reported = 1'b0;

  always @(posedge smu_tb.dut.core_rst) reset_seen = 1'b1;

  always @(negedge smu_tb.dut.core_rst) armed = reset_seen;

  always @(posedge macro_clk) begin
    if (armed && !reported && test_enable === 1'b0 && ce !== 1'b1) begin
      reported = 1'b1;
      $error("clock gate %m passed an edge in a cycle without a read or write");
    end
  end
endmodule

bind smu_sram_256x128 smu_tb_sram_gate_check sram_gate_check (
  .clk(clk), .macro_clk(macro_clk), .ce(ce), .test_enable(test_enable));
bind smu_sram_64x256 smu_tb_sram_gate_check sram_gate_check (
  .clk(clk), .macro_clk(macro_clk), .ce(ce), .test_enable(test_enable));

// Register group gate check. A gate in front of a register group may pass an edge only in a cycle
// in which the group's load condition (the select of its hold multiplexer in the RTL), the core
// reset or scan_en is high. The rule is one-sided, because the bench sees no port change when a
// gate opens too often. Nothing is judged before the first reset, whose start state is arbitrary.
// Every gate must also pass an edge in each cycle of a reset, so that the reset reaches registers
// behind a closed gate. The reset is sampled at the falling edge, where it is stable.
module smu_tb_group_gate_check #(
  parameter int GATES = 1
) (
  input wire             clk,
  input wire             rst,
  input wire             scan_en,
  input wire [GATES-1:0] gclk,
  input wire [GATES-1:0] load
);
  timeunit 1ns;
  timeprecision 1ps;

  bit reset_seen = 1'b0;

  always @(posedge rst) reset_seen = 1'b1;

  bit reset_before = 1'b0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    bit reported = 1'b0;
    bit rose = 1'b0;

    always @(posedge gclk[gate]) begin
      rose = 1'b1;
      if (reset_seen && !reported && load[gate] !== 1'b1 && rst !== 1'b1 && scan_en !== 1'b1) begin
        reported = 1'b1;
        $error("clock gate %m passed an edge without a load of its register group");
      end
    end

    always @(negedge clk) begin
      if (reset_before && !reported && !rose) begin
        reported = 1'b1;
        $error("clock gate %m passed no edge in a cycle of reset");
      end
      rose = 1'b0;
    end
  end

  // After every gate's own check of the cycle that ends here
  always @(negedge clk) begin
    #0;
    reset_before = rst === 1'b1 && scan_en === 1'b0;
  end
endmodule

bind smu_hazard smu_tb_group_gate_check #(.GATES(2)) pending_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(pending_clock), .load(pending_load));
bind smu_hazard smu_tb_group_gate_check #(.GATES(4)) forward_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(forward_clock), .load(forward_load));
bind smu_intake smu_tb_group_gate_check #(.GATES(2)) queue_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(queue_clock), .load(queue_load));
bind smu_intake smu_tb_group_gate_check #(.GATES(2)) slot_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(slot_clock), .load(slot_load));
bind smu_nodeport smu_tb_group_gate_check #(.GATES(2)) fill_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(fill_half_clock), .load(fill_half_load));
bind smu_nodeport smu_tb_group_gate_check #(.GATES(3)) free_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(free_stage_clock), .load(free_stage_load));
bind smu_nodeport smu_tb_group_gate_check #(.GATES(6)) mask_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en),
  .gclk({valid_clock, dirty_clock, dirty_group_clock, alloc_clock, drain_record_clock, drain_skid_clock}),
  .load({valid_load, dirty_load, dirty_loaded, alloc_load, drain_record_load, drain_push}));
bind smu_seq smu_tb_group_gate_check #(.GATES(4)) group_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(group_clock), .load(group_load));
bind smu_result smu_tb_group_gate_check #(.GATES(1)) data_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(data_clock), .load(take));
bind smu_batch smu_tb_group_gate_check #(.GATES(1)) count_gate_check (
  .clk(clk), .rst(rst), .scan_en(scan_en), .gclk(result_count_clock), .load(result_count_load));
