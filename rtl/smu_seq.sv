// Rehash and write-back sequencer of one slot. It runs the program the walker leaves (the new or
// changed leaf or a starting digest, an optional lower extension, then the path stack records
// bottom-up), one permutation each on the slot's context. The leaf digest depends only on the
// update, so we start it as soon as the update reaches the slot, hidden behind the walk. Digests
// leave through a one-entry write buffer and the slot is released after its last write.

module smu_seq (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              prog_valid,
  input  logic [1:0]        prog_start,
  input  logic [8:0]        prog_leaf_index,
  input  logic [6:0]        prog_count,
  input  logic              prog_pre_valid,
  input  logic [8:0]        prog_pre_index,
  input  logic [63:0]       prog_pre_bits,
  input  logic [6:0]        prog_pre_length,
  input  logic [247:0]      prog_aux_digest,
  input  logic              prog_aux_forward,
  input  logic              prog_aux_forward_id,
  input  logic [7:0]        prog_status,

  input  logic              slot_valid,
  input  logic              slot_delete,
  input  logic              slot_bad_value,
  input  logic [63:0]       key,
  input  logic [247:0]      value,

  output logic [5:0]        path_level,
  input  logic [8:0]        path_index,
  output logic              stack_ce,
  output logic [5:0]        stack_addr,
  input  logic [255:0]      stack_rdata,

  input  logic [1:0]        forward_filled,
  input  logic [1:0][247:0] forward_digest,

  output logic              perm_start,
  output logic [495:0]      perm_state,
  input  logic              perm_busy,
  input  logic              perm_done,
  input  logic [247:0]      perm_digest,

  output logic              wr_valid,
  output logic [8:0]        wr_index,
  output logic [247:0]      wr_digest,
  input  logic              wr_grant,
  input  logic              wr_blocked,

  output logic              result_valid,
  output logic [247:0]      result_digest,
  output logic [7:0]        result_status,
  input  logic              result_taken,

  output logic              release_slot,
  output logic              compression_start
);

  localparam logic [1:0] START_LEAF = 2'd1;
  localparam logic [1:0] START_AUX = 2'd2;

  localparam logic [30:0] LEAF_LANE = 31'd320;
  localparam logic [30:0] EXTENSION_LANE = 31'd512;

  typedef enum logic [3:0] {
    IDLE,
    PRE_ISSUE,
    PRE_WAIT,
    AUX_RESOLVE,
    EARLY_WAIT,
    NEXT,
    ENTRY_WAIT,
    RESULT,
    FLUSH
  } state_t;

  // Leaf and extension inputs: a digest, the 64 key or path bits packed 22/21/21 and a tag lane
  function automatic logic [495:0] tagged_input(input logic [247:0] digest, input logic [63:0] bits,
                                                input logic [30:0] tag);
    logic [495:0] lanes;
    lanes = '0;
    lanes[247:0] = digest;
    lanes[31 * 8 +: 31] = {9'd0, bits[63:42]};
    lanes[31 * 9 +: 31] = {10'd0, bits[41:21]};
    lanes[31 * 10 +: 31] = {10'd0, bits[20:0]};
    lanes[31 * 15 +: 31] = tag;
    return lanes;
  endfunction

  state_t       state;
  logic [1:0]   start_kind;
  logic [8:0]   leaf_index;
  logic         pre_valid;
  logic [8:0]   pre_index;
  logic [63:0]  pre_bits;
  logic [6:0]   pre_length;
  logic [247:0] aux_digest;
  logic         aux_forward;
  logic         aux_forward_id;
  logic [7:0]   status;
  logic [6:0]   remaining;
  logic [5:0]   level;
  logic [247:0] current;
  logic         done_seen;
  logic         consume;
  logic [255:0] entry;
  logic         entry_valid;
  logic         fetch_busy;
  logic         aux_ready;
  logic [247:0] aux_value;
  logic         entry_ready;
  logic [247:0] sibling;
  logic         buffer_valid;
  logic [1:0]   buffer_fresh;
  logic         push;
  logic [8:0]   push_index;
  logic [8:0]   entry_node;
  logic         gclk;
  logic         early_start;
  logic         early_program;
  logic         early_leaf;
  logic         early_push;
  logic         early_resolve;

  // Clock gate
  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state != IDLE || prog_valid || early_start || rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Operands
  assign aux_ready = !aux_forward || forward_filled[aux_forward_id];
  assign aux_value = aux_forward ? forward_digest[aux_forward_id] : aux_digest;

  // Path stack record: [247:0] sibling digest, or [70:64] length and [63:0] bits; [248] extension;
  // [249] sibling on the right; [250] sibling forwarded, [251] its entry; [252] sibling is aux.
  always_comb begin
    if (entry[252]) begin
      sibling = aux_value;
      entry_ready = aux_ready;
    end else if (entry[250]) begin
      sibling = forward_digest[entry[251]];
      entry_ready = forward_filled[entry[251]];
    end else begin
      sibling = entry[247:0];
      entry_ready = 1'b1;
    end
    if (entry[248]) begin
      entry_ready = 1'b1;
    end
  end

  // Permutation requests
  always_comb begin
    perm_start = 1'b0;
    perm_state = '0;
    case (state)
      IDLE: begin
        perm_start = early_start;
        perm_state = tagged_input(value, key, LEAF_LANE);
      end
      PRE_ISSUE: begin
        perm_start = aux_ready && !perm_busy;
        perm_state = tagged_input(aux_value, pre_bits, EXTENSION_LANE + {24'd0, pre_length});
      end
      NEXT: begin
        perm_start = entry_valid && entry_ready && !perm_busy;
        if (entry[248]) begin
          perm_state = tagged_input(current, entry[63:0], EXTENSION_LANE + {24'd0, entry[70:64]});
        end else if (entry[249]) begin
          perm_state = {sibling, current};
        end else begin
          perm_state = {current, sibling};
        end
      end
      default: begin
      end
    endcase
  end

  // A leaf started early counts once its program confirms it. The count pulse is registered,
  // since it feeds the 32-bit counter.
  assign early_start = slot_valid && !slot_delete && !slot_bad_value && !early_leaf && !perm_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      compression_start <= 1'b0;
    end else begin
      compression_start <= (perm_start && state != IDLE) || early_push;
    end
  end

  // Digest handling
  assign consume = (done_seen || perm_done) && !buffer_valid &&
                   (state == PRE_WAIT || state == ENTRY_WAIT);
  assign early_push = state == EARLY_WAIT && early_program && (done_seen || perm_done) && !buffer_valid &&
                      start_kind == START_LEAF;
  assign early_resolve = state == EARLY_WAIT && early_program && (done_seen || perm_done) &&
                         (start_kind != START_LEAF || !buffer_valid);
  assign push = consume || early_push;

  always_comb begin
    case (state)
      PRE_WAIT: push_index = pre_index;
      EARLY_WAIT: push_index = leaf_index;
      default: push_index = entry_node;
    endcase
  end

  // The node of the record in flight, taken from the walker's path flops while it hashes
  always_ff @(posedge gclk) begin
    if (state == ENTRY_WAIT) begin
      entry_node <= path_index;
    end
  end

  assign path_level = level;

  // Sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      done_seen <= 1'b0;
      early_leaf <= 1'b0;
      early_program <= 1'b0;
    end else begin
      done_seen <= (done_seen || perm_done) && !consume && !early_resolve;
      case (state)
        IDLE: begin
          if (early_start) begin
            early_leaf <= 1'b1;
            early_program <= 1'b0;
            state <= EARLY_WAIT;
          end else if (prog_valid) begin
            state <= prog_start == START_AUX ? AUX_RESOLVE : NEXT;
          end
        end
        EARLY_WAIT: begin
          if (prog_valid) begin
            early_program <= 1'b1;
          end
          // An update that ends unchanged drops its early leaf digest.
          if (early_resolve) begin
            if (start_kind != START_LEAF) begin
              state <= AUX_RESOLVE;
            end else begin
              state <= pre_valid ? PRE_ISSUE : NEXT;
            end
          end
        end
        PRE_ISSUE: begin
          if (perm_start) begin
            state <= PRE_WAIT;
          end
        end
        PRE_WAIT: begin
          if (consume) begin
            state <= NEXT;
          end
        end
        AUX_RESOLVE: begin
          if (aux_ready) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (remaining == 7'd0) begin
            state <= RESULT;
          end else if (perm_start) begin
            level <= remaining[5:0] - 6'd1;
            state <= ENTRY_WAIT;
          end
        end
        ENTRY_WAIT: begin
          if (consume) begin
            state <= NEXT;
          end
        end
        RESULT: begin
          if (result_taken) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!buffer_valid) begin
            state <= IDLE;
            early_leaf <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Program and running digest
  // The sequencer's own gate stands open through the whole update, while these registers load a
  // few times in it, so each group has a second gate below the first.
  logic       program_taken;
  logic       program_load;
  logic       current_load;
  logic       entry_load;
  logic [3:0] group_load;
  logic [3:0] group_clock;

  assign program_taken = prog_valid && ((state == IDLE && !early_start) || state == EARLY_WAIT);
  assign program_load = !rst && (program_taken || (state == PRE_WAIT && consume));
  assign current_load = !rst && ((state == IDLE && !early_start && prog_valid && prog_start != START_AUX) ||
                                 (state == EARLY_WAIT && early_resolve && start_kind == START_LEAF) ||
                                 (state == AUX_RESOLVE && aux_ready) || (state == ENTRY_WAIT && consume));
  assign entry_load = !rst && fetch_busy;
  assign group_load = {push, entry_load, current_load, program_load};

  for (genvar group = 0; group < 4; group++) begin : g_group
    smu_clock_gate u_clock_gate (
      .clk         (gclk),
      .enable      (group_load[group] || rst),
      .test_enable (scan_en),
      .gclk        (group_clock[group])
    );
  end

  always_ff @(posedge group_clock[0]) begin
    if (program_load) begin
      if (program_taken) begin
        start_kind <= prog_start;
        leaf_index <= prog_leaf_index;
        pre_valid <= prog_pre_valid;
        pre_index <= prog_pre_index;
        pre_bits <= prog_pre_bits;
        pre_length <= prog_pre_length;
        aux_digest <= prog_aux_digest;
        aux_forward <= prog_aux_forward;
        aux_forward_id <= prog_aux_forward_id;
        status <= prog_status;
      end else begin
        aux_digest <= perm_digest;
        aux_forward <= 1'b0;
      end
    end
  end

  always_ff @(posedge group_clock[1]) begin
    if (current_load) begin
      case (state)
        IDLE: current <= '0;
        AUX_RESOLVE: current <= aux_value;
        default: current <= perm_digest;
      endcase
    end
  end

  always_ff @(posedge group_clock[2]) begin
    if (entry_load) begin
      entry <= stack_rdata;
    end
  end

  // Path stack records, fetched ahead while the previous compression runs
  always_ff @(posedge gclk) begin
    if (rst) begin
      remaining <= 7'd0;
      entry_valid <= 1'b0;
      fetch_busy <= 1'b0;
    end else begin
      fetch_busy <= stack_ce;
      if ((state == IDLE || state == EARLY_WAIT) && prog_valid) begin
        remaining <= prog_count;
        entry_valid <= 1'b0;
      end
      if (fetch_busy) begin
        entry_valid <= 1'b1;
      end
      if (state == NEXT && perm_start) begin
        remaining <= remaining - 7'd1;
        entry_valid <= 1'b0;
      end
    end
  end

  assign stack_ce = state != IDLE && state != RESULT && state != FLUSH && !(state == NEXT && perm_start) &&
                    !(state == EARLY_WAIT && !early_program) &&
                    remaining != 7'd0 && !entry_valid && !fetch_busy;
  assign stack_addr = remaining[5:0] - 6'd1;

  // Write buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      buffer_fresh <= 2'b00;
    end else begin
      buffer_fresh <= {buffer_fresh[0], push};
      if (wr_grant) begin
        buffer_valid <= 1'b0;
      end
      if (push) begin
        buffer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge group_clock[3]) begin
    if (push) begin
      wr_index <= push_index;
      wr_digest <= perm_digest;
    end
  end

  // A new write waits two cycles for the scoreboard's blocked flag of its node
  assign wr_valid = buffer_valid && buffer_fresh == 2'b00 && !wr_blocked;

  // Result
  assign result_valid = state == RESULT;
  assign result_digest = current;
  assign result_status = status;
  assign release_slot = state == FLUSH && !buffer_valid;

`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge gclk) reset_seen <= reset_seen || rst;

  always_ff @(posedge gclk) begin
    if (reset_seen && !rst) begin
      assert (!(push && buffer_valid))
        else $error("write buffer overrun");
      assert (!(state == IDLE && prog_valid && prog_start == START_LEAF))
        else $error("leaf program without its early leaf");
      assert (!(perm_start && perm_busy))
        else $error("permutation started while its context is busy");
      assert (!(prog_valid && state != IDLE && state != EARLY_WAIT))
        else $error("program for a busy sequencer");
      assert (!(perm_done && done_seen))
        else $error("permutation finished twice");
      assert (!(entry_valid && remaining == 7'd0))
        else $error("path stack record held with no record left");
    end
  end
`endif

endmodule
