// Soft-symbol estimator: unbiased estimate, soft mean and variance per layer, SINR and the slot's v.
module sic_soft #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_rst_n,
  input  logic                 scan_en,

  input  logic                 terms_valid,
  input  logic [3:0]           terms_rb,
  input  logic [127:0]         terms_inv_mu,
  input  logic [127:0]         terms_a,
  input  logic [127:0]         terms_b,
  input  logic [4:0]           terms_eb,

  input  logic                 sweep_start,
  input  logic [1:0]           sweep,
  input  logic [4:0]           sym_index,
  input  logic                 sym_last,
  input  logic                 slot_first,

  input  logic                 res_valid,
  input  logic [3:0]           res_rb,
  input  logic [1:0]           res_pass,
  input  logic [2:0]           res_layer,
  input  logic [LANES*60-1:0]  res_z,
  input  logic [LANES*16-1:0]  res_xbar,

  output logic [LANES-1:0]     ss_we,
  output logic [6:0]           ss_waddr,
  output logic [63:0]          ss_wdata,
  output logic [63:0]          ss_wmask,

  output logic                 est_valid,
  output logic [3:0]           est_rb,
  output logic [1:0]           est_pass,
  output logic [2:0]           est_layer,
  output logic [LANES*20-1:0]  est_data,

  output logic                 sinr_valid,
  output logic [3:0]           sinr_rb,
  output logic [127:0]         sinr_data,

  input  logic [3:0]           v_rb,
  output logic [15:0]          v_value,
  output logic                 v_hold_valid,

  input  logic [15:0]          cfg_mod,
  input  logic [15:0]          cfg_v_min,
  input  logic [4:0]           cfg_syms_per_slot
);

  localparam int DIMS = 2 * LANES;
  localparam int DIM_BITS = $clog2(DIMS);
  localparam int TAG_WIDTH = 2 + DIM_BITS;

  // UNIT CLOCK GATE

  // The gate's clock arrives well before that of the registers behind it, so its enable is a
  // register that holds the busy state one cycle ahead, ORed with the pulses that wake the unit.
  logic unit_clk;
  logic busy;
  logic busy_next;

  sic_clock_gate u_gate (
    .clk(clk),
    .enable(busy | res_valid | terms_valid | sweep_start | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // RESULT CAPTURE

  logic                    capture_clk;
  logic [DIMS-1:0][29:0]   captured_z;
  logic [DIMS-1:0][7:0]    captured_xbar;

  sic_clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(res_valid | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_z <= res_z;
    captured_xbar <= res_xbar;
  end

  // RESULT CONTEXT, ONE ENTRY PER RESULT IN FLIGHT

  logic [1:0]      write_seq;
  logic [3:0][3:0] context_rb;
  logic [3:0][1:0] context_pass;
  logic [3:0][2:0] context_layer;
  logic [3:0]      context_estimate;
  logic [3:0]      context_counted;
  logic            sweep_three;
  logic            counting_sweep;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_seq <= '0;
    end else if (res_valid) begin
      write_seq <= write_seq + 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (res_valid) begin
      context_rb[write_seq] <= res_rb;
      context_pass[write_seq] <= res_pass;
      context_layer[write_seq] <= res_layer;
      context_estimate[write_seq] <= sweep_three;
      context_counted[write_seq] <= counting_sweep;
    end
  end

  // ISSUE, ONE REAL DIMENSION A CYCLE

  logic                issue_active;
  logic                issue_active_next;
  logic [DIM_BITS-1:0] issue_dim;
  logic [1:0]          issue_seq;
  logic [2:0]          issue_layer;
  logic [3:0]          issue_rb;

  assign issue_active_next = rst_n && (res_valid || (issue_active && issue_dim != DIM_BITS'(DIMS - 1)));

  always_ff @(posedge unit_clk) begin
    issue_active <= issue_active_next;
  end

  always_ff @(posedge unit_clk) begin
    if (res_valid) begin
      issue_dim <= '0;
      issue_seq <= write_seq;
    end else if (issue_active) begin
      issue_dim <= issue_dim + 1'b1;
    end
  end

  assign issue_layer = context_layer[issue_seq];
  assign issue_rb = context_rb[issue_seq];

  // TERMS OF TWO RBS, SELECTED BY RB PARITY

  logic [1:0]            bank_clk;
  logic [1:0]            gain_clk;
  logic [7:0][15:0]      bank_inv_mu [2];
  logic [4:0]            bank_eb [2];
  logic [7:0][11:0]      bank_mantissa [2];
  logic [7:0][4:0]       bank_shift [2];
  logic                  gain_valid;
  logic                  gain_bank;
  logic [11:0]           gain_mantissa;
  logic [4:0]            gain_shift;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0][15:0] inv_mu;
    logic [4:0]       eb;
    logic [7:0][11:0] mantissa;
    logic [7:0][4:0]  shift;

    sic_clock_gate u_terms_gate (
      .clk(unit_clk),
      .enable((terms_valid && terms_rb[0] == bank[0]) | !gate_rst_n),
      .test_enable(scan_en),
      .gated_clk(bank_clk[bank])
    );

    sic_clock_gate u_gain_gate (
      .clk(unit_clk),
      .enable((gain_valid && gain_bank == bank[0]) | !gate_rst_n),
      .test_enable(scan_en),
      .gated_clk(gain_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      inv_mu <= terms_inv_mu;
      eb <= terms_eb;
    end

    // Layers arrive in order 0 to 7 and shift in from the top.
    always_ff @(posedge gain_clk[bank]) begin
      mantissa <= {gain_mantissa, mantissa[7:1]};
      shift <= {gain_shift, shift[7:1]};
    end

    assign bank_inv_mu[bank] = inv_mu;
    assign bank_eb[bank] = eb;
    assign bank_mantissa[bank] = mantissa;
    assign bank_shift[bank] = shift;
  end

  // TERMS ENGINE

  logic        vt_one;
  logic        vt_start;
  logic [15:0] active_mod;
  logic [25:0] sweep_sum;
  logic        terms_active;
  logic        terms_busy_next;

  sic_soft_terms u_terms (
    .clk(unit_clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .terms_valid(terms_valid),
    .terms_rb(terms_rb),
    .terms_a(terms_a),
    .terms_b(terms_b),
    .cfg_mod(active_mod),
    .sweep_three(sweep_three),
    .sweep_start(sweep_start),
    .vt_one(vt_one),
    .vt_start(vt_start),
    .vt_sum(sweep_sum),
    .gain_valid(gain_valid),
    .gain_bank(gain_bank),
    .gain_mantissa(gain_mantissa),
    .gain_shift(gain_shift),
    .sinr_valid(sinr_valid),
    .sinr_rb(sinr_rb),
    .sinr_data(sinr_data),
    .active(terms_active),
    .busy_next(terms_busy_next)
  );

  // The modulation is taken at each sweep change-over, when no result is in flight.
  always_ff @(posedge unit_clk) begin
    if (vt_one || vt_start) begin
      active_mod <= cfg_mod;
    end
  end

  // DIMENSION PIPELINE

  logic                 estimate_valid;
  logic [TAG_WIDTH-1:0] estimate_tag;
  logic signed [9:0]    estimate;
  logic                 estimate_valid_next;
  logic [TAG_WIDTH-1:0] estimate_tag_next;
  logic [TAG_WIDTH-1:0] gain_tag;
  logic [1:0]           gain_seq;
  logic                 sech2_valid;
  logic [TAG_WIDTH-1:0] sech2_tag;
  logic [1:0]           sech2_mod;
  logic [15:0]          sech2;
  logic                 mean_valid;
  logic [TAG_WIDTH-1:0] mean_tag;
  logic signed [7:0]    mean;
  logic                 dim_busy;
  logic                 dim_busy_next;

  logic [3:0]           gain_rb;
  logic [2:0]           gain_layer;
  logic [11:0]          lookup_mantissa;
  logic [4:0]           lookup_shift;
  logic [15:0]          issue_inv_mu;
  logic [4:0]           issue_eb;

  assign gain_seq = gain_tag[TAG_WIDTH-1 -: 2];

  always_ff @(posedge unit_clk) begin
    gain_rb <= context_rb[gain_seq];
    gain_layer <= context_layer[gain_seq];
  end

  always_comb begin
    lookup_mantissa = bank_mantissa[gain_rb[0]][gain_layer];
    lookup_shift = bank_shift[gain_rb[0]][gain_layer];
    issue_inv_mu = bank_inv_mu[issue_rb[0]][issue_layer];
    issue_eb = bank_eb[issue_rb[0]];
  end

  sic_soft_dim #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_dim (
    .clk(unit_clk),
    .rst_n(rst_n),
    .in_valid(issue_active),
    .in_tag({issue_seq, issue_dim}),
    .in_mod(active_mod[2 * issue_layer +: 2]),
    .in_z(captured_z[issue_dim]),
    .in_xbar(captured_xbar[issue_dim]),
    .in_inv_mu(issue_inv_mu),
    .in_eb(issue_eb),
    .estimate_valid(estimate_valid),
    .estimate_tag(estimate_tag),
    .estimate(estimate),
    .estimate_valid_next(estimate_valid_next),
    .estimate_tag_next(estimate_tag_next),
    .gain_tag(gain_tag),
    .gain_mantissa(lookup_mantissa),
    .gain_shift(lookup_shift),
    .sech2_valid(sech2_valid),
    .sech2_tag(sech2_tag),
    .sech2_mod(sech2_mod),
    .sech2(sech2),
    .mean_valid(mean_valid),
    .mean_tag(mean_tag),
    .mean(mean),
    .busy(dim_busy),
    .busy_next(dim_busy_next)
  );

  // ESTIMATES

  logic       estimate_clk;
  logic [1:0] estimate_seq;
  logic       estimate_last;
  logic [1:0] estimate_seq_next;
  logic [3:0] context_estimate_next;
  logic       estimate_wanted;
  logic       est_valid_next;

  assign estimate_seq = estimate_tag[TAG_WIDTH-1 -: 2];
  assign estimate_last = estimate_tag[DIM_BITS-1:0] == DIM_BITS'(DIMS - 1);
  assign estimate_seq_next = estimate_tag_next[TAG_WIDTH-1 -: 2];

  always_comb begin
    context_estimate_next = context_estimate;
    if (res_valid) begin
      context_estimate_next[write_seq] = sweep_three;
    end
  end

  // Estimate gate enable, one stage ahead
  always_ff @(posedge unit_clk) begin
    estimate_wanted <= estimate_valid_next && context_estimate_next[estimate_seq_next];
  end

  sic_clock_gate u_estimate_gate (
    .clk(unit_clk),
    .enable(estimate_wanted | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    est_data <= {estimate, est_data[LANES*20-1:10]};
  end

  assign est_valid_next = rst_n && estimate_wanted && estimate_last;

  always_ff @(posedge unit_clk) begin
    est_valid <= est_valid_next;
  end

  always_ff @(posedge unit_clk) begin
    if (estimate_valid && estimate_last) begin
      est_rb <= context_rb[estimate_seq];
      est_pass <= context_pass[estimate_seq];
      est_layer <= context_layer[estimate_seq];
    end
  end

  // VARIANCE CODE

  logic                 code_valid;
  logic [TAG_WIDTH-1:0] code_tag;
  logic [4:0]           code;
  logic [15:0]          decoded;
  logic                 variance_busy;
  logic                 variance_busy_next;

  sic_soft_variance #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_variance (
    .clk(unit_clk),
    .rst_n(rst_n),
    .sech2_valid(sech2_valid),
    .sech2_tag(sech2_tag),
    .sech2_mod(sech2_mod),
    .sech2(sech2),
    .code_valid(code_valid),
    .code_tag(code_tag),
    .code(code),
    .decoded(decoded),
    .busy(variance_busy),
    .busy_next(variance_busy_next)
  );

  // MEANS OF A LANE, ALIGNED WITH ITS CODE

  logic signed [7:0] mean_i;

  always_ff @(posedge unit_clk) begin
    if (mean_valid && !mean_tag[0]) begin
      mean_i <= mean;
    end
  end

  // STORE WRITE

  logic [1:0]       code_seq;
  logic [20:0]      entry;
  logic [1:0]       entry_pass;
  logic [LANES-1:0] ss_we_next;

  assign code_seq = code_tag[TAG_WIDTH-1 -: 2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ss_we_next[lane] = rst_n && code_valid && code_tag[DIM_BITS-1:1] == (DIM_BITS-1)'(lane);
    end
  end

  always_ff @(posedge unit_clk) begin
    ss_we <= ss_we_next;
  end

  always_ff @(posedge unit_clk) begin
    if (code_valid) begin
      ss_waddr <= {context_rb[code_seq], context_layer[code_seq]};
      entry <= {code, mean, mean_i};
      entry_pass <= context_pass[code_seq];
    end
  end

  // The entry is repeated at every pass position and the mask picks one.
  assign ss_wdata = {1'b0, entry, entry, entry};
  assign ss_wmask = {1'b0, {21{entry_pass == 2'd2}}, {21{entry_pass == 2'd1}}, {21{entry_pass == 2'd0}}};

  // AVERAGES

  logic        variance_valid;
  logic [15:0] variance_value;
  logic [3:0]  variance_rb;
  logic        variance_counted;
  logic        average_busy_next;
  logic        drained;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      variance_valid <= 1'b0;
    end else begin
      variance_valid <= code_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    variance_value <= decoded;
    variance_rb <= context_rb[code_seq];
    variance_counted <= context_counted[code_seq];
  end

  assign drained = !res_valid && !issue_active && !dim_busy && !variance_busy && !variance_valid && !terms_active;

  sic_soft_average u_average (
    .clk(unit_clk),
    .rst_n(rst_n),
    .gate_rst_n(gate_rst_n),
    .scan_en(scan_en),
    .cfg_v_min(cfg_v_min),
    .cfg_syms_per_slot(cfg_syms_per_slot),
    .sweep_start(sweep_start),
    .sweep(sweep),
    .sym_index(sym_index),
    .sym_last(sym_last),
    .slot_first(slot_first),
    .drained(drained),
    .variance_valid(variance_valid),
    .variance_value(variance_value),
    .variance_rb(variance_rb),
    .variance_counted(variance_counted),
    .vt_one(vt_one),
    .vt_start(vt_start),
    .sweep_sum(sweep_sum),
    .sweep_three(sweep_three),
    .counting_sweep(counting_sweep),
    .v_rb(v_rb),
    .v_value(v_value),
    .v_hold_valid(v_hold_valid),
    .busy_next(average_busy_next)
  );

  // BUSY, ONE CYCLE AHEAD

  // Each term is the value that a busy register takes at the coming edge; the register below
  // therefore equals the OR of those registers in every cycle.
  assign busy_next = issue_active_next || dim_busy_next || variance_busy_next || (|ss_we_next)
                     || (rst_n && code_valid) || est_valid_next || terms_busy_next || average_busy_next;

  always_ff @(posedge unit_clk) begin
    busy <= busy_next;
  end

endmodule
