// Top-level testbench of the sparse Merkle state updater
// verilator lint_off INITIALDLY
// verilator lint_off PROCASSINIT
// verilator lint_off ZERODLY
module smu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILL_MAX  = 4096;
  localparam int UPD_MAX   = 4096;
  localparam int DRAIN_MAX = 4096;

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_ROOT_INDEX        = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE        = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS        = 12'h014;
  localparam logic [11:0] REG_UPDATES           = 12'h020;
  localparam logic [11:0] REG_COMPRESSIONS      = 12'h024;
  localparam logic [11:0] REG_ERRORS            = 12'h028;
  localparam logic [11:0] REG_FREE_NODES        = 12'h02c;
  localparam logic [11:0] REG_MAX_WALK_STEP     = 12'h030;
  localparam logic [11:0] REG_MAX_PARTIAL_ROUND = 12'h034;
  localparam logic [11:0] REG_RUN_CYCLES        = 12'h038;

  localparam logic [31:0] ID_VALUE    = 32'h534d5501;
  localparam logic [31:0] START_RUN   = 32'h1;
  localparam logic [31:0] START_DRAIN = 32'h2;
  localparam logic [31:0] CLEAR_STATS = 32'h4;

  localparam int PHASE_LOAD  = 0;
  localparam int PHASE_RUN   = 1;
  localparam int PHASE_DRAIN = 2;

  localparam int STAGE_IDLE  = 0;
  localparam int STAGE_FILL  = 1;
  localparam int STAGE_RUN   = 2;
  localparam int STAGE_DRAIN = 3;
  localparam int STAGE_CHECK = 4;

  // Minimum reset lengths, in rising edges of the pin's own clock
  localparam int RESET_EDGES = 4;

  // Lane 0 needs at least a cycle each for the constant add, the three multiplications of x^5
  // and the internal layer, and the requirements allow a partial round 11 cycles at most.
  localparam int PARTIAL_ROUND_MIN = 5;
  localparam int PARTIAL_ROUND_MAX = 11;

  // No port may stay silent this long while the bench waits on it
  localparam longint STALL_LIMIT = 40000;

  // Clocks and resets
  real  period_ns = 0.889;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    real high_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(period_ns);
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // Design
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [319:0] upd_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [263:0] res_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic [8:0]   fill_addr = '0;
  logic [1:0]   fill_beat = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [127:0] drain_data;
  logic [8:0]   drain_addr;
  logic [1:0]   drain_beat;
  logic         drain_done;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  smu dut (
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
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  smu_tb_axi axi (
    .clk        (cfg_clk),
    .sample_clk (core_clk),
    .rst_n      (cfg_rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .awprot  (s_axi_awprot),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .arprot  (s_axi_arprot),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  logic        core_in_reset;
  logic        cfg_in_reset;
  int unsigned monitor_errors;

  smu_tb_monitor monitor (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .upd_ready     (upd_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .fill_ready    (fill_ready),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_record  ({drain_addr, drain_beat, drain_data}),
    .drain_done    (drain_done),
    .awready       (s_axi_awready),
    .wready        (s_axi_wready),
    .bvalid        (s_axi_bvalid),
    .bready        (s_axi_bready),
    .bresp         (s_axi_bresp),
    .arready       (s_axi_arready),
    .rvalid        (s_axi_rvalid),
    .rready        (s_axi_rready),
    .rdata         (s_axi_rdata),
    .irq           (irq),
    .core_in_reset (core_in_reset),
    .cfg_in_reset  (cfg_in_reset),
    .errors        (monitor_errors)
  );

  // Outputs as they stand just before each core edge. Some simulators wake a waiting process only
  // after the flops of that edge have updated, so every handshake is judged from these.
  logic         upd_ready_seen = 1'b0;
  logic         res_valid_seen = 1'b0;
  logic [263:0] res_data_seen = '0;
  logic         fill_ready_seen = 1'b0;
  logic         drain_valid_seen = 1'b0;
  logic [138:0] drain_record_seen = '0;
  logic         drain_done_seen = 1'b0;
  logic         irq_seen = 1'b0;

  always @(negedge core_clk) begin
    upd_ready_seen    <= upd_ready;
    res_valid_seen    <= res_valid;
    res_data_seen     <= res_data;
    fill_ready_seen   <= fill_ready;
    drain_valid_seen  <= drain_valid;
    drain_record_seen <= {drain_addr, drain_beat, drain_data};
    drain_done_seen   <= drain_done;
    irq_seen          <= irq;
  end

  // Failure reporting
  string       case_name = "";
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned bench_errors = 0;

  function automatic int unsigned total_errors();
    return bench_errors + monitor_errors + axi.errors + axi.stray_responses;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench, %0d monitor and %0d AXI errors", bench_errors, monitor_errors,
               axi.errors + axi.stray_responses);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string text);
    bench_errors++;
    $display("%t ERROR: %s", $realtime, text);
  endfunction

  always @(negedge core_clk) begin
    if (total_errors() >= 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // Cycle count and watchdogs
  longint core_cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 3000000;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Bench processes step on a tick just after each core edge and judge handshakes from the values
  // sampled at the falling edge. Driving on the edge itself races with the design's flops.
  localparam real TICK_DELAY = 0.01;

  event core_tick;
  event cfg_tick;

  always @(posedge core_clk) begin
    #(TICK_DELAY);
    -> core_tick;
  end

  always @(posedge cfg_clk) begin
    #(TICK_DELAY);
    -> cfg_tick;
  end

  always @(negedge core_clk) begin
    if ((upd_valid && upd_ready) || (res_valid && res_ready) || (fill_valid && fill_ready) ||
        (drain_valid && drain_ready) || (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready))
      progress_cycle <= core_cycle;
    if (core_cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles (case %s)", STALL_LIMIT, case_name));
      finish_run();
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Quiet core cycles, for the clock gate check that tests/unit binds into the design. Every
  // accepted update holds the core busy until its result leaves, and a core reset clears them all.
  // The count is taken at the falling edge, so a transfer due at the next rising edge already counts.
  localparam int GATE_SETTLE = 64;

  int     updates_open = 0;
  longint core_quiet_cycles = 0;

  always @(negedge core_clk) begin
    int open;
    bit accepting;

    accepting = upd_valid && upd_ready === 1'b1;
    open = updates_open + int'(accepting) - int'(res_valid === 1'b1 && res_ready);
    if (!core_rst_n || core_in_reset) begin
      updates_open <= 0;
      core_quiet_cycles <= 0;
    end else begin
      updates_open <= open;
      core_quiet_cycles <= open == 0 && !accepting ? core_quiet_cycles + 1 : 0;
    end
  end

  // Case data
  logic [31:0]  meta      [0:7];
  logic [138:0] fill_mem  [0:FILL_MAX-1];
  logic [319:0] upd_mem   [0:UPD_MAX-1];
  logic [263:0] res_mem   [0:UPD_MAX-1];
  logic [138:0] drain_mem [0:DRAIN_MAX-1];
  logic [31:0]  comp_mem  [0:UPD_MAX-1];

  int fill_count;
  int upd_count;
  int comp_total;
  int root_start;
  int drain_count;
  int root_final;
  int error_results;
  int valid_after_fill;
  int valid_after_run;

  string directed_cases[$];
  string error_cases[$];
  string traffic_cases[$];
  string workload_case = "workload";

  function automatic bit case_exists(input string name);
    int fd;

    fd = $fopen({"tests/cases/", name, "/meta.hex"}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    bit valid_map [512];
    int comp_sum;
    int next_beat;
    logic [8:0] record_addr;

    case_name = name;
    dir = {"tests/cases/", name, "/"};
    if (!case_exists(name)) begin
      fail($sformatf("case %s: %smeta.hex not found", name, dir));
      finish_run();
    end
    for (int i = 0; i < 8; i++)
      meta[i] = '0;
    $readmemh({dir, "meta.hex"}, meta);
    fill_count  = int'(meta[0]);
    upd_count   = int'(meta[1]);
    comp_total  = int'(meta[2]);
    root_start  = int'(meta[3]);
    drain_count = int'(meta[4]);
    root_final  = int'(meta[5]);
    if (fill_count > FILL_MAX || upd_count > UPD_MAX || drain_count > DRAIN_MAX) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      finish_run();
    end
    if (fill_count > 0)
      $readmemh({dir, "fill.hex"}, fill_mem);
    if (upd_count > 0) begin
      $readmemh({dir, "upd.hex"}, upd_mem);
      $readmemh({dir, "res.hex"}, res_mem);
      $readmemh({dir, "comp.hex"}, comp_mem);
    end
    if (drain_count > 0)
      $readmemh({dir, "drain.hex"}, drain_mem);

    // Expected register values follow from the files
    error_results = 0;
    comp_sum = 0;
    for (int i = 0; i < upd_count; i++) begin
      if (res_mem[i][263:256] >= 8'h80)
        error_results++;
      comp_sum += int'(comp_mem[i]);
    end
    if (comp_sum != comp_total)
      fail($sformatf("case %s: comp.hex adds up to %0d, meta.hex says %0d", name, comp_sum, comp_total));

    // Beats out of sequence are dropped, and beat 0 always starts a record
    for (int i = 0; i < 512; i++)
      valid_map[i] = 1'b0;
    next_beat = 0;
    record_addr = 0;
    for (int i = 0; i < fill_count; i++) begin
      if (fill_mem[i][129:128] == 2'd0) begin
        record_addr = fill_mem[i][138:130];
        next_beat = 1;
      end else if (int'(fill_mem[i][129:128]) == next_beat && fill_mem[i][138:130] == record_addr) begin
        next_beat = next_beat == 2 ? 0 : next_beat + 1;
        if (fill_mem[i][129:128] == 2'd2 && record_addr != 9'd0)
          valid_map[record_addr] = fill_mem[i][2:0] != 3'd0;
      end else begin
        next_beat = 0;
      end
    end
    valid_after_fill = 0;
    for (int i = 1; i < 512; i++)
      valid_after_fill += int'(valid_map[i]);
    for (int i = 0; i < drain_count; i++)
      if (drain_mem[i][129:128] == 2'd2)
        valid_map[drain_mem[i][138:130]] = drain_mem[i][2:0] != 3'd0;
    valid_after_run = 0;
    for (int i = 1; i < 512; i++)
      valid_after_run += int'(valid_map[i]);
  endtask

  // Results with status 0x81 in the loaded batch
  function automatic int full_results();
    int count;

    count = 0;
    for (int i = 0; i < upd_count; i++)
      count += int'(res_mem[i][263:256] == 8'h81);
    return count;
  endfunction

  // Cases written by the model. All but random, fill_drain and errors are directed, and errors fills the store.
  function automatic void find_cases();
    string names[$];

    names = '{"workload", "random", "fill_drain", "dr1", "dr2", "dr3_split", "dr3_fuse", "dr3_leaf", "dr4", "dr5",
              "same_key", "empty", "errors", "ordering_dr1_same_leaf", "ordering_dr1_same_leaf_w2",
              "ordering_dr2_reuse", "ordering_dr2_freed", "ordering_dr3_split", "ordering_dr3_root_w2",
              "ordering_dr4_fused_root", "ordering_unchanged_root", "ordering_alloc_wait",
              "ordering_forward_two", "deep_path", "alloc_holes"};
    foreach (names[i]) begin
      bit directed;

      if (names[i] == workload_case || !case_exists(names[i]))
        continue;
      directed = names[i] != "random" && names[i] != "fill_drain" && names[i] != "errors";
      if (directed)
        directed_cases.push_back(names[i]);
      if (names[i] == "empty" || names[i] == "errors")
        error_cases.push_back(names[i]);
      else if (!directed)
        traffic_cases.push_back(names[i]);
    end
  endfunction

  // Register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;

    do
      axi.write(addr, data, done);
    while (!done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;

    do
      axi.read(addr, data, done);
    while (!done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;

    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // Batch accesses stop once a core reset has cut the batch, whose expected values no longer hold
  task automatic batch_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;

    done = 1'b0;
    while (!done && !core_abort)
      axi.write(addr, data, done);
  endtask

  task automatic batch_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit done;

    done = 1'b0;
    while (!done && !core_abort)
      axi.read(addr, data, done);
    if (done && !core_abort && data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_phase(input int phase, input string what);
    logic [31:0] status;
    int tries;

    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (int'(status[1:0]) != phase && tries < 2000);
    if (int'(status[1:0]) != phase)
      fail($sformatf("%s: STATUS stays %h, expected phase %0d", what, status, phase));
  endtask

  // Traffic knobs
  int unsigned fill_gap_pct = 0;
  int unsigned upd_gap_pct = 0;
  int unsigned upd_delay [UPD_MAX] = '{default: 0};
  int unsigned res_stall_pct = 0;
  int unsigned drain_stall_pct = 0;
  bit          early_drain = 1'b0;
  int          drain_parity = -1;
  int          error_parity = -1;
  bit          hold_results = 1'b0;
  int          results_allowed = -1;
  bit          hold_drain = 1'b0;
  bit          irq_checks = 1'b1;
  bit          drain_gate = 1'b1;

  function automatic bit chance(input int unsigned pct);
    return pct != 0 && $urandom_range(99) < pct;
  endfunction

  // Batch state shared by the stream threads
  int     batch_stage = STAGE_IDLE;
  bit     core_abort = 1'b0;
  int     fill_held = -1;
  int     fill_taken = 0;
  bit     fill_pause = 1'b0;
  int     updates_sent = 0;
  int     results_seen = 0;
  int     drain_seen = 0;
  longint first_update_cycle = 0;
  longint last_result_cycle = 0;
  bit     forbid_results = 1'b0;
  int     result_total = 0;
  int     drain_total = 0;
  realtime drain_done_rise = 0;
  realtime cfg_release_time = 0;
  int     cfg_resets = 0;
  bit     reset_busy = 1'b0;
  int     batches_done = 0;
  bit     drain_commanded = 1'b0;

  always @(negedge core_clk) begin
    if (res_valid === 1'b1 && res_ready)
      result_total <= result_total + 1;
    if (drain_valid === 1'b1 && drain_ready)
      drain_total <= drain_total + 1;
    if (forbid_results && !core_in_reset && res_valid === 1'b1)
      fail($sformatf("a result appeared after a core reset and before the next run (case %s)", case_name));
  end

  logic drain_done_before = 1'b0;

  always @(negedge core_clk) begin
    drain_done_before <= drain_done;
    if (drain_done === 1'b1 && drain_done_before !== 1'b1)
      drain_done_rise <= $realtime;
  end

  always @(negedge cfg_in_reset)
    cfg_release_time <= $realtime;

  // Handshake edges, numbered as core_cycle counts them
  longint result_cycle = 0;
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint ar_cycle = 0;

  always @(negedge core_clk) begin
    if (res_valid === 1'b1 && res_ready)
      result_cycle <= core_cycle + 1;
    if (!cfg_clk) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_cycle <= core_cycle + 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_cycle <= core_cycle + 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_cycle <= core_cycle + 1;
    end
  end

  // Fill stream
  task automatic send_fill(input int first, input int last);
    int index;
    bit offered;

    index = first;
    offered = 1'b0;
    fill_held = -1;
    fill_taken = first;
    while (index < last) begin
      if (core_abort) begin
        // The DMA holds the beat it offers, or was about to offer, across a core reset
        fill_held = offered || fill_pause ? index : -1;
        return;
      end
      if (!offered && (fill_pause || chance(fill_gap_pct))) begin
        fill_valid <= 1'b0;
        @(core_tick);
        continue;
      end
      fill_valid <= 1'b1;
      {fill_addr, fill_beat, fill_data} <= fill_mem[index];
      offered = 1'b1;
      @(core_tick);
      if (fill_ready_seen === 1'b1) begin
        index++;
        fill_taken = index;
        offered = 1'b0;
        fill_valid <= 1'b0;
      end
    end
    fill_valid <= 1'b0;
  endtask

  task automatic send_fill_beat(input logic [8:0] addr, input logic [1:0] beat, input logic [127:0] data);
    fill_valid <= 1'b1;
    {fill_addr, fill_beat, fill_data} <= {addr, beat, data};
    do
      @(core_tick);
    while (fill_ready_seen !== 1'b1);
    fill_valid <= 1'b0;
  endtask

  // Update stream
  task automatic send_updates();
    int index;
    int idle;
    bit offered;

    index = 0;
    idle = 0;
    offered = 1'b0;
    while (index < upd_count && !core_abort) begin
      if (!offered && (idle < upd_delay[index] || chance(upd_gap_pct))) begin
        upd_valid <= 1'b0;
        idle++;
        @(core_tick);
        continue;
      end
      upd_valid <= 1'b1;
      upd_data  <= upd_mem[index];
      offered = 1'b1;
      @(core_tick);
      if (upd_ready_seen === 1'b1 && !core_abort) begin
        if (index == 0)
          first_update_cycle = core_cycle;
        index++;
        updates_sent = index;
        idle = 0;
        offered = 1'b0;
        upd_valid <= 1'b0;
      end
    end
    upd_valid <= 1'b0;
  endtask

  function automatic bit next_edge_has_parity(input int parity);
    // cfg_clk toggles on every core edge, so a low cfg_clk now means the next core edge is also a cfg edge
    return (cfg_clk == 1'b0) == (parity == 0);
  endfunction

  // Result stream
  task automatic collect_results();
    logic [263:0] expected;
    bit ready;

    while (results_seen < upd_count && !core_abort) begin
      expected = res_mem[results_seen];
      if (hold_results || (results_allowed >= 0 && results_seen >= results_allowed))
        ready = 1'b0;
      else if (error_parity >= 0 && expected[263:256] >= 8'h80)
        ready = res_valid_seen === 1'b1 && next_edge_has_parity(error_parity);
      else
        ready = !chance(res_stall_pct);
      res_ready <= ready;
      @(core_tick);
      if (core_abort)
        break;
      if (res_valid_seen === 1'b1 && res_ready) begin
        if (results_seen >= updates_sent)
          fail($sformatf("case %s: result %0d left before its update was taken", case_name, results_seen));
        if (res_data_seen !== expected)
          fail($sformatf("case %s result %0d: expected root %h tag %h status %h, got root %h tag %h status %h",
                         case_name, results_seen, expected[247:0], expected[255:248], expected[263:256],
                         res_data_seen[247:0], res_data_seen[255:248], res_data_seen[263:256]));
        results_seen++;
        last_result_cycle = core_cycle;
      end
    end
    res_ready <= 1'b1;
  endtask

  // Drain stream
  task automatic collect_drain();
    logic [138:0] expected;
    logic [138:0] got;
    bit ready;

    while (drain_seen < drain_count && !core_abort) begin
      if (hold_drain)
        ready = 1'b0;
      else if (drain_parity >= 0 && drain_seen == drain_count - 1)
        ready = drain_valid_seen === 1'b1 && next_edge_has_parity(drain_parity);
      else
        ready = !chance(drain_stall_pct);
      drain_ready <= ready;
      @(core_tick);
      if (core_abort)
        break;
      if (drain_valid_seen === 1'b1 && drain_ready) begin
        expected = drain_mem[drain_seen];
        got = drain_record_seen;
        if (results_seen < upd_count)
          fail($sformatf("case %s: drain beat %0d before every result had left", case_name, drain_seen));
        if (got !== expected)
          fail($sformatf("case %s drain beat %0d: expected node %0d beat %0d data %h, got node %0d beat %0d data %h",
                         case_name, drain_seen, expected[138:130], expected[129:128], expected[127:0],
                         got[138:130], got[129:128], got[127:0]));
        drain_seen++;
      end
    end
    drain_ready <= 1'b1;
  endtask

  // Registers while the batch is in RUN with every result out
  task automatic check_run_registers();
    logic [31:0] value;
    longint measured;

    batch_expect(REG_STATUS, 32'h1, $sformatf("case %s: STATUS after the last result", case_name));
    batch_expect(REG_ROOT_INDEX, root_final, $sformatf("case %s: ROOT_INDEX after the last result", case_name));
    batch_expect(REG_UPDATES, upd_count, $sformatf("case %s: UPDATES", case_name));
    batch_expect(REG_COMPRESSIONS, comp_total, $sformatf("case %s: COMPRESSIONS", case_name));
    batch_expect(REG_ERRORS, error_results, $sformatf("case %s: ERRORS", case_name));
    batch_expect(REG_FREE_NODES, 511 - valid_after_run, $sformatf("case %s: FREE_NODES after the run", case_name));

    reg_read(REG_RUN_CYCLES, value);
    measured = upd_count == 0 ? 0 : last_result_cycle - first_update_cycle;
    if (!core_abort && (longint'(value) > measured + 2 || longint'(value) + 2 < measured))
      fail($sformatf("case %s: RUN_CYCLES reads %0d, the bench counted %0d", case_name, value, measured));
    if (comp_total > 0) begin
      reg_read(REG_MAX_PARTIAL_ROUND, value);
      if (!core_abort && (value < PARTIAL_ROUND_MIN || value > PARTIAL_ROUND_MAX))
        fail($sformatf("case %s: MAX_PARTIAL_ROUND reads %0d after %0d compressions, expected %0d to %0d",
                       case_name, value, comp_total, PARTIAL_ROUND_MIN, PARTIAL_ROUND_MAX));
    end
  endtask

  // One batch with the checks at every step
  task automatic run_batch(input string name, output bit completed);
    load_case(name);
    run_loaded_batch(completed);
  endtask

  task automatic run_loaded_batch(output bit completed);
    int resets_at_start;
    logic [31:0] value;
    logic [31:0] irq_after_drain;
    bit irq_level;

    completed = 1'b0;
    updates_sent = 0;
    results_seen = 0;
    drain_seen = 0;
    first_update_cycle = 0;
    last_result_cycle = 0;
    resets_at_start = cfg_resets;

    batch_stage = STAGE_IDLE;
    if (drain_done_seen !== 1'b1)
      fail($sformatf("case %s: drain_done low before the fill", case_name));
    if (irq_checks) begin
      batch_write(REG_IRQ_STATUS, 32'h7);
      batch_write(REG_IRQ_ENABLE, 32'h3);
    end
    batch_write(REG_CTRL, CLEAR_STATS);
    if (core_abort)
      return;

    batch_stage = STAGE_FILL;
    send_fill(0, fill_count);
    if (core_abort)
      return;

    // The counters are registered and may lag a transfer by a few cycles
    wait_core(8);
    batch_expect(REG_FREE_NODES, 511 - valid_after_fill, $sformatf("case %s: FREE_NODES after the fill", case_name));
    batch_write(REG_ROOT_INDEX, root_start);
    if (core_abort)
      return;
    batch_expect(REG_ROOT_INDEX, root_start, $sformatf("case %s: ROOT_INDEX after its write", case_name));

    forbid_results = 1'b0;
    result_total = 0;
    drain_total = 0;
    drain_commanded = 1'b0;
    batch_write(REG_CTRL, START_RUN);
    if (core_abort)
      return;
    batch_stage = STAGE_RUN;

    fork
      send_updates();
      collect_results();
      begin
        if (early_drain)
          wait (updates_sent == upd_count || core_abort);
        else
          wait (results_seen == upd_count || core_abort);
        if (!core_abort && !early_drain) begin
          wait_core(8);
          check_run_registers();
        end
        wait (drain_gate || core_abort);

        // The drain may start before the write is answered, so the beats are collected from the start
        if (!core_abort) begin
          batch_stage = STAGE_DRAIN;
          fork
            begin
              batch_write(REG_CTRL, START_DRAIN);
              drain_commanded = 1'b1;
            end
            collect_drain();
          join
        end
      end
    join
    if (core_abort)
      return;

    // The phase returns to LOAD when the last beat is taken
    for (int i = 0; i < 64 && drain_done_seen !== 1'b1 && !core_abort; i++)
      @(core_tick);
    if (core_abort)
      return;
    if (drain_done_seen !== 1'b1)
      fail($sformatf("case %s: drain_done still low 64 cycles after the drain", case_name));
    batch_stage = STAGE_CHECK;
    wait_core(8);
    if (core_abort)
      return;
    if (result_total != upd_count)
      fail($sformatf("case %s: %0d results left, expected %0d", case_name, result_total, upd_count));
    if (drain_total != drain_count)
      fail($sformatf("case %s: %0d drain beats left, expected %0d", case_name, drain_total, drain_count));

    batch_expect(REG_STATUS, 32'h0, $sformatf("case %s: STATUS after the drain", case_name));
    batch_expect(REG_ROOT_INDEX, 32'h0, $sformatf("case %s: ROOT_INDEX after the drain", case_name));
    batch_expect(REG_FREE_NODES, 511, $sformatf("case %s: FREE_NODES after the drain", case_name));
    if (early_drain) begin
      batch_expect(REG_UPDATES, upd_count, $sformatf("case %s: UPDATES", case_name));
      batch_expect(REG_COMPRESSIONS, comp_total, $sformatf("case %s: COMPRESSIONS", case_name));
      batch_expect(REG_ERRORS, error_results, $sformatf("case %s: ERRORS", case_name));
    end

    // Interrupts, unless a configuration reset cleared them on the way
    wait (!reset_busy);
    if (irq_checks && cfg_resets == resets_at_start) begin
      irq_level = irq_seen;
      irq_after_drain = {29'b0, full_results() > 0, error_results > 0, 1'b1};
      reg_read(REG_IRQ_STATUS, value);
      if (value !== irq_after_drain)
        fail($sformatf("case %s: IRQ_STATUS reads %h after the drain, expected %h", case_name, value,
                       irq_after_drain));
      if (irq_level !== 1'b1)
        fail($sformatf("case %s: irq low with IRQ_STATUS set and enabled", case_name));
      batch_write(REG_IRQ_STATUS, 32'h7);
      batch_expect(REG_IRQ_STATUS, 32'h0, $sformatf("case %s: IRQ_STATUS after clearing", case_name));
      wait_core(4);
      if (irq_seen !== 1'b0)
        fail($sformatf("case %s: irq high after IRQ_STATUS was cleared", case_name));
    end else if (cfg_resets != resets_at_start && drain_done_rise > cfg_release_time + 2 * period_ns) begin
      reg_read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("case %s: IRQ_STATUS.DRAIN_DONE not set by a drain after the configuration reset", case_name));
      batch_write(REG_IRQ_STATUS, 32'h3);
    end

    batch_stage = STAGE_IDLE;
    batches_done++;
    completed = 1'b1;
  endtask

  task automatic run_clean(input string name);
    bit completed;

    run_batch(name, completed);
    if (!completed)
      fail($sformatf("case %s: batch did not complete", name));
  endtask

  // Resets
  task automatic pulse_resets(input bit core, input bit cfg, input bit random_phase);
    real offset;

    offset = random_phase ? period_ns * real'($urandom_range(90, 10)) / 100.0 : period_ns * 0.25;
    #(offset);
    if (core) begin
      core_abort = 1'b1;
      core_rst_n = 1'b0;
    end
    if (cfg)
      cfg_rst_n = 1'b0;
    fork
      begin
        if (core) begin
          repeat (RESET_EDGES) @(posedge core_clk);
          #(random_phase ? period_ns * real'($urandom_range(90, 10)) / 100.0 : period_ns * 0.25);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (cfg) begin
          repeat (RESET_EDGES) @(posedge cfg_clk);
          #(random_phase ? period_ns * real'($urandom_range(190, 10)) / 100.0 : period_ns * 0.25);
          cfg_rst_n = 1'b1;
          cfg_resets++;
        end
      end
    join
  endtask

  // Offers a fill beat across the core reset and checks that it is taken in the first cycle after
  task automatic first_fill_after_core_reset(input string what);
    int index;

    // The fill thread has let go of the port by the time the synchronizer asserts
    wait (core_in_reset);
    @(core_tick);
    forbid_results = 1'b1;
    upd_valid <= 1'b0;
    res_ready <= 1'b1;
    drain_ready <= 1'b1;
    index = fill_held;
    fill_pause = 1'b0;
    fill_valid <= 1'b1;
    if (index >= 0)
      {fill_addr, fill_beat, fill_data} <= fill_mem[index];
    else
      {fill_addr, fill_beat, fill_data} <= fill_count > 0 ? fill_mem[0] : {9'd1, 2'd0, 128'd0};

    // The synchronizer output falls at one edge, and the next edge must take the beat
    wait (!core_in_reset);
    @(core_tick);
    @(core_tick);
    if (fill_ready_seen !== 1'b1) begin
      fail($sformatf("%s: fill beat not taken in the first cycle after the core reset", what));
      do
        @(core_tick);
      while (fill_ready_seen !== 1'b1);
    end
    fill_valid <= 1'b0;

    // The rest of a record cut by the reset is dropped, because the block waits for beat 0
    if (index >= 0 && fill_mem[index][129:128] != 2'd0)
      for (int i = index + 1; i < fill_count && fill_mem[i][129:128] != 2'd0; i++)
        send_fill_beat(fill_mem[i][138:130], fill_mem[i][129:128], fill_mem[i][127:0]);
    fill_held = -1;
  endtask

  task automatic first_read_after_cfg_reset(input logic [31:0] enable_expected, input string what);
    logic [31:0] value;
    bit done;

    wait (cfg_in_reset);
    wait (!cfg_in_reset);
    @(cfg_tick);
    axi.read(REG_IRQ_ENABLE, value, done, 1'b1);
    if (!done)
      fail($sformatf("%s: first read after the configuration reset was cut short", what));
    else if (value !== enable_expected)
      fail($sformatf("%s: IRQ_ENABLE reads %h after the reset, expected %h", what, value, enable_expected));
  endtask

  // Checks after a core reset alone or with the configuration reset
  task automatic check_after_core_reset(input logic [31:0] irq_enable, input bit root_written,
                                        input string what);
    logic [31:0] value;

    reg_read(REG_STATUS, value);
    if (value[1:0] == 2'(PHASE_RUN)) begin
      // A START_RUN held back by the reset lands after it
      reg_write(REG_CTRL, START_DRAIN);
      wait_phase(PHASE_LOAD, what);
      reg_read(REG_STATUS, value);
    end
    if (value !== 32'h0)
      fail($sformatf("%s: STATUS reads %h after the core reset", what, value));
    reg_read(REG_ROOT_INDEX, value);
    if (value !== 32'h0 && !(root_written && value == root_start))
      fail($sformatf("%s: ROOT_INDEX reads %h after the core reset", what, value));
    reg_expect(REG_UPDATES, 0, $sformatf("%s: UPDATES after the core reset", what));
    reg_expect(REG_COMPRESSIONS, 0, $sformatf("%s: COMPRESSIONS after the core reset", what));
    reg_expect(REG_ERRORS, 0, $sformatf("%s: ERRORS after the core reset", what));
    reg_expect(REG_FREE_NODES, 511, $sformatf("%s: FREE_NODES after the core reset", what));
    reg_expect(REG_MAX_WALK_STEP, 0, $sformatf("%s: MAX_WALK_STEP after the core reset", what));
    reg_expect(REG_MAX_PARTIAL_ROUND, 0, $sformatf("%s: MAX_PARTIAL_ROUND after the core reset", what));
    reg_expect(REG_RUN_CYCLES, 0, $sformatf("%s: RUN_CYCLES after the core reset", what));
    reg_expect(REG_IRQ_ENABLE, irq_enable, $sformatf("%s: IRQ_ENABLE after the core reset", what));
    if (drain_done_seen !== 1'b1)
      fail($sformatf("%s: drain_done low after the core reset", what));
  endtask

  // Tests
  task automatic set_quiet_traffic();
    fill_gap_pct = 0;
    upd_gap_pct = 0;
    res_stall_pct = 0;
    drain_stall_pct = 0;
    early_drain = 1'b0;
    axi.stall_pct = 0;
  endtask

  task automatic set_random_traffic();
    fill_gap_pct = $urandom_range(40);
    upd_gap_pct = $urandom_range(60);
    res_stall_pct = $urandom_range(70);
    drain_stall_pct = $urandom_range(70);
    early_drain = $urandom_range(1) == 1;
    axi.stall_pct = $urandom_range(50);
  endtask

  task automatic test_workload();
    logic [31:0] run_cycles;
    logic [31:0] compressions;
    logic [31:0] walk_step;
    logic [31:0] partial_round;
    longint cycles;
    real per_compression;
    real per_compression_registers;
    bit completed;

    set_quiet_traffic();
    load_case(workload_case);
    cycle_limit = longint'(comp_total) * 400 + 200000;

    run_batch(workload_case, completed);
    if (!completed)
      fail("workload batch did not complete");

    cycles = last_result_cycle - first_update_cycle;
    per_compression = comp_total > 0 ? real'(cycles) / real'(comp_total) : 0.0;
    reg_read(REG_RUN_CYCLES, run_cycles);
    reg_read(REG_COMPRESSIONS, compressions);
    reg_read(REG_MAX_WALK_STEP, walk_step);
    reg_read(REG_MAX_PARTIAL_ROUND, partial_round);
    per_compression_registers = compressions > 0 ? real'(run_cycles) / real'(compressions) : 0.0;
    $display("workload: %0d updates, %0d compressions, %0d cycles; registers: RUN_CYCLES %0d, COMPRESSIONS %0d",
             upd_count, comp_total, cycles, run_cycles, compressions);
    if (compressions != comp_total)
      fail($sformatf("workload: COMPRESSIONS reads %0d, expected %0d", compressions, comp_total));
    if (per_compression_registers > per_compression * 1.01 + 0.01 ||
        per_compression_registers < per_compression * 0.99 - 0.01)
      fail($sformatf("workload: registers give %0.2f cycles per compression, the bench %0.2f",
                     per_compression_registers, per_compression));
    $display("FIGURE cycles_per_compression %0.2f", per_compression);
    $display("FIGURE walk_step_cycles %0d", walk_step);
    $display("FIGURE partial_round_cycles %0d", partial_round);
  endtask

  // Every node valid and the tree empty, so no insert finds a node. Every result carries the
  // zero digest of the empty tree.
  task automatic load_full_store();
    case_name = "full store, empty tree";
    fill_count = 3 * 511;
    for (int node = 1; node < 512; node++) begin
      fill_mem[3 * node - 3] = {9'(node), 2'd0, 128'(node)};
      fill_mem[3 * node - 2] = {9'(node), 2'd1, 128'b0};
      fill_mem[3 * node - 1] = {9'(node), 2'd2, 128'd1};
    end
    comp_total = 0;
    root_start = 0;
    root_final = 0;
    drain_count = 0;
    valid_after_fill = 511;
    valid_after_run = 511;
  endtask

  task automatic full_store();
    logic [63:0]  key;
    logic [247:0] value;
    bit completed;

    load_full_store();
    key = {$urandom, $urandom};
    for (int lane = 0; lane < 8; lane++)
      value[31 * lane +: 31] = 31'($urandom_range(32'h7ffffffe, 1));

    upd_count = 4;
    upd_mem[0] = {8'd0, value, key};
    upd_mem[1] = {8'd1, 248'b0, key};
    upd_mem[2] = {8'd2, value | 248'h7fffffff, key};
    upd_mem[3] = {8'd3, value, ~key};
    res_mem[0] = {8'h81, 8'd0, 248'b0};
    res_mem[1] = {8'h03, 8'd1, 248'b0};
    res_mem[2] = {8'h82, 8'd2, 248'b0};
    res_mem[3] = {8'h81, 8'd3, 248'b0};
    for (int i = 0; i < upd_count; i++)
      comp_mem[i] = 0;
    error_results = 3;
    run_loaded_batch(completed);
    if (!completed)
      fail($sformatf("%s: batch did not complete", case_name));
  endtask

  // Batches cut from the empty case. Its fill is a branch at node 3 over the leaves 1 and 2, and
  // result 1 is the digest of leaf 1 alone with the value of update 0. Updates 8 to 10 start from a
  // store with no valid node and leave nodes 1 to 3, which are the first nine drain beats.
  function automatic bit empty_case_fits();
    logic [63:0] first_key;

    first_key = fill_mem[2][73:10];
    return fill_count == 9 && root_start == 3 && root_final == 3 && valid_after_run == 3 &&
           fill_mem[2][138:128] == {9'd1, 2'd2} && fill_mem[2][2:0] == 3'd2 &&
           fill_mem[5][138:128] == {9'd2, 2'd2} && fill_mem[5][2:0] == 3'd2 &&
           fill_mem[8][138:128] == {9'd3, 2'd2} && fill_mem[8][2:0] == 3'd3 &&
           upd_mem[0][63:0] == first_key && res_mem[0][263:256] == 8'h00 &&
           upd_mem[1][311:0] == {248'b0, fill_mem[5][73:10]} && res_mem[1][263:256] == 8'h02 &&
           res_mem[3][263:256] == 8'h01 && comp_mem[3] == 3 &&
           upd_mem[4][311:0] == {248'b0, upd_mem[3][63:0]} && res_mem[4][263:256] == 8'h02 &&
           res_mem[4][247:0] == res_mem[1][247:0] &&
           upd_mem[5][311:0] == {248'b0, first_key} && res_mem[5][263:256] == 8'h02 &&
           res_mem[8][263:256] == 8'h01 && res_mem[9][263:256] == 8'h01 && res_mem[10][263:256] == 8'h00 &&
           drain_count >= 9 && drain_mem[8][138:128] == {9'd3, 2'd2};
  endfunction

  task automatic load_empty_case();
    load_case("empty");
    if (!empty_case_fits()) begin
      fail("case empty no longer has the updates that the allocator batches are built from");
      finish_run();
    end
  endtask

  // Error results never leave the root, and 80 of them saturate the walk step counter. The absent
  // delete that follows walks two nodes, and MAX_WALK_STEP must show its step, not the saturated count.
  task automatic saturated_walk_step();
    localparam int ERROR_UPDATES = 80;
    logic [247:0] root_digest;
    logic [247:0] bad_value;
    logic [31:0]  value;
    bit completed;

    load_empty_case();
    case_name = "empty case fill, saturated walk step counter";
    root_digest = {fill_mem[7][123:0], fill_mem[6][123:0]};
    for (int lane = 0; lane < 8; lane++)
      bad_value[31 * lane +: 31] = lane == 3 ? 31'h7fffffff : 31'($urandom_range(32'h7ffffffe));

    upd_count = ERROR_UPDATES + 1;
    for (int i = 0; i < ERROR_UPDATES; i++) begin
      upd_mem[i] = {8'(i), bad_value, fill_mem[i % 2 == 0 ? 2 : 5][73:10]};
      res_mem[i] = {8'h82, 8'(i), root_digest};
      comp_mem[i] = 0;
    end
    upd_mem[ERROR_UPDATES] = {8'(ERROR_UPDATES), 248'b0, fill_mem[2][73:10] ^ 64'd1};
    res_mem[ERROR_UPDATES] = {8'h03, 8'(ERROR_UPDATES), root_digest};
    comp_mem[ERROR_UPDATES] = 0;
    comp_total = 0;
    error_results = ERROR_UPDATES;
    root_final = root_start;
    drain_count = 0;
    valid_after_run = valid_after_fill;
    run_loaded_batch(completed);
    if (!completed)
      fail($sformatf("%s: batch did not complete", case_name));

    reg_read(REG_MAX_WALK_STEP, value);
    if (value == 0 || value > 4)
      fail($sformatf("%s: MAX_WALK_STEP reads %0d, expected 1 to 4", case_name, value));
  endtask

  // The insert into the empty tree walks in the cycle after the root delete has freed node 1, while
  // the allocator is still searching, and must wait for it to hand out node 1 again.
  task automatic insert_after_root_delete();
    int picks[$];
    bit completed;

    load_empty_case();
    case_name = "empty case, delete of the root leaf, then inserts";
    picks = '{5, 8, 9, 10};
    upd_count = picks.size();
    comp_total = 0;
    for (int i = 0; i < upd_count; i++) begin
      upd_mem[i] = upd_mem[picks[i]];
      res_mem[i] = res_mem[picks[i]];
      comp_mem[i] = comp_mem[picks[i]];
      comp_total += int'(comp_mem[i]);
    end
    fill_count = 3;
    root_start = 1;
    valid_after_fill = 1;
    error_results = 0;
    drain_count = 9;
    run_loaded_batch(completed);
    if (!completed)
      fail($sformatf("%s: batch did not complete", case_name));
  endtask

  // The insert beside the new leaf needs three nodes and reaches its allocation before the search
  // for the third has ended. A walker that did not wait would take a stale index. The last update
  // frees nodes 2 to 4 again.
  task automatic insert_after_empty_insert();
    logic [247:0] leaf_digest;
    logic [127:0] leaf_word;
    bit completed;

    load_empty_case();
    case_name = "empty case, insert into the empty tree, then beside it";
    leaf_digest = res_mem[1][247:0];
    leaf_word = fill_mem[2][127:0];
    res_mem[0] = {8'h01, upd_mem[0][319:312], leaf_digest};
    upd_mem[1] = upd_mem[3];
    res_mem[1] = res_mem[3];
    comp_mem[1] = comp_mem[3];
    upd_mem[2] = upd_mem[4];
    res_mem[2] = res_mem[4];
    comp_mem[2] = comp_mem[4];
    comp_mem[0] = 1;
    upd_count = 3;
    comp_total = int'(comp_mem[0] + comp_mem[1] + comp_mem[2]);

    drain_mem[0] = {9'd1, 2'd0, 4'b0, leaf_digest[123:0]};
    drain_mem[1] = {9'd1, 2'd1, 4'b0, leaf_digest[247:124]};
    drain_mem[2] = {9'd1, 2'd2, leaf_word};
    for (int beat = 3; beat < 12; beat++)
      drain_mem[beat] = {9'(beat / 3 + 1), 2'(beat % 3), 128'b0};
    drain_count = 12;

    fill_count = 0;
    root_start = 0;
    root_final = 1;
    valid_after_fill = 0;
    valid_after_run = 1;
    error_results = 0;
    run_loaded_batch(completed);
    if (!completed)
      fail($sformatf("%s: batch did not complete", case_name));
  endtask

  task automatic test_directed();
    set_quiet_traffic();
    if (directed_cases.size() == 0)
      fail("no directed cases found");
    foreach (directed_cases[i])
      run_clean(directed_cases[i]);

    full_store();
    saturated_walk_step();
    insert_after_root_delete();
    insert_after_empty_insert();
  endtask

  task automatic test_errors();
    if (error_cases.size() == 0)
      fail("no error cases found");
    foreach (error_cases[i]) begin
      set_quiet_traffic();
      run_clean(error_cases[i]);
      set_random_traffic();
      run_clean(error_cases[i]);
    end
  endtask

  task automatic test_random();
    string pool[$];
    int rounds;

    pool = traffic_cases;
    foreach (directed_cases[i])
      pool.push_back(directed_cases[i]);
    foreach (error_cases[i])
      pool.push_back(error_cases[i]);
    if (pool.size() == 0)
      fail("no cases found");
    rounds = pool.size() < 12 ? 12 : pool.size();
    for (int i = 0; i < rounds && pool.size() > 0; i++) begin
      set_random_traffic();
      run_clean(pool[$urandom_range(pool.size() - 1)]);
    end
  endtask

  // Each group of four updates in the offsets case is an absent delete, a change on each side of
  // the root and another absent delete. The groups after the first are repeated here, and the
  // right change waits one cycle longer after the left change in each group. Over a whole
  // compression of offsets, both contexts at some point ask for a full round in the same cycle.
  task automatic test_offsets();
    localparam int GROUPS = 300;
    bit completed;

    set_quiet_traffic();
    load_case("offsets");
    for (int i = 8; i < 4 * GROUPS + 4; i++) begin
      upd_mem[i] = {8'(i), upd_mem[4 + i % 4][311:0]};
      res_mem[i] = {res_mem[4 + i % 4][263:256], 8'(i), res_mem[4 + i % 4][247:0]};
      comp_mem[i] = comp_mem[4 + i % 4];
      comp_total += int'(comp_mem[i]);
    end
    upd_count = 4 * GROUPS + 4;
    for (int i = 0; i < upd_count; i++)
      upd_delay[i] = i % 4 == 2 ? i / 4 : 0;
    run_loaded_batch(completed);
    if (!completed)
      fail("offsets: batch did not complete");
    for (int i = 0; i < upd_count; i++)
      upd_delay[i] = 0;
  endtask

  // A branch with two leaves, moved over every node index. Its results need no hashing: a delete
  // of an absent key returns the stored root digest, and deleting one leaf frees the branch and
  // that leaf and makes the other leaf the root without a rehash.
  task automatic node_sweep();
    logic [63:0]  gone_key;
    logic [63:0]  kept_key;
    logic [5:0]   flip;
    logic [247:0] digest [3];
    logic [8:0]   branch;
    logic [8:0]   gone;
    logic [8:0]   kept;
    logic [8:0]   left;
    logic [8:0]   right;
    logic [8:0]   nodes [3];
    logic [127:0] words [3];
    bit           gone_right;

    for (int step = 1; step < 512; step++) begin
      bit completed;

      gone = 9'(step);
      branch = 9'((step + 170) % 511 + 1);
      kept = 9'((step + 340) % 511 + 1);
      gone_right = 1'($urandom_range(1));
      gone_key = {gone_right, 31'($urandom), $urandom};
      kept_key = {!gone_right, 31'($urandom), $urandom};
      flip = 6'($urandom_range(62));
      left = gone_right ? kept : gone;
      right = gone_right ? gone : kept;
      for (int node = 0; node < 3; node++)
        for (int lane = 0; lane < 8; lane++)
          digest[node][31 * lane +: 31] = 31'($urandom_range(32'h7ffffffe));
      nodes = '{branch, gone, kept};
      words = '{{36'b0, right, left, 64'b0, 7'd0, 3'd3},
                {36'b0, 9'd0, 9'd0, gone_key, 7'd64, 3'd2},
                {36'b0, 9'd0, 9'd0, kept_key, 7'd64, 3'd2}};

      case_name = $sformatf("branch %0d over leaves %0d and %0d", branch, left, right);
      fill_count = 9;
      for (int node = 0; node < 3; node++) begin
        fill_mem[3 * node]     = {nodes[node], 2'd0, 4'b0, digest[node][123:0]};
        fill_mem[3 * node + 1] = {nodes[node], 2'd1, 4'b0, digest[node][247:124]};
        fill_mem[3 * node + 2] = {nodes[node], 2'd2, words[node]};
      end
      upd_count = 2;
      upd_mem[0] = {8'(2 * step), 248'b0, gone_key ^ (64'd1 << flip)};
      upd_mem[1] = {8'(2 * step + 1), 248'b0, gone_key};
      res_mem[0] = {8'h03, 8'(2 * step), digest[0]};
      res_mem[1] = {8'h02, 8'(2 * step + 1), digest[2]};
      comp_mem[0] = 0;
      comp_mem[1] = 0;
      comp_total = 0;
      error_results = 0;
      root_start = int'(branch);
      root_final = int'(kept);
      drain_count = 6;
      for (int beat = 0; beat < 6; beat++)
        drain_mem[beat] = {(beat < 3) == (branch < gone) ? branch : gone, 2'(beat % 3), 128'b0};
      valid_after_fill = 3;
      valid_after_run = 1;
      run_loaded_batch(completed);
      if (!completed)
        fail($sformatf("%s: batch did not complete", case_name));
    end
  endtask

  // Phase rules on the east ports, and a fill that starts in the middle of a record
  task automatic test_fill_drain();
    string name;
    int unused_node;
    logic [8:0] known_node;
    bit used [512];
    logic [127:0] leaf_word;
    longint taken_cycle;
    bit completed;

    set_quiet_traffic();
    name = case_exists("fill_drain") ? "fill_drain" : directed_cases[0];
    load_case(name);
    for (int i = 0; i < 512; i++)
      used[i] = 1'b0;
    for (int i = 0; i < fill_count; i++)
      used[fill_mem[i][138:130]] = 1'b1;
    for (int i = 0; i < drain_count; i++)
      used[drain_mem[i][138:130]] = 1'b1;
    unused_node = 511;
    while (unused_node > 1 && used[unused_node])
      unused_node--;
    known_node = fill_count > 0 ? fill_mem[0][138:130] : 9'd1;
    leaf_word = {36'b0, 9'd0, 9'd0, 64'h0123_4567_89ab_cdef, 7'd64, 3'd2};

    // Records that start at beat 1 or 2, or skip a beat, are dropped
    reg_write(REG_CTRL, CLEAR_STATS);
    send_fill_beat(9'(unused_node), 2'd1, 128'h5);
    send_fill_beat(9'(unused_node), 2'd2, leaf_word);
    send_fill_beat(9'(unused_node - 1), 2'd0, 128'h7);
    send_fill_beat(9'(unused_node - 1), 2'd2, leaf_word);
    send_fill_beat(9'(unused_node - 2), 2'd0, 128'h9);
    send_fill_beat(9'(unused_node - 2), 2'd1, 128'h9);
    send_fill_beat(9'(unused_node - 2), 2'd0, 128'h9);
    send_fill_beat(9'(unused_node - 2), 2'd2, leaf_word);
    send_fill_beat(known_node, 2'd1, 128'h3);
    send_fill_beat(known_node, 2'd2, leaf_word);
    send_fill_beat(9'd0, 2'd0, 128'h0);
    send_fill_beat(9'd0, 2'd1, 128'h0);
    send_fill_beat(9'd0, 2'd2, leaf_word);
    wait_core(8);
    reg_expect(REG_FREE_NODES, 511, "fill_drain: FREE_NODES after out-of-order beats");

    // A record cut short by the next beat 0 is discarded, and an update offered during the fill waits
    send_fill_beat(9'(unused_node - 3), 2'd0, 128'h1);
    send_fill_beat(9'(unused_node - 3), 2'd1, 128'h1);
    upd_valid <= 1'b1;
    upd_data <= upd_mem[0];
    send_fill(0, fill_count);
    if (upd_ready_seen === 1'b1)
      fail("fill_drain: upd_ready high in LOAD");
    upd_valid <= 1'b0;
    wait_core(8);
    reg_expect(REG_FREE_NODES, 511 - valid_after_fill, "fill_drain: FREE_NODES after the fill");

    // The partial records above must not disturb the batch
    fork
      run_batch(name, completed);
      begin
        // A fill offered during RUN and DRAIN waits for drain_done
        wait (batch_stage == STAGE_RUN);
        fill_valid <= 1'b1;
        {fill_addr, fill_beat, fill_data} <= {9'(unused_node), 2'd0, 128'h11};
        do
          @(core_tick);
        while (fill_ready_seen !== 1'b1);
        taken_cycle = core_cycle;
        fill_valid <= 1'b0;
        if (batch_stage != STAGE_CHECK && batch_stage != STAGE_IDLE && drain_seen != drain_count)
          fail("fill_drain: fill beat taken before the drain was done");
        if (drain_done_seen !== 1'b1)
          fail("fill_drain: fill beat taken while drain_done was low");
      end
      begin
        // An update offered after START_DRAIN is never taken
        wait (drain_commanded);
        upd_valid <= 1'b1;
        upd_data <= upd_mem[0];
        while (batch_stage == STAGE_DRAIN) begin
          @(core_tick);
          if (upd_ready_seen === 1'b1)
            fail("fill_drain: update taken in DRAIN");
        end
        upd_valid <= 1'b0;
      end
    join
    if (!completed)
      fail("fill_drain: first batch did not complete");

    // The beat taken above starts a record, which is finished here so the node becomes valid
    send_fill_beat(9'(unused_node), 2'd1, 128'h12);
    send_fill_beat(9'(unused_node), 2'd2, leaf_word);
    wait_core(8);
    reg_expect(REG_FREE_NODES, 510, "fill_drain: FREE_NODES after one fill record");

    // A drain with no dirty node goes straight back to LOAD
    reg_write(REG_IRQ_STATUS, 32'h3);
    drain_total = 0;
    reg_write(REG_CTRL, START_RUN);
    if (fill_ready_seen !== 1'b0)
      fail("fill_drain: fill_ready high in RUN");
    reg_write(REG_CTRL, START_DRAIN);
    wait_core(16);
    if (drain_done_seen !== 1'b1)
      fail("fill_drain: empty drain did not return to LOAD");
    if (drain_total != 0)
      fail("fill_drain: empty drain sent beats");
    reg_expect(REG_IRQ_STATUS, 32'h1, "fill_drain: IRQ_STATUS after the empty drain");
    reg_expect(REG_FREE_NODES, 511, "fill_drain: FREE_NODES after the empty drain");
    reg_write(REG_IRQ_STATUS, 32'h3);

    // START_DRAIN in LOAD and START_RUN in RUN are ignored
    reg_write(REG_CTRL, START_DRAIN);
    reg_expect(REG_STATUS, 32'h0, "fill_drain: STATUS after START_DRAIN in LOAD");
    reg_write(REG_CTRL, START_RUN);
    reg_write(REG_CTRL, START_RUN);
    reg_expect(REG_STATUS, 32'h1, "fill_drain: STATUS after two START_RUN");
    reg_write(REG_ROOT_INDEX, 32'h5);
    reg_expect(REG_ROOT_INDEX, 32'h0, "fill_drain: ROOT_INDEX written in RUN");
    reg_write(REG_CTRL, START_DRAIN);
    wait_phase(PHASE_LOAD, "fill_drain");

    // The same case again in the next batch, with back-pressure
    fill_gap_pct = 30;
    upd_gap_pct = 30;
    res_stall_pct = 30;
    drain_stall_pct = 30;
    early_drain = 1'b1;
    run_clean(name);
    if (taken_cycle == 0)
      fail("fill_drain: no fill beat taken after the drain");

    set_quiet_traffic();
    irq_checks = 1'b0;
    node_sweep();
    irq_checks = 1'b1;
  endtask

  task automatic reset_iteration(input bit core, input bit cfg, input string name, input int iteration);
    int target_stage;
    int delay;
    int done_before;
    logic [31:0] irq_enable;
    bit completed;
    bit root_written;
    bit batch_cut;
    string kind;
    string what;

    kind = core && cfg ? "both" : core ? "core" : "cfg";
    what = $sformatf("reset %0d (%s, case %s)", iteration, kind, name);
    set_random_traffic();
    axi.reset_lag = $urandom_range(2);
    irq_checks = 1'b0;
    irq_enable = 32'($urandom_range(3, 1));
    reg_write(REG_IRQ_ENABLE, irq_enable);
    load_case(name);
    target_stage = $urandom_range(STAGE_DRAIN, STAGE_FILL);
    delay = $urandom_range(target_stage == STAGE_FILL ? fill_count : target_stage == STAGE_RUN ? 600 : 60);
    if (iteration == 0 && core) begin
      target_stage = STAGE_FILL;
      delay = 0;
    end
    root_written = 1'b0;
    batch_cut = 1'b0;
    done_before = batches_done;

    fork
      run_batch(name, completed);
      begin
        wait (batch_stage >= target_stage || batches_done != done_before);
        repeat (delay) @(core_tick);

        // The DMA then holds beat 1 of a record across the reset
        if (iteration == 0 && core) begin
          wait (fill_taken > 3 && fill_mem[fill_taken][129:128] == 2'd1 || batch_stage != STAGE_FILL);
          fill_pause = 1'b1;
        end

        // The final register checks assume no core reset, so a reset due then waits for the batch end
        if (batch_stage == STAGE_CHECK)
          wait (batches_done != done_before);
        reset_busy = 1'b1;
        axi.reserved = cfg;
        batch_cut = batch_stage >= STAGE_FILL && batch_stage <= STAGE_DRAIN;
        root_written = axi.write_open && (axi.write_addr == REG_ROOT_INDEX || axi.write_addr == REG_CTRL);
        $display("%t %s: reset in stage %0d", $realtime, what, batch_stage);
        fork
          pulse_resets(core, cfg, 1'b1);
          begin
            if (core)
              first_fill_after_core_reset(what);
          end
          begin
            if (cfg)
              first_read_after_cfg_reset(32'h0, what);
          end
        join
        axi.reserved = 1'b0;
        if (cfg && !core) begin
          // The core keeps its batch, so the enables are written again for the rest of it
          if (irq_seen !== 1'b0)
            fail($sformatf("%s: irq high after the configuration reset", what));
          reg_write(REG_IRQ_ENABLE, irq_enable);
        end
        reset_busy = 1'b0;
      end
    join

    if (core) begin
      if (completed && batch_cut)
        fail($sformatf("%s: batch completed across a core reset", what));
      core_abort = 1'b0;
      batch_stage = STAGE_IDLE;
      check_after_core_reset(cfg ? 32'h0 : irq_enable, root_written, what);
      irq_checks = 1'b1;
      set_random_traffic();
      run_clean(name);
    end else if (!completed) begin
      fail($sformatf("%s: batch did not complete after the configuration reset", what));
    end
    irq_checks = 1'b1;
  endtask

  task automatic test_resets(input bit core, input bit cfg);
    string pool[$];

    pool = traffic_cases;
    foreach (directed_cases[i])
      if (directed_cases[i].substr(0, 1) == "dr")
        pool.push_back(directed_cases[i]);
    if (pool.size() == 0)
      fail("no cases found");
    for (int i = 0; i < 6 && pool.size() > 0; i++)
      reset_iteration(core, cfg, pool[$urandom_range(pool.size() - 1)], i);
  endtask

  // Reset asserted in each cycle of a write to ROOT_INDEX, and of a START_DRAIN up to irq. The sweep
  // starts before the write, because the reset reaches the logic two edges after the pin.
  task automatic test_crossing();
    localparam logic [31:0] OLD_ROOT = 32'h0a5;
    localparam logic [31:0] NEW_ROOT = 32'h15a;
    localparam int LEAD = 8;
    int write_cycles;
    int irq_cycles;
    logic [31:0] value;
    logic [31:0] status;
    bit done;
    bit read_done;
    realtime irq_rise;
    realtime reset_time;
    string what;

    set_quiet_traffic();
    irq_checks = 1'b1;

    // Reference timing with no reset
    reg_write(REG_ROOT_INDEX, OLD_ROOT);
    fork
      reg_write(REG_ROOT_INDEX, NEW_ROOT);
      begin
        wait (axi.write_open);
        write_cycles = 0;
        while (axi.write_open) begin
          @(core_tick);
          write_cycles++;
        end
      end
    join
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_CTRL, START_RUN);
    fork
      reg_write(REG_CTRL, START_DRAIN);
      begin
        wait (axi.write_open);
        irq_cycles = 0;
        while (irq_seen !== 1'b1 && irq_cycles < 200) begin
          @(core_tick);
          irq_cycles++;
        end
      end
    join
    $display("crossing: ROOT_INDEX write takes %0d core cycles, START_DRAIN to irq %0d", write_cycles, irq_cycles);
    reg_write(REG_IRQ_STATUS, 32'h3);

    // Core alone, cfg alone and both, the last two also with a master that lags the pin
    for (int kind = 0; kind < 5; kind++) begin
      bit core;
      bit cfg;
      string label;

      core = kind == 0 || kind >= 3;
      cfg = kind != 0;
      axi.reset_lag = kind == 2 || kind == 4 ? 2 : 0;
      label = !cfg ? "core" : !core ? "cfg" : "both";
      if (axi.reset_lag != 0)
        label = {label, ", lagging master,"};

      // ROOT_INDEX write, where a negative k starts the write -k cycles after the pin falls
      for (int k = -LEAD; k <= write_cycles + 4; k++) begin
        what = $sformatf("crossing ROOT_INDEX, %s reset at cycle %0d", label, k);
        reg_write(REG_ROOT_INDEX, OLD_ROOT);
        done = 1'b0;
        fork
          begin
            repeat (k < 0 ? -k : 0) @(core_tick);
            axi.write(REG_ROOT_INDEX, NEW_ROOT, done);
          end
          begin
            if (k >= 0) begin
              wait (axi.write_open);
              repeat (k) @(core_tick);
            end
            reset_time = $realtime;
            fork
              pulse_resets(core, cfg, 1'b0);
              begin
                if (core)
                  first_fill_after_core_reset(what);
              end
            join
          end
        join
        core_abort = 1'b0;
        if (cfg) begin
          wait (!cfg_in_reset);
          @(cfg_tick);
          axi.read(REG_ROOT_INDEX, value, read_done, 1'b1);
          if (!read_done)
            fail($sformatf("%s: first read after the reset was cut short", what));
        end else begin
          reg_read(REG_ROOT_INDEX, value);
        end

        if (core && !cfg) begin
          if (!done)
            fail($sformatf("%s: write cut short by a core reset", what));
          else if (k < 0 && value !== NEW_ROOT)
            fail($sformatf("%s: write issued during the core reset, ROOT_INDEX reads %h", what, value));
          else if (axi.response_time < reset_time && value !== 32'h0)
            fail($sformatf("%s: write answered before the core reset, ROOT_INDEX reads %h", what, value));
          else if (value !== 32'h0 && value !== NEW_ROOT)
            fail($sformatf("%s: ROOT_INDEX reads %h", what, value));
        end
        if (cfg && !core) begin
          if (value !== OLD_ROOT && value !== NEW_ROOT)
            fail($sformatf("%s: ROOT_INDEX reads %h, expected the old %h or the new %h", what, value, OLD_ROOT, NEW_ROOT));
          else if (done && value !== NEW_ROOT)
            fail($sformatf("%s: write answered but ROOT_INDEX reads %h", what, value));
        end
        if (core && cfg) begin
          if (k >= 0 && value !== 32'h0)
            fail($sformatf("%s: ROOT_INDEX reads %h after both resets", what, value));
          else if (value !== 32'h0 && value !== NEW_ROOT)
            fail($sformatf("%s: ROOT_INDEX reads %h", what, value));
          else if (k < 0 && done && value !== NEW_ROOT)
            fail($sformatf("%s: write answered after the resets but ROOT_INDEX reads %h", what, value));
        end
        forbid_results = 1'b0;
      end

      // START_DRAIN of an empty batch, up to irq
      for (int k = -LEAD; k <= irq_cycles + 4; k++) begin
        bit answered;

        what = $sformatf("crossing irq, %s reset at cycle %0d", label, k);
        reg_write(REG_IRQ_ENABLE, 32'h3);
        reg_write(REG_IRQ_STATUS, 32'h3);
        reg_write(REG_CTRL, START_RUN);
        irq_rise = 0;
        answered = 1'b0;
        fork
          begin
            repeat (k < 0 ? -k : 0) @(core_tick);
            axi.write(REG_CTRL, START_DRAIN, answered);
          end
          begin
            if (k >= 0) begin
              wait (axi.write_open);
              repeat (k) @(core_tick);
            end
            reset_time = $realtime;
            fork
              pulse_resets(core, cfg, 1'b0);
              begin
                if (core)
                  first_fill_after_core_reset(what);
              end
            join
          end
          begin
            for (int i = 0; i < LEAD + irq_cycles + 24 && irq_rise == 0; i++) begin
              @(core_tick);
              if (irq_seen === 1'b1)
                irq_rise = $realtime;
            end
          end
        join
        core_abort = 1'b0;
        if (cfg) begin
          wait (!cfg_in_reset);
          @(cfg_tick);
          axi.read(REG_IRQ_ENABLE, value, read_done, 1'b1);
          if (!read_done || value !== 32'h0)
            fail($sformatf("%s: IRQ_ENABLE reads %h after the configuration reset", what, value));
        end
        reg_read(REG_STATUS, status);
        reg_read(REG_IRQ_STATUS, value);
        if (status[31:2] != 0)
          fail($sformatf("%s: STATUS reads %h, expected an idle core", what, status));
        if (cfg && irq_seen !== 1'b0)
          fail($sformatf("%s: irq high with IRQ_ENABLE cleared", what));

        if (core && !cfg) begin
          if (!answered)
            fail($sformatf("%s: START_DRAIN write lost", what));
          if (status[1:0] != 2'(PHASE_LOAD))
            fail($sformatf("%s: STATUS reads %h after the core reset", what, status));
          if (irq_rise != 0 && irq_rise < reset_time && value[0] !== 1'b1)
            fail($sformatf("%s: IRQ_STATUS.DRAIN_DONE lost in the core reset", what));
          reg_expect(REG_IRQ_ENABLE, 32'h3, $sformatf("%s: IRQ_ENABLE after the core reset", what));
        end
        if (cfg && !core) begin
          if (answered && status[1:0] != 2'(PHASE_LOAD))
            fail($sformatf("%s: START_DRAIN answered but STATUS reads %h", what, status));
          if (status[1:0] == 2'(PHASE_DRAIN))
            fail($sformatf("%s: STATUS stuck in DRAIN (%h)", what, status));
          if (drain_done_rise > cfg_release_time + period_ns && status[1:0] == 2'(PHASE_LOAD) && value[0] !== 1'b1)
            fail($sformatf("%s: drain done after the configuration reset but IRQ_STATUS reads %h", what, value));
          if (irq_rise != 0 && irq_rise + 4 * period_ns < reset_time && value[0] !== 1'b0)
            fail($sformatf("%s: IRQ_STATUS survived the configuration reset", what));
        end
        if (core && cfg) begin
          if (status[1:0] != 2'(PHASE_LOAD))
            fail($sformatf("%s: STATUS reads %h after both resets", what, status));
          if (value !== 32'h0)
            fail($sformatf("%s: IRQ_STATUS reads %h after both resets", what, value));
        end

        // Back to LOAD for the next point
        if (status[1:0] == 2'(PHASE_RUN)) begin
          reg_write(REG_CTRL, START_DRAIN);
          wait_phase(PHASE_LOAD, what);
        end
        reg_write(REG_IRQ_STATUS, 32'h3);
        forbid_results = 1'b0;
      end
    end
    axi.reset_lag = 0;

    // A batch still runs correctly afterwards
    if (directed_cases.size() > 0)
      run_clean(directed_cases[0]);
  endtask

  task automatic test_regs();
    logic [11:0] unmapped [7];
    logic [11:0] read_only [9];
    logic [31:0] snapshot [9];
    logic [31:0] value;
    realtime release_time;
    string small_case;
    bit done;
    bit completed;

    set_quiet_traffic();
    unmapped = '{12'h018, 12'h01c, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'hffc};
    read_only = '{REG_ID, REG_STATUS, REG_UPDATES, REG_COMPRESSIONS, REG_ERRORS, REG_FREE_NODES,
                  REG_MAX_WALK_STEP, REG_MAX_PARTIAL_ROUND, REG_RUN_CYCLES};

    // Values after reset
    reg_expect(REG_ID, ID_VALUE, "regs: ID");
    reg_expect(REG_CTRL, 32'h0, "regs: CTRL");
    reg_expect(REG_STATUS, 32'h0, "regs: STATUS after reset");
    reg_expect(REG_ROOT_INDEX, 32'h0, "regs: ROOT_INDEX after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "regs: IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "regs: IRQ_STATUS after reset");
    reg_expect(REG_UPDATES, 32'h0, "regs: UPDATES after reset");
    reg_expect(REG_COMPRESSIONS, 32'h0, "regs: COMPRESSIONS after reset");
    reg_expect(REG_ERRORS, 32'h0, "regs: ERRORS after reset");
    reg_expect(REG_FREE_NODES, 32'd511, "regs: FREE_NODES after reset");
    reg_expect(REG_MAX_WALK_STEP, 32'h0, "regs: MAX_WALK_STEP after reset");
    reg_expect(REG_MAX_PARTIAL_ROUND, 32'h0, "regs: MAX_PARTIAL_ROUND after reset");
    reg_expect(REG_RUN_CYCLES, 32'h0, "regs: RUN_CYCLES after reset");
    if (irq_seen !== 1'b0)
      fail("regs: irq high after reset");

    // Read and write fields
    reg_write(REG_ROOT_INDEX, 32'h1ff);
    reg_expect(REG_ROOT_INDEX, 32'h1ff, "regs: ROOT_INDEX");
    reg_write(REG_ROOT_INDEX, 32'hffff_fe03);
    reg_expect(REG_ROOT_INDEX, 32'h003, "regs: ROOT_INDEX upper bits");
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "regs: IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_expect(REG_IRQ_ENABLE, 32'h2, "regs: IRQ_ENABLE bit 1");
    reg_write(REG_IRQ_STATUS, 32'hffff_ffff);
    reg_expect(REG_IRQ_STATUS, 32'h0, "regs: IRQ_STATUS written with nothing set");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0, "regs: STATUS after writing CTRL with zero");

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, "regs: unmapped address");
    end
    foreach (read_only[i])
      reg_read(read_only[i], snapshot[i]);
    foreach (read_only[i])
      reg_write(read_only[i], 32'hffff_ffff);
    foreach (read_only[i])
      reg_expect(read_only[i], snapshot[i], "regs: read-only register after a write");
    reg_expect(REG_ROOT_INDEX, 32'h003, "regs: ROOT_INDEX after writes elsewhere");
    reg_expect(REG_IRQ_ENABLE, 32'h2, "regs: IRQ_ENABLE after writes elsewhere");

    // Writes to core registers wait while the core is in reset, and every other access does not
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    release_time = 0;
    wait (core_in_reset);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1)
      fail($sformatf("regs: STATUS reads %h with the core in reset", value));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_expect(REG_IRQ_ENABLE, 32'h1, "regs: IRQ_ENABLE written while the core is in reset");
    if (!core_in_reset)
      fail("regs: configuration access waited for the core reset");
    fork
      begin
        axi.write(REG_ROOT_INDEX, 32'h123, done);
        if (!done)
          fail("regs: ROOT_INDEX write during the core reset was cut short");
        else if (axi.response_time < release_time || release_time == 0)
          fail("regs: ROOT_INDEX write answered while the core was in reset");
      end
      begin
        wait_core(60);
        core_rst_n = 1'b1;
        wait (!core_in_reset);
        release_time = $realtime;
      end
    join
    reg_expect(REG_ROOT_INDEX, 32'h123, "regs: ROOT_INDEX written during the core reset");
    reg_expect(REG_STATUS, 32'h0, "regs: STATUS after the core reset");

    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    wait (core_in_reset);
    release_time = 0;
    fork
      begin
        axi.write(REG_CTRL, START_RUN, done);
        if (!done)
          fail("regs: START_RUN write during the core reset was cut short");
        else if (axi.response_time < release_time || release_time == 0)
          fail("regs: START_RUN answered while the core was in reset");
      end
      begin
        wait_core(40);
        core_rst_n = 1'b1;
        wait (!core_in_reset);
        release_time = $realtime;
      end
    join
    reg_expect(REG_STATUS, 32'h1, "regs: STATUS after START_RUN written during the core reset");
    reg_write(REG_CTRL, START_DRAIN);
    wait_phase(PHASE_LOAD, "regs");
    reg_expect(REG_ROOT_INDEX, 32'h0, "regs: ROOT_INDEX after the empty drain");

    // busy and DRAIN seen in STATUS
    small_case = directed_cases.size() > 0 ? directed_cases[0] : traffic_cases[0];
    foreach (directed_cases[i]) begin
      load_case(directed_cases[i]);
      if (upd_count >= 1 && upd_count <= 2 && drain_count > 0) begin
        small_case = directed_cases[i];
        break;
      end
    end
    load_case(small_case);
    hold_results = 1'b1;
    hold_drain = 1'b1;
    early_drain = upd_count <= 2;
    drain_gate = 1'b0;
    fork
      run_batch(small_case, completed);
      begin
        // A walk and a compression take far longer than this, so the update is still in flight
        wait (batch_stage == STAGE_RUN);
        wait_core(200);
        reg_read(REG_STATUS, value);
        if (value[2:0] !== 3'b101)
          fail($sformatf("regs: STATUS reads %h with an update in flight, expected busy in RUN", value));
        drain_gate = 1'b1;
        if (early_drain) begin
          wait (drain_commanded);
          reg_read(REG_STATUS, value);
          if (value[2:0] !== 3'b110)
            fail($sformatf("regs: STATUS reads %h with results held after START_DRAIN, expected busy in DRAIN", value));
        end
        hold_results = 1'b0;
        wait (batch_stage == STAGE_DRAIN && results_seen == upd_count);
        wait_core(20);
        reg_read(REG_STATUS, value);
        if (value[2:0] !== 3'b010 && drain_count > 0)
          fail($sformatf("regs: STATUS reads %h with the drain held, expected DRAIN", value));
        hold_drain = 1'b0;
      end
    join
    hold_results = 1'b0;
    hold_drain = 1'b0;
    early_drain = 1'b0;
    if (!completed)
      fail("regs: batch with held results did not complete");

    // irq from a core event on either phase of the configuration clock
    for (int parity = 0; parity < 2; parity++) begin
      drain_parity = parity;
      irq_checks = 1'b0;
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_write(REG_IRQ_STATUS, 32'h3);
      run_clean(small_case);
      wait_core(8);
      if (irq_seen !== 1'b1)
        fail($sformatf("regs: irq low after a drain ending on core phase %0d", parity));
      reg_read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("regs: IRQ_STATUS.DRAIN_DONE not set by a drain ending on core phase %0d", parity));
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_core(16);
      reg_read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b0 || irq_seen !== 1'b0)
        fail($sformatf("regs: DRAIN_DONE set again after clearing (phase %0d)", parity));
      drain_parity = -1;
    end
    if (error_cases.size() > 0) begin
      for (int parity = 0; parity < 2; parity++) begin
        error_parity = parity;
        irq_checks = 1'b0;
        reg_write(REG_IRQ_ENABLE, 32'h2);
        reg_write(REG_IRQ_STATUS, 32'h3);
        run_clean(error_cases[error_cases.size() - 1]);
        wait_core(8);
        reg_read(REG_IRQ_STATUS, value);
        if (error_results > 0 && (value[1] !== 1'b1 || irq_seen !== 1'b1))
          fail($sformatf("regs: error result on core phase %0d gave IRQ_STATUS %h, irq %b", parity, value, irq_seen));
        reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_core(8);
        if (irq_seen !== value[0])
          fail($sformatf("regs: irq %b with IRQ_STATUS %h and IRQ_ENABLE 1", irq_seen, value));
        reg_write(REG_IRQ_STATUS, 32'h3);
        error_parity = -1;
      end
    end
    irq_checks = 1'b1;

    // CLEAR_STATS
    reg_read(REG_UPDATES, value);
    if (value == 0)
      fail("regs: UPDATES zero after a batch");
    reg_write(REG_CTRL, CLEAR_STATS);
    reg_expect(REG_UPDATES, 32'h0, "regs: UPDATES after CLEAR_STATS");
    reg_expect(REG_COMPRESSIONS, 32'h0, "regs: COMPRESSIONS after CLEAR_STATS");
    reg_expect(REG_ERRORS, 32'h0, "regs: ERRORS after CLEAR_STATS");
    reg_expect(REG_MAX_WALK_STEP, 32'h0, "regs: MAX_WALK_STEP after CLEAR_STATS");
    reg_expect(REG_MAX_PARTIAL_ROUND, 32'h0, "regs: MAX_PARTIAL_ROUND after CLEAR_STATS");
    reg_expect(REG_RUN_CYCLES, 32'h0, "regs: RUN_CYCLES after CLEAR_STATS");
    reg_expect(REG_FREE_NODES, 32'd511, "regs: FREE_NODES after CLEAR_STATS");
  endtask

  // FULL interrupt
  localparam logic [31:0] IRQ_DRAIN_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR      = 32'h2;
  localparam logic [31:0] IRQ_FULL       = 32'h4;

  // Steps planned to the cycle start this long after a clock edge, clear of the ticks at the edge
  localparam real OFF_TICK = 0.1;

  logic [31:0] irq_expected = '0;
  logic [31:0] irq_enabled = '0;

  task automatic after_edge(input bit cfg_edge);
    if (cfg_edge)
      @(posedge cfg_clk);
    else
      @(posedge core_clk);
    #(OFF_TICK);
  endtask

  task automatic set_irq_enable(input logic [31:0] value);
    reg_write(REG_IRQ_ENABLE, value);
    irq_enabled = value & 32'h7;
  endtask

  task automatic irq_status_expect(input string what);
    reg_expect(REG_IRQ_STATUS, irq_expected, what);
  endtask

  // irq follows the registers by a cfg cycle, so it is judged a little later
  task automatic irq_pin_expect(input string what);
    bit level;

    wait_core(4);
    level = |(irq_expected & irq_enabled);
    if (irq_seen !== level)
      fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq_seen, irq_expected, irq_enabled));
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    bit done;

    do
      axi.write(addr, data, done, 1'b0, strobe);
    while (!done);
  endtask

  task automatic clear_irq(input logic [31:0] bits, input string what);
    reg_write(REG_IRQ_STATUS, bits);
    irq_expected &= ~bits;
    irq_status_expect($sformatf("%s, after writing %h to IRQ_STATUS", what, bits));
    irq_pin_expect($sformatf("%s, after writing %h to IRQ_STATUS", what, bits));
  endtask

  // Inserts of random keys into the full store, each ending with 0x81
  task automatic load_full_inserts(input int count, input string name);
    logic [63:0]  key;
    logic [247:0] value;

    load_full_store();
    case_name = name;
    upd_count = count;
    for (int i = 0; i < count; i++) begin
      key = {$urandom, $urandom};
      for (int lane = 0; lane < 8; lane++)
        value[31 * lane +: 31] = 31'($urandom_range(32'h7ffffffe, 1));
      upd_mem[i] = {8'(i), value, key};
      res_mem[i] = {8'h81, 8'(i), 248'b0};
      comp_mem[i] = 0;
    end
    error_results = count;
  endtask

  // A batch whose results the test lets through itself, with no interrupt checks of its own
  task automatic begin_stepped_batch();
    irq_checks = 1'b0;
    early_drain = 1'b1;
    drain_gate = 1'b0;
    results_allowed = 0;
    reg_write(REG_IRQ_STATUS, 32'h7);
    irq_expected = '0;
    set_irq_enable(IRQ_FULL);
  endtask

  task automatic end_stepped_batch();
    results_allowed = -1;
    drain_gate = 1'b1;
  endtask

  task automatic restore_batch_knobs();
    results_allowed = -1;
    drain_gate = 1'b1;
    early_drain = 1'b0;
    irq_checks = 1'b1;
  endtask

  // Lets the next count results through and reads IRQ_STATUS with its AR taken at the first cfg
  // edge that lies more than 4 cfg cycles after the last of them. A quiet step first judges irq
  // 5 cfg cycles after the result with the register port idle all along, so that no access of the
  // bench can help the interrupt along.
  task automatic take_results(input int count, input bit quiet, input string what, output longint first_edge,
                              output longint last_edge);
    logic [31:0] value;
    logic [7:0]  code;
    int first;
    bit done;

    first = results_seen;
    wait (res_valid_seen === 1'b1);
    after_edge(1'b0);
    results_allowed = first + count;
    wait (results_seen > first);
    first_edge = last_result_cycle;
    wait (results_seen == first + count);
    last_edge = last_result_cycle;
    for (int i = first; i < first + count; i++) begin
      code = res_mem[i][263:256];
      if (code >= 8'h80)
        irq_expected |= IRQ_ERROR;
      if (code == 8'h81)
        irq_expected |= IRQ_FULL;
    end

    if (quiet) begin
      do
        after_edge(1'b1);
      while (core_cycle < last_edge + 9);
      if (irq !== |(irq_expected & irq_enabled))
        fail($sformatf("%s: irq %b 5 cfg cycles after the result, with no register access, IRQ_STATUS %h and IRQ_ENABLE %h",
                       what, irq, irq_expected, irq_enabled));
    end

    do
      after_edge(1'b1);
    while (core_cycle < last_edge + 7);
    axi.read(REG_IRQ_STATUS, value, done, 1'b1);
    if (!done || (!quiet && ar_cycle - last_edge > 10))
      fail($sformatf("%s: bench timing, IRQ_STATUS read %0d core cycles after the result", what, ar_cycle - last_edge));
    else if (value !== irq_expected)
      fail($sformatf("%s: IRQ_STATUS reads %h with its AR %0d core cycles after the result was taken, expected %h", what,
                     value, ar_cycle - last_edge, irq_expected));

    // A bit that an event must not set stays clear later too
    wait_core(16);
    irq_status_expect({what, ", read again 8 cfg cycles later"});
    irq_pin_expect(what);
  endtask

  // Release 1.3 reads back IRQ_ENABLE bit 2, release 1.2 reads 0 there. ID stays the same.
  task automatic full_version();
    logic [31:0] value;

    reg_expect(REG_ID, ID_VALUE, "full: ID");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "full: IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "full: IRQ_STATUS after reset");
    reg_write(REG_IRQ_ENABLE, IRQ_FULL);
    reg_read(REG_IRQ_ENABLE, value);
    if (value[2] !== 1'b1)
      fail($sformatf("full: IRQ_ENABLE reads %h after writing bit 2, which a release before 1.3 would give", value));
    else if (value !== IRQ_FULL)
      fail($sformatf("full: IRQ_ENABLE reads %h after writing %h", value, IRQ_FULL));
    reg_write(REG_IRQ_ENABLE, 32'hffff_fffc);
    reg_expect(REG_IRQ_ENABLE, 32'h4, "full: IRQ_ENABLE written with bits 31 to 2");
    reg_write(REG_IRQ_ENABLE, 32'hffff_fffb);
    reg_expect(REG_IRQ_ENABLE, 32'h3, "full: IRQ_ENABLE written with all but bit 2");
    reg_write_strobe(REG_IRQ_ENABLE, IRQ_FULL, 4'he);
    reg_expect(REG_IRQ_ENABLE, 32'h3, "full: IRQ_ENABLE written with wstrb[0] low");
    irq_enabled = 32'h3;
    if (irq_seen !== 1'b0)
      fail("full: irq high with IRQ_STATUS clear");
  endtask

  // A read that arrives with the write, one cycle behind it, or while its data is still on the way
  // returns the value from before the write. Before the last case the previous write carries bit 2,
  // so a register that took stale data would show it.
  task automatic full_same_cycle();
    int unsigned data_lag [3] = '{0, 0, 3};
    int unsigned read_lag [3] = '{0, 1, 2};
    logic [31:0] written [3] = '{32'h4, 32'hffff_fffb, 32'h1};
    logic [31:0] value;
    int unsigned write_cycles;
    int unsigned read_cycles;
    bit done;
    string what;

    set_irq_enable(32'h3);
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("full: IRQ_ENABLE written with W %0d and AR %0d cycles after AW", data_lag[i], read_lag[i]);
      if (i == 2)
        reg_write(REG_IRQ_STATUS, IRQ_FULL);
      after_edge(1'b1);
      axi.write_with_read(REG_IRQ_ENABLE, written[i], REG_IRQ_ENABLE, data_lag[i], read_lag[i], value, write_cycles,
                          read_cycles, done);
      if (!done || write_cycles != data_lag[i] + 1 || read_cycles != read_lag[i] + 1)
        fail($sformatf("%s: bench timing, AW and W taken after %0d cycles and AR after %0d", what, write_cycles,
                       read_cycles));
      else if (value !== irq_enabled)
        fail($sformatf("%s: the read returns %h, expected the value before the write %h", what, value, irq_enabled));
      irq_enabled = written[i] & 32'h7;
      reg_expect(REG_IRQ_ENABLE, irq_enabled, {what, ", read after the B response"});
    end
  endtask

  // Every status code of the errors case, one result at a time, with only FULL enabled. The first
  // two 0x81 results in a row leave together. FULL set by the last 0x81 result stays for the drain.
  task automatic full_status_codes();
    logic [7:0] codes [7];
    bit seen [logic [7:0]];
    int last_full;
    int pair;
    longint first_edge;
    longint last_edge;
    bit completed;

    if (!case_exists("errors")) begin
      fail("full: case errors not found");
      return;
    end
    load_case("errors");
    last_full = -1;
    pair = -1;
    for (int i = 0; i < upd_count; i++) begin
      seen[res_mem[i][263:256]] = 1'b1;
      if (res_mem[i][263:256] == 8'h81) begin
        if (pair < 0 && i > 0 && res_mem[i - 1][263:256] == 8'h81)
          pair = i - 1;
        last_full = i;
      end
    end
    codes = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h80, 8'h81, 8'h82};
    foreach (codes[i])
      if (!seen.exists(codes[i]))
        fail($sformatf("full: case errors has no result with status %h", codes[i]));
    if (pair < 0 || last_full <= pair + 1)
      fail("full: case errors no longer has two 0x81 results in a row and a later one");

    begin_stepped_batch();
    fork
      run_loaded_batch(completed);
      begin
        wait (batch_stage == STAGE_RUN);
        while (results_seen < upd_count) begin
          int index;
          int count;
          string what;

          index = results_seen;
          count = index == pair ? 2 : 1;
          what = $sformatf("full: result %0d, status %h", index, res_mem[index][263:256]);
          if (count == 2) begin
            // Both results wait before either leaves
            what = $sformatf("full: results %0d and %0d, status 81 back to back", index, index + 1);
            wait (updates_sent >= index + 2);
            wait_core(400);
          end
          take_results(count, 1'b0, what, first_edge, last_edge);
          if (count == 2) begin
            $display("%s: taken %0d core cycles apart", what, last_edge - first_edge);
            clear_irq(IRQ_FULL, what);
            wait_core(16);
            irq_status_expect({what, ", FULL set only once"});
            clear_irq(IRQ_ERROR, what);
          end else if (index == last_full) begin
            // FULL alone set, then enabled and masked
            clear_irq(IRQ_ERROR, what);
            reg_write_strobe(REG_IRQ_STATUS, IRQ_FULL, 4'he);
            irq_status_expect({what, ", FULL written with wstrb[0] low"});
            set_irq_enable(IRQ_DRAIN_DONE | IRQ_ERROR);
            irq_pin_expect({what, ", FULL set but not enabled"});
            set_irq_enable(IRQ_FULL);
            irq_pin_expect({what, ", FULL enabled again"});
          end else if (index < last_full) begin
            clear_irq(IRQ_FULL, what);
            clear_irq(IRQ_ERROR, what);
          end
        end
        end_stepped_batch();
      end
    join
    if (!completed)
      fail("full: errors batch did not complete");

    // Write-one-to-clear of FULL leaves the other bits, and bits above 2 are ignored
    irq_expected |= IRQ_DRAIN_DONE;
    if (irq_expected != 32'h7)
      fail($sformatf("full: errors batch should end with every IRQ_STATUS bit set, the bench has %h", irq_expected));
    irq_status_expect("full: IRQ_STATUS after the errors batch");
    irq_pin_expect("full: after the errors batch");
    clear_irq(IRQ_FULL, "full: FULL cleared alone");
    clear_irq(32'hffff_fff8, "full: unlisted bits written");
    set_irq_enable(IRQ_DRAIN_DONE | IRQ_ERROR);
    irq_pin_expect("full: ERROR and DRAIN_DONE enabled");
    clear_irq(IRQ_DRAIN_DONE | IRQ_ERROR, "full: ERROR and DRAIN_DONE cleared");
    restore_batch_knobs();
  endtask

  // One 0x81 result let through at a planned edge, with an access to IRQ_STATUS planned around it.
  // From the cfg edge C that starts the trial, the result leaves at C + result_delay + 2 and the
  // access is taken at C + 2 * access_delay + 2, in core edges. A write clears FULL, a read returns value.
  task automatic full_trial(input int result_delay, input int access_delay, input bit write, output logic [31:0] value,
                            output longint result_edge, output longint access_edge, input string what);
    longint start;
    bit done;

    value = '0;
    wait (res_valid_seen === 1'b1);
    after_edge(1'b1);
    start = core_cycle;
    fork
      begin
        #(result_delay * period_ns);
        results_allowed = results_seen + 1;
        wait (results_seen == results_allowed);
      end
      begin
        #(2 * access_delay * period_ns);
        if (write)
          axi.write(REG_IRQ_STATUS, IRQ_FULL, done, 1'b1);
        else
          axi.read(REG_IRQ_STATUS, value, done, 1'b1);
      end
    join
    result_edge = last_result_cycle - start;
    access_edge = (write ? aw_cycle : ar_cycle) - start;
    irq_expected |= IRQ_ERROR | IRQ_FULL;
    if (!done || result_edge != result_delay + 2 || access_edge != 2 * access_delay + 2 || (write && w_cycle != aw_cycle))
      fail($sformatf("%s: bench timing, result at edge %0d and access at edge %0d, planned %0d and %0d", what,
                     result_edge, access_edge, result_delay + 2, 2 * access_delay + 2));

    // Both events have landed by now
    while (core_cycle < start + result_edge + 10)
      @(core_tick);
  endtask

  // A write of 1 to IRQ_STATUS.FULL in the cycle in which its result sets the bit. The bench finds
  // that cycle first. Reads placed around a result give the edge at which FULL is set, for a result
  // on either phase of cfg_clk, and reads beside the clearing writes give the edge at which a write
  // acts.
  task automatic full_clear_race();
    localparam int READS = 6;
    localparam int LAGS = 6;
    int set_offset [2];
    bit set_found [2];
    int kept_lag;
    int cleared_lag;
    int write_offset;
    logic [31:0] value;
    longint result_edge;
    longint access_edge;
    int unsigned write_cycles;
    int unsigned read_cycles;
    bit completed;
    bit done;
    string what;

    load_full_inserts(2 * READS + 6 + 2, "full store, FULL set and cleared in one cycle");
    begin_stepped_batch();
    kept_lag = -1;
    cleared_lag = LAGS;
    fork
      run_loaded_batch(completed);
      begin
        wait (batch_stage == STAGE_RUN);
        for (int phase = 0; phase < 2; phase++) begin
          set_found[phase] = 1'b0;
          set_offset[phase] = 0;
          for (int j = 0; j < READS; j++) begin
            int after;
            int lag;

            what = $sformatf("full: result on cfg phase %0d, IRQ_STATUS read %0d core edges after it", phase,
                             2 * j - phase);
            full_trial(4 + phase, 2 + j, 1'b0, value, result_edge, access_edge, what);
            after = int'(access_edge - result_edge);
            if (value[2] === 1'b1 && after <= 0)
              fail($sformatf("%s: FULL set before the result was taken", what));
            if (value[2] !== 1'b1 && after > 8)
              fail($sformatf("%s: FULL not set within 4 cfg cycles of the result", what));
            if (value[2] !== 1'b1 && set_found[phase])
              fail($sformatf("%s: FULL reads 0 after an earlier read saw it set", what));
            if (value[2] === 1'b1 && !set_found[phase]) begin
              set_found[phase] = 1'b1;
              set_offset[phase] = after - 2;
            end

            // Clear with a read beside the write
            lag = (phase * READS + j) % LAGS;
            after_edge(1'b1);
            axi.write_with_read(REG_IRQ_STATUS, IRQ_ERROR | IRQ_FULL, REG_IRQ_STATUS, 0, lag, value, write_cycles,
                                read_cycles, done);
            what = $sformatf("full: IRQ_STATUS cleared with a read %0d cycles behind the write", lag);
            if (!done || write_cycles != 1 || read_cycles != lag + 1)
              fail($sformatf("%s: bench timing, AW and W taken after %0d cycles and AR after %0d", what,
                             write_cycles, read_cycles));
            else if (lag <= 1 && value !== irq_expected)
              fail($sformatf("%s: read returns %h, expected the value before the write %h", what, value,
                             irq_expected));
            else if (value[2] === 1'b1 && lag > kept_lag)
              kept_lag = lag;
            else if (value[2] !== 1'b1 && lag < cleared_lag)
              cleared_lag = lag;
            irq_expected &= ~(IRQ_ERROR | IRQ_FULL);
            irq_status_expect({what, ", after the B response"});
            irq_pin_expect(what);
          end
        end

        // A read whose AR is taken at lag cycles sees every edge before it, so the write acted at
        // AW plus 2 * (cleared_lag - 1) core edges
        write_offset = 2 * (cleared_lag - 1);
        $display("full: FULL set %0d and %0d core edges after the result, a write acts %0d core edges after AW and W",
                 set_offset[0], set_offset[1], write_offset);
        if (!set_found[0] || !set_found[1] || cleared_lag >= LAGS || kept_lag >= cleared_lag) begin
          fail($sformatf("full: bench cannot place the clearing write (FULL seen set %b %b, write seen at lags %0d to %0d)",
                         set_found[0], set_found[1], kept_lag, cleared_lag));
        end else begin
          for (int phase = 0; phase < 2; phase++) begin
            int result_delay;

            result_delay = phase;
            while (result_delay + set_offset[phase] - write_offset < 2)
              result_delay += 2;
            for (int shift = -1; shift <= 1; shift++) begin
              int access_delay;

              // The write acts 2 * shift core edges after the edge that sets FULL
              access_delay = (result_delay + set_offset[phase] - write_offset) / 2 + shift;
              what = $sformatf("full: write of 1 to IRQ_STATUS.FULL acting %s its result sets the bit (cfg phase %0d)",
                               shift < 0 ? "one cfg cycle before" : shift == 0 ? "in the cycle" : "one cfg cycle after",
                               phase);
              full_trial(result_delay, access_delay, 1'b1, value, result_edge, access_edge, what);
              if (shift > 0)
                irq_expected &= ~IRQ_FULL;
              reg_read(REG_IRQ_STATUS, value);
              if (value !== irq_expected)
                fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, irq_expected));
              clear_irq(IRQ_ERROR | IRQ_FULL, what);
            end
          end
        end
        end_stepped_batch();
      end
    join
    if (!completed)
      fail("full: batch of the clearing writes did not complete");
    reg_write(REG_IRQ_STATUS, 32'h7);
    irq_expected = '0;
    restore_batch_knobs();
  endtask

  // Resets of minimum length while a batch of 0x81 inserts runs, with a result waiting at the port.
  // kind 0 is the core reset alone, 1 the cfg reset alone, 2 both at once, and 3 both with the core
  // reset inside the cfg reset and a result taken at its second edge, while the cfg side cannot
  // take the event.
  task automatic full_reset(input int kind);
    longint first_edge;
    longint last_edge;
    longint planned;
    bit core;
    bit cfg;
    bit completed;
    string what;

    core = kind != 1;
    cfg = kind != 0;
    what = kind == 0 ? "full, core reset" : kind == 1 ? "full, cfg reset" : kind == 2 ? "full, both resets" :
           "full, core reset inside the cfg reset";
    load_full_inserts(8, {what, ", full store"});
    begin_stepped_batch();
    planned = 0;
    fork
      run_loaded_batch(completed);
      begin
        wait (batch_stage == STAGE_RUN);
        take_results(1, 1'b1, {what, ", result before the reset"}, first_edge, last_edge);
        wait (res_valid_seen === 1'b1);
        wait_core(20);

        // The last write before a cfg reset sets IRQ_ENABLE.FULL, which the reset must clear
        if (cfg)
          set_irq_enable(IRQ_FULL);
        reset_busy = 1'b1;
        axi.reserved = cfg;
        $display("%t %s: reset with result %0d waiting", $realtime, what, results_seen);
        fork
          begin
            if (kind == 3) begin
              fork
                pulse_resets(1'b0, 1'b1, 1'b0);
                begin
                  wait (cfg_in_reset);
                  after_edge(1'b0);
                  results_allowed = results_seen + 1;
                  planned = core_cycle + 2;
                  fork
                    pulse_resets(1'b1, 1'b0, 1'b0);
                    begin
                      repeat (3) @(core_tick);
                      if (!cfg_in_reset)
                        fail($sformatf("%s: bench timing, the cfg reset ended before the core was cleared", what));
                    end
                  join
                end
              join
            end else begin
              pulse_resets(core, cfg, 1'b1);
            end
          end
          begin
            if (core)
              first_fill_after_core_reset(what);
          end
          begin
            if (cfg)
              first_read_after_cfg_reset(32'h0, what);
          end
          begin
            // The core reset keeps the register block and irq
            if (kind == 0) begin
              wait (core_in_reset);
              while (core_in_reset || !core_rst_n) begin
                @(core_tick);
                if (irq_seen !== 1'b1) begin
                  fail($sformatf("%s: irq fell during the core reset", what));
                  break;
                end
              end
            end
          end
        join
        axi.reserved = 1'b0;
        reset_busy = 1'b0;

        // The cfg reset alone leaves the batch running, and the next 0x81 result sets FULL again
        if (!core) begin
          irq_expected = '0;
          irq_enabled = '0;
          irq_status_expect({what, ": IRQ_STATUS after the reset"});
          irq_pin_expect({what, ", after the reset"});
          set_irq_enable(IRQ_FULL);
          take_results(1, 1'b1, {what, ", result after the reset"}, first_edge, last_edge);
          end_stepped_batch();
        end
      end
    join

    if (core) begin
      if (completed)
        fail($sformatf("%s: batch completed across a core reset", what));
      core_abort = 1'b0;
      batch_stage = STAGE_IDLE;
      if (kind == 3 && result_cycle != planned)
        fail($sformatf("%s: bench timing, no result taken at the second edge of the core reset", what));
      check_after_core_reset(cfg ? 32'h0 : IRQ_FULL, 1'b0, what);
      if (cfg) begin
        irq_expected = '0;
        irq_enabled = '0;
      end
      irq_status_expect({what, ": IRQ_STATUS after the reset"});
      irq_pin_expect({what, ", after the reset"});
      wait_core(16);
      irq_status_expect({what, ": IRQ_STATUS 8 cfg cycles later"});
      if (kind == 0) begin
        clear_irq(IRQ_ERROR | IRQ_FULL, what);
        wait_core(16);
        irq_status_expect({what, ": IRQ_STATUS after clearing, with the dropped updates"});
      end
    end else if (!completed) begin
      fail($sformatf("%s: batch did not complete", what));
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
    irq_expected = '0;
    restore_batch_knobs();
  endtask

  task automatic test_full();
    set_quiet_traffic();
    full_version();
    full_same_cycle();
    full_status_codes();
    full_clear_race();
    for (int kind = 0; kind < 4; kind++)
      full_reset(kind);

    // An ordinary batch with its own interrupt checks still runs
    set_irq_enable(32'h3);
    irq_checks = 1'b1;
    run_clean("errors");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
    find_cases();

    // Power-up reset, longer than the minimum
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait (!core_in_reset && !cfg_in_reset);
    @(core_tick);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "directed":    test_directed();
      "errors":      test_errors();
      "fill_drain":  test_fill_drain();
      "core_reset":  test_resets(1'b1, 1'b0);
      "cfg_reset":   test_resets(1'b0, 1'b1);
      "both_resets": test_resets(1'b1, 1'b1);
      "crossing":    test_crossing();
      // The FULL test runs after the register test, from both resets again, because the bench
      // is held to its twelve runs
      "regs": begin
        test_regs();
        pulse_resets(1'b1, 1'b1, 1'b0);
        wait (!core_in_reset && !cfg_in_reset);
        @(core_tick);
        core_abort = 1'b0;
        test_full();
      end
      "offsets":     test_offsets();
      "full":        test_full();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end
endmodule
