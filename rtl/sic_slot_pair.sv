// Pairing of the first matched-filter and Gram slots after a core reset by their slot numbers.
module sic_slot_pair (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mf_wait,
  input  logic [1:0] mf_id,
  input  logic       gram_wait,
  input  logic [1:0] gram_id,

  output logic       accept,
  output logic       mf_drop,
  output logic       gram_drop,
  output logic       err_pairing
);

  logic       decide;
  logic [1:0] gram_ahead;

  // The streams act on a decision in the cycle after it, so no new one is taken then.
  assign decide = mf_wait & gram_wait & !(accept | mf_drop | gram_drop);
  assign gram_ahead = gram_id - mf_id;

  // Gram one slot ahead drops the matched-filter slot, one behind drops the Gram slot, and
  // two apart cannot tell which, so both go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      mf_drop <= 1'b0;
      gram_drop <= 1'b0;
    end else begin
      accept <= decide & (gram_ahead == 2'd0);
      mf_drop <= decide & (gram_ahead == 2'd1 | gram_ahead == 2'd2);
      gram_drop <= decide & (gram_ahead == 2'd3 | gram_ahead == 2'd2);
    end
  end

  assign err_pairing = mf_drop | gram_drop;

endmodule
