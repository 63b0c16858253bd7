// Linear layers shared by both contexts.
// We compute the external layer M_E = circ(2 M4, M4, M4, M4) as y_g = u_g + sum_h u_h with
// u_g = M4 x_g, forming every u_g in carry-save form in the first stage and the sums in the
// second. The internal layer adds lane 0 from the S-box to the sum of lanes 1 to 15, which is
// kept ready for each context, and then adds mu_i x_i to every lane. For both layers the
// second stage register is the context state.

module smu_lanes
  import smu_perm_pkg::*;
  import smu_consts_pkg::MU_SHIFT;
  import smu_consts_pkg::MU_NEG;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0][495:0]  state,
  input  logic               ext_valid,
  input  logic               ext_context,
  input  logic [495:0]       ext_state,
  input  logic               int_valid,
  input  logic               int_early_context,
  input  logic               int_context,
  input  logic [30:0]        int_lane0,
  output logic               ext_done,
  output logic               ext_done_context,
  output logic [495:0]       ext_result,
  output logic               int_done,
  output logic               int_done_context,
  output logic [495:0]       int_result
);

  logic [15:0][30:0] ext_lanes;
  logic [15:0][1:0][30:0] ext_group;
  logic [1:0][4:0][30:0] rest_rows;
  logic [1:0][1:0][30:0] rest_pair;
  logic [1:0][30:0] rest_sum;
  logic [30:0] int_rest;
  logic diagonal_context;
  logic [30:0] int_sum;
  logic [15:0][30:0] int_diagonal;

  assign ext_lanes = ext_state;

  // External layer, stage 1
  // The carry-save pairs take fewer cells than one adder a lane would.
  always_ff @(posedge clk) begin
    if (rst) begin
      ext_done <= 1'b0;
    end else begin
      ext_done <= ext_valid;
    end
  end

  always_ff @(posedge clk) begin
    ext_done_context <= ext_context;
    for (int g = 0; g < 4; g++) begin
      ext_group[4 * g +: 4] <= m4(ext_lanes[4 * g +: 4]);
    end
  end

  // External layer, stage 2
  // Every lane sums its own eight rows (2 u_g and the other three u_h), which is two
  // carry-save levels shorter than forming the column sums first.
  always_comb begin
    rows_t terms;
    rows_t pair;
    for (int i = 0; i < 16; i++) begin
      terms = '0;
      for (int g = 0; g < 4; g++) begin
        if (g == i / 4) begin
          terms[2 * g] = rotate(ext_group[i][0], 1);
          terms[2 * g + 1] = rotate(ext_group[i][1], 1);
        end else begin
          terms[2 * g] = ext_group[4 * g + i % 4][0];
          terms[2 * g + 1] = ext_group[4 * g + i % 4][1];
        end
      end
      pair = reduce(terms, 8, 2);
      ext_result[31 * i +: 31] = add_mod(pair[0], pair[1]);
    end
  end

  // Sum of lanes 1 to 15 of each context
  // Lanes 1 to 15 hold still from a partial round's issue until its layer writes, seven cycles
  // later, so we spread the sum over three register stages and reduce it to one canonical value.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      rest_rows[c] <= 155'(reduce({31'b0, state[c][495:31]}, 15, 5));
      rest_pair[c] <= 62'(reduce({341'b0, rest_rows[c]}, 5, 2));
      rest_sum[c] <= add_mod(rest_pair[c][0], rest_pair[c][1]);
    end
  end

  // Internal layer, stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      int_done <= 1'b0;
    end else begin
      int_done <= int_valid;
    end
  end

  // The sum and the context of the partial round are picked a cycle early from the S-box tag,
  // so the context select stays off the lane 0 path.
  always_ff @(posedge clk) begin
    int_rest <= rest_sum[int_early_context];
    diagonal_context <= int_early_context;
  end

  always_ff @(posedge clk) begin
    int_done_context <= int_context;
    int_sum <= add_mod(int_lane0, int_rest);
    int_diagonal[0] <= scale(int_lane0, MU_SHIFT[0], MU_NEG[0]);
    for (int i = 1; i < 16; i++) begin
      int_diagonal[i] <= scale(state[diagonal_context][31 * i +: 31], MU_SHIFT[i], MU_NEG[i]);
    end
  end

  // Internal layer, stage 2
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      int_result[31 * i +: 31] = add_mod(int_sum, int_diagonal[i]);
    end
  end

endmodule
