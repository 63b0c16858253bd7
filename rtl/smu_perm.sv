// Poseidon2 permutation with two contexts that share the x^5 units and the linear layers.
// Lane i always goes to unit i mod SBOX_UNITS, so a full round issues in ceil(16/N) cycles,
// its results land in the context lane by lane, and the external layer starts as the last
// lanes leave the units. A partial round sends lane 0 alone through unit 0 into the internal
// layer, and takes unit 0 ahead of the other context's full round, which then issues that
// lane a cycle later. This keeps the partial round at 9 cycles, lane 0 to lane 0.

module smu_perm
  import smu_perm_pkg::*;
#(
  parameter int SBOX_UNITS = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        start,
  input  logic [1:0][495:0] state_in,
  output logic [1:0]        busy,
  output logic [1:0]        done,
  output logic [1:0][247:0] digest,
  input  logic              stats_clear,
  output logic [7:0]        max_partial_round
);

  localparam int UNITS = SBOX_UNITS;
  localparam logic [4:0] FIRST_PARTIAL = 5'd4;
  localparam logic [4:0] LAST_PARTIAL = 5'd17;
  localparam logic [4:0] LAST_ROUND = 5'd21;

  typedef enum logic [2:0] {
    IDLE,
    LOADED,
    WAIT,
    FULL,
    PARTIAL
  } phase_t;

  function automatic int unit_slots(input int unit);
    return (16 - unit + UNITS - 1) / UNITS;
  endfunction

  // A context that has begun issuing a full round keeps the units until its last lane
  function automatic logic full_owner(input logic [1:0] request, input logic [1:0] started, input logic last);
    if (request[0] & started[0]) begin
      return 1'b0;
    end else if (request[1] & started[1]) begin
      return 1'b1;
    end else if (&request) begin
      return ~last;
    end
    return request[1];
  endfunction

  phase_t [1:0] phase;
  phase_t [1:0] phase_next;
  logic [UNITS-1:0][3:0] issue_pick;
  logic [1:0][4:0] round;
  logic [1:0] initial_layer;
  logic [1:0][UNITS-1:0][4:0] next_slot;
  logic [1:0][UNITS-1:0][4:0] next_slot_next;
  logic [1:0][UNITS-1:0][15:0] slot_select;
  logic [1:0][UNITS-1:0] slot_open;
  logic [1:0][UNITS-1:0] slot_final;
  logic [1:0][4:0] round_next;
  logic last_full_context;
  logic [1:0][7:0] gap;

  logic [1:0][495:0] state;
  logic [1:0][15:0][30:0] lanes;

  logic [1:0] partial_request;
  logic [1:0] partial_first;
  logic partial_grant;
  logic partial_context;
  logic [1:0] full_request;
  logic [1:0] full_started;
  logic full_grant;
  logic full_context;
  logic full_last;

  logic [UNITS-1:0] full_issue;
  logic [UNITS-1:0] slots_left;
  logic [UNITS-1:0] issue_valid;
  logic [UNITS-1:0] issue_context;
  logic [UNITS-1:0][3:0] issue_lane;
  logic [UNITS-1:0][6:0] issue_tag;
  logic [UNITS-1:0][30:0] issue_x;
  logic [UNITS-1:0][30:0] issue_rc;
  logic [1:0][UNITS-1:0][3:0] context_lane;
  logic [1:0][UNITS-1:0][30:0] context_x;
  logic [1:0][UNITS-1:0][30:0] rc_next;
  logic [1:0][UNITS-1:0][30:0] context_rc;

  logic [UNITS-1:0] early_valid;
  logic [UNITS-1:0][6:0] early_tag;
  logic [UNITS-1:0] out_valid;
  logic [UNITS-1:0][6:0] out_tag;
  logic [UNITS-1:0][30:0] out_x5;
  logic [UNITS-1:0] early_last;
  logic [UNITS-1:0] early_full;
  logic [UNITS-1:0] early_context;
  logic [UNITS-1:0] out_full;
  logic [UNITS-1:0] out_context;
  logic [UNITS-1:0][3:0] out_lane;

  logic round_end;
  logic round_end_context;
  logic round_end_next;
  logic round_end_context_next;
  logic [1:0] loaded_next;
  logic [1:0] ext_initial_next;
  logic [15:0][1:0] ext_pick;
  logic [15:0] ext_take;
  logic ext_valid;
  logic ext_context;
  logic [1:0] ext_initial;
  logic [15:0][30:0] ext_lanes;
  logic ext_done;
  logic ext_done_context;
  logic [495:0] ext_result;
  logic int_done;
  logic int_done_context;
  logic [495:0] int_result;

  logic [1:0] load;
  logic [1:0] ext_write;
  logic [1:0] int_write;
  logic [1:0][15:0] lane_write;
  logic [15:0][30:0] lane_data;

  assign lanes = state;

  // Requests
  for (genvar c = 0; c < 2; c++) begin : g_request
    assign partial_request[c] = phase[c] == PARTIAL;
    assign partial_first[c] = round[c] == FIRST_PARTIAL;
    assign full_request[c] = phase[c] == FULL;
  end

  assign partial_grant = |partial_request;
  assign partial_context = partial_request[1];

  // Only the owner issues full lanes and unit 0 takes part in the last issue of every
  // full round, so the two contexts never ask for a partial round in the same cycle.
`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || rst;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) partial_request != 2'b11);
`endif

  assign full_grant = |full_request;
  assign full_context = full_owner(full_request, full_started, last_full_context);

  // Issue
  for (genvar u = 0; u < UNITS; u++) begin : g_issue
    logic unit_partial;

    assign unit_partial = (u == 0) & partial_grant;
    assign full_issue[u] = full_grant & slot_open[full_context][u] & ~unit_partial;
    assign slots_left[u] = full_issue[u] ? ~slot_final[full_context][u] : slot_open[full_context][u];
    assign issue_valid[u] = full_issue[u] | unit_partial;
    assign issue_context[u] = unit_partial ? partial_context : full_context;
    assign issue_lane[u] = context_lane[issue_context[u]][u];
    assign issue_tag[u] = {full_last, ~unit_partial, issue_context[u], issue_lane[u]};

    // The operand select repeats issue_context from flops, one for each quarter of the bits
    for (genvar b = 0; b < 31; b++) begin : g_bit
      assign issue_x[u][b] = context_x[issue_pick[u][b / 8]][u][b];
      assign issue_rc[u][b] = context_rc[issue_pick[u][b / 8]][u][b];
    end

    // Each context offers its next lane and constant from its own flops, and the
    // arbiter only picks between the two at the end. Outside its full rounds a context
    // holds its pointers at zero, so this also serves lane 0 of a partial round. The lane
    // select and the constant are registered from the pointers' next values, which keeps
    // the decoder and the constant table off the path into the units.
    for (genvar c = 0; c < 2; c++) begin : g_offer
      assign context_lane[c][u] = 4'(u + UNITS * next_slot[c][u]);

      always_comb begin
        context_x[c][u] = '0;
        for (int s = 0; s < unit_slots(u); s++) begin
          context_x[c][u] = context_x[c][u] | ({31{slot_select[c][u][s]}} & lanes[c][u + UNITS * s]);
        end
      end

      smu_rc_rom u_rc_rom (
        .round (round_next[c]),
        .lane  (4'(u + UNITS * next_slot_next[c][u])),
        .rc    (rc_next[c][u])
      );

      always_ff @(posedge clk) begin
        context_rc[c][u] <= rc_next[c][u];
      end
    end

    smu_sbox u_sbox (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (issue_valid[u]),
      .in_tag      (issue_tag[u]),
      .in_x        (issue_x[u]),
      .in_rc       (issue_rc[u]),
      .early_valid (early_valid[u]),
      .early_tag   (early_tag[u]),
      .out_valid   (out_valid[u]),
      .out_tag     (out_tag[u]),
      .out_x5      (out_x5[u])
    );

    assign early_last[u] = early_tag[u][6];
    assign early_full[u] = early_tag[u][5];
    assign early_context[u] = early_tag[u][4];
    assign out_full[u] = out_tag[u][5];
    assign out_context[u] = out_tag[u][4];
    assign out_lane[u] = out_tag[u][3:0];
  end

  assign full_last = (|full_issue) & ~(|slots_left);

  // Round end
  // It is taken a cycle early from the units so that the layer input select comes from flops.
  assign round_end_next = |(early_valid & early_last & early_full);
  assign round_end_context_next = |(early_valid & early_last & early_context);

  always_ff @(posedge clk) begin
    if (rst) begin
      round_end <= 1'b0;
    end else begin
      round_end <= round_end_next;
    end
  end

  always_ff @(posedge clk) begin
    round_end_context <= round_end_context_next;
  end

  assign ext_initial[0] = ~round_end & (phase[0] == LOADED);
  assign ext_initial[1] = ~round_end & (phase[1] == LOADED) & (phase[0] != LOADED);
  assign ext_valid = round_end | (|ext_initial);
  assign ext_context = round_end ? round_end_context : ext_initial[1];

  // Layer input select
  // The select of every lane is a flop of its own, set a cycle ahead from the next phase and
  // the units' early tags, so no decode or wide fan-out sits in front of the layer. The last
  // lane of every unit is still in its output register when the layer starts, so it is taken
  // from there.
  for (genvar c = 0; c < 2; c++) begin : g_loaded
    assign loaded_next[c] = ~rst & (((phase[c] == IDLE) & start[c]) | ((phase[c] == LOADED) & ~ext_initial[c]));
  end

  assign ext_initial_next[0] = ~round_end_next & loaded_next[0];
  assign ext_initial_next[1] = ~round_end_next & loaded_next[1] & ~loaded_next[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic take;
      take = (i >= 16 - UNITS) & round_end_next & early_valid[i % UNITS] & early_full[i % UNITS]
             & (early_tag[i % UNITS][3:0] == 4'(i));
      ext_take[i] <= ~rst & take;
      for (int c = 0; c < 2; c++) begin
        ext_pick[i][c] <= ~rst & ~take & (round_end_next ? (round_end_context_next == 1'(c)) : ext_initial_next[c]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ext_lanes[i] = ({31{ext_pick[i][0]}} & lanes[0][i]) | ({31{ext_pick[i][1]}} & lanes[1][i])
                     | ({31{ext_take[i]}} & out_x5[i % UNITS]);
    end
  end

  smu_lanes u_lanes (
    .clk               (clk),
    .rst               (rst),
    .state             (state),
    .ext_valid         (ext_valid),
    .ext_context       (ext_context),
    .ext_state         (ext_lanes),
    .int_valid         (out_valid[0] & ~out_full[0]),
    .int_early_context (early_context[0]),
    .int_context       (out_context[0]),
    .int_lane0         (out_x5[0]),
    .ext_done          (ext_done),
    .ext_done_context  (ext_done_context),
    .ext_result        (ext_result),
    .int_done          (int_done),
    .int_done_context  (int_done_context),
    .int_result        (int_result)
  );

  // Context state
  for (genvar i = 0; i < 16; i++) begin : g_lane_data
    assign lane_data[i] = out_x5[i % UNITS];
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign load[c] = start[c] & (phase[c] == IDLE);
    assign ext_write[c] = ext_done & (ext_done_context == c);
    assign int_write[c] = int_done & (int_done_context == c);

    for (genvar i = 0; i < 16; i++) begin : g_lane
      assign lane_write[c][i] = out_valid[i % UNITS] & out_full[i % UNITS]
                                & (out_context[i % UNITS] == c) & (out_lane[i % UNITS] == 4'(i));
    end

    smu_perm_context u_context (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load       (load[c]),
      .load_state (state_in[c]),
      .ext_write  (ext_write[c]),
      .ext_state  (ext_result),
      .int_write  (int_write[c]),
      .int_state  (int_result),
      .lane_write (lane_write[c]),
      .lane_data  (lane_data),
      .state      (state[c])
    );

    assign busy[c] = phase[c] != IDLE;
    assign digest[c] = state[c][247:0];
  end

  // Context sequencing
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      phase_next[c] = phase[c];
      case (phase[c])
        IDLE: begin
          if (start[c]) begin
            phase_next[c] = LOADED;
          end
        end
        LOADED: begin
          if (ext_initial[c]) begin
            phase_next[c] = WAIT;
          end
        end
        FULL: begin
          if (full_last & (full_context == 1'(c))) begin
            phase_next[c] = WAIT;
          end
        end
        PARTIAL: begin
          if (partial_grant & (partial_context == 1'(c))) begin
            phase_next[c] = WAIT;
          end
        end
        default: begin
          if (ext_write[c] | int_write[c]) begin
            if (initial_layer[c]) begin
              phase_next[c] = FULL;
            end else if (round[c] == LAST_ROUND) begin
              phase_next[c] = IDLE;
            end else if (round[c] + 5'd1 >= FIRST_PARTIAL && round[c] + 5'd1 <= LAST_PARTIAL) begin
              phase_next[c] = PARTIAL;
            end else begin
              phase_next[c] = FULL;
            end
          end
        end
      endcase
      if (rst) begin
        phase_next[c] = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round <= '0;
      initial_layer <= '0;
      done <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        done[c] <= 1'b0;
        case (phase[c])
          IDLE: begin
            if (start[c]) begin
              round[c] <= '0;
              initial_layer[c] <= 1'b1;
            end
          end
          LOADED, FULL, PARTIAL: begin
          end
          default: begin
            if (ext_write[c] | int_write[c]) begin
              if (initial_layer[c]) begin
                initial_layer[c] <= 1'b0;
              end else if (round[c] == LAST_ROUND) begin
                done[c] <= 1'b1;
              end else begin
                round[c] <= round[c] + 5'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // Issue pointers of the full round in progress
  always_comb begin
    next_slot_next = next_slot;
    if (full_last) begin
      next_slot_next[full_context] = '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        next_slot_next[full_context][u] = next_slot[full_context][u] + 5'(full_issue[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= '0;
      last_full_context <= 1'b0;
      full_started <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int u = 0; u < UNITS; u++) begin
          slot_select[c][u] <= 16'd1;
          slot_open[c][u] <= 1'b1;
          slot_final[c][u] <= unit_slots(u) == 1;
        end
      end
    end else begin
      next_slot <= next_slot_next;
      if (full_last) begin
        last_full_context <= full_context;
      end
      for (int c = 0; c < 2; c++) begin
        full_started[c] <= |next_slot_next[c];
        for (int u = 0; u < UNITS; u++) begin
          for (int s = 0; s < 16; s++) begin
            slot_select[c][u][s] <= next_slot_next[c][u] == 5'(s);
          end
          slot_open[c][u] <= next_slot_next[c][u] < 5'(unit_slots(u));
          slot_final[c][u] <= next_slot_next[c][u] == 5'(unit_slots(u) - 1);
        end
      end
    end
  end

  // Operand select of the next cycle. It repeats the arbitration above on the next phases and
  // pointers, so it always equals issue_context, and must follow any change to that arbitration.
  always_ff @(posedge clk) begin
    logic [1:0] partial_next;
    logic [1:0] full_next;
    logic [1:0] started_next;
    logic owner_next;
    logic last_next;
    for (int c = 0; c < 2; c++) begin
      partial_next[c] = phase_next[c] == PARTIAL;
      full_next[c] = phase_next[c] == FULL;
      started_next[c] = |next_slot_next[c];
    end
    last_next = full_last ? full_context : last_full_context;
    owner_next = full_owner(full_next, started_next, last_next);
    for (int u = 0; u < UNITS; u++) begin
      issue_pick[u] <= {4{(u == 0 && partial_next != 2'b00) ? partial_next[1] : owner_next}};
    end
  end

  // Round of the next cycle, for the constant flops. It skips the reset of the round at a start,
  // because a context issues nothing in the cycles after its start.
  for (genvar c = 0; c < 2; c++) begin : g_round_next
    assign round_next[c] = round[c] + 5'((phase[c] == WAIT) & (ext_write[c] | int_write[c]) & ~initial_layer[c]
                                         & (round[c] != LAST_ROUND));
  end

  // Partial round recurrence, lane 0 issue to lane 0 issue of the next partial round
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (partial_grant & (partial_context == 1'(c))) begin
          gap[c] <= 8'd1;
        end else if (gap[c] != 8'd0 && gap[c] != 8'd255) begin
          gap[c] <= gap[c] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | stats_clear) begin
      max_partial_round <= '0;
    end else if (partial_grant & ~partial_first[partial_context]
                 & (gap[partial_context] > max_partial_round)) begin
      max_partial_round <= gap[partial_context];
    end
  end

endmodule
