// Node port unit testbench: fill sequencing, drain order and contents, allocator and free count

module engine_nodeport_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // Stimulus moves and checks sample on the falling edge. Inputs that changed on the rising edge
  // would race the gated clocks of the node port's registers in a two-state simulator.

  logic              load_phase;
  logic              drain_start;
  logic              drain_finished;
  logic              fill_valid;
  logic              fill_ready;
  logic [127:0]      fill_data;
  logic [8:0]        fill_addr;
  logic [1:0]        fill_beat;
  logic              drain_valid;
  logic              drain_ready;
  logic [127:0]      drain_data;
  logic [8:0]        drain_addr;
  logic [1:0]        drain_beat;
  logic [1:0]        dig_lo_ce;
  logic [1:0]        dig_lo_we;
  logic [1:0][7:0]   dig_lo_addr;
  logic [1:0][127:0] dig_lo_wdata;
  logic [1:0][127:0] dig_lo_rdata;
  logic [1:0]        dig_hi_ce;
  logic [1:0]        dig_hi_we;
  logic [1:0][7:0]   dig_hi_addr;
  logic [1:0][127:0] dig_hi_wdata;
  logic [1:0][127:0] dig_hi_rdata;
  logic [1:0]        str_ce;
  logic [1:0]        str_we;
  logic [1:0][7:0]   str_addr;
  logic [1:0][127:0] str_wdata;
  logic [1:0][127:0] str_rdata;
  logic [127:0]      walk_str_rdata;
  logic [247:0]      walk_dig_rdata;
  logic [1:0]        seq_wr_grant;
  logic              node_op_valid;
  logic              node_op_alloc;
  logic [8:0]        node_op_index;
  logic              dirty_merge;
  logic [511:0]      dirty_merge_mask;
  logic [2:0][8:0]   alloc_index;
  logic [2:0]        alloc_found;
  logic              alloc_ready;
  logic [9:0]        free_nodes;

  int errors = 0;

  smu_nodeport u_dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .port_rst         (rst),
    .load_phase       (load_phase),
    .drain_start      (drain_start),
    .drain_finished   (drain_finished),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_addr        (fill_addr),
    .fill_beat        (fill_beat),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_data       (drain_data),
    .drain_addr       (drain_addr),
    .drain_beat       (drain_beat),
    .dig_lo_ce        (dig_lo_ce),
    .dig_lo_we        (dig_lo_we),
    .dig_lo_addr      (dig_lo_addr),
    .dig_lo_wdata     (dig_lo_wdata),
    .dig_lo_rdata     (dig_lo_rdata),
    .dig_hi_ce        (dig_hi_ce),
    .dig_hi_we        (dig_hi_we),
    .dig_hi_addr      (dig_hi_addr),
    .dig_hi_wdata     (dig_hi_wdata),
    .dig_hi_rdata     (dig_hi_rdata),
    .str_ce           (str_ce),
    .str_we           (str_we),
    .str_addr         (str_addr),
    .str_wdata        (str_wdata),
    .str_rdata        (str_rdata),
    .walk_str_ce      (1'b0),
    .walk_str_we      (1'b0),
    .walk_str_index   (9'd0),
    .walk_str_wdata   (128'd0),
    .walk_str_rdata   (walk_str_rdata),
    .walk_dig_ce      (1'b0),
    .walk_dig_index   (9'd0),
    .walk_dig_rdata   (walk_dig_rdata),
    .seq_wr_valid     (2'b00),
    .seq_wr_index     ('0),
    .seq_wr_digest    ('0),
    .older_slot       (1'b0),
    .seq_wr_grant     (seq_wr_grant),
    .node_op_valid    (node_op_valid),
    .node_op_alloc    (node_op_alloc),
    .node_op_index    (node_op_index),
    .dirty_merge      (dirty_merge),
    .dirty_merge_mask (dirty_merge_mask),
    .alloc_index      (alloc_index),
    .alloc_found      (alloc_found),
    .alloc_ready      (alloc_ready),
    .free_nodes       (free_nodes)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    smu_sram_256x128 u_dig_lo (
      .clk   (clk),
      .ce    (dig_lo_ce[bank]),
      .we    (dig_lo_we[bank]),
      .addr  (dig_lo_addr[bank]),
      .wdata (dig_lo_wdata[bank]),
      .rdata (dig_lo_rdata[bank])
    );
    smu_sram_256x128 u_dig_hi (
      .clk   (clk),
      .ce    (dig_hi_ce[bank]),
      .we    (dig_hi_we[bank]),
      .addr  (dig_hi_addr[bank]),
      .wdata (dig_hi_wdata[bank]),
      .rdata (dig_hi_rdata[bank])
    );
    smu_sram_256x128 u_str (
      .clk   (clk),
      .ce    (str_ce[bank]),
      .we    (str_we[bank]),
      .addr  (str_addr[bank]),
      .wdata (str_wdata[bank]),
      .rdata (str_rdata[bank])
    );
  end

  // Reference contents
  logic [2:0][127:0] stored [0:511];
  logic              stored_valid [0:511];

  function automatic logic [127:0] beat_word(input int node, input int beat, input int salt);
    logic [127:0] word;
    word = {32'(node * 7 + salt), 32'(beat), 32'(node ^ salt), 32'hc0de0000 + 32'(node)};
    if (beat == 2) begin
      word[2:0] = 3'(1 + (node % 4));
    end
    return word;
  endfunction

  task automatic send_beat(input int node, input int beat, input logic [127:0] word);
    fill_valid <= 1'b1;
    fill_addr <= 9'(node);
    fill_beat <= 2'(beat);
    fill_data <= word;
    @(negedge clk);
    while (!fill_ready) begin
      @(negedge clk);
    end
    fill_valid <= 1'b0;
  endtask

  task automatic fill_node(input int node, input int salt, input logic [2:0] node_type);
    logic [127:0] word;
    for (int beat = 0; beat < 3; beat++) begin
      word = beat_word(node, beat, salt);
      if (beat == 2) begin
        word[2:0] = node_type;
      end
      stored[node][beat] = word;
      send_beat(node, beat, word);
    end
    stored_valid[node] = node_type != 3'd0;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic wait_alloc;
    @(negedge clk);
    while (!alloc_ready) begin
      @(negedge clk);
    end
  endtask

  // Drain collector
  int drained_count;
  logic [138:0] drained [0:2047];
  logic stall_pattern;
  logic ready_held;
  logic [138:0] last_taken;

  always @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      drained[drained_count] = {drain_addr, drain_beat, drain_data};
      drained_count++;
    end
    if (rst) begin
      last_taken = '0;
    end else if (drain_valid && drain_ready) begin
      last_taken = {drain_addr, drain_beat, drain_data};
    end
    drain_ready <= ready_held ? 1'b0 : stall_pattern ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // Drain outputs between beats
  function automatic string beat_text(input logic [138:0] beat);
    return $sformatf("node %0d beat %0d data %h", beat[138:130], beat[129:128], beat[127:0]);
  endfunction

  // A reset that moves on this falling edge may be read before or after the move. Either reading
  // works, because the outputs must be zero whenever the reset is high.
  int idle_mismatches = 0;

  always @(negedge clk) begin
    logic [138:0] expected;
    expected = rst ? '0 : last_taken;
    if (!drain_valid && {drain_addr, drain_beat, drain_data} != expected) begin
      idle_mismatches++;
      if (idle_mismatches <= 6) begin
        $display("FAIL drain outputs at %0t with drain_valid low: %s, expected %s", $time,
                 beat_text({drain_addr, drain_beat, drain_data}), beat_text(expected));
      end
    end
  end

  task automatic check_outputs_zero(input string when);
    check(!drain_valid && drain_addr == 9'd0 && drain_beat == 2'd0 && drain_data == 128'd0,
          $sformatf("drain outputs zero %s, got valid %0b %s", when, drain_valid,
                    beat_text({drain_addr, drain_beat, drain_data})));
  endtask

  logic [511:0] expected_dirty;
  int           expected_free;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    fill_valid = 1'b0;
    fill_data = '0;
    fill_addr = '0;
    fill_beat = '0;
    load_phase = 1'b1;
    drain_start = 1'b0;
    node_op_valid = 1'b0;
    node_op_alloc = 1'b0;
    node_op_index = 9'd0;
    dirty_merge = 1'b0;
    dirty_merge_mask = '0;
    drained_count = 0;
    stall_pattern = 1'b0;
    ready_held = 1'b0;
    for (int node = 0; node < 512; node++) begin
      stored_valid[node] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    check_outputs_zero("after the first reset");

    // Whole records, a free record and a refill
    fill_node(1, 0, 3'd3);
    fill_node(2, 0, 3'd2);
    fill_node(4, 0, 3'd1);
    fill_node(300, 0, 3'd4);
    fill_node(511, 0, 3'd2);
    fill_node(7, 0, 3'd2);
    fill_node(7, 5, 3'd0);

    // Beats out of order are dropped with the partial record
    send_beat(9, 1, beat_word(9, 1, 1));
    send_beat(9, 2, beat_word(9, 2, 1));
    send_beat(10, 0, beat_word(10, 0, 1));
    send_beat(10, 2, beat_word(10, 2, 1));
    send_beat(11, 0, beat_word(11, 0, 1));
    send_beat(11, 1, beat_word(11, 1, 1));
    send_beat(12, 2, beat_word(12, 2, 1));
    send_beat(3, 0, beat_word(3, 0, 1));
    send_beat(5, 1, beat_word(5, 1, 1));
    send_beat(3, 2, beat_word(3, 2, 1));
    send_beat(0, 0, beat_word(0, 0, 1));
    send_beat(0, 1, beat_word(0, 1, 1));
    send_beat(0, 2, beat_word(0, 2, 1));

    // Beat 0 restarts a record
    send_beat(6, 0, beat_word(6, 0, 9));
    fill_node(6, 2, 3'd3);

    repeat (2) @(negedge clk);

    // Allocator: nodes 1, 2, 4, 6, 300, 511 valid
    wait_alloc();
    check(alloc_found == 3'b111, "three free nodes found");
    check(alloc_index[0] == 9'd3 && alloc_index[1] == 9'd5 && alloc_index[2] == 9'd7,
          $sformatf("lowest free 3 5 7, got %0d %0d %0d", alloc_index[0], alloc_index[1], alloc_index[2]));
    repeat (3) @(negedge clk);
    check(free_nodes == 10'd505, $sformatf("free nodes 505, got %0d", free_nodes));

    load_phase <= 1'b0;

    // Commit-like changes: allocate 3, free 2, mark 1 and 300 dirty
    expected_dirty = '0;
    @(negedge clk);
    node_op_valid <= 1'b1;
    node_op_alloc <= 1'b1;
    node_op_index <= 9'd3;
    @(negedge clk);
    node_op_alloc <= 1'b0;
    node_op_index <= 9'd2;
    @(negedge clk);
    node_op_valid <= 1'b0;
    dirty_merge <= 1'b1;
    dirty_merge_mask <= '0;
    dirty_merge_mask[1] <= 1'b1;
    dirty_merge_mask[3] <= 1'b1;
    dirty_merge_mask[300] <= 1'b1;
    @(negedge clk);
    dirty_merge <= 1'b0;
    stored[3][0] = 'x;
    expected_dirty[1] = 1'b1;
    expected_dirty[2] = 1'b1;
    expected_dirty[3] = 1'b1;
    expected_dirty[300] = 1'b1;
    stored_valid[2] = 1'b0;
    wait_alloc();
    check(alloc_index[0] == 9'd2 && alloc_index[1] == 9'd5 && alloc_index[2] == 9'd7,
          $sformatf("lowest free 2 5 7, got %0d %0d %0d", alloc_index[0], alloc_index[1], alloc_index[2]));

    // Drain with back-pressure
    stall_pattern = 1'b1;
    drain_start <= 1'b1;
    @(negedge clk);
    drain_start <= 1'b0;
    while (!drain_finished) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    check(drained_count == 12, $sformatf("12 drain beats, got %0d", drained_count));
    begin
      int position;
      position = 0;
      for (int node = 0; node < 512; node++) begin
        if (expected_dirty[node]) begin
          for (int beat = 0; beat < 3; beat++) begin
            logic [127:0] want;
            want = stored_valid[node] ? stored[node][beat] : 128'd0;
            check(drained[position][138:130] == 9'(node) && drained[position][129:128] == 2'(beat),
                  $sformatf("drain beat %0d is node %0d beat %0d", position, node, beat));
            if (node != 3) begin
              check(drained[position][127:0] == want, $sformatf("drain data node %0d beat %0d", node, beat));
            end
            position++;
          end
        end
      end
    end
    repeat (4) @(negedge clk);
    check(free_nodes == 10'd511, $sformatf("store empty after drain, free %0d", free_nodes));

    // A drain with nothing dirty ends at once
    drained_count = 0;
    drain_start <= 1'b1;
    @(negedge clk);
    drain_start <= 1'b0;
    begin
      int waited;
      waited = 0;
      while (!drain_finished && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      check(drain_finished, "empty drain finishes");
    end
    check(drained_count == 0, "empty drain sends nothing");

    // Core reset after a drain
    check(last_taken[138:130] == 9'd300 && last_taken[129:128] == 2'd2, "last beat taken is node 300 beat 2");
    rst <= 1'b1;
    repeat (4) begin
      @(negedge clk);
      check_outputs_zero("during a core reset after a drain");
    end
    rst <= 1'b0;
    @(negedge clk);
    check_outputs_zero("after a core reset that follows a drain");

    // Core reset while a beat is offered and not taken
    load_phase <= 1'b1;
    @(negedge clk);
    fill_node(5, 3, 3'd2);
    repeat (2) @(negedge clk);
    load_phase <= 1'b0;
    dirty_merge <= 1'b1;
    dirty_merge_mask <= '0;
    dirty_merge_mask[5] <= 1'b1;
    @(negedge clk);
    dirty_merge <= 1'b0;
    ready_held = 1'b1;
    drained_count = 0;
    drain_start <= 1'b1;
    @(negedge clk);
    drain_start <= 1'b0;
    begin
      int waited;
      waited = 0;
      while (!drain_valid && waited < 20) begin
        @(negedge clk);
        waited++;
      end
    end
    check(drain_valid && drain_addr == 9'd5 && drain_beat == 2'd0 && drain_data == stored[5][0],
          "node 5 beat 0 offered before the reset");

    // The beat was loaded at the rising edge just before, edge 2 of this reset. The first sample
    // waits a moment after the falling edge, so it sees the reset high ahead of edge 3.
    rst <= 1'b1;
    #1;
    check_outputs_zero("with the reset high after edge 2");
    repeat (4) begin
      @(negedge clk);
      check_outputs_zero("during a core reset with a beat held");
    end
    rst <= 1'b0;
    ready_held = 1'b0;
    repeat (8) begin
      @(negedge clk);
      check_outputs_zero("after a core reset with a beat held");
    end
    check(drained_count == 0, $sformatf("no beat taken around the reset, got %0d", drained_count));

    check(idle_mismatches == 0,
          $sformatf("drain outputs keep the last beat taken while drain_valid is low, %0d cycles differ",
                    idle_mismatches));

    if (errors == 0) begin
      $display("PASS engine_nodeport_tb");
    end else begin
      $display("FAIL engine_nodeport_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL engine_nodeport_tb: timeout");
    $finish;
  end

endmodule
