// Node port. It owns the six node store macros, the valid and dirty masks and the free-node
// allocator. During updates the walker is served first on every macro, and sequencer digest
// writes take the cycles it leaves free, older slot first. The fill stream writes whole records
// in LOAD and the drain stream reads the dirty nodes back in ascending index order in DRAIN.

module smu_nodeport (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              port_rst,

  input  logic              load_phase,
  input  logic              drain_start,
  output logic              drain_finished,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [127:0]      fill_data,
  input  logic [8:0]        fill_addr,
  input  logic [1:0]        fill_beat,

  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [127:0]      drain_data,
  output logic [8:0]        drain_addr,
  output logic [1:0]        drain_beat,

  output logic [1:0]        dig_lo_ce,
  output logic [1:0]        dig_lo_we,
  output logic [1:0][7:0]   dig_lo_addr,
  output logic [1:0][127:0] dig_lo_wdata,
  input  logic [1:0][127:0] dig_lo_rdata,
  output logic [1:0]        dig_hi_ce,
  output logic [1:0]        dig_hi_we,
  output logic [1:0][7:0]   dig_hi_addr,
  output logic [1:0][127:0] dig_hi_wdata,
  input  logic [1:0][127:0] dig_hi_rdata,
  output logic [1:0]        str_ce,
  output logic [1:0]        str_we,
  output logic [1:0][7:0]   str_addr,
  output logic [1:0][127:0] str_wdata,
  input  logic [1:0][127:0] str_rdata,

  input  logic              walk_str_ce,
  input  logic              walk_str_we,
  input  logic [8:0]        walk_str_index,
  input  logic [127:0]      walk_str_wdata,
  output logic [127:0]      walk_str_rdata,
  input  logic              walk_dig_ce,
  input  logic [8:0]        walk_dig_index,
  output logic [247:0]      walk_dig_rdata,

  input  logic [1:0]        seq_wr_valid,
  input  logic [1:0][8:0]   seq_wr_index,
  input  logic [1:0][247:0] seq_wr_digest,
  input  logic              older_slot,
  output logic [1:0]        seq_wr_grant,

  input  logic              node_op_valid,
  input  logic              node_op_alloc,
  input  logic [8:0]        node_op_index,
  input  logic              dirty_merge,
  input  logic [511:0]      dirty_merge_mask,

  output logic [2:0][8:0]   alloc_index,
  output logic [2:0]        alloc_found,
  output logic              alloc_ready,
  output logic [9:0]        free_nodes
);

  localparam int GROUPS = 16;

  logic [511:0] valid_mask;
  logic [511:0] dirty_mask;
  logic         valid_touched;
  logic         valid_loaded;
  logic         dirty_loaded;

  // Lowest set bit, in two stages of 32-bit groups
  function automatic logic [4:0] lowest_in_group(input logic [31:0] bits);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        position = bit_index[4:0];
      end
    end
    return position;
  endfunction

  function automatic logic [8:0] lowest_group_index(input logic [GROUPS-1:0] any, input logic [GROUPS-1:0][4:0] low);
    logic [8:0] position;
    position = 9'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (any[group]) begin
        position = {group[3:0], low[group]};
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Fill

  logic         fill_in_valid;
  logic [127:0] fill_in_data;
  logic [8:0]   fill_in_addr;
  logic [1:0]   fill_in_beat;
  logic [1:0]   fill_expect;
  logic [8:0]   fill_record_addr;
  logic [127:0] fill_lo;
  logic [127:0] fill_hi;
  logic         fill_complete;
  logic         fill_write;
  logic [8:0]   fill_write_addr;
  logic [127:0] fill_write_str;

  assign fill_ready = load_phase && !port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= fill_valid && fill_ready;
    end
  end

  // The beat is registered every cycle and used only under fill_in_valid, which keeps the
  // input valid off the enables of 139 flops.
  always_ff @(posedge clk) begin
    fill_in_data <= fill_data;
    fill_in_addr <= fill_addr;
    fill_in_beat <= fill_beat;
  end

  // A beat out of order or for another node drops the partial record. Beat 0 always opens a
  // new one, and index 0 is never stored.
  assign fill_complete = fill_in_valid && fill_in_beat == 2'd2 && fill_expect == 2'd2 &&
                         fill_in_addr == fill_record_addr && fill_in_addr != 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_expect <= 2'd0;
    end else if (fill_in_valid) begin
      if (fill_in_beat == 2'd0 && fill_in_addr != 9'd0) begin
        fill_expect <= 2'd1;
      end else if (fill_in_beat == 2'd1 && fill_expect == 2'd1 && fill_in_addr == fill_record_addr) begin
        fill_expect <= 2'd2;
      end else begin
        fill_expect <= 2'd0;
      end
    end
  end

  logic [1:0] fill_half_load;
  logic [1:0] fill_half_clock;

  assign fill_half_load[0] = fill_in_valid && fill_in_beat == 2'd0;
  assign fill_half_load[1] = fill_in_valid && fill_in_beat == 2'd1;

  for (genvar half = 0; half < 2; half++) begin : g_fill_half
    smu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fill_half_load[half] || rst),
      .test_enable (scan_en),
      .gclk        (fill_half_clock[half])
    );
  end

  always_ff @(posedge fill_half_clock[0]) begin
    if (fill_half_load[0]) begin
      fill_record_addr <= fill_in_addr;
      fill_lo <= fill_in_data;
    end
  end

  always_ff @(posedge fill_half_clock[1]) begin
    if (fill_half_load[1]) begin
      fill_hi <= fill_in_data;
    end
  end

  // A whole record is written one cycle later from flops. The next beat 0 or 1 can only change
  // fill_lo or fill_hi at the end of that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= fill_complete;
    end
    fill_write_addr <= fill_record_addr;
    fill_write_str <= fill_in_data;
  end

  // ---------------------------------------------------------------------------------------
  // Drain

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SEARCH,
    DRAIN_LOOKUP,
    DRAIN_READ,
    DRAIN_CAPTURE,
    DRAIN_EMIT,
    DRAIN_CLEAR
  } drain_state_t;

  drain_state_t        drain_state;
  logic [1:0]          drain_settle;
  logic [8:0]          drain_node;
  logic                drain_node_valid;
  logic [2:0][127:0]   drain_record;
  logic [1:0]          drain_next_beat;
  logic [GROUPS-1:0]        dirty_group_any;
  logic [GROUPS-1:0][4:0]   dirty_group_low;
  logic [8:0]          dirty_lowest;
  logic                dirty_any;
  logic                drain_read;
  logic                drain_push;
  logic                drain_push_ready;
  logic [138:0]        drain_push_data;
  logic                drain_out_valid;
  logic [138:0]        drain_out;
  logic                drain_skid_valid;
  logic [138:0]        drain_skid;
  logic                drain_clear;

  // The group summaries follow the dirty mask a cycle later, so they load only in the cycle after
  // the mask's gate has opened.
  logic dirty_group_clock;

  smu_clock_gate u_dirty_group_gate (
    .clk         (clk),
    .enable      (dirty_loaded || rst),
    .test_enable (scan_en),
    .gclk        (dirty_group_clock)
  );

  always_ff @(posedge dirty_group_clock) begin
    if (dirty_loaded) begin
      for (int group = 0; group < GROUPS; group++) begin
        dirty_group_any[group] <= |dirty_mask[32 * group +: 32];
        dirty_group_low[group] <= lowest_in_group(dirty_mask[32 * group +: 32]);
      end
    end
  end

  assign dirty_any = |dirty_group_any;
  assign dirty_lowest = lowest_group_index(dirty_group_any, dirty_group_low);
  assign drain_read = drain_state == DRAIN_READ && drain_node_valid;
  assign drain_push = drain_state == DRAIN_EMIT && drain_push_ready;
  always_comb begin
    case (drain_next_beat)
      2'd0: drain_push_data = {drain_node, 2'd0, drain_record[0]};
      2'd1: drain_push_data = {drain_node, 2'd1, drain_record[1]};
      default: drain_push_data = {drain_node, 2'd2, drain_record[2]};
    endcase
  end
  assign drain_push_ready = !drain_skid_valid;
  assign drain_clear = drain_state == DRAIN_CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state <= DRAIN_IDLE;
      drain_settle <= 2'd0;
      drain_next_beat <= 2'd0;
      drain_finished <= 1'b0;
    end else begin
      drain_finished <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_SEARCH;
            drain_settle <= 2'd3;
          end
        end
        DRAIN_SEARCH: begin
          if (drain_settle != 2'd0) begin
            drain_settle <= drain_settle - 2'd1;
          end else if (dirty_any) begin
            drain_node <= dirty_lowest;
            drain_state <= DRAIN_LOOKUP;
          end else if (!drain_out_valid && !drain_skid_valid) begin
            drain_state <= DRAIN_CLEAR;
          end
        end
        DRAIN_CLEAR: begin
          drain_state <= DRAIN_IDLE;
          drain_finished <= 1'b1;
        end
        DRAIN_LOOKUP: begin
          drain_node_valid <= valid_mask[drain_node];
          drain_state <= DRAIN_READ;
        end
        DRAIN_READ: begin
          drain_state <= drain_node_valid ? DRAIN_CAPTURE : DRAIN_EMIT;
          drain_next_beat <= 2'd0;
        end
        DRAIN_CAPTURE: begin
          drain_state <= DRAIN_EMIT;
        end
        DRAIN_EMIT: begin
          if (drain_push) begin
            drain_next_beat <= drain_next_beat + 2'd1;
            if (drain_next_beat == 2'd2) begin
              drain_state <= DRAIN_SEARCH;
              drain_settle <= 2'd2;
            end
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // Drained record, zero for a node that is not valid
  logic drain_record_load;
  logic drain_record_clock;

  assign drain_record_load = (drain_state == DRAIN_READ && !drain_node_valid) || drain_state == DRAIN_CAPTURE;

  smu_clock_gate u_drain_record_gate (
    .clk         (clk),
    .enable      (drain_record_load || rst),
    .test_enable (scan_en),
    .gclk        (drain_record_clock)
  );

  always_ff @(posedge drain_record_clock) begin
    if (!rst && drain_record_load) begin
      if (drain_state == DRAIN_CAPTURE) begin
        drain_record[0] <= dig_lo_rdata[drain_node[0]];
        drain_record[1] <= dig_hi_rdata[drain_node[0]];
        drain_record[2] <= str_rdata[drain_node[0]];
      end else begin
        drain_record <= '0;
      end
    end
  end

  // Drain output register and skid entry
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_out_valid <= 1'b0;
      drain_skid_valid <= 1'b0;
    end else if (!drain_out_valid || drain_ready) begin
      drain_out_valid <= drain_skid_valid || drain_push;
      drain_skid_valid <= 1'b0;
    end else if (drain_push) begin
      drain_skid_valid <= 1'b1;
    end
  end

  // The skid entry loads on every push, which keeps drain_ready off its 139 enables. It always
  // holds the latest beat pushed, so while drain_skid_valid is low it holds the same beat as the
  // output register.
  logic drain_skid_clock;

  smu_clock_gate u_drain_skid_gate (
    .clk         (clk),
    .enable      (drain_push || rst),
    .test_enable (scan_en),
    .gclk        (drain_skid_clock)
  );

  always_ff @(posedge drain_skid_clock) begin
    if (rst) begin
      drain_skid <= '0;
    end else if (drain_push) begin
      drain_skid <= drain_push_data;
    end
  end

  // A cycle without a beat reloads the register from the skid entry, which holds the same beat,
  // so the port keeps the last beat taken. A hold through the register's own output would let
  // synthesis fold it into the enable and put drain_ready several gates deeper.
  // There is no reset term, since it would add a gate after the enable. In reset the register is
  // empty and there is no push, so it reloads the cleared skid entry and holds zero.
  always_ff @(posedge clk) begin
    if (!drain_out_valid || drain_ready) begin
      drain_out <= drain_push ? drain_push_data : drain_skid;
    end
  end

  // A beat loaded at edge 2 of a reset is never taken but stays in the register until edge 3, so
  // the beat outputs are gated like drain_valid.
  assign drain_valid = drain_out_valid && !port_rst;
  assign drain_addr = port_rst ? 9'd0 : drain_out[138:130];
  assign drain_beat = port_rst ? 2'd0 : drain_out[129:128];
  assign drain_data = port_rst ? 128'd0 : drain_out[127:0];

  // ---------------------------------------------------------------------------------------
  // Macro arbiters

  logic       walk_dig_bank_q;
  logic       walk_str_bank_q;
  logic [1:0] seq_bank;
  logic [1:0] bank_taken;

  assign seq_bank[0] = seq_wr_index[0][0];
  assign seq_bank[1] = seq_wr_index[1][0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_taken[bank] = (walk_dig_ce && walk_dig_index[0] == bank[0]) ||
                         (fill_write && fill_write_addr[0] == bank[0]) ||
                         (drain_read && drain_node[0] == bank[0]);
    end
    seq_wr_grant = 2'b00;
    seq_wr_grant[older_slot] = seq_wr_valid[older_slot] && !bank_taken[seq_bank[older_slot]];
    seq_wr_grant[!older_slot] = seq_wr_valid[!older_slot] && !bank_taken[seq_bank[!older_slot]] &&
                                !(seq_wr_grant[older_slot] && seq_bank[older_slot] == seq_bank[!older_slot]);
  end

  // Digest macros, lanes 0 to 3 in the low macro and 4 to 7 in the high one.
  // The write data does not wait for the grants. Fill writes only in LOAD, when no slot writes,
  // and a slot that wins a bank is always the one picked here, because the younger slot wins
  // only where the older one has no write for that bank.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic data_slot;
      data_slot = (seq_wr_valid[older_slot] && seq_bank[older_slot] == bank[0]) ? older_slot : !older_slot;
      if (fill_write) begin
        dig_lo_wdata[bank] = fill_lo;
        dig_hi_wdata[bank] = fill_hi;
      end else begin
        dig_lo_wdata[bank] = {4'd0, seq_wr_digest[data_slot][123:0]};
        dig_hi_wdata[bank] = {4'd0, seq_wr_digest[data_slot][247:124]};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      dig_lo_ce[bank] = 1'b0;
      dig_lo_we[bank] = 1'b0;
      dig_lo_addr[bank] = 8'd0;
      if (walk_dig_ce && walk_dig_index[0] == bank[0]) begin
        dig_lo_ce[bank] = 1'b1;
        dig_lo_addr[bank] = walk_dig_index[8:1];
      end else if (fill_write && fill_write_addr[0] == bank[0]) begin
        dig_lo_ce[bank] = 1'b1;
        dig_lo_we[bank] = 1'b1;
        dig_lo_addr[bank] = fill_write_addr[8:1];
      end else if (drain_read && drain_node[0] == bank[0]) begin
        dig_lo_ce[bank] = 1'b1;
        dig_lo_addr[bank] = drain_node[8:1];
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (seq_wr_grant[slot] && seq_bank[slot] == bank[0]) begin
            dig_lo_ce[bank] = 1'b1;
            dig_lo_we[bank] = 1'b1;
            dig_lo_addr[bank] = seq_wr_index[slot][8:1];
          end
        end
      end
      dig_hi_ce[bank] = dig_lo_ce[bank];
      dig_hi_we[bank] = dig_lo_we[bank];
      dig_hi_addr[bank] = dig_lo_addr[bank];
    end
  end

  // Structure macros
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      str_ce[bank] = 1'b0;
      str_we[bank] = 1'b0;
      str_addr[bank] = 8'd0;
      str_wdata[bank] = '0;
      if (walk_str_ce && walk_str_index[0] == bank[0]) begin
        str_ce[bank] = 1'b1;
        str_we[bank] = walk_str_we;
        str_addr[bank] = walk_str_index[8:1];
        str_wdata[bank] = walk_str_wdata;
      end else if (fill_write && fill_write_addr[0] == bank[0]) begin
        str_ce[bank] = 1'b1;
        str_we[bank] = 1'b1;
        str_addr[bank] = fill_write_addr[8:1];
        str_wdata[bank] = fill_write_str;
      end else if (drain_read && drain_node[0] == bank[0]) begin
        str_ce[bank] = 1'b1;
        str_addr[bank] = drain_node[8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_dig_ce) begin
      walk_dig_bank_q <= walk_dig_index[0];
    end
    if (walk_str_ce && !walk_str_we) begin
      walk_str_bank_q <= walk_str_index[0];
    end
  end

  assign walk_dig_rdata = {dig_hi_rdata[walk_dig_bank_q][123:0], dig_lo_rdata[walk_dig_bank_q][123:0]};
  assign walk_str_rdata = str_rdata[walk_str_bank_q];

  // ---------------------------------------------------------------------------------------
  // Valid and dirty masks

  // Each mask has its own clock gate on the cycles that write it. A registered copy of each load
  // condition then gates the summaries that follow the mask a cycle later.
  logic valid_load;
  logic dirty_load;
  logic valid_clock;
  logic dirty_clock;

  assign valid_touched = fill_write || node_op_valid || drain_clear;
  assign valid_load = valid_touched;
  assign dirty_load = (node_op_valid && !node_op_alloc) || dirty_merge || drain_state == DRAIN_READ || drain_clear;

  smu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_load || rst),
    .test_enable (scan_en),
    .gclk        (valid_clock)
  );

  smu_clock_gate u_dirty_gate (
    .clk         (clk),
    .enable      (dirty_load || rst),
    .test_enable (scan_en),
    .gclk        (dirty_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      valid_mask <= '0;
    end else if (valid_load) begin
      if (fill_write) begin
        valid_mask[fill_write_addr] <= fill_write_str[2:0] != 3'd0;
      end
      if (node_op_valid) begin
        valid_mask[node_op_index] <= node_op_alloc;
      end
      if (drain_clear) begin
        valid_mask <= '0;
      end
    end
  end

  always_ff @(posedge dirty_clock) begin
    if (rst) begin
      dirty_mask <= '0;
    end else if (dirty_load) begin
      if (node_op_valid && !node_op_alloc) begin
        dirty_mask[node_op_index] <= 1'b1;
      end
      if (dirty_merge) begin
        dirty_mask <= dirty_mask | dirty_merge_mask;
      end
      if (drain_state == DRAIN_READ) begin
        dirty_mask[drain_node] <= 1'b0;
      end
      if (drain_clear) begin
        dirty_mask <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_loaded <= valid_load || rst;
    dirty_loaded <= dirty_load || rst;
  end

  // ---------------------------------------------------------------------------------------
  // Allocator
  // Three passes of the two-stage encoder find the three lowest free nodes. Any change to the
  // valid mask starts the search again, and alloc_ready stays low until it ends.

  logic [511:0]           alloc_work;
  logic [2:0]             alloc_step;
  logic [1:0]             alloc_pass;
  logic [GROUPS-1:0]      alloc_group_any;
  logic [GROUPS-1:0][4:0] alloc_group_low;
  logic [8:0]             alloc_lowest;

  logic                   alloc_load;
  logic                   alloc_clock;

  assign alloc_lowest = lowest_group_index(alloc_group_any, alloc_group_low);

  // The allocator's registers change only during a search, which ends in step 3
  assign alloc_load = valid_touched || alloc_step <= 3'd2;

  smu_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_load || rst),
    .test_enable (scan_en),
    .gclk        (alloc_clock)
  );

  always_ff @(posedge alloc_clock) begin
    if (rst || valid_touched) begin
      alloc_step <= 3'd0;
      alloc_pass <= 2'd0;
      alloc_ready <= 1'b0;
    end else begin
      case (alloc_step)
        3'd0: begin
          alloc_work <= ~valid_mask & {{511{1'b1}}, 1'b0};
          alloc_step <= 3'd1;
        end
        3'd1: begin
          for (int group = 0; group < GROUPS; group++) begin
            alloc_group_any[group] <= |alloc_work[32 * group +: 32];
            alloc_group_low[group] <= lowest_in_group(alloc_work[32 * group +: 32]);
          end
          alloc_step <= 3'd2;
        end
        3'd2: begin
          alloc_index[alloc_pass] <= alloc_lowest;
          alloc_found[alloc_pass] <= |alloc_group_any;
          if (|alloc_group_any) begin
            alloc_work[alloc_lowest] <= 1'b0;
          end
          if (alloc_pass == 2'd2) begin
            alloc_step <= 3'd3;
            alloc_ready <= 1'b1;
          end else begin
            alloc_pass <= alloc_pass + 2'd1;
            alloc_step <= 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Free count, in three register stages: 16-bit words, quarters, total
  // Each stage follows the one before a cycle later, so each loads only in the cycle after the
  // stage before it has loaded.
  logic [31:0][4:0] free_word_count;
  logic [3:0][7:0]  free_quarter_count;
  logic             words_loaded;
  logic             quarters_loaded;
  logic [2:0]       free_stage_load;
  logic [2:0]       free_stage_clock;

  assign free_stage_load = {quarters_loaded, words_loaded, valid_loaded};

  for (genvar stage = 0; stage < 3; stage++) begin : g_free_stage
    smu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (free_stage_load[stage] || rst),
      .test_enable (scan_en),
      .gclk        (free_stage_clock[stage])
    );
  end

  always_ff @(posedge clk) begin
    words_loaded <= valid_loaded || rst;
    quarters_loaded <= words_loaded || rst;
  end

  always_ff @(posedge free_stage_clock[0]) begin
    if (free_stage_load[0]) begin
      for (int word = 0; word < 32; word++) begin
        logic [4:0] count;
        count = 5'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          count = count + 5'(!valid_mask[16 * word + bit_index] && (word != 0 || bit_index != 0));
        end
        free_word_count[word] <= count;
      end
    end
  end

  always_ff @(posedge free_stage_clock[1]) begin
    if (free_stage_load[1]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [7:0] count;
        count = 8'd0;
        for (int word = 0; word < 8; word++) begin
          count = count + {3'd0, free_word_count[8 * quarter + word]};
        end
        free_quarter_count[quarter] <= count;
      end
    end
  end

  always_ff @(posedge free_stage_clock[2]) begin
    if (free_stage_load[2]) begin
      free_nodes <= {2'd0, free_quarter_count[0]} + {2'd0, free_quarter_count[1]} +
                    {2'd0, free_quarter_count[2]} + {2'd0, free_quarter_count[3]};
    end
  end

  // ---------------------------------------------------------------------------------------
  // Checks

`ifndef SYNTHESIS
  // A random start can hold any state until the first reset, so nothing is judged before it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) reset_seen <= reset_seen || rst;

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(seq_wr_grant[0] && seq_wr_grant[1] && seq_bank[0] == seq_bank[1]))
        else $error("two digest writes granted on one bank");
      assert (!(fill_write && seq_wr_grant != 2'b00))
        else $error("fill and slot writes in one cycle");
      assert (!(walk_str_ce && (fill_write || drain_read)))
        else $error("walker structure access outside RUN");
      assert (!(node_op_valid && node_op_alloc && valid_mask[node_op_index]))
        else $error("allocated node is already valid");
      assert (!(node_op_valid && node_op_index == 9'd0))
        else $error("node operation on the null index");
    end
  end
`endif

endmodule
