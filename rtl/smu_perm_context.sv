// State of one permutation context, 16 lanes, each behind its own clock gate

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

  logic [15:0][30:0] lanes;

  // The S-box results of a full round land lane by lane, and a layer or a load writes all lanes.
  // Every lane has its own gate, so its flops need no enable, and the load reaches only the
  // gates. The writers never overlap, and the late layer results are one gate from the flops.
  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic gclk;

    smu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ext_write | int_write | lane_write[i] | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      lanes[i] <= ({31{ext_write}} & ext_state[31 * i +: 31]) | ({31{int_write}} & int_state[31 * i +: 31])
                  | ({31{~ext_write & ~int_write}} & (lane_write[i] ? lane_data[i] : load_state[31 * i +: 31]));
    end
  end

  assign state = lanes;

endmodule
