--- a/tb/smu_tb.sv
+++ b/tb/smu_tb.sv
@@ -446,6 +446,16 @@
       valid_after_run += int'(valid_map[i]);
   endtask
 
+  // Results with status 0x81 in the loaded batch
+  function automatic int full_results();
+    int count;
+
+    count = 0;
+    for (int i = 0; i < upd_count; i++)
+      count += int'(res_mem[i][263:256] == 8'h81);
+    return count;
+  endfunction
+
   // Cases written by the model. All but random, fill_drain and errors are directed, and errors fills the store.
   function automatic void find_cases();
     string names[$];
@@ -542,6 +552,7 @@
   int          drain_parity = -1;
   int          error_parity = -1;
   bit          hold_results = 1'b0;
+  int          results_allowed = -1;
   bit          hold_drain = 1'b0;
   bit          irq_checks = 1'b1;
   bit          drain_gate = 1'b1;
@@ -591,6 +602,25 @@
   always @(negedge cfg_in_reset)
     cfg_release_time <= $realtime;
 
+  // Handshake edges, numbered as core_cycle counts them
+  longint result_cycle = 0;
+  longint aw_cycle = 0;
+  longint w_cycle = 0;
+  longint ar_cycle = 0;
+
+  always @(negedge core_clk) begin
+    if (res_valid === 1'b1 && res_ready)
+      result_cycle <= core_cycle + 1;
+    if (!cfg_clk) begin
+      if (s_axi_awvalid && s_axi_awready === 1'b1)
+        aw_cycle <= core_cycle + 1;
+      if (s_axi_wvalid && s_axi_wready === 1'b1)
+        w_cycle <= core_cycle + 1;
+      if (s_axi_arvalid && s_axi_arready === 1'b1)
+        ar_cycle <= core_cycle + 1;
+    end
+  end
+
   // Fill stream
   task automatic send_fill(input int first, input int last);
     int index;
@@ -679,7 +709,7 @@
 
     while (results_seen < upd_count && !core_abort) begin
       expected = res_mem[results_seen];
-      if (hold_results)
+      if (hold_results || (results_allowed >= 0 && results_seen >= results_allowed))
         ready = 1'b0;
       else if (error_parity >= 0 && expected[263:256] >= 8'h80)
         ready = res_valid_seen === 1'b1 && next_edge_has_parity(error_parity);
@@ -768,6 +798,7 @@
   task automatic run_loaded_batch(output bit completed);
     int resets_at_start;
     logic [31:0] value;
+    logic [31:0] irq_after_drain;
     bit irq_level;
 
     completed = 1'b0;
@@ -782,7 +813,7 @@
     if (drain_done_seen !== 1'b1)
       fail($sformatf("case %s: drain_done low before the fill", case_name));
     if (irq_checks) begin
-      batch_write(REG_IRQ_STATUS, 32'h3);
+      batch_write(REG_IRQ_STATUS, 32'h7);
       batch_write(REG_IRQ_ENABLE, 32'h3);
     end
     batch_write(REG_CTRL, CLEAR_STATS);
@@ -870,13 +901,14 @@
     wait (!reset_busy);
     if (irq_checks && cfg_resets == resets_at_start) begin
       irq_level = irq_seen;
+      irq_after_drain = {29'b0, full_results() > 0, error_results > 0, 1'b1};
       reg_read(REG_IRQ_STATUS, value);
-      if (value !== {30'b0, error_results > 0, 1'b1})
+      if (value !== irq_after_drain)
         fail($sformatf("case %s: IRQ_STATUS reads %h after the drain, expected %h", case_name, value,
-                       {30'b0, error_results > 0, 1'b1}));
+                       irq_after_drain));
       if (irq_level !== 1'b1)
         fail($sformatf("case %s: irq low with IRQ_STATUS set and enabled", case_name));
-      batch_write(REG_IRQ_STATUS, 32'h3);
+      batch_write(REG_IRQ_STATUS, 32'h7);
       batch_expect(REG_IRQ_STATUS, 32'h0, $sformatf("case %s: IRQ_STATUS after clearing", case_name));
       wait_core(4);
       if (irq_seen !== 1'b0)
@@ -1072,11 +1104,7 @@
 
   // Every node valid and the tree empty, so no insert finds a node. Every result carries the
   // zero digest of the empty tree.
-  task automatic full_store();
-    logic [63:0]  key;
-    logic [247:0] value;
-    bit completed;
-
+  task automatic load_full_store();
     case_name = "full store, empty tree";
     fill_count = 3 * 511;
     for (int node = 1; node < 512; node++) begin
@@ -1084,6 +1112,20 @@
       fill_mem[3 * node - 2] = {9'(node), 2'd1, 128'b0};
       fill_mem[3 * node - 1] = {9'(node), 2'd2, 128'd1};
     end
+    comp_total = 0;
+    root_start = 0;
+    root_final = 0;
+    drain_count = 0;
+    valid_after_fill = 511;
+    valid_after_run = 511;
+  endtask
+
+  task automatic full_store();
+    logic [63:0]  key;
+    logic [247:0] value;
+    bit completed;
+
+    load_full_store();
     key = {$urandom, $urandom};
     for (int lane = 0; lane < 8; lane++)
       value[31 * lane +: 31] = 31'($urandom_range(32'h7ffffffe, 1));
@@ -1099,13 +1141,7 @@
     res_mem[3] = {8'h81, 8'd3, 248'b0};
     for (int i = 0; i < upd_count; i++)
       comp_mem[i] = 0;
-    comp_total = 0;
     error_results = 3;
-    root_start = 0;
-    root_final = 0;
-    drain_count = 0;
-    valid_after_fill = 511;
-    valid_after_run = 511;
     run_loaded_batch(completed);
     if (!completed)
       fail($sformatf("%s: batch did not complete", case_name));
@@ -1874,7 +1910,7 @@
     reg_write(REG_ROOT_INDEX, 32'hffff_fe03);
     reg_expect(REG_ROOT_INDEX, 32'h003, "regs: ROOT_INDEX upper bits");
     reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
-    reg_expect(REG_IRQ_ENABLE, 32'h3, "regs: IRQ_ENABLE");
+    reg_expect(REG_IRQ_ENABLE, 32'h7, "regs: IRQ_ENABLE");
     reg_write(REG_IRQ_ENABLE, 32'h2);
     reg_expect(REG_IRQ_ENABLE, 32'h2, "regs: IRQ_ENABLE bit 1");
     reg_write(REG_IRQ_STATUS, 32'hffff_ffff);
@@ -2052,6 +2088,595 @@
     reg_expect(REG_FREE_NODES, 32'd511, "regs: FREE_NODES after CLEAR_STATS");
   endtask
 
+  // FULL interrupt
+  localparam logic [31:0] IRQ_DRAIN_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ERROR      = 32'h2;
+  localparam logic [31:0] IRQ_FULL       = 32'h4;
+
+  // Steps planned to the cycle start this long after a clock edge, clear of the ticks at the edge
+  localparam real OFF_TICK = 0.1;
+
+  logic [31:0] irq_expected = '0;
+  logic [31:0] irq_enabled = '0;
+
+  task automatic after_edge(input bit cfg_edge);
+    if (cfg_edge)
+      @(posedge cfg_clk);
+    else
+      @(posedge core_clk);
+    #(OFF_TICK);
+  endtask
+
+  task automatic set_irq_enable(input logic [31:0] value);
+    reg_write(REG_IRQ_ENABLE, value);
+    irq_enabled = value & 32'h7;
+  endtask
+
+  task automatic irq_status_expect(input string what);
+    reg_expect(REG_IRQ_STATUS, irq_expected, what);
+  endtask
+
+  // irq follows the registers by a cfg cycle, so it is judged a little later
+  task automatic irq_pin_expect(input string what);
+    bit level;
+
+    wait_core(4);
+    level = |(irq_expected & irq_enabled);
+    if (irq_seen !== level)
+      fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq_seen, irq_expected, irq_enabled));
+  endtask
+
+  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
+    bit done;
+
+    do
+      axi.write(addr, data, done, 1'b0, strobe);
+    while (!done);
+  endtask
+
+  task automatic clear_irq(input logic [31:0] bits, input string what);
+    reg_write(REG_IRQ_STATUS, bits);
+    irq_expected &= ~bits;
+    irq_status_expect($sformatf("%s, after writing %h to IRQ_STATUS", what, bits));
+    irq_pin_expect($sformatf("%s, after writing %h to IRQ_STATUS", what, bits));
+  endtask
+
+  // Inserts of random keys into the full store, each ending with 0x81
+  task automatic load_full_inserts(input int count, input string name);
+    logic [63:0]  key;
+    logic [247:0] value;
+
+    load_full_store();
+    case_name = name;
+    upd_count = count;
+    for (int i = 0; i < count; i++) begin
+      key = {$urandom, $urandom};
+      for (int lane = 0; lane < 8; lane++)
+        value[31 * lane +: 31] = 31'($urandom_range(32'h7ffffffe, 1));
+      upd_mem[i] = {8'(i), value, key};
+      res_mem[i] = {8'h81, 8'(i), 248'b0};
+      comp_mem[i] = 0;
+    end
+    error_results = count;
+  endtask
+
+  // A batch whose results the test lets through itself, with no interrupt checks of its own
+  task automatic begin_stepped_batch();
+    irq_checks = 1'b0;
+    early_drain = 1'b1;
+    drain_gate = 1'b0;
+    results_allowed = 0;
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    irq_expected = '0;
+    set_irq_enable(IRQ_FULL);
+  endtask
+
+  task automatic end_stepped_batch();
+    results_allowed = -1;
+    drain_gate = 1'b1;
+  endtask
+
+  task automatic restore_batch_knobs();
+    results_allowed = -1;
+    drain_gate = 1'b1;
+    early_drain = 1'b0;
+    irq_checks = 1'b1;
+  endtask
+
+  // Lets the next count results through and reads IRQ_STATUS with its AR taken at the first cfg
+  // edge that lies more than 4 cfg cycles after the last of them. A quiet step first judges irq
+  // 5 cfg cycles after the result with the register port idle all along, so that no access of the
+  // bench can help the interrupt along.
+  task automatic take_results(input int count, input bit quiet, input string what, output longint first_edge,
+                              output longint last_edge);
+    logic [31:0] value;
+    logic [7:0]  code;
+    int first;
+    bit done;
+
+    first = results_seen;
+    wait (res_valid_seen === 1'b1);
+    after_edge(1'b0);
+    results_allowed = first + count;
+    wait (results_seen > first);
+    first_edge = last_result_cycle;
+    wait (results_seen == first + count);
+    last_edge = last_result_cycle;
+    for (int i = first; i < first + count; i++) begin
+      code = res_mem[i][263:256];
+      if (code >= 8'h80)
+        irq_expected |= IRQ_ERROR;
+      if (code == 8'h81)
+        irq_expected |= IRQ_FULL;
+    end
+
+    if (quiet) begin
+      do
+        after_edge(1'b1);
+      while (core_cycle < last_edge + 9);
+      if (irq !== |(irq_expected & irq_enabled))
+        fail($sformatf("%s: irq %b 5 cfg cycles after the result, with no register access, IRQ_STATUS %h and IRQ_ENABLE %h",
+                       what, irq, irq_expected, irq_enabled));
+    end
+
+    do
+      after_edge(1'b1);
+    while (core_cycle < last_edge + 7);
+    axi.read(REG_IRQ_STATUS, value, done, 1'b1);
+    if (!done || (!quiet && ar_cycle - last_edge > 10))
+      fail($sformatf("%s: bench timing, IRQ_STATUS read %0d core cycles after the result", what, ar_cycle - last_edge));
+    else if (value !== irq_expected)
+      fail($sformatf("%s: IRQ_STATUS reads %h with its AR %0d core cycles after the result was taken, expected %h", what,
+                     value, ar_cycle - last_edge, irq_expected));
+
+    // A bit that an event must not set stays clear later too
+    wait_core(16);
+    irq_status_expect({what, ", read again 8 cfg cycles later"});
+    irq_pin_expect(what);
+  endtask
+
+  // Release 1.3 reads back IRQ_ENABLE bit 2, release 1.2 reads 0 there. ID stays the same.
+  task automatic full_version();
+    logic [31:0] value;
+
+    reg_expect(REG_ID, ID_VALUE, "full: ID");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "full: IRQ_ENABLE after reset");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "full: IRQ_STATUS after reset");
+    reg_write(REG_IRQ_ENABLE, IRQ_FULL);
+    reg_read(REG_IRQ_ENABLE, value);
+    if (value[2] !== 1'b1)
+      fail($sformatf("full: IRQ_ENABLE reads %h after writing bit 2, which a release before 1.3 would give", value));
+    else if (value !== IRQ_FULL)
+      fail($sformatf("full: IRQ_ENABLE reads %h after writing %h", value, IRQ_FULL));
+    reg_write(REG_IRQ_ENABLE, 32'hffff_fffc);
+    reg_expect(REG_IRQ_ENABLE, 32'h4, "full: IRQ_ENABLE written with bits 31 to 2");
+    reg_write(REG_IRQ_ENABLE, 32'hffff_fffb);
+    reg_expect(REG_IRQ_ENABLE, 32'h3, "full: IRQ_ENABLE written with all but bit 2");
+    reg_write_strobe(REG_IRQ_ENABLE, IRQ_FULL, 4'he);
+    reg_expect(REG_IRQ_ENABLE, 32'h3, "full: IRQ_ENABLE written with wstrb[0] low");
+    irq_enabled = 32'h3;
+    if (irq_seen !== 1'b0)
+      fail("full: irq high with IRQ_STATUS clear");
+  endtask
+
+  // A read that arrives with the write, one cycle behind it, or while its data is still on the way
+  // returns the value from before the write. Before the last case the previous write carries bit 2,
+  // so a register that took stale data would show it.
+  task automatic full_same_cycle();
+    int unsigned data_lag [3] = '{0, 0, 3};
+    int unsigned read_lag [3] = '{0, 1, 2};
+    logic [31:0] written [3] = '{32'h4, 32'hffff_fffb, 32'h1};
+    logic [31:0] value;
+    int unsigned write_cycles;
+    int unsigned read_cycles;
+    bit done;
+    string what;
+
+    set_irq_enable(32'h3);
+    for (int i = 0; i < 3; i++) begin
+      what = $sformatf("full: IRQ_ENABLE written with W %0d and AR %0d cycles after AW", data_lag[i], read_lag[i]);
+      if (i == 2)
+        reg_write(REG_IRQ_STATUS, IRQ_FULL);
+      after_edge(1'b1);
+      axi.write_with_read(REG_IRQ_ENABLE, written[i], REG_IRQ_ENABLE, data_lag[i], read_lag[i], value, write_cycles,
+                          read_cycles, done);
+      if (!done || write_cycles != data_lag[i] + 1 || read_cycles != read_lag[i] + 1)
+        fail($sformatf("%s: bench timing, AW and W taken after %0d cycles and AR after %0d", what, write_cycles,
+                       read_cycles));
+      else if (value !== irq_enabled)
+        fail($sformatf("%s: the read returns %h, expected the value before the write %h", what, value, irq_enabled));
+      irq_enabled = written[i] & 32'h7;
+      reg_expect(REG_IRQ_ENABLE, irq_enabled, {what, ", read after the B response"});
+    end
+  endtask
+
+  // Every status code of the errors case, one result at a time, with only FULL enabled. The first
+  // two 0x81 results in a row leave together. FULL set by the last 0x81 result stays for the drain.
+  task automatic full_status_codes();
+    logic [7:0] codes [7];
+    bit seen [logic [7:0]];
+    int last_full;
+    int pair;
+    longint first_edge;
+    longint last_edge;
+    bit completed;
+
+    if (!case_exists("errors")) begin
+      fail("full: case errors not found");
+      return;
+    end
+    load_case("errors");
+    last_full = -1;
+    pair = -1;
+    for (int i = 0; i < upd_count; i++) begin
+      seen[res_mem[i][263:256]] = 1'b1;
+      if (res_mem[i][263:256] == 8'h81) begin
+        if (pair < 0 && i > 0 && res_mem[i - 1][263:256] == 8'h81)
+          pair = i - 1;
+        last_full = i;
+      end
+    end
+    codes = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h80, 8'h81, 8'h82};
+    foreach (codes[i])
+      if (!seen.exists(codes[i]))
+        fail($sformatf("full: case errors has no result with status %h", codes[i]));
+    if (pair < 0 || last_full <= pair + 1)
+      fail("full: case errors no longer has two 0x81 results in a row and a later one");
+
+    begin_stepped_batch();
+    fork
+      run_loaded_batch(completed);
+      begin
+        wait (batch_stage == STAGE_RUN);
+        while (results_seen < upd_count) begin
+          int index;
+          int count;
+          string what;
+
+          index = results_seen;
+          count = index == pair ? 2 : 1;
+          what = $sformatf("full: result %0d, status %h", index, res_mem[index][263:256]);
+          if (count == 2) begin
+            // Both results wait before either leaves
+            what = $sformatf("full: results %0d and %0d, status 81 back to back", index, index + 1);
+            wait (updates_sent >= index + 2);
+            wait_core(400);
+          end
+          take_results(count, 1'b0, what, first_edge, last_edge);
+          if (count == 2) begin
+            $display("%s: taken %0d core cycles apart", what, last_edge - first_edge);
+            clear_irq(IRQ_FULL, what);
+            wait_core(16);
+            irq_status_expect({what, ", FULL set only once"});
+            clear_irq(IRQ_ERROR, what);
+          end else if (index == last_full) begin
+            // FULL alone set, then enabled and masked
+            clear_irq(IRQ_ERROR, what);
+            reg_write_strobe(REG_IRQ_STATUS, IRQ_FULL, 4'he);
+            irq_status_expect({what, ", FULL written with wstrb[0] low"});
+            set_irq_enable(IRQ_DRAIN_DONE | IRQ_ERROR);
+            irq_pin_expect({what, ", FULL set but not enabled"});
+            set_irq_enable(IRQ_FULL);
+            irq_pin_expect({what, ", FULL enabled again"});
+          end else if (index < last_full) begin
+            clear_irq(IRQ_FULL, what);
+            clear_irq(IRQ_ERROR, what);
+          end
+        end
+        end_stepped_batch();
+      end
+    join
+    if (!completed)
+      fail("full: errors batch did not complete");
+
+    // Write-one-to-clear of FULL leaves the other bits, and bits above 2 are ignored
+    irq_expected |= IRQ_DRAIN_DONE;
+    if (irq_expected != 32'h7)
+      fail($sformatf("full: errors batch should end with every IRQ_STATUS bit set, the bench has %h", irq_expected));
+    irq_status_expect("full: IRQ_STATUS after the errors batch");
+    irq_pin_expect("full: after the errors batch");
+    clear_irq(IRQ_FULL, "full: FULL cleared alone");
+    clear_irq(32'hffff_fff8, "full: unlisted bits written");
+    set_irq_enable(IRQ_DRAIN_DONE | IRQ_ERROR);
+    irq_pin_expect("full: ERROR and DRAIN_DONE enabled");
+    clear_irq(IRQ_DRAIN_DONE | IRQ_ERROR, "full: ERROR and DRAIN_DONE cleared");
+    restore_batch_knobs();
+  endtask
+
+  // One 0x81 result let through at a planned edge, with an access to IRQ_STATUS planned around it.
+  // From the cfg edge C that starts the trial, the result leaves at C + result_delay + 2 and the
+  // access is taken at C + 2 * access_delay + 2, in core edges. A write clears FULL, a read returns value.
+  task automatic full_trial(input int result_delay, input int access_delay, input bit write, output logic [31:0] value,
+                            output longint result_edge, output longint access_edge, input string what);
+    longint start;
+    bit done;
+
+    value = '0;
+    wait (res_valid_seen === 1'b1);
+    after_edge(1'b1);
+    start = core_cycle;
+    fork
+      begin
+        #(result_delay * period_ns);
+        results_allowed = results_seen + 1;
+        wait (results_seen == results_allowed);
+      end
+      begin
+        #(2 * access_delay * period_ns);
+        if (write)
+          axi.write(REG_IRQ_STATUS, IRQ_FULL, done, 1'b1);
+        else
+          axi.read(REG_IRQ_STATUS, value, done, 1'b1);
+      end
+    join
+    result_edge = last_result_cycle - start;
+    access_edge = (write ? aw_cycle : ar_cycle) - start;
+    irq_expected |= IRQ_ERROR | IRQ_FULL;
+    if (!done || result_edge != result_delay + 2 || access_edge != 2 * access_delay + 2 || (write && w_cycle != aw_cycle))
+      fail($sformatf("%s: bench timing, result at edge %0d and access at edge %0d, planned %0d and %0d", what,
+                     result_edge, access_edge, result_delay + 2, 2 * access_delay + 2));
+
+    // Both events have landed by now
+    while (core_cycle < start + result_edge + 10)
+      @(core_tick);
+  endtask
+
+  // A write of 1 to IRQ_STATUS.FULL in the cycle in which its result sets the bit. The bench finds
+  // that cycle first. Reads placed around a result give the edge at which FULL is set, for a result
+  // on either phase of cfg_clk, and reads beside the clearing writes give the edge at which a write
+  // acts.
+  task automatic full_clear_race();
+    localparam int READS = 6;
+    localparam int LAGS = 6;
+    int set_offset [2];
+    bit set_found [2];
+    int kept_lag;
+    int cleared_lag;
+    int write_offset;
+    logic [31:0] value;
+    longint result_edge;
+    longint access_edge;
+    int unsigned write_cycles;
+    int unsigned read_cycles;
+    bit completed;
+    bit done;
+    string what;
+
+    load_full_inserts(2 * READS + 6 + 2, "full store, FULL set and cleared in one cycle");
+    begin_stepped_batch();
+    kept_lag = -1;
+    cleared_lag = LAGS;
+    fork
+      run_loaded_batch(completed);
+      begin
+        wait (batch_stage == STAGE_RUN);
+        for (int phase = 0; phase < 2; phase++) begin
+          set_found[phase] = 1'b0;
+          set_offset[phase] = 0;
+          for (int j = 0; j < READS; j++) begin
+            int after;
+            int lag;
+
+            what = $sformatf("full: result on cfg phase %0d, IRQ_STATUS read %0d core edges after it", phase,
+                             2 * j - phase);
+            full_trial(4 + phase, 2 + j, 1'b0, value, result_edge, access_edge, what);
+            after = int'(access_edge - result_edge);
+            if (value[2] === 1'b1 && after <= 0)
+              fail($sformatf("%s: FULL set before the result was taken", what));
+            if (value[2] !== 1'b1 && after > 8)
+              fail($sformatf("%s: FULL not set within 4 cfg cycles of the result", what));
+            if (value[2] !== 1'b1 && set_found[phase])
+              fail($sformatf("%s: FULL reads 0 after an earlier read saw it set", what));
+            if (value[2] === 1'b1 && !set_found[phase]) begin
+              set_found[phase] = 1'b1;
+              set_offset[phase] = after - 2;
+            end
+
+            // Clear with a read beside the write
+            lag = (phase * READS + j) % LAGS;
+            after_edge(1'b1);
+            axi.write_with_read(REG_IRQ_STATUS, IRQ_ERROR | IRQ_FULL, REG_IRQ_STATUS, 0, lag, value, write_cycles,
+                                read_cycles, done);
+            what = $sformatf("full: IRQ_STATUS cleared with a read %0d cycles behind the write", lag);
+            if (!done || write_cycles != 1 || read_cycles != lag + 1)
+              fail($sformatf("%s: bench timing, AW and W taken after %0d cycles and AR after %0d", what,
+                             write_cycles, read_cycles));
+            else if (lag <= 1 && value !== irq_expected)
+              fail($sformatf("%s: read returns %h, expected the value before the write %h", what, value,
+                             irq_expected));
+            else if (value[2] === 1'b1 && lag > kept_lag)
+              kept_lag = lag;
+            else if (value[2] !== 1'b1 && lag < cleared_lag)
+              cleared_lag = lag;
+            irq_expected &= ~(IRQ_ERROR | IRQ_FULL);
+            irq_status_expect({what, ", after the B response"});
+            irq_pin_expect(what);
+          end
+        end
+
+        // A read whose AR is taken at lag cycles sees every edge before it, so the write acted at
+        // AW plus 2 * (cleared_lag - 1) core edges
+        write_offset = 2 * (cleared_lag - 1);
+        $display("full: FULL set %0d and %0d core edges after the result, a write acts %0d core edges after AW and W",
+                 set_offset[0], set_offset[1], write_offset);
+        if (!set_found[0] || !set_found[1] || cleared_lag >= LAGS || kept_lag >= cleared_lag) begin
+          fail($sformatf("full: bench cannot place the clearing write (FULL seen set %b %b, write seen at lags %0d to %0d)",
+                         set_found[0], set_found[1], kept_lag, cleared_lag));
+        end else begin
+          for (int phase = 0; phase < 2; phase++) begin
+            int result_delay;
+
+            result_delay = phase;
+            while (result_delay + set_offset[phase] - write_offset < 2)
+              result_delay += 2;
+            for (int shift = -1; shift <= 1; shift++) begin
+              int access_delay;
+
+              // The write acts 2 * shift core edges after the edge that sets FULL
+              access_delay = (result_delay + set_offset[phase] - write_offset) / 2 + shift;
+              what = $sformatf("full: write of 1 to IRQ_STATUS.FULL acting %s its result sets the bit (cfg phase %0d)",
+                               shift < 0 ? "one cfg cycle before" : shift == 0 ? "in the cycle" : "one cfg cycle after",
+                               phase);
+              full_trial(result_delay, access_delay, 1'b1, value, result_edge, access_edge, what);
+              if (shift > 0)
+                irq_expected &= ~IRQ_FULL;
+              reg_read(REG_IRQ_STATUS, value);
+              if (value !== irq_expected)
+                fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, irq_expected));
+              clear_irq(IRQ_ERROR | IRQ_FULL, what);
+            end
+          end
+        end
+        end_stepped_batch();
+      end
+    join
+    if (!completed)
+      fail("full: batch of the clearing writes did not complete");
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    irq_expected = '0;
+    restore_batch_knobs();
+  endtask
+
+  // Resets of minimum length while a batch of 0x81 inserts runs, with a result waiting at the port.
+  // kind 0 is the core reset alone, 1 the cfg reset alone, 2 both at once, and 3 both with the core
+  // reset inside the cfg reset and a result taken at its second edge, while the cfg side cannot
+  // take the event.
+  task automatic full_reset(input int kind);
+    longint first_edge;
+    longint last_edge;
+    longint planned;
+    bit core;
+    bit cfg;
+    bit completed;
+    string what;
+
+    core = kind != 1;
+    cfg = kind != 0;
+    what = kind == 0 ? "full, core reset" : kind == 1 ? "full, cfg reset" : kind == 2 ? "full, both resets" :
+           "full, core reset inside the cfg reset";
+    load_full_inserts(8, {what, ", full store"});
+    begin_stepped_batch();
+    planned = 0;
+    fork
+      run_loaded_batch(completed);
+      begin
+        wait (batch_stage == STAGE_RUN);
+        take_results(1, 1'b1, {what, ", result before the reset"}, first_edge, last_edge);
+        wait (res_valid_seen === 1'b1);
+        wait_core(20);
+
+        // The last write before a cfg reset sets IRQ_ENABLE.FULL, which the reset must clear
+        if (cfg)
+          set_irq_enable(IRQ_FULL);
+        reset_busy = 1'b1;
+        axi.reserved = cfg;
+        $display("%t %s: reset with result %0d waiting", $realtime, what, results_seen);
+        fork
+          begin
+            if (kind == 3) begin
+              fork
+                pulse_resets(1'b0, 1'b1, 1'b0);
+                begin
+                  wait (cfg_in_reset);
+                  after_edge(1'b0);
+                  results_allowed = results_seen + 1;
+                  planned = core_cycle + 2;
+                  fork
+                    pulse_resets(1'b1, 1'b0, 1'b0);
+                    begin
+                      repeat (3) @(core_tick);
+                      if (!cfg_in_reset)
+                        fail($sformatf("%s: bench timing, the cfg reset ended before the core was cleared", what));
+                    end
+                  join
+                end
+              join
+            end else begin
+              pulse_resets(core, cfg, 1'b1);
+            end
+          end
+          begin
+            if (core)
+              first_fill_after_core_reset(what);
+          end
+          begin
+            if (cfg)
+              first_read_after_cfg_reset(32'h0, what);
+          end
+          begin
+            // The core reset keeps the register block and irq
+            if (kind == 0) begin
+              wait (core_in_reset);
+              while (core_in_reset || !core_rst_n) begin
+                @(core_tick);
+                if (irq_seen !== 1'b1) begin
+                  fail($sformatf("%s: irq fell during the core reset", what));
+                  break;
+                end
+              end
+            end
+          end
+        join
+        axi.reserved = 1'b0;
+        reset_busy = 1'b0;
+
+        // The cfg reset alone leaves the batch running, and the next 0x81 result sets FULL again
+        if (!core) begin
+          irq_expected = '0;
+          irq_enabled = '0;
+          irq_status_expect({what, ": IRQ_STATUS after the reset"});
+          irq_pin_expect({what, ", after the reset"});
+          set_irq_enable(IRQ_FULL);
+          take_results(1, 1'b1, {what, ", result after the reset"}, first_edge, last_edge);
+          end_stepped_batch();
+        end
+      end
+    join
+
+    if (core) begin
+      if (completed)
+        fail($sformatf("%s: batch completed across a core reset", what));
+      core_abort = 1'b0;
+      batch_stage = STAGE_IDLE;
+      if (kind == 3 && result_cycle != planned)
+        fail($sformatf("%s: bench timing, no result taken at the second edge of the core reset", what));
+      check_after_core_reset(cfg ? 32'h0 : IRQ_FULL, 1'b0, what);
+      if (cfg) begin
+        irq_expected = '0;
+        irq_enabled = '0;
+      end
+      irq_status_expect({what, ": IRQ_STATUS after the reset"});
+      irq_pin_expect({what, ", after the reset"});
+      wait_core(16);
+      irq_status_expect({what, ": IRQ_STATUS 8 cfg cycles later"});
+      if (kind == 0) begin
+        clear_irq(IRQ_ERROR | IRQ_FULL, what);
+        wait_core(16);
+        irq_status_expect({what, ": IRQ_STATUS after clearing, with the dropped updates"});
+      end
+    end else if (!completed) begin
+      fail($sformatf("%s: batch did not complete", what));
+    end
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    irq_expected = '0;
+    restore_batch_knobs();
+  endtask
+
+  task automatic test_full();
+    set_quiet_traffic();
+    full_version();
+    full_same_cycle();
+    full_status_codes();
+    full_clear_race();
+    for (int kind = 0; kind < 4; kind++)
+      full_reset(kind);
+
+    // An ordinary batch with its own interrupt checks still runs
+    set_irq_enable(32'h3);
+    irq_checks = 1'b1;
+    run_clean("errors");
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2080,8 +2705,18 @@
       "cfg_reset":   test_resets(1'b0, 1'b1);
       "both_resets": test_resets(1'b1, 1'b1);
       "crossing":    test_crossing();
-      "regs":        test_regs();
+      // The FULL test runs after the register test, from both resets again, because the bench
+      // is held to its twelve runs
+      "regs": begin
+        test_regs();
+        pulse_resets(1'b1, 1'b1, 1'b0);
+        wait (!core_in_reset && !cfg_in_reset);
+        @(core_tick);
+        core_abort = 1'b0;
+        test_full();
+      end
       "offsets":     test_offsets();
+      "full":        test_full();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(20);
--- a/tb/smu_tb_axi.sv
+++ b/tb/smu_tb_axi.sv
@@ -128,7 +128,7 @@
 
   // done is 0 when the reset pin cut the transfer short
   task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit done,
-                       input bit urgent = 1'b0);
+                       input bit urgent = 1'b0, input logic [3:0] strobe = 4'hf);
     bit aborted;
     int unsigned aw_delay;
     int unsigned w_delay;
@@ -159,7 +159,7 @@
         repeat (w_delay) @(tick);
         wvalid <= 1'b1;
         wdata  <= data;
-        wstrb  <= 4'hf;
+        wstrb  <= strobe;
         do begin
           @(tick);
           if (resets_seen != resets_at_start)
@@ -237,6 +237,112 @@
     release_port();
     done = !aborted;
   endtask
+
+  // Write with a read beside it. AW is offered first, W data_lag cycles later and AR read_lag
+  // cycles later, with no random delay. The cycle counts give the tick at which the write and the
+  // read were taken, so the caller can check that they met as planned.
+  task automatic write_with_read(input logic [11:0] addr, input logic [31:0] data, input logic [11:0] read_addr,
+                                 input int unsigned data_lag, input int unsigned read_lag,
+                                 output logic [31:0] read_data, output int unsigned write_cycles,
+                                 output int unsigned read_cycles, output bit done);
+    bit aborted;
+    bit aw_taken;
+    bit w_taken;
+
+    acquire(1'b1);
+    aborted = 1'b0;
+    read_data = '0;
+    write_cycles = 0;
+    read_cycles = 0;
+    write_addr = addr;
+    write_open = 1'b1;
+    read_open = 1'b1;
+
+    fork
+      begin
+        awvalid <= 1'b1;
+        awaddr  <= addr;
+        awprot  <= 3'b000;
+        if (data_lag == 0) begin
+          wvalid <= 1'b1;
+          wdata  <= data;
+          wstrb  <= 4'hf;
+        end
+        aw_taken = 1'b0;
+        w_taken = 1'b0;
+        do begin
+          @(tick);
+          write_cycles++;
+          if (resets_seen != resets_at_start)
+            aborted = 1'b1;
+          if (!aw_taken && awready_seen === 1'b1) begin
+            aw_taken = 1'b1;
+            awvalid <= 1'b0;
+          end
+          if (!w_taken && write_cycles > data_lag && wready_seen === 1'b1) begin
+            w_taken = 1'b1;
+            wvalid <= 1'b0;
+          end else if (!w_taken && write_cycles == data_lag) begin
+            wvalid <= 1'b1;
+            wdata  <= data;
+            wstrb  <= 4'hf;
+          end
+        end while (!aborted && !(aw_taken && w_taken));
+        awvalid <= 1'b0;
+        wvalid <= 1'b0;
+
+        if (!aborted) begin
+          bready <= 1'b1;
+          do begin
+            @(tick);
+            if (resets_seen != resets_at_start)
+              aborted = 1'b1;
+          end while (!aborted && bvalid_seen !== 1'b1);
+          bready <= 1'b0;
+        end
+        if (!aborted) begin
+          response_time = $realtime;
+          if (bresp_seen !== 2'b00) begin
+            errors++;
+            $display("%t AXI: write to %h answered with bresp %b", $realtime, addr, bresp_seen);
+          end
+        end
+      end
+      begin
+        repeat (read_lag) @(tick);
+        read_cycles = read_lag;
+        arvalid <= 1'b1;
+        araddr  <= read_addr;
+        arprot  <= 3'b000;
+        do begin
+          @(tick);
+          read_cycles++;
+          if (resets_seen != resets_at_start)
+            aborted = 1'b1;
+        end while (!aborted && arready_seen !== 1'b1);
+        arvalid <= 1'b0;
+
+        if (!aborted) begin
+          rready <= 1'b1;
+          do begin
+            @(tick);
+            if (resets_seen != resets_at_start)
+              aborted = 1'b1;
+          end while (!aborted && rvalid_seen !== 1'b1);
+          rready <= 1'b0;
+        end
+        if (!aborted) begin
+          read_data = rdata_seen;
+          if (rresp_seen !== 2'b00) begin
+            errors++;
+            $display("%t AXI: read of %h answered with rresp %b", $realtime, read_addr, rresp_seen);
+          end
+        end
+      end
+    join
+    release_port();
+    done = !aborted;
+  endtask
 
   // Responses nobody asked for
   always @(negedge sample_clk) begin
