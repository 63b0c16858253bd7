// Scan shift test of the stitched smu netlist

`timescale 1ns / 1ps

module smu_scan_tb;

  // SCAN_CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, written by scripts/scan_chains.py from the same netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 5.0ns;
  localparam int MARGIN = 8;
  localparam int PULSE_OFFSET = 3;
  localparam int REPORT_LIMIT = 4;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = 2 * (longest_chain() + MARGIN);

  logic         core_clk;
  logic         cfg_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [319:0] upd_data;
  logic [263:0] res_data;
  logic [127:0] drain_data;
  logic [8:0]   drain_addr;
  logic [1:0]   drain_beat;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_bresp;
  logic [1:0]   s_axi_rresp;
  logic [10:0]  unused_outputs;

  smu dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .upd_valid     (1'b0),
    .upd_ready     (unused_outputs[0]),
    .upd_data      (320'd0),
    .res_valid     (unused_outputs[1]),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .fill_valid    (1'b0),
    .fill_ready    (unused_outputs[2]),
    .fill_data     (128'd0),
    .fill_addr     (9'd0),
    .fill_beat     (2'd0),
    .drain_valid   (unused_outputs[3]),
    .drain_ready   (1'b0),
    .drain_data    (drain_data),
    .drain_addr    (drain_addr),
    .drain_beat    (drain_beat),
    .drain_done    (unused_outputs[4]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (unused_outputs[5]),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (unused_outputs[6]),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (unused_outputs[7]),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (unused_outputs[8]),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (unused_outputs[9]),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (unused_outputs[10]),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run at the shift rate and rise together
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // A 0011 flush of the whole chain, then zeros with a single one
  function automatic logic stimulus(int chain, int cycle);
    int flush = CHAIN_LENGTH[chain] + MARGIN;
    if (cycle < flush) return cycle % 4 >= 2;
    return cycle == flush + PULSE_OFFSET;
  endfunction

  int checked [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int pulses [SCAN_CHAINS];

  initial begin
    int flops;
    int failed;

    flops = 0;
    failed = 0;
    scan_in = '0;
    $display("shifting %0d cycles through %0d chains", SHIFT_CYCLES, SCAN_CHAINS);

    // Inputs change at the falling edge. Outputs are read just before the next rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD * 0.4);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic expected;
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = stimulus(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("  chain %0d, cycle %0d: scan_out is %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          end
        end else if (scan_out[chain] === !CHAIN_INVERTS[chain] && cycle >= 2 * CHAIN_LENGTH[chain] + MARGIN) begin
          pulses[chain]++;
        end
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || pulses[chain] != 1) failed++;
      $display("chain %2d: %4d flops, inverts %b, %4d bits checked, %0d wrong, single one seen %0d times",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], mismatches[chain], pulses[chain]);
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", SCAN_CHAINS, flops);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
