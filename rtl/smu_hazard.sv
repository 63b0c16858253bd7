// Hazard scoreboard between the two slots. Each slot has a pending mask of the nodes its
// sequencer has still to write, set by the walker and cleared as each write is issued. A
// digest the younger update reads while the older holds it pending is flagged and later taken
// from the older write into the younger slot's forward buffer, and a younger write waits while
// the older slot holds its node pending.

module smu_hazard (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   walk_start,
  input  logic                   walk_slot,
  input  logic                   mark_valid,
  input  logic                   mark_slot,
  input  logic                   mark_set,
  input  logic                   mark_new,
  input  logic [8:0]             mark_index,
  input  logic                   mark_clear_all,

  input  logic                   lookup_valid,
  input  logic [8:0]             lookup_index,
  output logic                   lookup_flag,
  output logic                   lookup_id,

  input  logic [1:0]             write_grant,
  input  logic [1:0][8:0]        write_index,
  input  logic [1:0][247:0]      write_digest,
  output logic [1:0]             write_blocked,

  output logic [1:0][1:0]        forward_filled,
  output logic [1:0][1:0][247:0] forward_digest,
  input  logic [1:0]             slot_release,

  output logic                   older_slot,
  output logic [1:0][511:0]      pending
);

  logic [1:0][1:0]      forward_used;
  logic [1:0][1:0][8:0] forward_node;
  logic                 other_slot;
  logic                 hit;
  logic                 next_entry;

  assign other_slot = !walk_slot;

  // The other slot is always the older one while a slot walks or commits.
  assign hit = lookup_valid && pending[other_slot][lookup_index];
  assign next_entry = forward_used[walk_slot][0];

  // Pending masks
  // Each slot's mask sits behind its own clock gate, which opens only in a cycle that writes the
  // mask or in reset.
  logic [1:0] pending_load;
  logic [1:0] pending_clock;

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    assign pending_load[slot] = write_grant[slot] || ((mark_valid || mark_clear_all) && mark_slot == slot[0]);

    smu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pending_load[slot] || rst),
      .test_enable (scan_en),
      .gclk        (pending_clock[slot])
    );

    always_ff @(posedge pending_clock[slot]) begin
      if (rst) begin
        pending[slot] <= '0;
      end else if (pending_load[slot]) begin
        if (write_grant[slot]) begin
          pending[slot][write_index[slot]] <= 1'b0;
        end
        if (mark_valid && mark_slot == slot[0]) begin
          pending[slot][mark_index] <= mark_set;
        end
        if (mark_clear_all && mark_slot == slot[0]) begin
          pending[slot] <= '0;
        end
      end
    end
  end

  // Age
  always_ff @(posedge clk) begin
    if (rst) begin
      older_slot <= 1'b0;
    end else if (walk_start) begin
      older_slot <= other_slot;
    end
  end

  // Lookup, answered with the read data one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_flag <= 1'b0;
      lookup_id <= 1'b0;
    end else begin
      lookup_flag <= hit;
      lookup_id <= next_entry;
    end
  end

  // Forward buffers
  // An entry's digest loads only when the older slot writes the node that the entry waits for, so
  // each of the four digests has its own clock gate on that condition.
  logic [1:0][1:0] forward_load;
  logic [1:0][1:0] forward_clock;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < 2; entry++) begin
        forward_load[slot][entry] = forward_used[slot][entry] && !forward_filled[slot][entry] &&
                                    write_grant[1 - slot] && write_index[1 - slot] == forward_node[slot][entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_used <= '0;
      forward_filled <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int entry = 0; entry < 2; entry++) begin
          if (forward_load[slot][entry]) begin
            forward_filled[slot][entry] <= 1'b1;
          end
        end
        if (slot_release[slot]) begin
          forward_used[slot] <= 2'b00;
          forward_filled[slot] <= 2'b00;
        end
      end
      if (hit) begin
        forward_used[walk_slot][next_entry] <= 1'b1;
        forward_filled[walk_slot][next_entry] <= 1'b0;
        forward_node[walk_slot][next_entry] <= lookup_index;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_forward_slot
    for (genvar entry = 0; entry < 2; entry++) begin : g_forward_entry
      smu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (forward_load[slot][entry] || rst),
        .test_enable (scan_en),
        .gclk        (forward_clock[slot][entry])
      );

      always_ff @(posedge forward_clock[slot][entry]) begin
        if (!rst && forward_load[slot][entry]) begin
          forward_digest[slot][entry] <= write_digest[1 - slot];
        end
      end
    end
  end

  // Younger writes wait on the older mask. The lookup takes two register stages, a 32-bit word
  // and then its bit, and the sequencer holds a newly loaded write for two cycles so that the
  // flag always belongs to the buffered node. A bit that clears meanwhile only holds the write a
  // cycle longer, and the older mask never gains a bit while the younger slot has writes.
  logic [1:0][31:0] blocked_word;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      blocked_word[slot] <= pending[1 - slot][32 * write_index[slot][8:5] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_blocked <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        write_blocked[slot] <= older_slot != slot[0] && blocked_word[slot][write_index[slot][4:0]];
      end
    end
  end

  // Checks
`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || rst;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(write_grant[slot] && older_slot != slot[0] && pending[1 - slot][write_index[slot]]))
          else $error("younger write issued to a node the older slot holds pending");
        assert (!(write_grant[slot] && !pending[slot][write_index[slot]]))
          else $error("write issued to a node its slot does not hold pending");
        assert (!(slot_release[slot] && pending[slot] != '0))
          else $error("slot released with nodes pending");
      end
      assert (!(hit && forward_used[walk_slot] == 2'b11))
        else $error("forward buffer overflow");
      assert (!(mark_valid && mark_new && (pending[0][mark_index] || pending[1][mark_index])))
        else $error("allocated node is pending");
      assert (!(hit && write_grant[other_slot] && write_index[other_slot] == lookup_index))
        else $error("flagged digest written in the cycle of its read");
    end
  end
`endif

endmodule
