// Four-state reset check of smu, for the RTL and for gate-level netlists

`timescale 1ns / 1ps

module smu_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam int RESET_EDGES = 4;
  localparam int SYNC_EDGES = 2;
  localparam int QUIET_FROM_EDGE = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 50;
  localparam int AXI_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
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
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Named connections only, because the netlists list their ports in another order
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

  // Clocks
  // cfg_clk toggles on every rising edge of core_clk, so the two rise together in one time step.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Control outputs
  // Each domain's outputs are checked from the release of its own reset pin.
  localparam int CORE_HANDSHAKES = 4;
  localparam int CFG_HANDSHAKES = 5;
  localparam int CORE_CONTROLS = CORE_HANDSHAKES + 1;
  localparam int CFG_CONTROLS = CFG_HANDSHAKES + 1;
  localparam int CONTROL_COUNT = CORE_CONTROLS + CFG_CONTROLS;

  logic [CORE_HANDSHAKES-1:0] core_handshakes;
  logic [CFG_HANDSHAKES-1:0]  cfg_handshakes;
  logic [CONTROL_COUNT-1:0]   controls;
  string control_names [CONTROL_COUNT];

  assign core_handshakes = {drain_valid, fill_ready, res_valid, upd_ready};
  assign cfg_handshakes = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready};
  assign controls = {irq, cfg_handshakes, drain_done, core_handshakes};

  initial begin
    control_names[0] = "upd_ready";
    control_names[1] = "res_valid";
    control_names[2] = "fill_ready";
    control_names[3] = "drain_valid";
    control_names[4] = "drain_done";
    control_names[5] = "s_axi_awready";
    control_names[6] = "s_axi_wready";
    control_names[7] = "s_axi_bvalid";
    control_names[8] = "s_axi_arready";
    control_names[9] = "s_axi_rvalid";
    control_names[10] = "irq";
  end

  // Values while the inputs are idle after reset, from the first cycle after the synchronizer releases
  localparam logic [CORE_CONTROLS+CFG_CONTROLS-1:0] IDLE_VALUES = {1'b0, 5'b01011, 1'b1, 4'b0100};

  // scan_out is tied low in the RTL and in the synthesized netlist (Interface, section Ports), and is
  // checked in every cycle from the start. Once the chains are stitched it shows the last flop of each
  // chain, which in functional mode holds datapath state that has no reset: +stitched leaves it out
  // there, and the scan shift test checks it.
  bit stitched;
  int scan_out_cycles = 0;

  initial stitched = $test$plusargs("stitched");

  bit idle = 1'b1;
  int problems = 0;
  int unknown_cycles [CONTROL_COUNT];

  function automatic void report(string text);
    problems++;
    if (problems <= REPORT_LIMIT) begin
      $display("  %0.1f ns, core edge %0d, cfg edge %0d: %s", $realtime, core_edges, cfg_edges, text);
    end
  endfunction

  // Sampled in the middle of every core cycle, where both clocks are stable
  always @(negedge core_clk) begin
    bit core_released;
    bit cfg_released;
    bit released;
    bit settled;

    if (core_edges >= QUIET_FROM_EDGE && core_edges < RESET_EDGES + SYNC_EDGES) begin
      for (int index = 0; index < CORE_HANDSHAKES; index++) begin
        if (core_handshakes[index] !== 1'b0) begin
          report($sformatf("%s is %b in reset", control_names[index], core_handshakes[index]));
        end
      end
    end
    if (cfg_edges >= QUIET_FROM_EDGE && cfg_edges < RESET_EDGES + SYNC_EDGES) begin
      for (int index = 0; index < CFG_HANDSHAKES; index++) begin
        if (cfg_handshakes[index] !== 1'b0) begin
          report($sformatf("%s is %b in reset", control_names[CORE_CONTROLS + index], cfg_handshakes[index]));
        end
      end
    end

    if (!stitched && scan_out !== 16'h0000) begin
      scan_out_cycles++;
      report($sformatf("scan_out is %b, where it is tied low", scan_out));
    end

    core_released = core_edges > RESET_EDGES;
    cfg_released = cfg_edges > RESET_EDGES;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (index < CORE_CONTROLS) begin
        released = core_released;
        settled = core_edges >= RESET_EDGES + SYNC_EDGES;
      end else begin
        released = cfg_released;
        settled = cfg_edges >= RESET_EDGES + SYNC_EDGES;
      end
      if (released && $isunknown(controls[index])) begin
        unknown_cycles[index]++;
        report($sformatf("%s is %b after reset", control_names[index], controls[index]));
      end else if (idle && settled && controls[index] !== IDLE_VALUES[index]) begin
        report($sformatf("%s is %b when idle after reset", control_names[index], controls[index]));
      end
    end
  end

  // Inputs change in the middle of a core cycle. This returns just before a rising edge of cfg_clk.
  task automatic before_cfg_edge();
    do @(negedge core_clk); while (cfg_clk);
  endtask

  task automatic settle();
    #(CORE_PERIOD / 4);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    int waited;

    before_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    settle();
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      before_cfg_edge();
      settle();
      waited++;
    end
    if (s_axi_arready !== 1'b1) begin
      report($sformatf("read of 0x%03h: no address handshake", address));
      s_axi_arvalid = 1'b0;
      return;
    end

    before_cfg_edge();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    settle();
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      before_cfg_edge();
      settle();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      report($sformatf("read of 0x%03h: no data", address));
      return;
    end

    $display("  read 0x%03h: 0x%08h, response %b", address, s_axi_rdata, s_axi_rresp);
    if (s_axi_rdata !== expected || s_axi_rresp !== 2'b00) begin
      report($sformatf("read of 0x%03h returned 0x%08h, response %b, expected 0x%08h", address, s_axi_rdata,
                       s_axi_rresp, expected));
    end
  endtask

  // Every register at its reset value, then two unmapped addresses
  localparam int READ_COUNT = 15;
  localparam logic [11:0] READ_ADDRESSES [READ_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024,
    12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040, 12'hFFC
  };
  localparam logic [31:0] RESET_VALUES [READ_COUNT] = '{
    32'h534D5501, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h1FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // Stimulus
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    res_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_addr = '0;
    fill_beat = '0;
    drain_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Each reset pin is released after its own clock has risen RESET_EDGES times
    fork
      begin
        wait (core_edges == RESET_EDGES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        wait (cfg_edges == RESET_EDGES);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("idle for %0d core cycles after reset", IDLE_CYCLES);

    idle = 1'b0;
    foreach (READ_ADDRESSES[index]) begin
      read_register(READ_ADDRESSES[index], RESET_VALUES[index]);
    end
    repeat (TAIL_CYCLES) @(negedge core_clk);

    if (problems == 0) begin
      $display("XCHECK PASS: control outputs known and at their reset values, %0d reads as expected, %s",
               READ_COUNT, stitched ? "scan_out not checked (stitched chains)" : "scan_out low throughout");
      $finish;
    end
    if (scan_out_cycles != 0) begin
      $display("  scan_out not low in %0d cycles", scan_out_cycles);
    end
    foreach (unknown_cycles[index]) begin
      if (unknown_cycles[index] != 0) begin
        $display("  %s unknown in %0d cycles", control_names[index], unknown_cycles[index]);
      end
    end
    $display("XCHECK FAIL: %0d problems", problems);
    $fatal(1, "four-state reset check failed");
  end

  initial begin
    #(CORE_PERIOD * (IDLE_CYCLES + TAIL_CYCLES + 2 * READ_COUNT * (2 * AXI_TIMEOUT + 4) + 100));
    $display("XCHECK FAIL: the bench did not finish");
    $fatal(1, "timeout");
  end

endmodule
