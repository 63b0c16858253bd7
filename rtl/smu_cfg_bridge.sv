// Core side of the register crossing. A held write request from smu_regs is taken once while
// the core is out of reset, turned into one-cycle command pulses, and acknowledged. The
// acknowledge and the core's one-cycle events are held until a cfg_clk edge takes them. We
// know that edge from the cfg phase bit, sampled from the toggle flop in smu_regs.

module smu_cfg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        cfg_toggle,
  input  logic        cfg_req,
  input  logic        cfg_req_root,
  input  logic [8:0]  cfg_req_data,
  input  logic [1:0]  cfg_req_strb,

  output logic        core_ack,
  output logic        core_drain_done,
  output logic        core_error,
  output logic        core_full,
  output logic        core_in_reset,
  output logic [1:0]  core_phase,
  output logic        core_busy,
  output logic [8:0]  core_root_index,
  output logic [31:0] core_updates,
  output logic [31:0] core_compressions,
  output logic [31:0] core_errors,
  output logic [9:0]  core_free_nodes,
  output logic [7:0]  core_max_walk_step,
  output logic [7:0]  core_max_partial_round,
  output logic [31:0] core_run_cycles,

  output logic        cmd_start_run,
  output logic        cmd_start_drain,
  output logic        cmd_clear_stats,
  output logic        cmd_root_write,
  output logic [8:0]  cmd_root_index,

  input  logic [1:0]  phase,
  input  logic        busy,
  input  logic [8:0]  root_index,
  input  logic [31:0] updates,
  input  logic [31:0] compressions,
  input  logic [31:0] errors,
  input  logic [9:0]  free_nodes,
  input  logic [7:0]  max_walk_step,
  input  logic [7:0]  max_partial_round,
  input  logic [31:0] run_cycles,
  input  logic        evt_drain_done,
  input  logic        evt_error,
  input  logic        evt_full
);

  logic       gclk;
  logic       clock_enable;
  logic       cfg_phase;
  logic       cfg_phase_last;
  logic       cfg_edge_next;
  logic       take;
  logic       ack_pending;
  logic       drain_done_pending;
  logic       error_pending;
  logic       full_pending;
  logic       ctrl_write;
  logic [8:0] merged_index;

  // Status for the register block
  assign core_in_reset = rst;
  assign core_phase = phase;
  assign core_busy = busy;
  assign core_root_index = root_index;
  assign core_updates = updates;
  assign core_compressions = compressions;
  assign core_errors = errors;
  assign core_free_nodes = free_nodes;
  assign core_max_walk_step = max_walk_step;
  assign core_max_partial_round = max_partial_round;
  assign core_run_cycles = run_cycles;

  // Cfg phase
  // We sample toggle ^ cfg_rst, which changes at every cfg edge that leaves the register block
  // running, including the edge that ends its reset, when the toggle itself holds at zero.
  // These two flops need no reset, because they are plain samples and run on the free clock.
  always_ff @(posedge clk) begin
    cfg_phase <= cfg_toggle ^ cfg_rst;
    cfg_phase_last <= cfg_phase;
  end

  assign cfg_edge_next = (cfg_phase != cfg_phase_last) && !cfg_rst;

  // Clock gate
  // A full event is always an error event too, so the error terms keep the gate open for it.
  // A request stays up until its acknowledge is taken, so it also covers the acknowledge and
  // the edge that ends a command pulse.
  assign clock_enable = rst | cfg_rst | cfg_req | drain_done_pending | error_pending | evt_drain_done | evt_error;

  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Request
  assign take = cfg_req && !ack_pending && !rst && !cfg_rst;
  assign ctrl_write = take && !cfg_req_root && cfg_req_strb[0];
  assign merged_index[8] = cfg_req_strb[1] ? cfg_req_data[8] : root_index[8];
  assign merged_index[7:0] = cfg_req_strb[0] ? cfg_req_data[7:0] : root_index[7:0];

  // Acknowledge
  // A cfg reset drops it, so a fresh register block never sees a stale one. A core reset does
  // not, because the write was already carried out.
  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= take || (ack_pending && !cfg_edge_next);
    end
  end

  assign core_ack = ack_pending;

  // Command pulses
  always_ff @(posedge gclk) begin
    if (rst) begin
      cmd_start_run <= 1'b0;
      cmd_start_drain <= 1'b0;
      cmd_clear_stats <= 1'b0;
      cmd_root_write <= 1'b0;
      cmd_root_index <= 9'h0;
    end else begin
      cmd_start_run <= ctrl_write && cfg_req_data[0];
      cmd_start_drain <= ctrl_write && cfg_req_data[1];
      cmd_clear_stats <= ctrl_write && cfg_req_data[2];
      cmd_root_write <= take && cfg_req_root;
      if (take && cfg_req_root) begin
        cmd_root_index <= merged_index;
      end
    end
  end

  // Core events
  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_done_pending <= 1'b0;
      error_pending <= 1'b0;
      full_pending <= 1'b0;
    end else begin
      drain_done_pending <= evt_drain_done || (drain_done_pending && !cfg_edge_next);
      error_pending <= evt_error || (error_pending && !cfg_edge_next);
      full_pending <= evt_full || (full_pending && !cfg_edge_next);
    end
  end

  assign core_drain_done = drain_done_pending;
  assign core_error = error_pending;
  assign core_full = full_pending;

endmodule
