// AXI4-Lite register block in the cfg_clk domain. Writes to CTRL and ROOT_INDEX are handed to
// smu_cfg_bridge as a held request, and their B response waits for the core's acknowledge, so
// they stall while the core is in reset. Every other access is answered here without waiting.
// Core status is read directly, because cfg_clk is core_clk divided by two with aligned edges.

module smu_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        cfg_toggle,
  output logic        cfg_req,
  output logic        cfg_req_root,
  output logic [8:0]  cfg_req_data,
  output logic [1:0]  cfg_req_strb,

  input  logic        core_ack,
  input  logic        core_drain_done,
  input  logic        core_error,
  input  logic        core_full,
  input  logic        core_in_reset,
  input  logic [1:0]  core_phase,
  input  logic        core_busy,
  input  logic [8:0]  core_root_index,
  input  logic [31:0] core_updates,
  input  logic [31:0] core_compressions,
  input  logic [31:0] core_errors,
  input  logic [9:0]  core_free_nodes,
  input  logic [7:0]  core_max_walk_step,
  input  logic [7:0]  core_max_partial_round,
  input  logic [31:0] core_run_cycles
);

  // Word addresses
  localparam logic [9:0] ADDR_ID                = 10'h000;
  localparam logic [9:0] ADDR_CTRL              = 10'h001;
  localparam logic [9:0] ADDR_STATUS            = 10'h002;
  localparam logic [9:0] ADDR_ROOT_INDEX        = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE        = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS        = 10'h005;
  localparam logic [9:0] ADDR_UPDATES           = 10'h008;
  localparam logic [9:0] ADDR_COMPRESSIONS      = 10'h009;
  localparam logic [9:0] ADDR_ERRORS            = 10'h00A;
  localparam logic [9:0] ADDR_FREE_NODES        = 10'h00B;
  localparam logic [9:0] ADDR_MAX_WALK_STEP     = 10'h00C;
  localparam logic [9:0] ADDR_MAX_PARTIAL_ROUND = 10'h00D;
  localparam logic [9:0] ADDR_RUN_CYCLES        = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h534D5501;

  logic        gclk;
  logic        clock_enable;

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [8:0]  w_data;
  logic [1:0]  w_strb;
  logic        b_valid;
  logic        request;
  logic        request_root;
  logic        r_valid;
  logic [31:0] r_data;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        toggle;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_start;
  logic        write_to_core;
  logic        write_local;
  logic        write_done;
  logic        b_take;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_status_next;
  logic [31:0] read_value;

  // Phase reference for the core
  // This flop runs on the free clock, because the bridge needs its edge in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  assign cfg_toggle = toggle;

  // Clock gate
  assign clock_enable = rst | s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | aw_full | w_full | r_valid
                      | core_drain_done | core_error;

  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Handshakes
  // Readies come from the empty flags gated with rst, not from flops of their own, so the first
  // cycle after a reset already accepts.
  assign s_axi_awready = !aw_full && !rst;
  assign s_axi_wready = !w_full && !rst;
  assign s_axi_bvalid = b_valid && !rst;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = !r_valid && !rst;
  assign s_axi_rvalid = r_valid && !rst;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = 2'b00;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_take = b_valid && s_axi_bready;

  // Write decode
  assign write_start = aw_full && w_full && !b_valid && !request;
  assign write_to_core = write_start && (aw_word == ADDR_CTRL || aw_word == ADDR_ROOT_INDEX);
  assign write_local = write_start && !write_to_core;
  assign write_done = core_ack;

  // Request to the core
  assign cfg_req = request;
  assign cfg_req_root = request_root;
  assign cfg_req_data = w_data;
  assign cfg_req_strb = w_strb;

  // Write channels
  // Only wdata[8:0] and wstrb[1:0] are kept, because no register has a bit above 8.
  always_ff @(posedge gclk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_valid <= 1'b0;
      request <= 1'b0;
      request_root <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
        aw_word <= s_axi_awaddr[11:2];
      end
      if (w_take) begin
        w_full <= 1'b1;
        w_data <= s_axi_wdata[8:0];
        w_strb <= s_axi_wstrb[1:0];
      end
      if (write_to_core) begin
        request <= 1'b1;
        request_root <= aw_word == ADDR_ROOT_INDEX;
      end
      if (write_done) begin
        request <= 1'b0;
      end
      if (write_local || write_done) begin
        b_valid <= 1'b1;
      end
      if (b_take) begin
        b_valid <= 1'b0;
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end
    end
  end

  // Interrupt registers
  // A core event in the same cycle as a write-one-to-clear of its bit wins, so no event is lost.
  always_comb begin
    irq_enable_next = irq_enable;
    irq_clear = 3'b000;
    if (write_local && w_strb[0] && aw_word == ADDR_IRQ_ENABLE) begin
      irq_enable_next = w_data[2:0];
    end
    if (write_local && w_strb[0] && aw_word == ADDR_IRQ_STATUS) begin
      irq_clear = w_data[2:0];
    end
    irq_status_next = (irq_status & ~irq_clear) | {core_full, core_error, core_drain_done};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      irq_enable <= 3'b000;
      irq_status <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read mux
  always_comb begin
    read_value = 32'h0;
    case (s_axi_araddr[11:2])
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_STATUS:            read_value = {28'h0, core_in_reset, core_busy, core_phase};
      ADDR_ROOT_INDEX:        read_value = {23'h0, core_root_index};
      ADDR_IRQ_ENABLE:        read_value = {29'h0, irq_enable};
      ADDR_IRQ_STATUS:        read_value = {29'h0, irq_status};
      ADDR_UPDATES:           read_value = core_updates;
      ADDR_COMPRESSIONS:      read_value = core_compressions;
      ADDR_ERRORS:            read_value = core_errors;
      ADDR_FREE_NODES:        read_value = {22'h0, core_free_nodes};
      ADDR_MAX_WALK_STEP:     read_value = {24'h0, core_max_walk_step};
      ADDR_MAX_PARTIAL_ROUND: read_value = {24'h0, core_max_partial_round};
      ADDR_RUN_CYCLES:        read_value = core_run_cycles;
      default:                read_value = 32'h0;
    endcase
  end

  // Read channel
  always_ff @(posedge gclk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_data <= 32'h0;
    end else begin
      if (ar_take) begin
        r_valid <= 1'b1;
        r_data <= read_value;
      end else if (r_valid && s_axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

endmodule
