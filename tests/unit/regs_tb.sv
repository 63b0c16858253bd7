// Unit testbench of smu_regs, smu_cfg_bridge and the SRAM wrappers

module regs_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 444.5;

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_ROOT_INDEX        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE        = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS        = 12'h014;
  localparam logic [11:0] ADDR_UPDATES           = 12'h020;
  localparam logic [11:0] ADDR_COMPRESSIONS      = 12'h024;
  localparam logic [11:0] ADDR_ERRORS            = 12'h028;
  localparam logic [11:0] ADDR_FREE_NODES        = 12'h02C;
  localparam logic [11:0] ADDR_MAX_WALK_STEP     = 12'h030;
  localparam logic [11:0] ADDR_MAX_PARTIAL_ROUND = 12'h034;
  localparam logic [11:0] ADDR_RUN_CYCLES        = 12'h038;

  localparam logic [1:0] PHASE_LOAD = 2'd0;
  localparam logic [1:0] PHASE_RUN = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_rst;
  logic cfg_rst;
  logic scan_en;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        cfg_toggle;
  logic        cfg_req;
  logic        cfg_req_root;
  logic [8:0]  cfg_req_data;
  logic [1:0]  cfg_req_strb;
  logic        core_ack;
  logic        core_drain_done;
  logic        core_error;
  logic        core_in_reset;
  logic [1:0]  core_phase;
  logic        core_busy;
  logic [8:0]  core_root_index;
  logic [31:0] core_updates;
  logic [31:0] core_compressions;
  logic [31:0] core_errors;
  logic [9:0]  core_free_nodes;
  logic [7:0]  core_max_walk_step;
  logic [7:0]  core_max_partial_round;
  logic [31:0] core_run_cycles;

  logic        cmd_start_run;
  logic        cmd_start_drain;
  logic        cmd_clear_stats;
  logic        cmd_root_write;
  logic [8:0]  cmd_root_index;

  logic [1:0]  phase;
  logic        busy;
  logic [8:0]  root_index;
  logic [31:0] updates;
  logic [31:0] compressions;
  logic [31:0] errors;
  logic [9:0]  free_nodes;
  logic [7:0]  max_walk_step;
  logic [7:0]  max_partial_round;
  logic [31:0] run_cycles;
  logic        evt_drain_done;
  logic        evt_error;
  logic        tb_busy;

  int failures = 0;

  // Clocks
  // Both edges come from one process, so cfg_clk rises in the same step as every second core_clk rise.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // Design under test
  smu_rst_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  smu_rst_sync u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  smu_regs u_regs (
    .clk                    (cfg_clk),
    .rst                    (cfg_rst),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awprot           (s_axi_awprot),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arprot           (s_axi_arprot),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .irq                    (irq),
    .cfg_toggle             (cfg_toggle),
    .cfg_req                (cfg_req),
    .cfg_req_root           (cfg_req_root),
    .cfg_req_data           (cfg_req_data),
    .cfg_req_strb           (cfg_req_strb),
    .core_ack               (core_ack),
    .core_drain_done        (core_drain_done),
    .core_error             (core_error),
    .core_in_reset          (core_in_reset),
    .core_phase             (core_phase),
    .core_busy              (core_busy),
    .core_root_index        (core_root_index),
    .core_updates           (core_updates),
    .core_compressions      (core_compressions),
    .core_errors            (core_errors),
    .core_free_nodes        (core_free_nodes),
    .core_max_walk_step     (core_max_walk_step),
    .core_max_partial_round (core_max_partial_round),
    .core_run_cycles        (core_run_cycles)
  );

  smu_cfg_bridge u_bridge (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .cfg_rst                (cfg_rst),
    .scan_en                (scan_en),
    .cfg_toggle             (cfg_toggle),
    .cfg_req                (cfg_req),
    .cfg_req_root           (cfg_req_root),
    .cfg_req_data           (cfg_req_data),
    .cfg_req_strb           (cfg_req_strb),
    .core_ack               (core_ack),
    .core_drain_done        (core_drain_done),
    .core_error             (core_error),
    .core_in_reset          (core_in_reset),
    .core_phase             (core_phase),
    .core_busy              (core_busy),
    .core_root_index        (core_root_index),
    .core_updates           (core_updates),
    .core_compressions      (core_compressions),
    .core_errors            (core_errors),
    .core_free_nodes        (core_free_nodes),
    .core_max_walk_step     (core_max_walk_step),
    .core_max_partial_round (core_max_partial_round),
    .core_run_cycles        (core_run_cycles),
    .cmd_start_run          (cmd_start_run),
    .cmd_start_drain        (cmd_start_drain),
    .cmd_clear_stats        (cmd_clear_stats),
    .cmd_root_write         (cmd_root_write),
    .cmd_root_index         (cmd_root_index),
    .phase                  (phase),
    .busy                   (busy),
    .root_index             (root_index),
    .updates                (updates),
    .compressions           (compressions),
    .errors                 (errors),
    .free_nodes             (free_nodes),
    .max_walk_step          (max_walk_step),
    .max_partial_round      (max_partial_round),
    .run_cycles             (run_cycles),
    .evt_drain_done         (evt_drain_done),
    .evt_error              (evt_error)
  );

  // Core stand-in
  // Phase and root index follow the commands the way the core datapath must. The statistics
  // are fixed patterns, zero in reset, and CLEAR_STATS is only counted.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= PHASE_LOAD;
      root_index <= 9'h0;
    end else begin
      if (cmd_start_run && phase == PHASE_LOAD) begin
        phase <= PHASE_RUN;
      end
      if (cmd_start_drain && phase == PHASE_RUN) begin
        phase <= PHASE_DRAIN;
      end
      if (evt_drain_done && phase == PHASE_DRAIN) begin
        phase <= PHASE_LOAD;
        root_index <= 9'h0;
      end
      if (cmd_root_write && phase == PHASE_LOAD) begin
        root_index <= cmd_root_index;
      end
    end
  end

  assign busy = tb_busy && !core_rst;
  assign updates = core_rst ? 32'h0 : 32'h1234_5678;
  assign compressions = core_rst ? 32'h0 : 32'h9ABC_DEF0;
  assign errors = core_rst ? 32'h0 : 32'h0000_0A5A;
  assign free_nodes = core_rst ? 10'h0 : 10'h1FF;
  assign max_walk_step = core_rst ? 8'h0 : 8'h04;
  assign max_partial_round = core_rst ? 8'h0 : 8'h09;
  assign run_cycles = core_rst ? 32'h0 : 32'h8765_4321;

  // Monitors
  int core_cycle = 0;
  int start_run_count = 0;
  int start_drain_count = 0;
  int clear_stats_count = 0;
  int root_write_count = 0;
  int drain_taken = 0;
  int error_taken = 0;
  int ack_taken = 0;
  int last_pulse_cycle = 0;
  logic any_cmd_last = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (cmd_start_run) start_run_count <= start_run_count + 1;
    if (cmd_start_drain) start_drain_count <= start_drain_count + 1;
    if (cmd_clear_stats) clear_stats_count <= clear_stats_count + 1;
    if (cmd_root_write) root_write_count <= root_write_count + 1;
    if (cmd_start_run || cmd_start_drain || cmd_clear_stats || cmd_root_write) begin
      last_pulse_cycle <= core_cycle;
    end
    any_cmd_last <= cmd_start_run || cmd_start_drain || cmd_clear_stats || cmd_root_write;
    if (any_cmd_last && (cmd_start_run || cmd_start_drain || cmd_clear_stats || cmd_root_write)) begin
      fail("a command pulse lasted two core cycles");
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst && core_drain_done) drain_taken <= drain_taken + 1;
    if (!cfg_rst && core_error) error_taken <= error_taken + 1;
    if (!cfg_rst && core_ack && cfg_req) ack_taken <= ack_taken + 1;
    if (!cfg_rst && core_ack && !cfg_req) fail("acknowledge without a request");
    if (cfg_rst && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("an AXI ready or valid is high during the cfg reset");
    end
  end

  // Watchdog
  initial begin
    #(20_000_000);
    fail("watchdog");
    $fatal(1, "regs_tb: watchdog expired");
  end

  // Helpers
  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t: %s", $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #100;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #100;
    end
  endtask

  // Start the next core cycle right after a cfg edge (even) or halfway through a cfg cycle (odd)
  task automatic core_align(input bit odd);
    @(posedge core_clk);
    if (cfg_clk == odd) begin
      @(posedge core_clk);
    end
    #100;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    bit hit;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      hit = s_axi_arready;
      cfg_cycles(1);
      waited++;
      if (waited > 20) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        break;
      end
    end while (!hit);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      hit = s_axi_rvalid;
      data = s_axi_rdata;
      if (hit && s_axi_rresp !== 2'b00) fail("read response not OKAY");
      cfg_cycles(1);
      waited++;
      if (waited > 20) begin
        fail($sformatf("no read data for 0x%03h", address));
        break;
      end
    end while (!hit);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    axi_read(address, data);
    expect_value($sformatf("read of 0x%03h", address), data, wanted);
  endtask

  // Present address and data together, then wait for the B response
  task automatic axi_write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit aw_hit;
    bit w_hit;
    int waited;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      cfg_cycles(1);
      if (aw_hit) s_axi_awvalid = 1'b0;
      if (w_hit) s_axi_wvalid = 1'b0;
      waited++;
      if (waited > 20) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic axi_write_finish(input int limit, output int waited);
    bit hit;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      hit = s_axi_bvalid;
      if (hit && s_axi_bresp !== 2'b00) fail("write response not OKAY");
      cfg_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("no write response");
        break;
      end
    end while (!hit);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    axi_write_start(address, data, strobe);
    axi_write_finish(20, waited);
  endtask

  task automatic pulse_event(input bit error, input bit odd);
    core_align(odd);
    if (error) evt_error = 1'b1;
    else evt_drain_done = 1'b1;
    core_cycles(1);
    evt_error = 1'b0;
    evt_drain_done = 1'b0;
  endtask

  task automatic check_counts(input string where, input int run, input int drain, input int clear, input int root);
    expect_value({where, ": START_RUN pulses"}, start_run_count, run);
    expect_value({where, ": START_DRAIN pulses"}, start_drain_count, drain);
    expect_value({where, ": CLEAR_STATS pulses"}, clear_stats_count, clear);
    expect_value({where, ": root writes"}, root_write_count, root);
  endtask

  // SRAM wrappers
  logic         node_ce;
  logic         node_we;
  logic [7:0]   node_addr;
  logic [127:0] node_wdata;
  logic [127:0] node_rdata;
  logic         stack_ce;
  logic         stack_we;
  logic [5:0]   stack_addr;
  logic [255:0] stack_wdata;
  logic [255:0] stack_rdata;

  smu_sram_256x128 u_node_sram (
    .clk   (core_clk),
    .ce    (node_ce),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata)
  );

  smu_sram_64x256 u_stack_sram (
    .clk   (core_clk),
    .ce    (stack_ce),
    .we    (stack_we),
    .addr  (stack_addr),
    .wdata (stack_wdata),
    .rdata (stack_rdata)
  );

  function automatic logic [127:0] node_pattern(input int index, input int salt);
    return {4{32'(index * 32'h01000193 + salt)}} ^ {32'h0, 32'(index), 32'(salt), 32'hA5A5_0000};
  endfunction

  function automatic logic [255:0] stack_pattern(input int index, input int salt);
    return {node_pattern(index, salt + 7), node_pattern(index + 64, salt)};
  endfunction

  task automatic node_access(input bit write, input int address, input logic [127:0] data);
    node_ce = 1'b1;
    node_we = write;
    node_addr = 8'(address);
    node_wdata = data;
    core_cycles(1);
    node_ce = 1'b0;
    node_we = 1'b0;
  endtask

  task automatic stack_access(input bit write, input int address, input logic [255:0] data);
    stack_ce = 1'b1;
    stack_we = write;
    stack_addr = 6'(address);
    stack_wdata = data;
    core_cycles(1);
    stack_ce = 1'b0;
    stack_we = 1'b0;
  endtask

  task automatic test_srams();
    logic [127:0] last_node;
    logic [255:0] last_stack;

    for (int i = 0; i < 256; i++) node_access(1'b1, i, node_pattern(i, 1));
    for (int i = 0; i < 64; i++) stack_access(1'b1, i, stack_pattern(i, 1));

    // Read every word, data valid in the cycle after the read
    for (int i = 0; i < 256; i++) begin
      node_access(1'b0, i, '0);
      if (node_rdata !== node_pattern(i, 1)) fail($sformatf("node SRAM word %0d reads wrong", i));
    end
    for (int i = 0; i < 64; i++) begin
      stack_access(1'b0, i, '0);
      if (stack_rdata !== stack_pattern(i, 1)) fail($sformatf("stack SRAM word %0d reads wrong", i));
    end

    // Read after write, and rdata held over writes and idle cycles
    for (int i = 0; i < 256; i += 37) begin
      last_node = node_rdata;
      node_access(1'b1, i, node_pattern(i, 2));
      if (node_rdata !== last_node) fail("node SRAM rdata changed on a write");
      core_cycles(2);
      if (node_rdata !== last_node) fail("node SRAM rdata changed while idle");
      node_access(1'b0, i, '0);
      if (node_rdata !== node_pattern(i, 2)) fail($sformatf("node SRAM read after write of word %0d", i));
      node_access(1'b0, (i + 1) % 256, '0);
      if (node_rdata !== node_pattern((i + 1) % 256, 1)) fail("node SRAM write disturbed its neighbour");
    end
    for (int i = 0; i < 64; i += 13) begin
      last_stack = stack_rdata;
      stack_access(1'b1, i, stack_pattern(i, 2));
      if (stack_rdata !== last_stack) fail("stack SRAM rdata changed on a write");
      core_cycles(2);
      if (stack_rdata !== last_stack) fail("stack SRAM rdata changed while idle");
      stack_access(1'b0, i, '0);
      if (stack_rdata !== stack_pattern(i, 2)) fail($sformatf("stack SRAM read after write of word %0d", i));
    end

    // Back-to-back write then read of one word
    node_ce = 1'b1;
    node_we = 1'b1;
    node_addr = 8'd200;
    node_wdata = '1;
    core_cycles(1);
    node_we = 1'b0;
    core_cycles(1);
    node_ce = 1'b0;
    if (node_rdata !== '1) fail("node SRAM back-to-back read after write");
    stack_ce = 1'b1;
    stack_we = 1'b1;
    stack_addr = 6'd63;
    stack_wdata = '0;
    core_cycles(1);
    stack_we = 1'b0;
    core_cycles(1);
    stack_ce = 1'b0;
    if (stack_rdata !== '0) fail("stack SRAM back-to-back read after write");
  endtask

  // Tests
  logic [31:0] data;
  int waited;
  int accept_cycle;
  int drain_before;
  int error_before;
  int root_before;
  int acted;
  int writes_kept = 0;
  int writes_dropped = 0;
  int delay;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    evt_drain_done = 1'b0;
    evt_error = 1'b0;
    tb_busy = 1'b0;
    node_ce = 1'b0;
    node_we = 1'b0;
    node_addr = '0;
    node_wdata = '0;
    stack_ce = 1'b0;
    stack_we = 1'b0;
    stack_addr = '0;
    stack_wdata = '0;

    // Power-up reset at the minimum length, first access in the first cycle after it
    cfg_cycles(4);
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (cfg_rst) begin
      if (s_axi_arready) fail("arready high in reset");
      cfg_cycles(1);
    end
    if (!s_axi_arready) fail("read not accepted in the first cycle after the cfg reset");
    cfg_cycles(1);
    s_axi_arvalid = 1'b0;
    if (!s_axi_rvalid) fail("no read data after the first access");
    expect_value("first read after reset", s_axi_rdata, 32'h534D5501);
    s_axi_rready = 1'b1;
    cfg_cycles(1);
    s_axi_rready = 1'b0;
    expect_value("irq after reset", irq, 0);

    $display("test: SRAM wrappers");
    test_srams();

    $display("test: every register");
    tb_busy = 1'b1;
    expect_read(ADDR_ID, 32'h534D5501);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_STATUS, 32'h4);
    expect_read(ADDR_ROOT_INDEX, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_UPDATES, 32'h1234_5678);
    expect_read(ADDR_COMPRESSIONS, 32'h9ABC_DEF0);
    expect_read(ADDR_ERRORS, 32'h0000_0A5A);
    expect_read(ADDR_FREE_NODES, 32'h1FF);
    expect_read(ADDR_MAX_WALK_STEP, 32'h4);
    expect_read(ADDR_MAX_PARTIAL_ROUND, 32'h9);
    expect_read(ADDR_RUN_CYCLES, 32'h8765_4321);
    tb_busy = 1'b0;
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(12'h018, 32'h0);
    expect_read(12'h01C, 32'h0);
    expect_read(12'h03C, 32'h0);
    expect_read(12'h040, 32'h0);
    expect_read(12'h400, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(12'h021, 32'h1234_5678);

    // Writes to read-only and unmapped registers change nothing
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_UPDATES, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h018, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h404, 32'hFFFF_FFFF, 4'hF);
    core_cycles(4);
    check_counts("read-only writes", 0, 0, 0, 0);
    expect_read(ADDR_ID, 32'h534D5501);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);

    // IRQ_ENABLE, byte strobes
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, 4'h1);
    expect_read(ADDR_IRQ_ENABLE, 32'h2);
    axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    expect_read(ADDR_IRQ_ENABLE, 32'h3);

    // ROOT_INDEX in LOAD, with byte strobes
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0155, 4'hF);
    expect_read(ADDR_ROOT_INDEX, 32'h155);
    axi_write(ADDR_ROOT_INDEX, 32'h0000_00AA, 4'h1);
    expect_read(ADDR_ROOT_INDEX, 32'h1AA);
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0000, 4'h2);
    expect_read(ADDR_ROOT_INDEX, 32'h0AA);
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0101, 4'h0);
    expect_read(ADDR_ROOT_INDEX, 32'h0AA);
    core_cycles(2);
    check_counts("root index", 0, 0, 0, 4);

    // CTRL strobes, each acted on once
    $display("test: CTRL and the write path");
    axi_write_start(ADDR_CTRL, 32'h1, 4'hF);
    accept_cycle = core_cycle;
    axi_write_finish(20, waited);
    expect_value("START_RUN pulse, core cycles after the write was accepted", last_pulse_cycle - accept_cycle, 3);
    expect_value("START_RUN, cfg cycles from the accepting edge to the B handshake", waited, 3);
    $display("write path: command pulse %0d core cycles after the accepting edge, B handshake %0d cfg cycles after it",
             last_pulse_cycle - accept_cycle, waited);
    expect_read(ADDR_STATUS, {30'h0, PHASE_RUN});
    check_counts("START_RUN", 1, 0, 0, 4);
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0033, 4'hF);
    expect_read(ADDR_ROOT_INDEX, 32'h0AA);
    expect_read(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'h4, 4'hF);
    axi_write(ADDR_CTRL, 32'h7, 4'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FFF8, 4'hF);
    check_counts("CLEAR_STATS", 1, 0, 1, 5);
    axi_write(ADDR_CTRL, 32'h6, 4'hF);
    expect_read(ADDR_STATUS, {30'h0, PHASE_DRAIN});
    check_counts("START_DRAIN", 1, 1, 2, 5);
    expect_value("acknowledges taken", ack_taken, 10);

    // Events on both core phases, each taken exactly once
    $display("test: events");
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    pulse_event(1'b0, 1'b0);
    cfg_cycles(3);
    expect_value("drain events taken, even phase", drain_taken, 1);
    expect_value("irq after DRAIN_DONE", irq, 1);
    expect_read(ADDR_STATUS, {30'h0, PHASE_LOAD});
    expect_read(ADDR_ROOT_INDEX, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h1);
    axi_write(ADDR_IRQ_STATUS, 32'h1, 4'hF);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_value("irq after clear", irq, 0);
    pulse_event(1'b0, 1'b1);
    cfg_cycles(3);
    expect_value("drain events taken, odd phase", drain_taken, 2);
    pulse_event(1'b1, 1'b0);
    cfg_cycles(3);
    pulse_event(1'b1, 1'b1);
    cfg_cycles(3);
    expect_value("error events taken", error_taken, 2);
    expect_read(ADDR_IRQ_STATUS, 32'h3);
    axi_write(ADDR_IRQ_STATUS, 32'h2, 4'hF);
    expect_read(ADDR_IRQ_STATUS, 32'h1);
    expect_value("irq with DRAIN_DONE still set", irq, 1);
    axi_write(ADDR_IRQ_ENABLE, 32'h2, 4'hF);
    expect_value("irq with DRAIN_DONE masked", irq, 0);
    axi_write(ADDR_IRQ_STATUS, 32'h3, 4'hF);
    axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    expect_read(ADDR_IRQ_STATUS, 32'h0);

    // Both events in one cycle, on each phase
    for (int odd = 0; odd < 2; odd++) begin
      drain_before = drain_taken;
      error_before = error_taken;
      core_align(odd[0]);
      evt_error = 1'b1;
      evt_drain_done = 1'b1;
      core_cycles(1);
      evt_error = 1'b0;
      evt_drain_done = 1'b0;
      cfg_cycles(3);
      expect_value("paired drain event", drain_taken - drain_before, 1);
      expect_value("paired error event", error_taken - error_before, 1);
      expect_read(ADDR_IRQ_STATUS, 32'h3);
      axi_write(ADDR_IRQ_STATUS, 32'h3, 4'hF);
    end

    // An event that lands with a write-one-to-clear of its bit is kept
    for (int offset = 0; offset < 4; offset++) begin
      axi_write_start(ADDR_IRQ_STATUS, 32'h1, 4'hF);
      core_cycles(offset);
      evt_drain_done = 1'b1;
      core_cycles(1);
      evt_drain_done = 1'b0;
      axi_write_finish(20, waited);
      cfg_cycles(2);
      expect_read(ADDR_IRQ_STATUS, 32'h1);
      axi_write(ADDR_IRQ_STATUS, 32'h1, 4'hF);
      expect_read(ADDR_IRQ_STATUS, 32'h0);
    end

    // Core reset alone: writes to the core stall, everything else goes on
    $display("test: core reset");
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0077, 4'hF);
    axi_write(ADDR_CTRL, 32'h1, 4'hF);
    expect_read(ADDR_STATUS, {30'h0, PHASE_RUN});
    check_counts("before core reset", 2, 1, 2, 6);
    core_align(1'b0);
    core_rst_n = 1'b0;
    core_cycles(2);
    expect_read(ADDR_STATUS, 32'h8);
    expect_read(ADDR_UPDATES, 32'h0);
    expect_read(ADDR_ROOT_INDEX, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h3);
    axi_write_start(ADDR_ROOT_INDEX, 32'h0000_0042, 4'hF);
    cfg_cycles(8);
    if (s_axi_bvalid) fail("ROOT_INDEX write answered while the core is in reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h3);
    check_counts("during core reset", 2, 1, 2, 6);

    // Reset ends halfway through a cfg cycle, and the write is taken in the first cycle after it
    core_align(1'b1);
    core_rst_n = 1'b1;
    while (core_rst) core_cycles(1);
    if (cfg_clk !== 1'b0) fail("core reset did not end halfway through a cfg cycle");
    accept_cycle = core_cycle;
    axi_write_finish(20, waited);
    check_counts("after core reset", 2, 1, 2, 7);
    expect_value("root write pulse, core cycles after the reset ended", last_pulse_cycle - accept_cycle, 1);
    expect_read(ADDR_ROOT_INDEX, 32'h42);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h3);

    // Core reset of minimum length that ends on a cfg edge, with a CTRL write waiting
    core_align(1'b0);
    core_rst_n = 1'b0;
    fork
      axi_write_start(ADDR_CTRL, 32'h1, 4'hF);
      begin
        core_cycles(4);
        core_rst_n = 1'b1;
      end
    join
    while (core_rst) core_cycles(1);
    if (cfg_clk !== 1'b1) fail("core reset did not end on a cfg edge");
    accept_cycle = core_cycle;
    axi_write_finish(20, waited);
    check_counts("minimum core reset", 3, 1, 2, 7);
    expect_value("START_RUN pulse, core cycles after the reset ended", last_pulse_cycle - accept_cycle, 1);
    expect_read(ADDR_STATUS, {30'h0, PHASE_RUN});

    // Cfg reset alone in the middle of a stalled write: the write is dropped
    $display("test: cfg reset");
    expect_value("acknowledges before cfg reset", ack_taken, 14);
    core_rst_n = 1'b0;
    axi_write_start(ADDR_CTRL, 32'h2, 4'hF);
    cfg_cycles(2);
    s_axi_bready = 1'b1;
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    while (cfg_rst) cfg_cycles(1);
    s_axi_bready = 1'b0;
    core_cycles(1);
    core_rst_n = 1'b1;
    while (core_rst) core_cycles(1);
    core_cycles(8);
    check_counts("stalled write, cfg reset", 3, 1, 2, 7);
    expect_value("acknowledges after cfg reset", ack_taken, 14);
    if (s_axi_bvalid) fail("dropped write answered");
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_STATUS, {30'h0, PHASE_LOAD});

    // Cfg reset in each core cycle around a write to the core: it acts once or not at all
    for (int offset = 0; offset < 10; offset++) begin
      root_before = root_write_count;
      core_align(1'b0);
      fork
        axi_write_start(ADDR_ROOT_INDEX, 32'(9'h100 + offset), 4'hF);
        begin
          core_cycles(offset);
          cfg_rst_n = 1'b0;
        end
      join
      s_axi_bready = 1'b1;
      cfg_cycles(4);
      cfg_rst_n = 1'b1;
      while (cfg_rst) cfg_cycles(1);
      cfg_cycles(6);
      s_axi_bready = 1'b0;
      if (s_axi_bvalid) fail("write response left over after the cfg reset");
      acted = root_write_count - root_before;
      if (acted > 1) fail("a write acted twice across a cfg reset");
      if (acted == 1) writes_kept++;
      else writes_dropped++;
      expect_read(ADDR_ROOT_INDEX, (acted == 1) ? 32'(9'h100 + offset) : 32'h0);
      axi_write(ADDR_ROOT_INDEX, 32'h0, 4'hF);
    end
    $display("cfg reset around a write: %0d kept, %0d dropped", writes_kept, writes_dropped);
    if (writes_kept == 0 || writes_dropped == 0) fail("cfg reset offsets did not reach both outcomes");

    // Cfg reset of an idle register block, whose clock gate is closed when it starts
    axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    pulse_event(1'b0, 1'b0);
    cfg_cycles(4);
    expect_value("irq before idle cfg reset", irq, 1);
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    cfg_rst_n = 1'b1;
    while (cfg_rst) cfg_cycles(1);
    expect_value("irq after idle cfg reset", irq, 0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h0);

    // Cfg reset alone keeps the core untouched, clears the interrupt registers
    axi_write(ADDR_ROOT_INDEX, 32'h0000_0123, 4'hF);
    axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF);
    pulse_event(1'b1, 1'b0);
    cfg_cycles(2);
    expect_value("irq before cfg reset", irq, 1);
    cfg_rst_n = 1'b0;
    cfg_cycles(2);
    pulse_event(1'b0, 1'b1);
    drain_before = drain_taken;
    cfg_cycles(2);
    expect_value("irq in cfg reset", irq, 0);
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cfg_rst_n = 1'b1;
    while (cfg_rst) begin
      if (s_axi_awready || s_axi_wready) fail("write accepted in cfg reset");
      cfg_cycles(1);
    end
    if (!s_axi_awready || !s_axi_wready) fail("write not accepted in the first cycle after the cfg reset");
    cfg_cycles(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_write_finish(20, waited);
    expect_value("drain event held over the cfg reset", drain_taken - drain_before, 1);
    expect_read(ADDR_IRQ_STATUS, 32'h1);
    expect_read(ADDR_IRQ_ENABLE, 32'h2);
    expect_value("irq after cfg reset", irq, 0);
    expect_read(ADDR_ROOT_INDEX, 32'h123);

    // Cfg reset in each core cycle around the end of a core reset, with a write waiting for the core
    writes_kept = 0;
    writes_dropped = 0;
    for (int trial = 0; trial < 16; trial++) begin
      delay = trial / 2;
      core_rst_n = 1'b0;
      axi_write_start(ADDR_ROOT_INDEX, 32'(9'h80 + trial), 4'hF);
      root_before = root_write_count;
      core_align(trial[0]);
      fork
        begin
          core_cycles(4);
          core_rst_n = 1'b1;
        end
        begin
          core_cycles(delay);
          cfg_rst_n = 1'b0;
          cfg_cycles(4);
          cfg_rst_n = 1'b1;
        end
      join
      s_axi_bready = 1'b1;
      while (cfg_rst || core_rst) cfg_cycles(1);
      cfg_cycles(4);
      s_axi_bready = 1'b0;
      if (s_axi_bvalid) fail("write response left over after the cfg reset");
      acted = root_write_count - root_before;
      if (acted > 1) fail("a waiting write acted twice");
      if (acted == 1) writes_kept++;
      else writes_dropped++;
      expect_read(ADDR_ROOT_INDEX, (acted == 1) ? 32'(9'h80 + trial) : 32'h0);
      axi_write(ADDR_ROOT_INDEX, 32'h0, 4'hF);
    end
    $display("cfg reset at the end of a core reset: %0d kept, %0d dropped", writes_kept, writes_dropped);
    if (writes_kept == 0 || writes_dropped == 0) fail("reset offsets did not reach both outcomes");

    // Cfg reset asserted in each core cycle around an event: the event is taken exactly once
    for (int trial = 0; trial < 16; trial++) begin
      delay = trial / 2;
      drain_before = drain_taken;
      cfg_cycles(trial % 2);
      core_align(1'b0);
      cfg_rst_n = 1'b0;
      core_cycles(delay);
      evt_drain_done = 1'b1;
      core_cycles(1);
      evt_drain_done = 1'b0;
      core_cycles(8 - delay);
      cfg_rst_n = 1'b1;
      while (cfg_rst) cfg_cycles(1);
      cfg_cycles(3);
      expect_value($sformatf("drain event %0d core cycles into a cfg reset", delay), drain_taken - drain_before, 1);
    end

    // Both resets together at the minimum length, first write after them
    core_align(1'b0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    axi_write_start(ADDR_CTRL, 32'h1, 4'hF);
    axi_write_finish(20, waited);
    expect_read(ADDR_STATUS, {30'h0, PHASE_RUN});
    expect_read(ADDR_IRQ_STATUS, 32'h0);

    $display("events taken: %0d drain, %0d error; acknowledges taken: %0d", drain_taken, error_taken, ack_taken);
    if (failures != 0) begin
      $fatal(1, "regs_tb: %0d failures", failures);
    end
    $display("REGS TB PASS");
    $finish;
  end

endmodule
