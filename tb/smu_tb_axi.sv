// AXI4-Lite master for the register port
// verilator lint_off INITIALDLY
// verilator lint_off PROCASSINIT
module smu_tb_axi (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned stall_pct = 0;
  int unsigned errors = 0;
  int unsigned stray_responses = 0;
  bit          busy = 0;
  bit          reserved = 0;
  logic [11:0] write_addr = '0;
  bit          write_open = 0;
  bit          read_open = 0;
  realtime     response_time = 0;
  int unsigned rst_high_edges = 0;

  // Transfers step just after each edge, away from the slave's flops
  event tick;

  always @(posedge clk) begin
    #(0.01);
    -> tick;
  end

  // A master with its own synchronizer sees the pin reset_lag edges late and keeps driving
  // meanwhile. Falls are counted, so that a pulse shorter than a random delay still cuts a transfer.
  int unsigned reset_lag = 0;
  int unsigned resets_seen = 0;
  int unsigned resets_at_start = 0;
  logic [1:0]  rst_n_delayed = '0;
  logic        master_rst_n;

  always @(posedge clk)
    rst_n_delayed <= {rst_n_delayed[0], rst_n};

  assign master_rst_n = reset_lag == 0 ? rst_n : reset_lag == 1 ? rst_n_delayed[0] : rst_n_delayed[1];

  always @(negedge master_rst_n)
    resets_seen <= resets_seen + 1;

  // Slave outputs as they stand just before the next edge. Some simulators wake a waiting
  // process only after the flops of that edge have updated.
  logic        awready_seen = 1'b0;
  logic        wready_seen = 1'b0;
  logic        bvalid_seen = 1'b0;
  logic [1:0]  bresp_seen = '0;
  logic        arready_seen = 1'b0;
  logic        rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0]  rresp_seen = '0;

  always @(negedge sample_clk) begin
    awready_seen <= awready;
    wready_seen  <= wready;
    bvalid_seen  <= bvalid;
    bresp_seen   <= bresp;
    arready_seen <= arready;
    rvalid_seen  <= rvalid;
    rdata_seen   <= rdata;
    rresp_seen   <= rresp;
  end

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  function automatic int unsigned random_delay();
    if (stall_pct == 0 || $urandom_range(99) >= stall_pct)
      return 0;
    return $urandom_range(4, 1);
  endfunction

  // A reset check reserves the port so that its access is the first after the reset
  task automatic acquire(input bit urgent);
    while (busy || (reserved && !urgent))
      @(tick);
    busy = 1'b1;
    while (!master_rst_n)
      @(tick);
    resets_at_start = resets_seen;
  endtask

  task automatic release_port();
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b0;
    arvalid <= 1'b0;
    rready  <= 1'b0;
    write_open = 1'b0;
    read_open  = 1'b0;
    busy = 1'b0;
  endtask

  // done is 0 when the reset pin cut the transfer short
  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit done,
                       input bit urgent = 1'b0, input logic [3:0] strobe = 4'hf);
    bit aborted;
    int unsigned aw_delay;
    int unsigned w_delay;
    int unsigned b_delay;

    acquire(urgent);
    aborted  = 1'b0;
    aw_delay = urgent ? 0 : random_delay();
    w_delay  = urgent ? 0 : random_delay();
    b_delay  = urgent ? 0 : random_delay();
    write_addr = addr;
    write_open = 1'b1;

    fork
      begin
        repeat (aw_delay) @(tick);
        awvalid <= 1'b1;
        awaddr  <= addr;
        awprot  <= 3'b000;
        do begin
          @(tick);
          if (resets_seen != resets_at_start)
            aborted = 1'b1;
        end while (!aborted && awready_seen !== 1'b1);
        awvalid <= 1'b0;
      end
      begin
        repeat (w_delay) @(tick);
        wvalid <= 1'b1;
        wdata  <= data;
        wstrb  <= strobe;
        do begin
          @(tick);
          if (resets_seen != resets_at_start)
            aborted = 1'b1;
        end while (!aborted && wready_seen !== 1'b1);
        wvalid <= 1'b0;
      end
    join

    aborted = aborted || resets_seen != resets_at_start;
    if (!aborted) begin
      repeat (b_delay) @(tick);
      bready <= 1'b1;
      do begin
        @(tick);
        if (resets_seen != resets_at_start)
          aborted = 1'b1;
      end while (!aborted && bvalid_seen !== 1'b1);
    end

    if (!aborted) begin
      response_time = $realtime;
      if (bresp_seen !== 2'b00) begin
        errors++;
        $display("%t AXI: write to %h answered with bresp %b", $realtime, addr, bresp_seen);
      end
    end
    release_port();
    done = !aborted;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit done,
                      input bit urgent = 1'b0);
    bit aborted;
    int unsigned ar_delay;
    int unsigned r_delay;

    acquire(urgent);
    aborted  = 1'b0;
    ar_delay = urgent ? 0 : random_delay();
    r_delay  = urgent ? 0 : random_delay();
    read_open = 1'b1;
    data = '0;

    repeat (ar_delay) @(tick);
    arvalid <= 1'b1;
    araddr  <= addr;
    arprot  <= 3'b000;
    do begin
      @(tick);
      if (resets_seen != resets_at_start)
        aborted = 1'b1;
    end while (!aborted && arready_seen !== 1'b1);
    arvalid <= 1'b0;

    aborted = aborted || resets_seen != resets_at_start;
    if (!aborted) begin
      repeat (r_delay) @(tick);
      rready <= 1'b1;
      do begin
        @(tick);
        if (resets_seen != resets_at_start)
          aborted = 1'b1;
      end while (!aborted && rvalid_seen !== 1'b1);
    end

    if (!aborted) begin
      response_time = $realtime;
      data = rdata_seen;
      if (rresp_seen !== 2'b00) begin
        errors++;
        $display("%t AXI: read of %h answered with rresp %b", $realtime, addr, rresp_seen);
      end
    end
    release_port();
    done = !aborted;
  endtask

  // Write with a read beside it. AW is offered first, W data_lag cycles later and AR read_lag
  // cycles later, with no random delay. The cycle counts give the tick at which the write and the
  // read were taken, so the caller can check that they met as planned.
  task automatic write_with_read(input logic [11:0] addr, input logic [31:0] data, input logic [11:0] read_addr,
                                 input int unsigned data_lag, input int unsigned read_lag,
                                 output logic [31:0] read_data, output int unsigned write_cycles,
                                 output int unsigned read_cycles, output bit done);
    bit aborted;
    bit aw_taken;
    bit w_taken;

    acquire(1'b1);
    aborted = 1'b0;
    read_data = '0;
    write_cycles = 0;
    read_cycles = 0;
    write_addr = addr;
    write_open = 1'b1;
    read_open = 1'b1;

    fork
      begin
        awvalid <= 1'b1;
        awaddr  <= addr;
        awprot  <= 3'b000;
        if (data_lag == 0) begin
          wvalid <= 1'b1;
          wdata  <= data;
          wstrb  <= 4'hf;
        end
        aw_taken = 1'b0;
        w_taken = 1'b0;
        do begin
          @(tick);
          write_cycles++;
          if (resets_seen != resets_at_start)
            aborted = 1'b1;
          if (!aw_taken && awready_seen === 1'b1) begin
            aw_taken = 1'b1;
            awvalid <= 1'b0;
          end
          if (!w_taken && write_cycles > data_lag && wready_seen === 1'b1) begin
            w_taken = 1'b1;
            wvalid <= 1'b0;
          end else if (!w_taken && write_cycles == data_lag) begin
            wvalid <= 1'b1;
            wdata  <= data;
            wstrb  <= 4'hf;
          end
        end while (!aborted && !(aw_taken && w_taken));
        awvalid <= 1'b0;
        wvalid <= 1'b0;

        if (!aborted) begin
          bready <= 1'b1;
          do begin
            @(tick);
            if (resets_seen != resets_at_start)
              aborted = 1'b1;
          end while (!aborted && bvalid_seen !== 1'b1);
          bready <= 1'b0;
        end
        if (!aborted) begin
          response_time = $realtime;
          if (bresp_seen !== 2'b00) begin
            errors++;
            $display("%t AXI: write to %h answered with bresp %b", $realtime, addr, bresp_seen);
          end
        end
      end
      begin
        repeat (read_lag) @(tick);
        read_cycles = read_lag;
        arvalid <= 1'b1;
        araddr  <= read_addr;
        arprot  <= 3'b000;
        do begin
          @(tick);
          read_cycles++;
          if (resets_seen != resets_at_start)
            aborted = 1'b1;
        end while (!aborted && arready_seen !== 1'b1);
        arvalid <= 1'b0;

        if (!aborted) begin
          rready <= 1'b1;
          do begin
            @(tick);
            if (resets_seen != resets_at_start)
              aborted = 1'b1;
          end while (!aborted && rvalid_seen !== 1'b1);
          rready <= 1'b0;
        end
        if (!aborted) begin
          read_data = rdata_seen;
          if (rresp_seen !== 2'b00) begin
            errors++;
            $display("%t AXI: read of %h answered with rresp %b", $realtime, read_addr, rresp_seen);
          end
        end
      end
    join
    release_port();
    done = !aborted;
  endtask

  // Responses nobody asked for
  always @(negedge sample_clk) begin
    if (!clk) begin
      if (!rst_n)
        rst_high_edges <= 0;
      else if (rst_high_edges < 3)
        rst_high_edges <= rst_high_edges + 1;

      // The slave sees the pin two edges late, so a response may still show just after an abort
      if (rst_high_edges >= 3 && rst_n) begin
        if (bvalid === 1'b1 && !write_open && !bready) begin
          stray_responses <= stray_responses + 1;
          $display("%t AXI: bvalid with no write open", $realtime);
        end
        if (rvalid === 1'b1 && !read_open && !rready) begin
          stray_responses <= stray_responses + 1;
          $display("%t AXI: rvalid with no read open", $realtime);
        end
      end
    end
  end
endmodule
