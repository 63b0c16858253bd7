// Reset synchronizer, two plain flops, active-high output

module smu_rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic              rst,
  output logic [COPIES-1:0] rst_copy
);

  logic stage;

  // No asynchronous clear. Assertion also waits for two edges, which keeps a reset of one domain
  // from reaching flops between edges while the other domain still samples them.
  always_ff @(posedge clk) begin
    stage <= !rst_n_in;
    rst <= stage;
  end

  // Copies of the second flop gate the ready and valid outputs, each placed near its ports, so
  // those paths do not wait on the domain's reset tree.
  always_ff @(posedge clk) begin
    rst_copy <= {COPIES{stage}};
  end

endmodule
