// Update intake. Updates are registered at the east edge, queued in a two-entry skid buffer and
// handed to the two slots strictly alternately, which keeps arrival order for the walker and
// the result stream. A slot holds its update until the sequencer releases it.

module smu_intake (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              port_rst,
  input  logic              accept_enable,

  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [319:0]      upd_data,

  output logic [1:0]        slot_valid,
  output logic [1:0][63:0]  slot_key,
  output logic [1:0][247:0] slot_value,
  output logic [1:0][7:0]   slot_tag,
  output logic [1:0]        slot_delete,
  output logic [1:0]        slot_bad_value,
  input  logic [1:0]        slot_release,

  output logic              empty,
  output logic              accepted
);

  localparam logic [30:0] LANE_P = 31'h7fffffff;

  logic         ready_q;
  logic         in_valid;
  logic [319:0] in_data;
  logic         in_delete;
  logic         in_bad_value;

  logic [1:0][319:0] queue_data;
  logic [1:0]        queue_delete;
  logic [1:0]        queue_bad_value;
  logic [1:0]        queue_count;
  logic              queue_push;
  logic              queue_pop;
  logic [1:0]        queue_count_next;
  logic              in_valid_next;
  logic              next_slot;
  logic              take;

  // East input register
  assign accepted = upd_valid && upd_ready;
  assign upd_ready = ready_q && !port_rst;
  assign in_valid_next = accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // The data is registered every cycle and used only under in_valid, which keeps upd_valid off
  // the enables of 320 flops.
  always_ff @(posedge clk) begin
    in_data <= upd_data;
  end

  // Value checks
  always_comb begin
    in_delete = in_data[311:64] == '0;
    in_bad_value = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (in_data[64 + 31 * lane +: 31] == LANE_P) begin
        in_bad_value = 1'b1;
      end
    end
  end

  // Skid buffer
  assign take = queue_count != 2'd0 && !slot_valid[next_slot];
  assign queue_pop = take;
  assign queue_push = in_valid;

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + 2'd1;
    end
    if (!queue_push && queue_pop) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      ready_q <= accept_enable && ({1'b0, queue_count_next} + {2'b00, in_valid_next} <= 3'd1);
    end
  end

  // Entry 0 is the head, and a push lands behind the entry that stays. Each entry, and each slot
  // below, has its own clock gate on its load condition, since updates arrive in a few percent of
  // the cycles.
  logic       push_to_head;
  logic [1:0] queue_load;
  logic [1:0] queue_clock;

  assign push_to_head = queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop));
  assign queue_load[0] = queue_pop || push_to_head;
  assign queue_load[1] = queue_push && !push_to_head;

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    smu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_load[entry] || rst),
      .test_enable (scan_en),
      .gclk        (queue_clock[entry])
    );
  end

  always_ff @(posedge queue_clock[0]) begin
    if (push_to_head) begin
      queue_data[0] <= in_data;
      queue_delete[0] <= in_delete;
      queue_bad_value[0] <= in_bad_value;
    end else if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_delete[0] <= queue_delete[1];
      queue_bad_value[0] <= queue_bad_value[1];
    end
  end

  always_ff @(posedge queue_clock[1]) begin
    if (queue_load[1]) begin
      queue_data[1] <= in_data;
      queue_delete[1] <= in_delete;
      queue_bad_value[1] <= in_bad_value;
    end
  end

  // Slot hand-off
  // Updates alternate between the slots even when the other slot is idle. A slot's next update
  // then always commits after the last write of the update before it in that slot, so no
  // allocation can meet a node still pending in either slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      next_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (take) begin
        slot_valid[next_slot] <= 1'b1;
        next_slot <= !next_slot;
      end
    end
  end

  logic [1:0] slot_load;
  logic [1:0] slot_clock;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_load[slot] = take && next_slot == slot[0];

    smu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_load[slot] || rst),
      .test_enable (scan_en),
      .gclk        (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      if (slot_load[slot]) begin
        slot_key[slot] <= queue_data[0][63:0];
        slot_value[slot] <= queue_data[0][311:64];
        slot_tag[slot] <= queue_data[0][319:312];
        slot_delete[slot] <= queue_delete[0];
        slot_bad_value[slot] <= queue_bad_value[0];
      end
    end
  end

  assign empty = !in_valid && queue_count == 2'd0;

  // Checks
`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || rst;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(queue_push && queue_count == 2'd2 && !queue_pop))
        else $error("intake skid buffer overflow");
      assert (!(take && slot_release[next_slot]))
        else $error("slot loaded in its release cycle");
    end
  end
`endif

endmodule
