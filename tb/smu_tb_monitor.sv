// Port rules that hold in every test
// verilator lint_off PROCASSINIT
module smu_tb_monitor (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         upd_ready,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [263:0] res_data,
  input  logic         fill_ready,
  input  logic         drain_valid,
  input  logic         drain_ready,
  input  logic [138:0] drain_record,
  input  logic         drain_done,
  input  logic         awready,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   bresp,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  rdata,
  input  logic         irq,
  output logic         core_in_reset,
  output logic         cfg_in_reset,
  output int unsigned  errors
);
  timeunit 1ns;
  timeprecision 1ps;

  // Both synchronizers are two plain flops on the pin's own clock
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic cfg_sync_first = 1'b0;
  logic cfg_sync_second = 1'b0;

  always @(posedge core_clk) begin
    core_sync_first  <= core_rst_n;
    core_sync_second <= core_sync_first;
  end

  always @(posedge cfg_clk) begin
    cfg_sync_first  <= cfg_rst_n;
    cfg_sync_second <= cfg_sync_first;
  end

  assign core_in_reset = !core_sync_second;
  assign cfg_in_reset  = !cfg_sync_second;

  initial errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 30)
      $display("%t MONITOR: %s", $realtime, text);
  endtask

  // Outputs are judged once the reset has acted, two edges into the first one
  int unsigned core_reset_edges = 0;
  int unsigned cfg_reset_edges = 0;

  // Core domain
  bit          core_started = 1'b0;
  int unsigned core_quiet_edges = 0;
  logic        res_waiting = 1'b0;
  logic [263:0] res_held;
  logic        drain_waiting = 1'b0;
  logic [138:0] drain_held;
  logic        drain_last_known = 1'b0;
  logic [138:0] drain_last;

  // Checks run at the falling edge, where every output already holds what the next rising edge will see
  always @(negedge core_clk) begin
    if (core_in_reset && core_reset_edges < 2)
      core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 2)
      core_started <= 1'b1;

    // Count edges since the pin and the synchronizer were last both inactive
    if (!core_rst_n || core_in_reset)
      core_quiet_edges <= 0;
    else if (core_quiet_edges < 4)
      core_quiet_edges <= core_quiet_edges + 1;

    if (core_started && core_in_reset) begin
      if (upd_ready !== 1'b0)
        report("upd_ready high while the core is in reset");
      if (fill_ready !== 1'b0)
        report("fill_ready high while the core is in reset");
      if (res_valid !== 1'b0)
        report("res_valid high while the core is in reset");
      if (drain_valid !== 1'b0)
        report("drain_valid high while the core is in reset");
    end

    if (core_started && !core_in_reset) begin
      if ($isunknown({upd_ready, fill_ready, res_valid, drain_valid, drain_done}))
        report("unknown control output in the core domain");
      if (fill_ready === 1'b1 && drain_done !== 1'b1)
        report("fill_ready high outside LOAD");
      if (drain_done === 1'b1 && fill_ready !== 1'b1)
        report("fill_ready low in LOAD");
      if (upd_ready === 1'b1 && drain_done === 1'b1)
        report("upd_ready high in LOAD");
      if (drain_valid === 1'b1 && drain_done === 1'b1)
        report("drain_valid high in LOAD");
      if (res_valid === 1'b1 && drain_done === 1'b1)
        report("res_valid high in LOAD");
    end

    // A valid once raised is held, with its data, until taken
    if (core_quiet_edges >= 3 && core_rst_n) begin
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
        report("res_valid or res_data changed before res_ready");
      if (drain_waiting && (drain_valid !== 1'b1 || drain_record !== drain_held))
        report("drain_valid or drain beat changed before drain_ready");
    end

    // The drain port keeps its last beat through LOAD. A core reset moves it, so the check
    // waits for the next beat taken after one, and a mismatch is reported once.
    if (!core_rst_n || core_in_reset) begin
      drain_last_known <= 1'b0;
    end else if (drain_last_known && drain_done === 1'b1 && drain_record !== drain_last) begin
      report($sformatf("drain port shows node %0d beat %0d in LOAD, the last beat taken was node %0d beat %0d",
                       drain_record[138:130], drain_record[129:128], drain_last[138:130], drain_last[129:128]));
      drain_last_known <= 1'b0;
    end else if (drain_valid === 1'b1 && drain_ready === 1'b1) begin
      drain_last_known <= 1'b1;
      drain_last <= drain_record;
    end

    res_waiting   <= res_valid === 1'b1 && res_ready !== 1'b1;
    res_held      <= res_data;
    drain_waiting <= drain_valid === 1'b1 && drain_ready !== 1'b1;
    drain_held    <= drain_record;
  end

  // Configuration domain
  bit          cfg_started = 1'b0;
  logic        cfg_reset_before = 1'b1;
  int unsigned cfg_quiet_edges = 0;
  logic        b_waiting = 1'b0;
  logic [1:0]  b_held;
  logic        r_waiting = 1'b0;
  logic [31:0] r_held;

  // A low cfg_clk at the core falling edge means the next core edge is also a cfg edge
  always @(negedge core_clk) begin
    if (!cfg_clk) begin
      if (cfg_in_reset && cfg_reset_edges < 2)
        cfg_reset_edges <= cfg_reset_edges + 1;
      if (cfg_reset_edges >= 2)
        cfg_started <= 1'b1;
      cfg_reset_before <= cfg_in_reset;

      if (!cfg_rst_n || cfg_in_reset)
        cfg_quiet_edges <= 0;
      else if (cfg_quiet_edges < 4)
        cfg_quiet_edges <= cfg_quiet_edges + 1;

      if (cfg_started && cfg_in_reset) begin
        if ({awready, wready, bvalid, arready, rvalid} !== 5'b0)
          report("AXI ready or valid high while the register block is in reset");
        // irq is registered, so it may show its old value for one cycle
        if (cfg_reset_before && irq !== 1'b0)
          report("irq high while the register block is in reset");
      end

      if (cfg_started && !cfg_in_reset && $isunknown({awready, wready, bvalid, arready, rvalid, irq}))
        report("unknown control output in the configuration domain");

      if (cfg_quiet_edges >= 3 && cfg_rst_n) begin
        if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held))
          report("bvalid or bresp changed before bready");
        if (r_waiting && (rvalid !== 1'b1 || rdata !== r_held))
          report("rvalid or rdata changed before rready");
      end
      b_waiting <= bvalid === 1'b1 && bready !== 1'b1;
      b_held    <= bresp;
      r_waiting <= rvalid === 1'b1 && rready !== 1'b1;
      r_held    <= rdata;
    end
  end
endmodule
