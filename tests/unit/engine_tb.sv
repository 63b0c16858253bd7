// Engine testbench: runs one case from tests/cases through the whole top (+case=NAME)

module engine_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_UPDATES = 1024;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Both clocks rise together, cfg at half the rate.
  always #444 core_clk = !core_clk;

  initial begin
    #444;
    forever begin
      cfg_clk = !cfg_clk;
      #888;
    end
  end

  logic         upd_valid;
  logic         upd_ready;
  logic [319:0] upd_data;
  logic         res_valid;
  logic         res_ready;
  logic [263:0] res_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [8:0]   fill_addr;
  logic [1:0]   fill_beat;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic [8:0]   drain_addr;
  logic [1:0]   drain_beat;
  logic         drain_done;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [15:0]  scan_out;

  smu u_dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_addr     (fill_addr),
    .fill_beat     (fill_beat),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_addr    (drain_addr),
    .drain_beat    (drain_beat),
    .drain_done    (drain_done),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Case data
  logic [31:0]  meta [0:5];
  logic [138:0] fill_mem [0:MAX_BEATS-1];
  logic [319:0] upd_mem [0:MAX_UPDATES-1];
  logic [263:0] res_mem [0:MAX_UPDATES-1];
  logic [138:0] drain_mem [0:MAX_BEATS-1];
  logic [31:0]  comp_mem [0:MAX_UPDATES-1];

  string case_name;
  int    errors = 0;
  bit    back_pressure;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // AXI4-Lite master
  // Inputs change on the falling edge, so the register block's clock gate never sees an enable
  // change at its rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      #1;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      @(negedge cfg_clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    #1;
    while (!s_axi_bvalid) begin
      @(negedge cfg_clk);
      #1;
    end
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    #1;
    while (!s_axi_arready) begin
      @(negedge cfg_clk);
      #1;
    end
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    #1;
    while (!s_axi_rvalid) begin
      @(negedge cfg_clk);
      #1;
    end
    data = s_axi_rdata;
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
  endtask

  // Result and drain monitors
  int       results_seen = 0;
  int       drain_seen = 0;
  longint   cycle = 0;
  longint   first_accept = -1;
  longint   last_result = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (upd_valid && upd_ready && first_accept < 0) begin
      first_accept = cycle;
    end
    if (res_valid && res_ready) begin
      if (results_seen >= meta[1]) begin
        fail("result beyond the expected count");
      end else if (res_data !== res_mem[results_seen]) begin
        fail($sformatf("result %0d: got %066h want %066h", results_seen, res_data, res_mem[results_seen]));
      end
      results_seen++;
      last_result = cycle;
    end
    if (drain_valid && drain_ready) begin
      if (drain_seen >= meta[4]) begin
        fail($sformatf("drain beat beyond the expected count: node %0d beat %0d", drain_addr, drain_beat));
      end else if ({drain_addr, drain_beat, drain_data} !== drain_mem[drain_seen]) begin
        fail($sformatf("drain beat %0d: got %035h want %035h", drain_seen, {drain_addr, drain_beat, drain_data},
                       drain_mem[drain_seen]));
      end
      drain_seen++;
    end
  end

  always @(negedge core_clk) begin
    res_ready = back_pressure ? $urandom_range(0, 3) != 0 : 1'b1;
    drain_ready = back_pressure ? $urandom_range(0, 3) != 0 : 1'b1;
  end

  // Optional trace of the engine states
  bit trace;

  always @(posedge core_clk) begin
    if (trace) begin
      $display("%0d phase %0d intake %b walker %s seq %s %s fill_ready %b upd %b/%b", cycle, u_dut.phase,
               u_dut.slot_valid, u_dut.u_walker.state.name(), u_dut.u_seq0.state.name(),
               u_dut.u_seq1.state.name(), fill_ready, upd_valid, upd_ready);
    end
  end

  // Walk step maximum
  // Every walk step is four cycles, so MAX_WALK_STEP may only ever read 0 or 4.
  bit         stats_checks = 1'b0;
  logic [7:0] walk_step_seen = 8'd0;

  always @(negedge core_clk) begin
    if (stats_checks && u_dut.max_walk_step !== walk_step_seen) begin
      walk_step_seen = u_dut.max_walk_step;
      if (walk_step_seen != 8'd0 && walk_step_seen != 8'd4) begin
        fail($sformatf("MAX_WALK_STEP %0d at cycle %0d", walk_step_seen, cycle));
      end
    end
  end

  // Statistics clears inside walks
  // With +clear_walk the stats_clear of the walker and the permutation core is pulsed in every
  // fifth cycle of a walk, one cycle later in each new walk, so over a few walks the pulses meet
  // every cycle of a step and of the outcome. A pulse counts as checked once the walk has compared
  // the step that it met.
  bit clear_walk;
  int walk_cycle = 0;
  int walk_count = 0;
  int clear_pending = 0;
  int clears_checked [1:4] = '{0, 0, 0, 0};

  function automatic int step_cycle(input string state);
    case (state)
      "STEP_READ": return 1;
      "STEP_CAPTURE": return 2;
      "STEP_COMPARE": return 3;
      "STEP_NEXT": return 4;
      default: return 0;
    endcase
  endfunction

  always @(negedge core_clk) begin
    string walker_state;
    if (clear_walk) begin
      release u_dut.stats_clear;
      walker_state = u_dut.u_walker.state.name();
      if (u_dut.core_rst || walker_state == "IDLE") begin
        walk_cycle = 0;
        clear_pending = 0;
      end else begin
        if (walk_cycle == 0) begin
          walk_count++;
        end
        walk_cycle++;

        if (walker_state == "STEP_READ" && clear_pending != 0) begin
          clears_checked[clear_pending]++;
        end
        if (step_cycle(walker_state) <= 1) begin
          clear_pending = 0;
        end

        if ((walk_cycle + walk_count) % 5 == 0) begin
          force u_dut.stats_clear = 1'b1;
          clear_pending = step_cycle(walker_state);
        end
      end
    end
  end

  // Watchdog
  longint cycle_limit = 2000000;

  always @(posedge core_clk) begin
    if (cycle > cycle_limit) begin
      $display("FAIL engine_tb %s: watchdog at cycle %0d, %0d results, %0d drain beats", case_name, cycle,
               results_seen, drain_seen);
      $finish;
    end
  end

  // Core reset alone, at the minimum length. Every core stream handshake must be low for as
  // long as the core's synchronized reset is asserted.
  task automatic core_reset_pulse;
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    while (u_dut.core_rst) begin
      @(negedge core_clk);
    end
  endtask

  always @(negedge core_clk) begin
    if (u_dut.core_rst && (upd_ready || res_valid || fill_ready || drain_valid || drain_done)) begin
      fail("a core stream handshake is high during the core reset");
    end
    if (!u_dut.core_rst && fill_ready && u_dut.phase != 2'd0) begin
      fail("fill_ready high outside LOAD");
    end
    if (!u_dut.core_rst && upd_ready && u_dut.phase != 2'd1) begin
      fail("upd_ready high outside RUN");
    end
  end

  task automatic load_batch(input bit reset_in_fill);
    int reset_beat;

    // Fill. With +reset_mid_fill the core alone is reset while beat 1 of a record is offered
    // and held, as a DMA that is not reset would hold it; the block drops the rest of that record
    // and the DMA then sends the whole list again.
    reset_beat = -1;
    if (reset_in_fill) begin
      for (int beat = meta[0] / 2; beat < meta[0]; beat++) begin
        if (reset_beat < 0 && fill_mem[beat][129:128] == 2'd1) begin
          reset_beat = beat;
        end
      end
    end
    for (int pass = 0; pass < (reset_beat >= 0 ? 2 : 1); pass++) begin
      for (int beat = 0; beat < meta[0]; beat++) begin
        @(negedge core_clk);
        fill_valid = 1'b1;
        {fill_addr, fill_beat, fill_data} = fill_mem[beat];
        if (pass == 0 && beat == reset_beat) begin
          $display("core reset while beat %0d (node %0d beat 1) is offered", beat, fill_addr);
          core_reset_pulse();
        end
        #1;
        while (!fill_ready) begin
          @(negedge core_clk);
          #1;
        end
      end
    end
    @(negedge core_clk);
    fill_valid = 1'b0;
    axi_write(12'h00c, meta[3]);
    axi_write(12'h004, 32'd1);
  endtask

  task automatic stream_updates(input int count);
    for (int update = 0; update < count; update++) begin
      @(negedge core_clk);
      upd_valid = 1'b1;
      upd_data = upd_mem[update];
      #1;
      while (!upd_ready) begin
        @(negedge core_clk);
        #1;
      end
    end
    @(negedge core_clk);
    upd_valid = 1'b0;
  endtask

  // Stimulus
  initial begin
    logic [31:0] value;
    logic [31:0] compressions;
    logic [31:0] run_cycles;
    logic [31:0] walk_step;
    logic [31:0] partial_round;
    logic [31:0] root_after;
    longint      deadline;

    upd_valid = 1'b0;
    upd_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_addr = '0;
    fill_beat = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    res_ready = 1'b1;
    drain_ready = 1'b1;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    back_pressure = $test$plusargs("backpressure");
    trace = $test$plusargs("trace");
    clear_walk = $test$plusargs("clear_walk");
    void'($value$plusargs("cycles=%d", cycle_limit));
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/fill.hex"}, fill_mem);
    $readmemh({"tests/cases/", case_name, "/upd.hex"}, upd_mem);
    $readmemh({"tests/cases/", case_name, "/res.hex"}, res_mem);
    $readmemh({"tests/cases/", case_name, "/drain.hex"}, drain_mem);
    $readmemh({"tests/cases/", case_name, "/comp.hex"}, comp_mem);

    // Reset, both domains
    repeat (6) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    if ($isunknown({upd_ready, res_valid, fill_ready, drain_valid, drain_done, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, scan_out})) begin
      fail("a control output is unknown after reset");
    end
    stats_checks = 1'b1;

    // With +reset_mid_run the core alone is reset after half the updates, which drops the
    // updates in flight, and the batch is then loaded and run again from the start.
    if ($test$plusargs("reset_mid_run")) begin
      load_batch(1'b0);
      stream_updates(meta[1] / 2);
      repeat (3000) @(negedge core_clk);
      $display("core reset during the run after %0d results", results_seen);
      core_reset_pulse();
      results_seen = 0;
      first_accept = -1;
    end
    load_batch($test$plusargs("reset_mid_fill"));
    stream_updates(meta[1]);

    deadline = cycle + 400 * longint'(meta[2]) + 20000;
    while (results_seen < meta[1] && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (results_seen < meta[1]) begin
      fail($sformatf("only %0d of %0d results", results_seen, meta[1]));
    end

    axi_read(12'h00c, root_after);
    if (root_after[8:0] !== meta[5][8:0]) begin
      fail($sformatf("root index %0d, want %0d", root_after, meta[5]));
    end
    axi_read(12'h024, compressions);
    axi_read(12'h038, run_cycles);
    axi_read(12'h030, walk_step);
    axi_read(12'h034, partial_round);
    axi_read(12'h020, value);
    if (value !== meta[1]) begin
      fail($sformatf("UPDATES %0d, want %0d", value, meta[1]));
    end
    if (compressions !== meta[2]) begin
      fail($sformatf("COMPRESSIONS %0d, want %0d", compressions, meta[2]));
    end
    if (walk_step != 32'd0 && walk_step != 32'd4) begin
      fail($sformatf("MAX_WALK_STEP %0d, want 0 or 4", walk_step));
    end

    // Drain
    axi_write(12'h004, 32'd2);
    deadline = cycle + 20 * longint'(meta[4]) + 2000;
    while (!(drain_seen >= meta[4] && drain_done) && cycle < deadline) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    if (drain_seen != meta[4]) begin
      fail($sformatf("drain beats %0d, want %0d", drain_seen, meta[4]));
    end
    if (!drain_done) begin
      fail("drain_done low after the drain");
    end
    axi_read(12'h02c, value);
    if (value !== 32'd511) begin
      fail($sformatf("FREE_NODES %0d after the drain", value));
    end

    if (clear_walk) begin
      $display("clears checked in walk step cycles 1 to 4: %0d %0d %0d %0d over %0d walks", clears_checked[1],
               clears_checked[2], clears_checked[3], clears_checked[4], walk_count);
      for (int step = 1; step <= 4; step++) begin
        if (clears_checked[step] == 0) begin
          fail($sformatf("no clear met cycle %0d of a walk step that was followed by another", step));
        end
      end
    end

    $display("FIGURE cycles_per_compression %0.1f", real'(last_result - first_accept) / real'(compressions));
    $display("FIGURE walk_step_cycles %0d", walk_step);
    $display("FIGURE partial_round_cycles %0d", partial_round);
    $display("case %s: %0d updates, %0d compressions, run cycles %0d (bench %0d)", case_name, meta[1],
             compressions, run_cycles, last_result - first_accept);
    if (errors == 0) begin
      $display("PASS engine_tb %s", case_name);
    end else begin
      $display("FAIL engine_tb %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
