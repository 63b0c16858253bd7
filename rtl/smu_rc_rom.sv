// Round constants by round (0 to 21) and lane

module smu_rc_rom
  import smu_consts_pkg::*;
(
  input  logic [4:0]  round,
  input  logic [3:0]  lane,
  output logic [30:0] rc
);

  always_comb begin
    rc = '0;
    for (int r = 0; r < 4; r++) begin
      if (round == 5'(r)) begin
        rc = RC_FULL[r][lane];
      end
      if (round == 5'(r + 18)) begin
        rc = RC_FULL[r + 4][lane];
      end
    end
    for (int r = 0; r < 14; r++) begin
      if (round == 5'(r + 4)) begin
        rc = RC_PART[r];
      end
    end
  end

endmodule
