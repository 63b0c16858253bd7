// Sweetgrass sparse Merkle state updater, top level

module smu #(
  parameter int SBOX_UNITS = 2
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [319:0] upd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [263:0] res_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [8:0]   fill_addr,
  input  logic [1:0]   fill_beat,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic [8:0]   drain_addr,
  output logic [1:0]   drain_beat,
  output logic         drain_done,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------------------
  // Resets

  logic core_rst;
  logic cfg_rst;

  // The core reset also forces the east ready and valid outputs low (port_rst below)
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

  // ---------------------------------------------------------------------------------------
  // Register block and crossing

  logic        cfg_toggle;
  logic        cfg_req;
  logic        cfg_req_root;
  logic [8:0]  cfg_req_data;
  logic [1:0]  cfg_req_strb;
  logic        core_ack;
  logic        core_drain_done;
  logic        core_error;
  logic        core_full;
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
  logic        evt_full;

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
    .core_full              (core_full),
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
    .core_full              (core_full),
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
    .evt_error              (evt_error),
    .evt_full               (evt_full)
  );

  // ---------------------------------------------------------------------------------------
  // Batch phases and counters

  logic       root_write;
  logic [8:0] root_write_index;
  logic       engine_idle;
  logic       drain_start;
  logic       drain_finished;
  logic       load_phase;
  logic       accept_enable;
  logic       stats_clear;
  logic       update_accepted;
  logic       result_sent;
  logic       result_error;
  logic       result_full;
  logic [1:0] compression_start;
  logic       intake_empty;
  logic       result_empty;

  smu_batch u_batch (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .port_rst          (core_rst),
    .cmd_start_run     (cmd_start_run),
    .cmd_start_drain   (cmd_start_drain),
    .cmd_clear_stats   (cmd_clear_stats),
    .cmd_root_write    (cmd_root_write),
    .cmd_root_index    (cmd_root_index),
    .root_write        (root_write),
    .root_write_index  (root_write_index),
    .engine_idle       (engine_idle),
    .drain_start       (drain_start),
    .drain_finished    (drain_finished),
    .update_accepted   (update_accepted),
    .result_sent       (result_sent),
    .result_error      (result_error),
    .result_full       (result_full),
    .compression_start (compression_start),
    .phase             (phase),
    .root_index        (root_index),
    .load_phase        (load_phase),
    .accept_enable     (accept_enable),
    .drain_done        (drain_done),
    .stats_clear       (stats_clear),
    .updates           (updates),
    .compressions      (compressions),
    .errors            (errors),
    .run_cycles        (run_cycles),
    .evt_drain_done    (evt_drain_done),
    .evt_error         (evt_error),
    .evt_full          (evt_full)
  );

  // ---------------------------------------------------------------------------------------
  // Update intake

  logic [1:0]        slot_valid;
  logic [1:0][63:0]  slot_key;
  logic [1:0][247:0] slot_value;
  logic [1:0][7:0]   slot_tag;
  logic [1:0]        slot_delete;
  logic [1:0]        slot_bad_value;
  logic [1:0]        slot_release;

  smu_intake u_intake (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .port_rst       (core_rst),
    .accept_enable  (accept_enable),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .slot_valid     (slot_valid),
    .slot_key       (slot_key),
    .slot_value     (slot_value),
    .slot_tag       (slot_tag),
    .slot_delete    (slot_delete),
    .slot_bad_value (slot_bad_value),
    .slot_release   (slot_release),
    .empty          (intake_empty),
    .accepted       (update_accepted)
  );

  assign engine_idle = intake_empty && slot_valid == 2'b00 && result_empty;
  assign busy = !engine_idle;

  // ---------------------------------------------------------------------------------------
  // Node store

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

  smu_sram_256x128 u_dig_lo0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (dig_lo_ce[0]),
    .we          (dig_lo_we[0]),
    .addr        (dig_lo_addr[0]),
    .wdata       (dig_lo_wdata[0]),
    .rdata       (dig_lo_rdata[0])
  );

  smu_sram_256x128 u_dig_hi0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (dig_hi_ce[0]),
    .we          (dig_hi_we[0]),
    .addr        (dig_hi_addr[0]),
    .wdata       (dig_hi_wdata[0]),
    .rdata       (dig_hi_rdata[0])
  );

  smu_sram_256x128 u_str0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (str_ce[0]),
    .we          (str_we[0]),
    .addr        (str_addr[0]),
    .wdata       (str_wdata[0]),
    .rdata       (str_rdata[0])
  );

  smu_sram_256x128 u_dig_lo1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (dig_lo_ce[1]),
    .we          (dig_lo_we[1]),
    .addr        (dig_lo_addr[1]),
    .wdata       (dig_lo_wdata[1]),
    .rdata       (dig_lo_rdata[1])
  );

  smu_sram_256x128 u_dig_hi1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (dig_hi_ce[1]),
    .we          (dig_hi_we[1]),
    .addr        (dig_hi_addr[1]),
    .wdata       (dig_hi_wdata[1]),
    .rdata       (dig_hi_rdata[1])
  );

  smu_sram_256x128 u_str1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (str_ce[1]),
    .we          (str_we[1]),
    .addr        (str_addr[1]),
    .wdata       (str_wdata[1]),
    .rdata       (str_rdata[1])
  );

  logic         walk_str_ce;
  logic         walk_str_we;
  logic [8:0]   walk_str_index;
  logic [127:0] walk_str_wdata;
  logic [127:0] walk_str_rdata;
  logic         walk_dig_ce;
  logic [8:0]   walk_dig_index;
  logic [247:0] walk_dig_rdata;
  logic [1:0]        seq_wr_valid;
  logic [1:0][8:0]   seq_wr_index;
  logic [1:0][247:0] seq_wr_digest;
  logic [1:0]        seq_wr_grant;
  logic              older_slot;
  logic              node_op_valid;
  logic              node_op_alloc;
  logic [8:0]        node_op_index;
  logic              dirty_merge;
  logic [1:0][511:0] pending;
  logic              walk_slot;
  logic              dirty_merge_slot;
  logic              mark_slot;
  logic [2:0][8:0]   alloc_index;
  logic [2:0]        alloc_found;
  logic              alloc_ready;

  smu_nodeport u_nodeport (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .port_rst         (core_rst),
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
    .walk_str_ce      (walk_str_ce),
    .walk_str_we      (walk_str_we),
    .walk_str_index   (walk_str_index),
    .walk_str_wdata   (walk_str_wdata),
    .walk_str_rdata   (walk_str_rdata),
    .walk_dig_ce      (walk_dig_ce),
    .walk_dig_index   (walk_dig_index),
    .walk_dig_rdata   (walk_dig_rdata),
    .seq_wr_valid     (seq_wr_valid),
    .seq_wr_index     (seq_wr_index),
    .seq_wr_digest    (seq_wr_digest),
    .older_slot       (older_slot),
    .seq_wr_grant     (seq_wr_grant),
    .node_op_valid    (node_op_valid),
    .node_op_alloc    (node_op_alloc),
    .node_op_index    (node_op_index),
    .dirty_merge      (dirty_merge),
    .dirty_merge_mask (pending[dirty_merge_slot]),
    .alloc_index      (alloc_index),
    .alloc_found      (alloc_found),
    .alloc_ready      (alloc_ready),
    .free_nodes       (free_nodes)
  );

  // ---------------------------------------------------------------------------------------
  // Walker

  logic              walk_start;
  logic              mark_valid;
  logic              mark_set;
  logic              mark_new;
  logic [8:0]        mark_index;
  logic              mark_clear_all;
  logic              lookup_flag;
  logic              lookup_id;
  logic              walk_stack_we;
  logic [5:0]        walk_stack_addr;
  logic [255:0]      walk_stack_wdata;
  logic [1:0]        prog_valid;
  logic [1:0]        prog_start;
  logic [8:0]        prog_leaf_index;
  logic [6:0]        prog_count;
  logic              prog_pre_valid;
  logic [8:0]        prog_pre_index;
  logic [63:0]       prog_pre_bits;
  logic [6:0]        prog_pre_length;
  logic [247:0]      prog_aux_digest;
  logic              prog_aux_forward;
  logic              prog_aux_forward_id;
  logic [7:0]        prog_status;
  logic [1:0][5:0]   path_level;
  logic [1:0][8:0]   path_index;

  smu_walker u_walker (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .slot_valid          (slot_valid),
    .slot_key            (slot_key),
    .slot_delete         (slot_delete),
    .slot_bad_value      (slot_bad_value),
    .slot_release        (slot_release),
    .root_index          (root_index),
    .root_write          (root_write),
    .root_write_index    (root_write_index),
    .str_ce              (walk_str_ce),
    .str_we              (walk_str_we),
    .str_index           (walk_str_index),
    .str_wdata           (walk_str_wdata),
    .str_rdata           (walk_str_rdata),
    .dig_ce              (walk_dig_ce),
    .dig_index           (walk_dig_index),
    .dig_rdata           (walk_dig_rdata),
    .lookup_flag         (lookup_flag),
    .lookup_id           (lookup_id),
    .node_op_valid       (node_op_valid),
    .node_op_alloc       (node_op_alloc),
    .node_op_index       (node_op_index),
    .dirty_merge         (dirty_merge),
    .dirty_merge_slot    (dirty_merge_slot),
    .alloc_index         (alloc_index),
    .alloc_found         (alloc_found),
    .alloc_ready         (alloc_ready),
    .walk_start          (walk_start),
    .walk_slot           (walk_slot),
    .mark_valid          (mark_valid),
    .mark_slot           (mark_slot),
    .mark_set            (mark_set),
    .mark_new            (mark_new),
    .mark_index          (mark_index),
    .mark_clear_all      (mark_clear_all),
    .stack_we            (walk_stack_we),
    .stack_addr          (walk_stack_addr),
    .stack_wdata         (walk_stack_wdata),
    .prog_valid          (prog_valid),
    .prog_start          (prog_start),
    .prog_leaf_index     (prog_leaf_index),
    .prog_count          (prog_count),
    .prog_pre_valid      (prog_pre_valid),
    .prog_pre_index      (prog_pre_index),
    .prog_pre_bits       (prog_pre_bits),
    .prog_pre_length     (prog_pre_length),
    .prog_aux_digest     (prog_aux_digest),
    .prog_aux_forward    (prog_aux_forward),
    .prog_aux_forward_id (prog_aux_forward_id),
    .prog_status         (prog_status),
    .path_level          (path_level),
    .path_index          (path_index),
    .stats_clear         (stats_clear),
    .max_walk_step       (max_walk_step)
  );

  // ---------------------------------------------------------------------------------------
  // Hazard scoreboard

  logic [1:0]             write_blocked;
  logic [1:0][1:0]        forward_filled;
  logic [1:0][1:0][247:0] forward_digest;

  smu_hazard u_hazard (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .walk_start     (walk_start),
    .walk_slot      (walk_slot),
    .mark_valid     (mark_valid),
    .mark_slot      (mark_slot),
    .mark_set       (mark_set),
    .mark_new       (mark_new),
    .mark_index     (mark_index),
    .mark_clear_all (mark_clear_all),
    .lookup_valid   (walk_dig_ce),
    .lookup_index   (walk_dig_index),
    .lookup_flag    (lookup_flag),
    .lookup_id      (lookup_id),
    .write_grant    (seq_wr_grant),
    .write_index    (seq_wr_index),
    .write_digest   (seq_wr_digest),
    .write_blocked  (write_blocked),
    .forward_filled (forward_filled),
    .forward_digest (forward_digest),
    .slot_release   (slot_release),
    .older_slot     (older_slot),
    .pending        (pending)
  );

  // ---------------------------------------------------------------------------------------
  // Path stacks
  // The walker fills a slot's stack only while that slot's sequencer is idle, so the two
  // never drive one macro in the same cycle.

  logic [1:0]        seq_stack_ce;
  logic [1:0][5:0]   seq_stack_addr;
  logic [1:0]        stack_ce;
  logic [1:0]        stack_we;
  logic [1:0][5:0]   stack_addr;
  logic [1:0][255:0] stack_rdata;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      stack_we[slot] = walk_stack_we && walk_slot == slot[0];
      stack_ce[slot] = stack_we[slot] || seq_stack_ce[slot];
      stack_addr[slot] = stack_we[slot] ? walk_stack_addr : seq_stack_addr[slot];
    end
  end

  smu_sram_64x256 u_stack0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (stack_ce[0]),
    .we          (stack_we[0]),
    .addr        (stack_addr[0]),
    .wdata       (walk_stack_wdata),
    .rdata       (stack_rdata[0])
  );

  smu_sram_64x256 u_stack1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (stack_ce[1]),
    .we          (stack_we[1]),
    .addr        (stack_addr[1]),
    .wdata       (walk_stack_wdata),
    .rdata       (stack_rdata[1])
  );

  // ---------------------------------------------------------------------------------------
  // Sequencers and permutation core

  logic [1:0]        perm_start;
  logic [1:0][495:0] perm_state;
  logic [1:0]        perm_busy;
  logic [1:0]        perm_done;
  logic [1:0][247:0] perm_digest;
  logic [1:0]        offer_valid;
  logic [1:0][247:0] offer_digest;
  logic [1:0][7:0]   offer_status;
  logic [1:0]        offer_taken;

  smu_seq u_seq0 (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .prog_valid          (prog_valid[0]),
    .prog_start          (prog_start),
    .prog_leaf_index     (prog_leaf_index),
    .prog_count          (prog_count),
    .prog_pre_valid      (prog_pre_valid),
    .prog_pre_index      (prog_pre_index),
    .prog_pre_bits       (prog_pre_bits),
    .prog_pre_length     (prog_pre_length),
    .prog_aux_digest     (prog_aux_digest),
    .prog_aux_forward    (prog_aux_forward),
    .prog_aux_forward_id (prog_aux_forward_id),
    .prog_status         (prog_status),
    .slot_valid          (slot_valid[0]),
    .slot_delete         (slot_delete[0]),
    .slot_bad_value      (slot_bad_value[0]),
    .key                 (slot_key[0]),
    .value               (slot_value[0]),
    .path_level          (path_level[0]),
    .path_index          (path_index[0]),
    .stack_ce            (seq_stack_ce[0]),
    .stack_addr          (seq_stack_addr[0]),
    .stack_rdata         (stack_rdata[0]),
    .forward_filled      (forward_filled[0]),
    .forward_digest      (forward_digest[0]),
    .perm_start          (perm_start[0]),
    .perm_state          (perm_state[0]),
    .perm_busy           (perm_busy[0]),
    .perm_done           (perm_done[0]),
    .perm_digest         (perm_digest[0]),
    .wr_valid            (seq_wr_valid[0]),
    .wr_index            (seq_wr_index[0]),
    .wr_digest           (seq_wr_digest[0]),
    .wr_grant            (seq_wr_grant[0]),
    .wr_blocked          (write_blocked[0]),
    .result_valid        (offer_valid[0]),
    .result_digest       (offer_digest[0]),
    .result_status       (offer_status[0]),
    .result_taken        (offer_taken[0]),
    .release_slot        (slot_release[0]),
    .compression_start   (compression_start[0])
  );

  smu_seq u_seq1 (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .prog_valid          (prog_valid[1]),
    .prog_start          (prog_start),
    .prog_leaf_index     (prog_leaf_index),
    .prog_count          (prog_count),
    .prog_pre_valid      (prog_pre_valid),
    .prog_pre_index      (prog_pre_index),
    .prog_pre_bits       (prog_pre_bits),
    .prog_pre_length     (prog_pre_length),
    .prog_aux_digest     (prog_aux_digest),
    .prog_aux_forward    (prog_aux_forward),
    .prog_aux_forward_id (prog_aux_forward_id),
    .prog_status         (prog_status),
    .slot_valid          (slot_valid[1]),
    .slot_delete         (slot_delete[1]),
    .slot_bad_value      (slot_bad_value[1]),
    .key                 (slot_key[1]),
    .value               (slot_value[1]),
    .path_level          (path_level[1]),
    .path_index          (path_index[1]),
    .stack_ce            (seq_stack_ce[1]),
    .stack_addr          (seq_stack_addr[1]),
    .stack_rdata         (stack_rdata[1]),
    .forward_filled      (forward_filled[1]),
    .forward_digest      (forward_digest[1]),
    .perm_start          (perm_start[1]),
    .perm_state          (perm_state[1]),
    .perm_busy           (perm_busy[1]),
    .perm_done           (perm_done[1]),
    .perm_digest         (perm_digest[1]),
    .wr_valid            (seq_wr_valid[1]),
    .wr_index            (seq_wr_index[1]),
    .wr_digest           (seq_wr_digest[1]),
    .wr_grant            (seq_wr_grant[1]),
    .wr_blocked          (write_blocked[1]),
    .result_valid        (offer_valid[1]),
    .result_digest       (offer_digest[1]),
    .result_status       (offer_status[1]),
    .result_taken        (offer_taken[1]),
    .release_slot        (slot_release[1]),
    .compression_start   (compression_start[1])
  );

  smu_perm #(
    .SBOX_UNITS (SBOX_UNITS)
  ) u_perm (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .start             (perm_start),
    .state_in          (perm_state),
    .busy              (perm_busy),
    .done              (perm_done),
    .digest            (perm_digest),
    .stats_clear       (stats_clear),
    .max_partial_round (max_partial_round)
  );

  // ---------------------------------------------------------------------------------------
  // Result stream

  smu_result u_result (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .port_rst        (core_rst),
    .offer_valid     (offer_valid),
    .offer_digest    (offer_digest),
    .offer_tag       (slot_tag),
    .offer_status    (offer_status),
    .offer_taken     (offer_taken),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .empty           (result_empty),
    .sent            (result_sent),
    .sent_error      (result_error),
    .sent_full       (result_full)
  );

endmodule
