// One x^5 unit, a constant add followed by x^2, x^4 and x^4 * x, seven cycles in all

module smu_sbox
  import smu_perm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [6:0]  in_tag,
  input  logic [30:0] in_x,
  input  logic [30:0] in_rc,
  output logic        early_valid,
  output logic [6:0]  early_tag,
  output logic        out_valid,
  output logic [6:0]  out_tag,
  output logic [30:0] out_x5
);

  logic gclk;
  logic [6:0] valid;
  logic [6:0][6:0] tag;
  logic [30:0] x;
  logic [3:0][30:0] x_delay;
  logic [30:0] x2;
  logic [30:0] x4;

  // Clock gate
  smu_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Valid and tag pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

  always_ff @(posedge gclk) begin
    tag <= {tag[5:0], in_tag};
  end

  // Constant add
  always_ff @(posedge gclk) begin
    x <= add_mod(in_x, in_rc);
  end

  // x is kept alongside until the last multiplier
  always_ff @(posedge gclk) begin
    x_delay <= {x_delay[2:0], x};
  end

  smu_mulmod u_square (
    .clk     (gclk),
    .a       (x),
    .b       (x),
    .product (x2)
  );

  smu_mulmod u_fourth (
    .clk     (gclk),
    .a       (x2),
    .b       (x2),
    .product (x4)
  );

  smu_mulmod u_fifth (
    .clk     (gclk),
    .a       (x4),
    .b       (x_delay[3]),
    .product (out_x5)
  );

  assign early_valid = valid[5];
  assign early_tag = tag[5];
  assign out_valid = valid[6];
  assign out_tag = tag[6];

endmodule
