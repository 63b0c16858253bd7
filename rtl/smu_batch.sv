// Batch phase control. The block loads in LOAD, takes updates in RUN and drains the dirty nodes
// in DRAIN, then returns to LOAD. Draining starts once every accepted update has sent its
// result. This unit also keeps the root index and the statistics counters.

module smu_batch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_rst,

  input  logic        cmd_start_run,
  input  logic        cmd_start_drain,
  input  logic        cmd_clear_stats,
  input  logic        cmd_root_write,
  input  logic [8:0]  cmd_root_index,

  input  logic        root_write,
  input  logic [8:0]  root_write_index,
  input  logic        engine_idle,
  output logic        drain_start,
  input  logic        drain_finished,

  input  logic        update_accepted,
  input  logic        result_sent,
  input  logic        result_error,
  input  logic        result_full,
  input  logic [1:0]  compression_start,

  output logic [1:0]  phase,
  output logic [8:0]  root_index,
  output logic        load_phase,
  output logic        accept_enable,
  output logic        drain_done,
  output logic        stats_clear,
  output logic [31:0] updates,
  output logic [31:0] compressions,
  output logic [31:0] errors,
  output logic [31:0] run_cycles,
  output logic        evt_drain_done,
  output logic        evt_error,
  output logic        evt_full
);

  typedef enum logic [1:0] {
    LOAD,
    RUN,
    DRAIN_WAIT,
    DRAINING
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        load_copy;
  logic        run_started;
  logic [31:0] elapsed;

  // Phase sequence
  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (cmd_start_run) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (cmd_start_drain) begin
          state_next = DRAIN_WAIT;
        end
      end
      DRAIN_WAIT: begin
        if (engine_idle) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (drain_finished) begin
          state_next = LOAD;
        end
      end
      default: begin
        state_next = LOAD;
      end
    endcase
    if (rst) begin
      state_next = LOAD;
    end
  end

  // A second flop of the LOAD state drives drain_done alone, so it can sit at the port.
  always_ff @(posedge clk) begin
    state <= state_next;
    load_copy <= state_next == LOAD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_index <= 9'd0;
      evt_drain_done <= 1'b0;
    end else begin
      evt_drain_done <= state == DRAINING && drain_finished;
      if (state == LOAD && cmd_root_write) begin
        root_index <= cmd_root_index;
      end
      if (state == DRAINING && drain_finished) begin
        root_index <= 9'd0;
      end
      if (root_write) begin
        root_index <= root_write_index;
      end
    end
  end

  always_comb begin
    case (state)
      LOAD: phase = 2'd0;
      RUN: phase = 2'd1;
      default: phase = 2'd2;
    endcase
  end

  assign load_phase = state == LOAD;
  assign drain_done = load_copy && !port_rst;
  assign accept_enable = state == RUN && !cmd_start_drain;
  assign drain_start = state == DRAIN_WAIT && engine_idle;
  assign stats_clear = cmd_clear_stats;

  // Statistics
  // The counters of results load only when a result leaves or the statistics are cleared, so they
  // have their own clock gate. The compression and cycle counters change in most cycles of a run.
  logic result_count_load;
  logic result_count_clock;

  assign result_count_load = rst || cmd_clear_stats || result_sent;

  smu_clock_gate u_result_count_gate (
    .clk         (clk),
    .enable      (result_count_load),
    .test_enable (scan_en),
    .gclk        (result_count_clock)
  );

  always_ff @(posedge result_count_clock) begin
    if (rst || cmd_clear_stats) begin
      updates <= 32'd0;
      errors <= 32'd0;
      run_cycles <= 32'd0;
    end else begin
      if (result_sent) begin
        updates <= updates + 32'd1;
        run_cycles <= elapsed;
      end
      if (result_sent && result_error) begin
        errors <= errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cmd_clear_stats) begin
      compressions <= 32'd0;
      run_started <= 1'b0;
      elapsed <= 32'd0;
    end else begin
      compressions <= compressions + {31'd0, compression_start[0]} + {31'd0, compression_start[1]};
      if (update_accepted && !run_started) begin
        run_started <= 1'b1;
        elapsed <= 32'd1;
      end else if (run_started) begin
        elapsed <= elapsed + 32'd1;
      end
    end
  end

  assign evt_error = result_sent && result_error;
  assign evt_full = result_sent && result_full;

endmodule
