// Equivalence of add_mod with the plain adder that it replaced, for every pair of inputs

module add_mod_equiv
  import smu_perm_pkg::*;
(
  input logic [30:0] a,
  input logic [30:0] b
);

  // Two adders, one with a carry in, and the both-all-ones case caught on the inputs
  function automatic residue_t reference_sum(input residue_t x, input residue_t y);
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    residue_t result;
    sum = {1'b0, x} + {1'b0, y};
    sum_plus_one = {1'b0, x} + {1'b0, y} + 32'd1;
    result = sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0];
    return ((&x) & (&y)) ? '0 : result;
  endfunction

  residue_t expected;
  residue_t result;

  assign expected = reference_sum(a, b);
  assign result = add_mod(a, b);

  always_comb begin
    assert (result == expected);
    assert (result != '1);
  end

endmodule
