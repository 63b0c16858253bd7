// Root result stream. Results are taken from the two sequencers alternately, which is arrival
// order, into the east output register.

module smu_result (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              port_rst,

  input  logic [1:0]        offer_valid,
  input  logic [1:0][247:0] offer_digest,
  input  logic [1:0][7:0]   offer_tag,
  input  logic [1:0][7:0]   offer_status,
  output logic [1:0]        offer_taken,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [263:0]      res_data,

  output logic              empty,
  output logic              sent,
  output logic              sent_error,
  output logic              sent_full
);

  logic         next_slot;
  logic         out_valid;
  logic         take;

  assign take = offer_valid[next_slot] && !out_valid;

  always_comb begin
    offer_taken = 2'b00;
    offer_taken[next_slot] = take;
  end

  // Output register
  // res_ready reaches only the valid flop and the sent flag. A new result is loaded into an
  // empty register, so the data enable does not wait for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      next_slot <= 1'b0;
      sent <= 1'b0;
      sent_error <= 1'b0;
      sent_full <= 1'b0;
    end else begin
      sent <= out_valid && res_ready;
      sent_error <= res_data[263];
      sent_full <= res_data[263] && res_data[256];
      if (out_valid && res_ready) begin
        out_valid <= 1'b0;
      end
      if (take) begin
        out_valid <= 1'b1;
        next_slot <= !next_slot;
      end
    end
  end

  // The result register loads about once per update, so it has its own clock gate
  logic data_clock;

  smu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (take) begin
      res_data <= {offer_status[next_slot], offer_tag[next_slot], offer_digest[next_slot]};
    end
  end

  assign res_valid = out_valid && !port_rst;
  assign empty = !out_valid;

endmodule
