// Trie walker, shared by both slots and run in arrival order. Each walk step takes four cycles
// (structure read, capture, compare, next index) and leaves one path stack record per node it
// passes: a branch's sibling digest and side, or an extension's bits and length. At the end of
// the walk the structural commit allocates, rewrites and frees records, finishes the stack and
// hands the slot's sequencer its program.

module smu_walker (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [1:0]        slot_valid,
  input  logic [1:0][63:0]  slot_key,
  input  logic [1:0]        slot_delete,
  input  logic [1:0]        slot_bad_value,
  input  logic [1:0]        slot_release,

  input  logic [8:0]        root_index,
  output logic              root_write,
  output logic [8:0]        root_write_index,

  output logic              str_ce,
  output logic              str_we,
  output logic [8:0]        str_index,
  output logic [127:0]      str_wdata,
  input  logic [127:0]      str_rdata,
  output logic              dig_ce,
  output logic [8:0]        dig_index,
  input  logic [247:0]      dig_rdata,
  input  logic              lookup_flag,
  input  logic              lookup_id,

  output logic              node_op_valid,
  output logic              node_op_alloc,
  output logic [8:0]        node_op_index,
  output logic              dirty_merge,
  output logic              dirty_merge_slot,
  input  logic [2:0][8:0]   alloc_index,
  input  logic [2:0]        alloc_found,
  input  logic              alloc_ready,

  output logic              walk_start,
  output logic              walk_slot,
  output logic              mark_valid,
  output logic              mark_slot,
  output logic              mark_set,
  output logic              mark_new,
  output logic [8:0]        mark_index,
  output logic              mark_clear_all,

  output logic              stack_we,
  output logic [5:0]        stack_addr,
  output logic [255:0]      stack_wdata,

  output logic [1:0]        prog_valid,
  output logic [1:0]        prog_start,
  output logic [8:0]        prog_leaf_index,
  output logic [6:0]        prog_count,
  output logic              prog_pre_valid,
  output logic [8:0]        prog_pre_index,
  output logic [63:0]       prog_pre_bits,
  output logic [6:0]        prog_pre_length,
  output logic [247:0]      prog_aux_digest,
  output logic              prog_aux_forward,
  output logic              prog_aux_forward_id,
  output logic [7:0]        prog_status,

  input  logic [1:0][5:0]   path_level,
  output logic [1:0][8:0]   path_index,

  input  logic              stats_clear,
  output logic [7:0]        max_walk_step
);

  localparam logic [2:0] TYPE_LEAF = 3'd2;
  localparam logic [2:0] TYPE_BRANCH = 3'd3;
  localparam logic [2:0] TYPE_EXTENSION = 3'd4;

  localparam logic [1:0] START_LEAF = 2'd1;
  localparam logic [1:0] START_AUX = 2'd2;
  localparam logic [1:0] START_ZERO = 2'd3;

  localparam logic [7:0] STATUS_CHANGED = 8'h00;
  localparam logic [7:0] STATUS_INSERTED = 8'h01;
  localparam logic [7:0] STATUS_DELETED = 8'h02;
  localparam logic [7:0] STATUS_ABSENT = 8'h03;
  localparam logic [7:0] STATUS_STUB = 8'h80;
  localparam logic [7:0] STATUS_FULL = 8'h81;
  localparam logic [7:0] STATUS_NONCANONICAL = 8'h82;

  typedef enum logic [5:0] {
    IDLE,
    STEP_READ,
    STEP_CAPTURE,
    STEP_COMPARE,
    STEP_NEXT,
    DECIDE,
    ALLOCATE,
    UNCHANGED_READ,
    UNCHANGED_ISSUE,
    UNCHANGED_CAPTURE,
    CHANGE,
    EMPTY_INSERT,
    LEAF_READ,
    LEAF_ISSUE,
    LEAF_NEW,
    LEAF_BRANCH,
    LEAF_EXTENSION,
    LEAF_STACK_TOP,
    LEAF_STACK_BRANCH,
    SPLIT_READ,
    SPLIT_ISSUE,
    SPLIT_NEW,
    SPLIT_BRANCH,
    SPLIT_LOWER,
    SPLIT_UPPER,
    SPLIT_STACK_BRANCH,
    SPLIT_FREE,
    DELETE_ROOT,
    DELETE_SIBLING_READ,
    DELETE_SIBLING_CAPTURE,
    DELETE_CHILD_READ,
    DELETE_CHILD_CAPTURE,
    DELETE_FREE_LEAF,
    DELETE_FREE_PARENT,
    DELETE_FREE_UPPER,
    DELETE_FREE_SIBLING,
    DELETE_FUSE,
    DELETE_FUSE_STACK,
    PARENT_SETUP,
    PARENT_READ,
    PARENT_CAPTURE,
    PARENT_WRITE,
    FINISH
  } state_t;

  // Structure word
  function automatic logic [127:0] structure_word(input logic [2:0] node_type, input logic [6:0] length,
                                                  input logic [63:0] bits, input logic [8:0] left,
                                                  input logic [8:0] right);
    return {36'd0, right, left, bits, length, node_type};
  endfunction

  // Key bits of depths first .. last - 1, at their absolute positions
  function automatic logic [63:0] span_mask(input logic [6:0] first, input logic [7:0] last);
    return ({64{1'b1}} >> first) & ~(last >= 8'd64 ? 64'd0 : ({64{1'b1}} >> last));
  endfunction

  function automatic logic [6:0] leading_zeros(input logic [63:0] bits);
    logic [6:0] count;
    count = 7'd64;
    for (int position = 0; position < 64; position++) begin
      if (bits[position]) begin
        count = 7'(63 - position);
      end
    end
    return count;
  endfunction

  function automatic logic [63:0] depth_bit(input logic [6:0] depth);
    return 64'h8000_0000_0000_0000 >> depth;
  endfunction

  state_t        state;
  logic          slot_pointer;
  logic [1:0]    walked;
  logic [63:0]   key;
  logic          delete;
  logic [6:0]    level;
  logic [6:0]    depth;
  logic [8:0]    node;
  logic [127:0]  word;
  logic [2:0]    word_type;
  logic [6:0]    word_length;
  logic [63:0]   word_bits;
  logic [8:0]    word_left;
  logic [8:0]    word_right;
  logic [63:0]   difference;
  logic [6:0]    split;
  logic [8:0]    child;
  logic [8:0]    sibling;
  logic          sibling_right;
  logic          sibling_read;
  logic          sibling_capture;
  logic [247:0]  sibling_digest;
  logic          sibling_forward;
  logic          sibling_forward_id;
  logic          record_pending;
  logic          record_extension;
  logic          record_right;
  logic [63:0]   record_bits;
  logic [6:0]    record_length;
  logic [6:0]    record_level;
  logic [6:0]    extension_level;
  logic [63:0]   extension_bits;
  logic [6:0]    extension_length;
  logic [7:0]    status;
  logic [1:0][64:0][8:0] path;
  logic [7:0]    step_cycles;
  logic [127:0]  read_word;
  logic [127:0]  parent_word;
  logic          new_side;
  logic          upper_kept;
  logic [63:0]   new_bits;
  logic [6:0]    new_length;
  logic [63:0]   lower_bits;
  logic [6:0]    lower_length;
  logic [8:0]    parent_node;
  logic [8:0]    upper_node;
  logic [8:0]    grand_node;
  logic [3:0][8:0] recent_node;
  logic          path_write;
  logic [6:0]    path_write_level;
  logic [8:0]    path_write_node;
  logic [7:0]    extension_end;
  logic          empty_insert;
  logic [8:0]    new_leaf;
  logic [8:0]    new_branch;
  logic [8:0]    new_extension;
  logic          extension_needed;
  logic [8:0]    parent_old;
  logic [8:0]    parent_new;
  logic [6:0]    parent_level;
  logic          upper;
  logic [63:0]   fused_bits;
  logic [6:0]    fused_length;
  logic [8:0]    fused_child;
  logic [247:0]  aux_digest;
  logic          aux_forward;
  logic          aux_forward_id;
  logic          gclk;
  logic          start;
  logic          leaf_equal;

  assign start = state == IDLE && slot_valid[slot_pointer] && !walked[slot_pointer];
  assign walk_slot = slot_pointer;
  assign walk_start = start;

  assign word_type = word[2:0];
  assign word_length = word[9:3];
  assign word_bits = word[73:10];
  assign word_left = word[82:74];
  assign word_right = word[91:83];
  assign leaf_equal = difference == 64'd0;

  // Clock gate
  // The gate opens for a walk, a commit, a slot release and a statistics clear, which are
  // the only events that change state here.
  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state != IDLE || start || slot_release != 2'b00 || stats_clear || rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Path indices, read by the sequencers
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      path_index[slot] = path[slot][path_level[slot]];
    end
  end

  // Slot order
  always_ff @(posedge gclk) begin
    if (rst) begin
      walked <= 2'b00;
      slot_pointer <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release[slot]) begin
          walked[slot] <= 1'b0;
        end
      end
      if (start) begin
        walked[slot_pointer] <= 1'b1;
      end
      if (state == FINISH) begin
        slot_pointer <= !slot_pointer;
      end
    end
  end

  // Walk step length
  // A statistics clear zeroes the maximum alone. The step counter keeps running, because the
  // step that the clear meets must still be measured whole.
  always_ff @(posedge gclk) begin
    if (rst) begin
      step_cycles <= 8'd0;
    end else if (state == STEP_READ) begin
      step_cycles <= 8'd1;
    end else if (step_cycles != 8'hff) begin
      step_cycles <= step_cycles + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || stats_clear) begin
      max_walk_step <= 8'd0;
    end else if (state == STEP_READ && level != 7'd0 && step_cycles > max_walk_step) begin
      max_walk_step <= step_cycles;
    end
  end

  // Sibling digest, one cycle after its read
  always_ff @(posedge gclk) begin
    if (rst) begin
      sibling_capture <= 1'b0;
    end else begin
      sibling_capture <= sibling_read;
    end
    if (sibling_capture) begin
      sibling_digest <= dig_rdata;
      sibling_forward <= lookup_flag;
      sibling_forward_id <= lookup_id;
    end
  end

  // Digest reads
  // The request leaves a flop, because its index goes straight into the scoreboard's lookup.
  always_ff @(posedge gclk) begin
    if (rst) begin
      dig_ce <= 1'b0;
    end else begin
      dig_ce <= 1'b0;
      case (state)
        STEP_COMPARE: begin
          dig_ce <= word_type == TYPE_BRANCH;
          dig_index <= key[6'd63 - depth[5:0]] ? word_left : word_right;
        end
        DELETE_SIBLING_CAPTURE: begin
          dig_ce <= str_rdata[2:0] == TYPE_EXTENSION;
          dig_index <= str_rdata[82:74];
        end
        UNCHANGED_READ: begin
          dig_ce <= root_index != 9'd0;
          dig_index <= root_index;
        end
        LEAF_READ: begin
          dig_ce <= 1'b1;
          dig_index <= node;
        end
        SPLIT_READ: begin
          dig_ce <= 1'b1;
          dig_index <= word_left;
        end
        default: begin
        end
      endcase
    end
  end

  assign sibling_read = dig_ce && state == STEP_NEXT;

  // Path index flops
  // Writes are registered first, so the level decode for the 130 words starts at a flop.
  always_ff @(posedge gclk) begin
    if (rst) begin
      path_write <= 1'b0;
    end else begin
      path_write <= 1'b0;
      path_write_level <= level;
      path_write_node <= node;
      case (state)
        STEP_READ: begin
          path_write <= 1'b1;
        end
        LEAF_STACK_TOP: begin
          path_write <= 1'b1;
          path_write_node <= extension_needed ? new_extension : new_branch;
        end
        LEAF_STACK_BRANCH: begin
          path_write <= 1'b1;
          path_write_level <= level + 7'd1;
          path_write_node <= new_branch;
        end
        SPLIT_UPPER: begin
          path_write <= !upper_kept;
          path_write_node <= new_branch;
        end
        SPLIT_STACK_BRANCH: begin
          path_write <= 1'b1;
          path_write_level <= level + 7'd1;
          path_write_node <= new_branch;
        end
        default: begin
        end
      endcase
      if (path_write) begin
        path[mark_slot][path_write_level] <= path_write_node;
      end
    end
  end

  // Walk and commit
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      record_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            key <= slot_key[slot_pointer];
            delete <= slot_delete[slot_pointer];
            level <= 7'd0;
            depth <= 7'd0;
            node <= root_index;
            extension_level <= 7'h7f;
            record_pending <= 1'b0;
            empty_insert <= 1'b0;
            if (slot_bad_value[slot_pointer]) begin
              status <= STATUS_NONCANONICAL;
              state <= UNCHANGED_READ;
            end else if (root_index == 9'd0) begin
              state <= DECIDE;
            end else begin
              state <= STEP_READ;
            end
          end
        end

        // Walk step
        STEP_READ: begin
          recent_node[0] <= node;
          recent_node[1] <= recent_node[0];
          recent_node[2] <= recent_node[1];
          recent_node[3] <= recent_node[2];
          state <= STEP_CAPTURE;
        end
        STEP_CAPTURE: begin
          word <= str_rdata;
          extension_end <= {1'b0, depth} + {1'b0, str_rdata[9:3]};
          if (record_pending) begin
            record_pending <= 1'b0;
          end
          state <= STEP_COMPARE;
        end
        STEP_COMPARE: begin
          // The last branch's sibling is kept past the leaf, since a delete fuses with it.
          if (word_type == TYPE_BRANCH) begin
            if (key[6'd63 - depth[5:0]]) begin
              child <= word_right;
              sibling <= word_left;
              sibling_right <= 1'b0;
            end else begin
              child <= word_left;
              sibling <= word_right;
              sibling_right <= 1'b1;
            end
          end
          if (word_type == TYPE_EXTENSION) begin
            difference <= (key ^ word_bits) & span_mask(depth, extension_end);
          end else begin
            difference <= key ^ word_bits;
          end
          state <= STEP_NEXT;
        end
        STEP_NEXT: begin
          split <= leading_zeros(difference);
          case (word_type)
            TYPE_BRANCH: begin
              record_pending <= 1'b1;
              record_extension <= 1'b0;
              record_right <= sibling_right;
              record_level <= level;
              level <= level + 7'd1;
              depth <= depth + 7'd1;
              node <= child;
              state <= STEP_READ;
            end
            TYPE_EXTENSION: begin
              if (difference == 64'd0) begin
                record_pending <= 1'b1;
                record_extension <= 1'b1;
                record_bits <= word_bits;
                record_length <= word_length;
                record_level <= level;
                extension_level <= level;
                extension_bits <= word_bits;
                extension_length <= word_length;
                level <= level + 7'd1;
                depth <= depth + word_length;
                node <= word_left;
                state <= STEP_READ;
              end else begin
                state <= DECIDE;
              end
            end
            default: begin
              state <= DECIDE;
            end
          endcase
        end

        // Outcome
        DECIDE: begin
          new_side <= key[6'd63 - split[5:0]];
          new_length <= split - depth;
          new_bits <= (word_type == TYPE_LEAF ? key : word_bits) & span_mask(depth, {1'b0, split});
          upper_kept <= split > depth;
          lower_length <= extension_end[6:0] - split - 7'd1;
          lower_bits <= word_bits & span_mask(split + 7'd1, extension_end);
          parent_node <= recent_node[1];
          upper_node <= recent_node[2];
          if (root_index == 9'd0 && level == 7'd0) begin
            if (delete) begin
              status <= STATUS_ABSENT;
              state <= UNCHANGED_READ;
            end else if (alloc_ready) begin
              if (alloc_found[0]) begin
                status <= STATUS_INSERTED;
                empty_insert <= 1'b1;
                state <= EMPTY_INSERT;
              end else begin
                status <= STATUS_FULL;
                state <= UNCHANGED_READ;
              end
            end
          end else if (word_type == TYPE_LEAF && leaf_equal) begin
            if (delete) begin
              status <= STATUS_DELETED;
              state <= level == 7'd0 ? DELETE_ROOT : DELETE_SIBLING_READ;
            end else begin
              status <= STATUS_CHANGED;
              state <= CHANGE;
            end
          end else if (word_type == TYPE_LEAF || word_type == TYPE_EXTENSION) begin
            if (delete) begin
              status <= STATUS_ABSENT;
              state <= UNCHANGED_READ;
            end else begin
              if (word_type == TYPE_LEAF) begin
                extension_needed <= split > depth;
              end else begin
                extension_needed <= extension_end != {1'b0, split} + 8'd1;
              end
              state <= ALLOCATE;
            end
          end else begin
            status <= STATUS_STUB;
            state <= UNCHANGED_READ;
          end
        end

        // Insert beside a leaf or into an extension: two nodes, or three with an extension
        ALLOCATE: begin
          if (alloc_ready) begin
            new_leaf <= alloc_index[0];
            new_branch <= alloc_index[1];
            new_extension <= alloc_index[2];
            if (!alloc_found[1] || (extension_needed && !alloc_found[2])) begin
              status <= STATUS_FULL;
              state <= UNCHANGED_READ;
            end else begin
              status <= STATUS_INSERTED;
              state <= word_type == TYPE_LEAF ? LEAF_READ : SPLIT_READ;
            end
          end
        end

        // No change: the result is the root digest
        UNCHANGED_READ: begin
          state <= UNCHANGED_ISSUE;
        end
        UNCHANGED_ISSUE: begin
          state <= UNCHANGED_CAPTURE;
        end
        UNCHANGED_CAPTURE: begin
          aux_digest <= root_index == 9'd0 ? 248'd0 : dig_rdata;
          aux_forward <= root_index != 9'd0 && lookup_flag;
          aux_forward_id <= lookup_id;
          state <= FINISH;
        end

        // Change of a leaf value
        CHANGE: begin
          new_leaf <= node;
          state <= FINISH;
        end

        // Insert into the empty tree
        EMPTY_INSERT: begin
          new_leaf <= alloc_index[0];
          state <= FINISH;
        end

        // Insert beside leaf L: new leaf N, branch B, extension E when the keys part below L
        LEAF_READ: begin
          state <= LEAF_ISSUE;
        end
        LEAF_ISSUE: begin
          state <= LEAF_NEW;
        end
        LEAF_NEW: begin
          aux_digest <= dig_rdata;
          aux_forward <= lookup_flag;
          aux_forward_id <= lookup_id;
          state <= LEAF_BRANCH;
        end
        LEAF_BRANCH: begin
          state <= extension_needed ? LEAF_EXTENSION : LEAF_STACK_TOP;
        end
        LEAF_EXTENSION: begin
          state <= LEAF_STACK_TOP;
        end
        LEAF_STACK_TOP: begin
          state <= extension_needed ? LEAF_STACK_BRANCH : PARENT_SETUP;
          parent_old <= node;
          parent_new <= extension_needed ? new_extension : new_branch;
          parent_level <= level;
        end
        LEAF_STACK_BRANCH: begin
          state <= PARENT_SETUP;
        end

        // Insert splitting extension X at depth split
        SPLIT_READ: begin
          state <= SPLIT_ISSUE;
        end
        SPLIT_ISSUE: begin
          state <= SPLIT_NEW;
        end
        SPLIT_NEW: begin
          aux_digest <= dig_rdata;
          aux_forward <= lookup_flag;
          aux_forward_id <= lookup_id;
          state <= SPLIT_BRANCH;
        end
        SPLIT_BRANCH: begin
          state <= extension_needed ? SPLIT_LOWER : SPLIT_UPPER;
        end
        SPLIT_LOWER: begin
          state <= SPLIT_UPPER;
        end
        SPLIT_UPPER: begin
          if (upper_kept) begin
            state <= SPLIT_STACK_BRANCH;
          end else begin
            state <= SPLIT_FREE;
          end
        end
        SPLIT_STACK_BRANCH: begin
          state <= FINISH;
        end
        SPLIT_FREE: begin
          parent_old <= node;
          parent_new <= new_branch;
          parent_level <= level;
          state <= PARENT_SETUP;
        end

        // Delete of the root leaf
        DELETE_ROOT: begin
          state <= FINISH;
        end

        // Delete of leaf L under branch P with sibling S, and U the extension above P if any
        DELETE_SIBLING_READ: begin
          upper <= extension_level == level - 7'd2 && level >= 7'd2;
          state <= DELETE_SIBLING_CAPTURE;
        end
        DELETE_SIBLING_CAPTURE: begin
          read_word <= str_rdata;
          aux_digest <= sibling_digest;
          aux_forward <= sibling_forward;
          aux_forward_id <= sibling_forward_id;
          state <= DELETE_CHILD_READ;
        end
        DELETE_CHILD_READ: begin
          state <= read_word[2:0] == TYPE_EXTENSION ? DELETE_CHILD_CAPTURE : DELETE_FREE_LEAF;
        end
        DELETE_CHILD_CAPTURE: begin
          aux_digest <= dig_rdata;
          aux_forward <= lookup_flag;
          aux_forward_id <= lookup_id;
          state <= DELETE_FREE_LEAF;
        end
        DELETE_FREE_LEAF: begin
          if (read_word[2:0] == TYPE_LEAF) begin
            state <= DELETE_FREE_PARENT;
          end else begin
            fused_bits <= (upper ? extension_bits : 64'd0) | (sibling_right ? depth_bit(depth - 7'd1) : 64'd0) |
                          (read_word[2:0] == TYPE_EXTENSION ? read_word[73:10] : 64'd0);
            fused_length <= (upper ? extension_length : 7'd0) + 7'd1 +
                            (read_word[2:0] == TYPE_EXTENSION ? read_word[9:3] : 7'd0);
            fused_child <= read_word[2:0] == TYPE_EXTENSION ? read_word[82:74] : sibling;
            if (upper) begin
              state <= DELETE_FREE_PARENT;
            end else if (read_word[2:0] == TYPE_EXTENSION) begin
              state <= DELETE_FREE_SIBLING;
            end else begin
              state <= DELETE_FUSE;
            end
          end
        end
        DELETE_FREE_PARENT: begin
          if (read_word[2:0] == TYPE_LEAF) begin
            state <= upper ? DELETE_FREE_UPPER : PARENT_SETUP;
            parent_old <= parent_node;
            parent_new <= sibling;
            parent_level <= level - 7'd1;
          end else begin
            state <= read_word[2:0] == TYPE_EXTENSION ? DELETE_FREE_SIBLING : DELETE_FUSE;
          end
        end
        DELETE_FREE_UPPER: begin
          parent_old <= upper_node;
          parent_level <= level - 7'd2;
          state <= PARENT_SETUP;
        end
        DELETE_FREE_SIBLING: begin
          state <= DELETE_FUSE;
        end
        DELETE_FUSE: begin
          state <= DELETE_FUSE_STACK;
        end
        DELETE_FUSE_STACK: begin
          state <= FINISH;
        end

        // Point the parent of a replaced record at its successor
        PARENT_SETUP: begin
          if (parent_level == level) begin
            grand_node <= recent_node[1];
          end else if (parent_level == level - 7'd1) begin
            grand_node <= recent_node[2];
          end else begin
            grand_node <= recent_node[3];
          end
          state <= PARENT_READ;
        end
        PARENT_READ: begin
          state <= parent_level == 7'd0 ? FINISH : PARENT_CAPTURE;
        end
        PARENT_CAPTURE: begin
          parent_word <= str_rdata;
          state <= PARENT_WRITE;
        end
        PARENT_WRITE: begin
          state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------
  // Memory, scoreboard and node port requests

  logic [6:0] record_count;
  logic       node_op_valid_next;
  logic       node_op_alloc_next;
  logic [8:0] node_op_index_next;
  logic       mark_valid_next;
  logic       mark_set_next;
  logic       mark_new_next;
  logic [8:0] mark_index_next;
  logic       mark_clear_all_next;
  logic       dirty_merge_next;

  always_comb begin
    str_ce = 1'b0;
    str_we = 1'b0;
    str_index = node;
    str_wdata = '0;
    stack_we = 1'b0;
    stack_addr = record_level[5:0];
    stack_wdata = '0;
    node_op_valid_next = 1'b0;
    node_op_alloc_next = 1'b0;
    node_op_index_next = node;
    mark_valid_next = 1'b0;
    mark_set_next = 1'b0;
    mark_new_next = 1'b0;
    mark_index_next = node;
    mark_clear_all_next = 1'b0;
    root_write = 1'b0;
    root_write_index = parent_new;
    dirty_merge_next = 1'b0;

    case (state)
      STEP_READ: begin
        str_ce = 1'b1;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
      end
      STEP_CAPTURE: begin
        if (record_pending) begin
          stack_we = 1'b1;
          if (record_extension) begin
            stack_wdata = {7'd0, 1'b1, 176'd0, 1'b0, record_length, record_bits};
          end else begin
            stack_wdata = {3'd0, 1'b0, sibling_forward_id, sibling_forward, record_right, 1'b0, sibling_digest};
          end
        end
      end
      UNCHANGED_READ: begin
        mark_clear_all_next = 1'b1;
      end

      EMPTY_INSERT: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = alloc_index[0];
        str_wdata = structure_word(TYPE_LEAF, 7'd64, key, 9'd0, 9'd0);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = alloc_index[0];
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = alloc_index[0];
        root_write = 1'b1;
        root_write_index = alloc_index[0];
      end

      LEAF_READ: begin
        mark_valid_next = 1'b1;
        mark_set_next = 1'b0;
        mark_index_next = node;
      end
      LEAF_NEW: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_leaf;
        str_wdata = structure_word(TYPE_LEAF, 7'd64, key, 9'd0, 9'd0);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_leaf;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_leaf;
      end
      LEAF_BRANCH: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_branch;
        str_wdata = new_side ? structure_word(TYPE_BRANCH, 7'd0, 64'd0, node, new_leaf)
                             : structure_word(TYPE_BRANCH, 7'd0, 64'd0, new_leaf, node);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_branch;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_branch;
      end
      LEAF_EXTENSION: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_extension;
        str_wdata = structure_word(TYPE_EXTENSION, new_length, new_bits, new_branch, 9'd0);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_extension;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_extension;
      end
      LEAF_STACK_TOP: begin
        stack_we = 1'b1;
        stack_addr = level[5:0];
        if (extension_needed) begin
          stack_wdata = {7'd0, 1'b1, 176'd0, 1'b0, new_length, new_bits};
        end else begin
          stack_wdata = {3'd0, 1'b1, 2'b00, !new_side, 1'b0, 248'd0};
        end
      end
      LEAF_STACK_BRANCH: begin
        stack_we = 1'b1;
        stack_addr = level[5:0] + 6'd1;
        stack_wdata = {3'd0, 1'b1, 2'b00, !new_side, 1'b0, 248'd0};
      end

      SPLIT_NEW: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_leaf;
        str_wdata = structure_word(TYPE_LEAF, 7'd64, key, 9'd0, 9'd0);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_leaf;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_leaf;
      end
      SPLIT_BRANCH: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_branch;
        str_wdata = new_side
                    ? structure_word(TYPE_BRANCH, 7'd0, 64'd0, extension_needed ? new_extension : word_left, new_leaf)
                    : structure_word(TYPE_BRANCH, 7'd0, 64'd0, new_leaf, extension_needed ? new_extension : word_left);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_branch;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_branch;
      end
      SPLIT_LOWER: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = new_extension;
        str_wdata = structure_word(TYPE_EXTENSION, lower_length, lower_bits, word_left, 9'd0);
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b1;
        node_op_index_next = new_extension;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b1;
        mark_new_next = 1'b1;
        mark_index_next = new_extension;
      end
      SPLIT_UPPER: begin
        stack_we = 1'b1;
        stack_addr = level[5:0];
        if (upper_kept) begin
          str_ce = 1'b1;
          str_we = 1'b1;
          str_index = node;
          str_wdata = structure_word(TYPE_EXTENSION, new_length, new_bits, new_branch, 9'd0);
          stack_wdata = {7'd0, 1'b1, 176'd0, 1'b0, new_length, new_bits};
        end else begin
          stack_wdata = {3'd0, 1'b1, 2'b00, !new_side, 1'b0, 248'd0};
        end
      end
      SPLIT_STACK_BRANCH: begin
        stack_we = 1'b1;
        stack_addr = level[5:0] + 6'd1;
        stack_wdata = {3'd0, 1'b1, 2'b00, !new_side, 1'b0, 248'd0};
      end
      SPLIT_FREE: begin
        node_op_valid_next = 1'b1;
        node_op_alloc_next = 1'b0;
        node_op_index_next = node;
        mark_valid_next = 1'b1;
        mark_set_next = 1'b0;
        mark_index_next = node;
      end

      DELETE_ROOT: begin
        node_op_valid_next = 1'b1;
        node_op_index_next = node;
        mark_valid_next = 1'b1;
        mark_index_next = node;
        root_write = 1'b1;
        root_write_index = 9'd0;
      end
      DELETE_SIBLING_READ: begin
        str_ce = 1'b1;
        str_index = sibling;
      end
      DELETE_FREE_LEAF: begin
        node_op_valid_next = 1'b1;
        node_op_index_next = node;
        mark_valid_next = 1'b1;
        mark_index_next = node;
      end
      DELETE_FREE_PARENT: begin
        node_op_valid_next = 1'b1;
        node_op_index_next = parent_node;
        mark_valid_next = 1'b1;
        mark_index_next = parent_node;
      end
      DELETE_FREE_UPPER: begin
        node_op_valid_next = 1'b1;
        node_op_index_next = upper_node;
        mark_valid_next = 1'b1;
        mark_index_next = upper_node;
      end
      // The sibling extension was never on this slot's path, so it has no pending bit.
      DELETE_FREE_SIBLING: begin
        node_op_valid_next = 1'b1;
        node_op_index_next = sibling;
      end
      DELETE_FUSE: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = upper ? upper_node : parent_node;
        str_wdata = structure_word(TYPE_EXTENSION, fused_length, fused_bits, fused_child, 9'd0);
      end
      DELETE_FUSE_STACK: begin
        stack_we = 1'b1;
        stack_addr = upper ? level[5:0] - 6'd2 : level[5:0] - 6'd1;
        stack_wdata = {7'd0, 1'b1, 176'd0, 1'b0, fused_length, fused_bits};
      end

      PARENT_READ: begin
        if (parent_level == 7'd0) begin
          root_write = 1'b1;
          root_write_index = parent_new;
        end else begin
          str_ce = 1'b1;
          str_index = grand_node;
        end
      end
      PARENT_WRITE: begin
        str_ce = 1'b1;
        str_we = 1'b1;
        str_index = grand_node;
        str_wdata = parent_word;
        if (parent_word[82:74] == parent_old) begin
          str_wdata[82:74] = parent_new;
        end else begin
          str_wdata[91:83] = parent_new;
        end
      end

      FINISH: begin
        dirty_merge_next = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // Mask and node operations leave through flops, which keeps the index decode into the
  // 512-bit masks out of the state decode. They run on the free clock, so a last operation is
  // never held behind the closed gate. The dirty merge is delayed with them and still follows
  // the last mask change of its commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      node_op_valid <= 1'b0;
      mark_valid <= 1'b0;
      mark_clear_all <= 1'b0;
      dirty_merge <= 1'b0;
    end else begin
      node_op_valid <= node_op_valid_next;
      mark_valid <= mark_valid_next;
      mark_clear_all <= mark_clear_all_next;
      dirty_merge <= dirty_merge_next;
    end
    node_op_alloc <= node_op_alloc_next;
    node_op_index <= node_op_index_next;
    mark_slot <= slot_pointer;
    mark_set <= mark_set_next;
    mark_new <= mark_new_next;
    mark_index <= mark_index_next;
    dirty_merge_slot <= slot_pointer;
  end

  // Checks
`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge gclk) reset_seen <= reset_seen || rst;

  always_ff @(posedge gclk) begin
    if (reset_seen && !rst) begin
      assert (!(state == STEP_READ && level != 7'd0 && step_cycles != 8'd4))
        else $error("walk step is not four cycles");
      assert (!(state == STEP_READ && (node == 9'd0 || level > 7'd64)))
        else $error("walk reached the null index or passed depth 64");
      assert (!(state == FINISH && record_count > 7'd64))
        else $error("program longer than the path stack");
      assert (!(str_ce && str_index == 9'd0))
        else $error("structure access to the null index");
    end
  end
`endif

  // ---------------------------------------------------------------------------------------
  // Program for the slot's sequencer

  always_comb begin
    record_count = level;
    prog_start = START_AUX;
    prog_pre_valid = 1'b0;
    case (status)
      STATUS_CHANGED: begin
        prog_start = START_LEAF;
      end
      STATUS_INSERTED: begin
        prog_start = START_LEAF;
        if (empty_insert) begin
          record_count = 7'd0;
        end else if (word_type == TYPE_LEAF) begin
          record_count = level + (extension_needed ? 7'd2 : 7'd1);
        end else begin
          prog_pre_valid = extension_needed;
          record_count = level + (upper_kept ? 7'd2 : 7'd1);
        end
      end
      STATUS_DELETED: begin
        if (level == 7'd0) begin
          prog_start = START_ZERO;
          record_count = 7'd0;
        end else if (read_word[2:0] == TYPE_LEAF) begin
          record_count = upper ? level - 7'd2 : level - 7'd1;
        end else begin
          record_count = upper ? level - 7'd1 : level;
        end
      end
      default: begin
        record_count = 7'd0;
      end
    endcase
  end

  assign prog_count = record_count;
  assign prog_leaf_index = new_leaf;
  assign prog_pre_index = new_extension;
  assign prog_pre_bits = lower_bits;
  assign prog_pre_length = lower_length;
  assign prog_aux_digest = aux_digest;
  assign prog_aux_forward = aux_forward;
  assign prog_aux_forward_id = aux_forward_id;
  assign prog_status = status;

  always_comb begin
    prog_valid = 2'b00;
    prog_valid[slot_pointer] = state == FINISH;
  end

endmodule
