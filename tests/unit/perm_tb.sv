// Unit testbench of the permutation core
`timescale 1ns/1ps

module perm_tb;

  parameter int SBOX_UNITS = 2;

  localparam int VECTORS = 16;
  localparam int PARTIAL_LIMIT = 11;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic [1:0] start = '0;
  logic [1:0][495:0] state_in = '0;
  logic [1:0] busy;
  logic [1:0] done;
  logic [1:0][247:0] digest;
  logic stats_clear = 1'b0;
  logic [7:0] max_partial_round;

  logic [991:0] vectors [0:VECTORS-1];
  int expected [2][$];
  int started [2];
  int checked [2];
  int errors = 0;
  longint cycle = 0;
  longint last_start [2];
  longint latency [2];
  real period_ns = 0.889;
  int offsets [] = '{1, 2, 3, 5, 7, 8, 9, 10, 16, 17, 24, 40, 64, 66, 67, 68, 70, 75, 100, 130, 150,
                     190, 194, 200, 230, 250};

  smu_perm #(.SBOX_UNITS(SBOX_UNITS)) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (start),
    .state_in          (state_in),
    .busy              (busy),
    .done              (done),
    .digest            (digest),
    .stats_clear       (stats_clear),
    .max_partial_round (max_partial_round)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    repeat (400000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Outputs known after reset, for the four-state simulator
  always @(negedge clk) begin
    if (!rst && $isunknown({busy, done, max_partial_round})) begin
      $error("unknown control output: busy %b done %b max_partial_round %b", busy, done, max_partial_round);
      errors++;
    end
  end

  // Result check, every output lane through the context state
  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst && done[c]) begin
        if (expected[c].size() == 0) begin
          $error("context %0d: done with no permutation pending", c);
          errors++;
        end else begin
          int index;
          index = expected[c].pop_front();
          latency[c] = cycle - last_start[c];
          checked[c]++;
          if (digest[c] !== vectors[index][247:0]) begin
            $error("context %0d vector %0d: digest %h, expected %h", c, index, digest[c], vectors[index][247:0]);
            errors++;
          end
          if (dut.state[c] !== vectors[index][495:0]) begin
            $error("context %0d vector %0d: state %h, expected %h", c, index, dut.state[c], vectors[index][495:0]);
            errors++;
          end
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Starts a permutation on a context at the next negedge where it is idle
  task automatic launch(input int c, input int index);
    @(negedge clk);
    while (busy[c]) begin
      @(negedge clk);
    end
    state_in[c] = vectors[index][991:496];
    start[c] = 1'b1;
    expected[c].push_back(index);
    last_start[c] = cycle;
    started[c]++;
    @(negedge clk);
    start[c] = 1'b0;
    state_in[c] = '1;
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (busy != 2'b00 || expected[0].size() != 0 || expected[1].size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic run_queue(input int c, input int first, input int count);
    for (int k = 0; k < count; k++) begin
      launch(c, (first + k) % VECTORS);
    end
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst = 1'b1;
    start = '0;
    wait_cycles(4);
    rst = 1'b0;
    expected[0].delete();
    expected[1].delete();
  endtask

  task automatic check_partial_figure(input string label);
    if (int'(max_partial_round) > PARTIAL_LIMIT || max_partial_round == 0) begin
      $error("%s: max_partial_round %0d", label, max_partial_round);
      errors++;
    end
  endtask

  initial begin
    longint begin_cycle;
    real per_permutation;
    int limit;

    $readmemh("tests/cases/perm/vectors.hex", vectors);
    reset_dut();

    // Each context alone, every vector
    run_queue(0, 0, VECTORS);
    wait_idle();
    $display("latency, one context alone: %0d cycles", latency[0]);
    run_queue(1, 3, VECTORS);
    wait_idle();
    check_partial_figure("single context");
    $display("max_partial_round, one context at a time: %0d", max_partial_round);

    // Both started together, then the second started at many offsets
    fork
      launch(0, 5);
      launch(1, 6);
    join
    wait_idle();
    foreach (offsets[k]) begin
      int offset;
      offset = offsets[k];
      fork
        launch(k % 2, k % VECTORS);
        begin
          wait_cycles(offset);
          launch(1 - k % 2, (k + 7) % VECTORS);
        end
      join
      wait_idle();
    end
    check_partial_figure("offsets");
    $display("max_partial_round, started at %0d offsets: %0d", offsets.size(), max_partial_round);

    // A start while busy is ignored
    fork
      launch(0, 9);
      begin
        wait_cycles(30);
        start[0] = 1'b1;
        state_in[0] = vectors[2][991:496];
        @(negedge clk);
        start[0] = 1'b0;
      end
    join
    wait_idle();

    // Sustained load: each context restarts in its done cycle
    stats_clear = 1'b1;
    @(negedge clk);
    stats_clear = 1'b0;
    if (max_partial_round != 0) begin
      $error("stats_clear left max_partial_round at %0d", max_partial_round);
      errors++;
    end
    begin_cycle = cycle;
    fork
      run_queue(0, 0, 12);
      begin
        wait_cycles(3);
        run_queue(1, 4, 12);
      end
    join
    wait_idle();
    per_permutation = real'(cycle - begin_cycle) / 24.0;
    $display("cycles per permutation, both contexts busy: %0.1f", per_permutation);
    $display("max_partial_round, both contexts busy: %0d", max_partial_round);
    check_partial_figure("sustained");
    limit = SBOX_UNITS == 1 ? 200 : SBOX_UNITS == 2 ? 135 : 130;
    if (per_permutation > real'(limit)) begin
      $error("%0.1f cycles per permutation, more than %0d", per_permutation, limit);
      errors++;
    end

    // Reset in the middle of two permutations
    fork
      launch(0, 1);
      launch(1, 2);
    join
    wait_cycles(100);
    reset_dut();
    @(negedge clk);
    if (busy != 2'b00 || max_partial_round != 0) begin
      $error("reset left busy %b, max_partial_round %0d", busy, max_partial_round);
      errors++;
    end
    wait_cycles(300);
    fork
      launch(0, 10);
      launch(1, 11);
    join
    wait_idle();

    $display("permutations checked: %0d and %0d", checked[0], checked[1]);
    if (errors == 0 && checked[0] + checked[1] == started[0] + started[1] - 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
