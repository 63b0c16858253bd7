// Mersenne-31 arithmetic for the permutation core
package smu_perm_pkg;

  typedef logic [30:0] residue_t;
  typedef logic [15:0][30:0] rows_t;

  // Residues are 31-bit words taken mod 2^31 - 1, so all ones stands for zero
  // and a carry out of bit 30 wraps round to bit 0.
  function automatic residue_t rotate(input residue_t x, input int amount);
    logic [61:0] doubled;
    doubled = {x, x};
    return doubled[61 - amount -: 31];
  endfunction

  // Canonical sum of two residues, from a prefix adder with the end-around
  // carry folded into its tree. Bit i gathers the cyclic group from bit i down
  // to bit i + 1 in five levels of distance 1 to 16, so no carry is fed back.
  // The last level also takes the lower group's propagate as a carry, which adds
  // one when the sum is 2^31 - 1 or more and maps that sum to zero. Two all-ones
  // inputs would still give all ones, so both_ones clears the upper generates
  // of the last level and with them all carries.
  function automatic residue_t add_mod(input residue_t a, input residue_t b);
    residue_t generates [5];
    residue_t propagates [5];
    residue_t carries;
    residue_t low_carries;
    logic both_ones;

    // Bit signals
    generates[0] = a & b;
    propagates[0] = a ^ b;
    both_ones = &generates[0];

    // Groups of 2, 4, 8 and 16 bits
    for (int level = 1; level < 5; level++) begin
      generates[level] = generates[level - 1]
                         | (propagates[level - 1] & rotate(generates[level - 1], 1 << (level - 1)));
      propagates[level] = propagates[level - 1] & rotate(propagates[level - 1], 1 << (level - 1));
    end

    // Carry out of each bit
    low_carries = rotate(generates[4] | propagates[4], 16);
    carries = (generates[4] & {31{~both_ones}}) | (propagates[4] & low_carries);

    return propagates[0] ^ rotate(carries, 1);
  endfunction

  // Carry-save sum of three residues
  function automatic logic [1:0][30:0] add3(input residue_t a, input residue_t b, input residue_t c);
    logic [1:0][30:0] pair;
    pair[0] = a ^ b ^ c;
    pair[1] = rotate((a & b) | (a & c) | (b & c), 1);
    return pair;
  endfunction

  // One carry-save level over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int groups;
    groups = count / 3;
    next = '0;
    for (int g = 0; g < 5; g++) begin
      if (g < groups) begin
        next[2 * g +: 2] = add3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (r >= 3 * groups && r < count) begin
        next[r - groups] = rows[r];
      end
    end
    return next;
  endfunction

  // Carry-save tree from count rows down to at most keep rows; both must be constants
  function automatic rows_t reduce(input rows_t rows, input int count, input int keep);
    rows_t current;
    int left;
    current = rows;
    left = count;
    for (int level = 0; level < 6; level++) begin
      if (left > keep) begin
        current = compress(current, left);
        left = left - left / 3;
      end
    end
    return current;
  endfunction

  function automatic residue_t sum_mod(input rows_t rows, input int count);
    rows_t pair;
    pair = reduce(rows, count, 2);
    return add_mod(pair[0], pair[1]);
  endfunction

  // Multiplication by +-2^shift
  function automatic residue_t scale(input residue_t x, input int shift, input logic negate);
    residue_t rotated;
    rotated = rotate(x, shift);
    return negate ? ~rotated : rotated;
  endfunction

  // Carry-save sum of two carry-save pairs
  function automatic logic [1:0][30:0] add4(input logic [1:0][30:0] a, input logic [1:0][30:0] b);
    logic [1:0][30:0] first;
    first = add3(a[0], a[1], b[0]);
    return add3(first[0], first[1], b[1]);
  endfunction

  // M4 = [[5,7,1,3],[4,6,1,1],[1,3,5,7],[1,1,4,6]] in carry-save form, with the
  // shared partial sums of the Poseidon2 paper's addition chain. Rows 0 and 2 take the
  // chain's terms apart again, which keeps every output four carry-save levels deep.
  function automatic logic [3:0][1:0][30:0] m4(input logic [3:0][30:0] x);
    logic [1:0][30:0] t2;
    logic [1:0][30:0] t3;
    logic [1:0][30:0] t4;
    logic [1:0][30:0] t5;
    logic [1:0][30:0] high0;
    logic [1:0][30:0] high2;
    logic [3:0][1:0][30:0] y;
    t2 = add3(rotate(x[1], 1), x[2], x[3]);
    t3 = add3(rotate(x[3], 1), x[0], x[1]);
    t4 = add4({rotate(x[3], 2), rotate(x[2], 2)}, t3);
    t5 = add4({rotate(x[1], 2), rotate(x[0], 2)}, t2);
    high0 = add3(rotate(x[0], 2), rotate(x[1], 2), rotate(x[1], 1));
    high2 = add3(rotate(x[2], 2), rotate(x[3], 2), rotate(x[3], 1));
    y[0] = add4(add3(high0[0], high0[1], x[2]), add3(t3[0], t3[1], x[3]));
    y[1] = t5;
    y[2] = add4(add3(high2[0], high2[1], x[0]), add3(t2[0], t2[1], x[1]));
    y[3] = t4;
    return y;
  endfunction

endpackage
