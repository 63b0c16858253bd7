// State of one permutation context, 16 lanes behind its own clock gate

module smu_perm_context (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              load,
  input  logic [495:0]      load_state,
  input  logic              ext_write,
  input  logic [495:0]      ext_state,
  input  logic              int_write,
  input  logic [495:0]      int_state,
  input  logic [15:0]       lane_write,
  input  logic [15:0][30:0] lane_data,
  output logic [495:0]      state
);

  logic gclk;
  logic [15:0][30:0] lanes;

  smu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ext_write | int_write | (|lane_write) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The S-box results of a full round land lane by lane, and a layer writes all lanes
  always_ff @(posedge gclk) begin
    if (load) begin
      lanes <= load_state;
    end else if (ext_write) begin
      lanes <= ext_state;
    end else if (int_write) begin
      lanes <= int_state;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (lane_write[i]) begin
          lanes[i] <= lane_data[i];
        end
      end
    end
  end

  assign state = lanes;

endmodule
