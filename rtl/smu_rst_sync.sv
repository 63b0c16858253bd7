// Reset synchronizer, two plain flops, active-high output

module smu_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage;

  // No asynchronous clear. Assertion also waits for two edges, which keeps a reset of one domain
  // from reaching flops between edges while the other domain still samples them. The first stage
  // feeds only the second; the second is the domain's one reset source, port gates included, so
  // no flop of the domain can leave reset on another edge than the rest.
  always_ff @(posedge clk) begin
    stage <= !rst_n_in;
    rst <= stage;
  end

endmodule
