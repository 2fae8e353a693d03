// Inversion engine: takes RBs of each slot in order and writes their regularized inverses to the matrix store.
module sic_inverse (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gate_rst_n,
  input  logic          scan_en,
  output logic [3:0]    e_select,
  output logic          e_we,
  output logic [7:0]    e_addr,
  output logic [255:0]  e_wdata,
  input  logic          e_gnt,
  input  logic [127:0]  e_rdata,
  input  logic [31:0]   gram_valid,
  input  logic          restart_hold,
  output logic          idle,
  output logic          s_par,
  output logic [3:0]    s_rb,
  input  logic [15:0]   s_value,
  output logic [3:0]    v_rb,
  input  logic [15:0]   v_value,
  input  logic          v_hold_valid,
  input  logic          open_next,
  input  logic          cfg_valid,
  input  logic          cfg_v_fix,
  input  logic [4:0]    cfg_syms_per_slot,
  input  logic [15:0]   cfg_v_init,
  input  logic [15:0]   cfg_v_min,
  input  logic [15:0]   cfg_s_min,
  input  logic [15:0]   cfg_mu_min,
  output logic [31:0]   inv_valid,
  input  logic [1:0]    slot_release
);

  logic       slot_open;
  logic       next_open;
  logic       configured;
  logic       parity;
  logic       parity_next;
  logic       first_slot;
  logic [3:0] rb;
  logic       start;
  logic       slot_end;
  logic       core_busy;
  logic       core_done;
  logic       gated_clk;
  logic [3:0] store_word;
  logic       ready_rb;
  logic [15:0] v_start;

  // SLOT CONFIGURATION
  logic        use_v_init;
  logic        slot_use_v_init;
  logic [15:0] slot_v_init;
  logic [15:0] slot_v_min;
  logic [15:0] slot_s_min;
  logic [15:0] slot_mu_min;
  logic        next_use_v_init;
  logic [15:0] next_v_init;
  logic [15:0] next_v_min;
  logic [15:0] next_s_min;
  logic [15:0] next_mu_min;

  // SLOT AND RB ORDER
  assign ready_rb = gram_valid[{parity, rb}];
  assign start = !core_busy && !core_done && slot_open && configured && ready_rb && !restart_hold;
  assign idle = !core_busy && !core_done;
  assign slot_end = core_done && (rb == 4'd15);
  assign s_par = parity;
  assign s_rb = rb;
  assign v_rb = rb;
  assign v_start = (first_slot || slot_use_v_init || !v_hold_valid) ? slot_v_init : v_value;
  assign parity_next = (core_done && rb == 4'd15) ? !parity : parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b1;
      next_open <= 1'b0;
      configured <= 1'b0;
      parity <= 1'b0;
      first_slot <= 1'b1;
      rb <= 4'd0;
    end else begin
      if (cfg_valid)
        configured <= 1'b1;

      if (slot_end) begin
        slot_open <= next_open || open_next;
        next_open <= next_open && open_next;
      end else if (open_next) begin
        slot_open <= 1'b1;
        next_open <= slot_open;
      end

      parity <= parity_next;
      if (core_done) begin
        rb <= rb + 4'd1;
        if (rb == 4'd15)
          first_slot <= 1'b0;
      end
    end
  end

  // A slot of one symbol counts no symbol for the held v, so the slot after it takes V_INIT.
  assign use_v_init = cfg_v_fix || cfg_syms_per_slot <= 5'd1;

  // Every RB of a slot uses the configuration that was active when the slot's credit came:
  // open_next, or cfg_valid rising for the first slot after reset. The slot boundary can pass
  // while the slot is still being inverted, so a credit that arrives during a slot waits here
  // with its own copy.
  always_ff @(posedge clk) begin
    if ((!configured && cfg_valid) || (open_next && (!slot_open || (slot_end && !next_open)))) begin
      slot_use_v_init <= use_v_init;
      slot_v_init <= cfg_v_init;
      slot_v_min <= cfg_v_min;
      slot_s_min <= cfg_s_min;
      slot_mu_min <= cfg_mu_min;
    end else if (slot_end && next_open) begin
      slot_use_v_init <= next_use_v_init;
      slot_v_init <= next_v_init;
      slot_v_min <= next_v_min;
      slot_s_min <= next_s_min;
      slot_mu_min <= next_mu_min;
    end
  end

  always_ff @(posedge clk) begin
    if (open_next && slot_open && !(slot_end && !next_open)) begin
      next_use_v_init <= use_v_init;
      next_v_init <= cfg_v_init;
      next_v_min <= cfg_v_min;
      next_s_min <= cfg_s_min;
      next_mu_min <= cfg_mu_min;
    end
  end

  // INVERSE VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 32'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 16; b++) begin
          if (core_done && parity == 1'(p) && rb == 4'(b))
            inv_valid[16 * p + b] <= 1'b1;
          else if (slot_release[p])
            inv_valid[16 * p + b] <= 1'b0;
        end
      end
    end
  end

  // CLOCK GATE
  sic_clock_gate u_clock_gate (
    .clk(clk),
    .enable(core_busy | core_done | start | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // SCRATCH
  logic        scratch_ce;
  logic        scratch_we;
  logic [5:0]  scratch_addr;
  logic [27:0] scratch_wdata;
  logic [27:0] scratch_rdata;

  sic_sram_64x28 u_scratch (
    .clk(gated_clk),
    .ce(scratch_ce),
    .we(scratch_we),
    .addr(scratch_addr),
    .wdata(scratch_wdata),
    .rdata(scratch_rdata)
  );

  // ENGINE CORE
  sic_inverse_core u_core (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(start),
    .s_start(s_value),
    .v_start(v_start),
    .v_min(slot_v_min),
    .s_min(slot_s_min),
    .mu_min(slot_mu_min),
    .busy(core_busy),
    .done(core_done),
    .store_parity_next(parity_next),
    .store_select(e_select),
    .store_we(e_we),
    .store_word(store_word),
    .store_wdata(e_wdata),
    .store_gnt(e_gnt),
    .store_rdata(e_rdata),
    .scratch_ce(scratch_ce),
    .scratch_we(scratch_we),
    .scratch_addr(scratch_addr),
    .scratch_wdata(scratch_wdata),
    .scratch_rdata(scratch_rdata)
  );

  assign e_addr = {rb, store_word};

endmodule
