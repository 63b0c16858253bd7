// Multiplier mod 2^31 - 1 with two pipeline stages.
// The first stage forms radix-4 Booth rows, each already reduced mod p because
// a shift by 2j is a rotation and a negation is a bitwise NOT, and compresses
// the 16 rows to three. The second stage adds those to a canonical product.

module smu_mulmod
  import smu_perm_pkg::*;
(
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);

  rows_t booth_rows;
  rows_t partial;
  logic [2:0][30:0] held;

  // Booth rows
  always_comb begin
    logic [32:0] digits;
    logic one;
    logic two;
    logic negative;
    residue_t picked;
    digits = {1'b0, b, 1'b0};
    for (int j = 0; j < 16; j++) begin
      negative = digits[2 * j + 2];
      one = digits[2 * j + 1] ^ digits[2 * j];
      two = (digits[2 * j + 2] & ~digits[2 * j + 1] & ~digits[2 * j])
            | (~digits[2 * j + 2] & digits[2 * j + 1] & digits[2 * j]);
      picked = ({31{one}} & a) | ({31{two}} & rotate(a, 1));
      booth_rows[j] = rotate(negative ? ~picked : picked, 2 * j);
    end
  end

  assign partial = reduce(booth_rows, 16, 3);

  // Stage 1: three carry-save rows
  always_ff @(posedge clk) begin
    held <= partial[2:0];
  end

  // Stage 2: last level and final addition
  always_ff @(posedge clk) begin
    product <= sum_mod({403'b0, held}, 3);
  end

endmodule
