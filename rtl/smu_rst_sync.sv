// Reset synchronizer, two plain flops, active-high output

module smu_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage;

  // No asynchronous clear. Assertion also waits for two edges, which keeps a reset of one domain
  // from reaching flops between edges while the other domain still samples them.
  always_ff @(posedge clk) begin
    stage <= !rst_n_in;
    rst <= stage;
  end

endmodule
