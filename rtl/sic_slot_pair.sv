// Pairing of the first matched-filter and Gram slots after a core reset by their slot numbers.
module sic_slot_pair (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mf_wait,
  input  logic [1:0] mf_id,
  input  logic       gram_wait,
  input  logic [1:0] gram_id,

  input  logic       mf_slot_taken,
  input  logic       gram_slot_taken,
  output logic       mf_hold,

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

  // The lead below keeps the symbol stream at most two slots ahead of the Gram stream, and the
  // Gram buffers keep the Gram stream at most one ahead, so a difference of 2 or 3 means that
  // the Gram slot is behind and 1 that it is ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      mf_drop <= 1'b0;
      gram_drop <= 1'b0;
    end else begin
      accept <= decide & (gram_ahead == 2'd0);
      mf_drop <= decide & (gram_ahead == 2'd1);
      gram_drop <= decide & (gram_ahead == 2'd2 | gram_ahead == 2'd3);
    end
  end

  assign err_pairing = mf_drop | gram_drop;

  // SYMBOL LEAD

  // Slot starts taken at the two inputs since the pair was kept. The symbol input takes no beat
  // while its stream is two slots ahead, so that the first slot starts after another core reset
  // are between two slots behind and one slot ahead of each other.
  logic       paired;
  logic [2:0] lead;
  logic [2:0] lead_next;

  assign lead_next = lead + 3'(mf_slot_taken) - 3'(gram_slot_taken);
  assign mf_hold = lead_next == 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired <= 1'b0;
      lead <= 3'd0;
    end else begin
      if (accept)
        paired <= 1'b1;
      if (paired)
        lead <= lead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && paired) begin
      symbol_lead_within_bounds: assert (lead == 3'd0 || lead == 3'd1 || lead == 3'd2 || lead == 3'b111);
      no_symbol_slot_past_lead: assert (!(lead == 3'd2 && mf_slot_taken));
    end
  end

endmodule
