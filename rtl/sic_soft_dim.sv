// Soft mean and sech-squared of one real dimension per cycle, from filter output to table.
module sic_soft_dim #(
  parameter int TAG_WIDTH = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [1:0]         in_mod,
  input  logic signed [29:0] in_z,
  input  logic signed [7:0]  in_xbar,
  input  logic [15:0]        in_inv_mu,
  input  logic signed [4:0]  in_eb,

  output logic               estimate_valid,
  output logic [TAG_WIDTH-1:0]         estimate_tag,
  output logic signed [9:0]  estimate,
  output logic               estimate_valid_next,
  output logic [TAG_WIDTH-1:0]         estimate_tag_next,

  output logic [TAG_WIDTH-1:0]         gain_tag,
  input  logic [11:0]        gain_mantissa,
  input  logic [4:0]         gain_shift,

  output logic               sech2_valid,
  output logic [TAG_WIDTH-1:0]         sech2_tag,
  output logic [1:0]         sech2_mod,
  output logic [15:0]        sech2,

  output logic               mean_valid,
  output logic [TAG_WIDTH-1:0]         mean_tag,
  output logic signed [7:0]  mean,

  output logic               busy,
  output logic               busy_next
);

  // STAGE VALIDS AND TAGS

  logic [17:0]      stage_valid;
  logic [17:0][TAG_WIDTH-1:0] stage_tag;
  logic [17:0][1:0] stage_mod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[16:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[16:0], in_tag};
    stage_mod <= {stage_mod[16:0], in_mod};
  end

  assign busy = |stage_valid;
  assign busy_next = rst_n && (in_valid || (|stage_valid[16:0]));

  // STAGE 1: ALIGN Z TO Q3.15

  logic signed [29:0] z_1;
  logic signed [7:0]  xbar_1;
  logic [15:0]        inv_mu_1;
  logic signed [4:0]  eb_1;
  logic [4:0]         shift_1;
  logic signed [40:0] shifted_1;

  always_ff @(posedge clk) begin
    z_1 <= in_z;
    xbar_1 <= in_xbar;
    inv_mu_1 <= in_inv_mu;
    eb_1 <= in_eb;
  end

  // The shift keeps one guard bit below Q3.15 for the rounding in the next stage.
  assign shift_1 = 5'd15 - eb_1;
  assign shifted_1 = $signed({z_1, 11'd0}) >>> shift_1;

  // STAGE 2: ROUND AND SATURATE Z

  logic signed [18:0] guard_2;
  logic               over_2;
  logic               under_2;
  logic signed [7:0]  xbar_2;
  logic [15:0]        inv_mu_2;
  logic signed [19:0] rounded_2;
  logic signed [17:0] z_2;

  always_ff @(posedge clk) begin
    guard_2 <= shifted_1[18:0];
    over_2 <= !shifted_1[40] && (shifted_1[39:18] != '0);
    under_2 <= shifted_1[40] && (shifted_1[39:18] != '1);
    xbar_2 <= xbar_1;
    inv_mu_2 <= inv_mu_1;
  end

  assign rounded_2 = ($signed({guard_2[18], guard_2}) + 20'sd1) >>> 1;

  always_comb begin
    if (over_2 || rounded_2 == 20'sd131072) begin
      z_2 = 18'sd131071;
    end else if (under_2) begin
      z_2 = -18'sd131072;
    end else begin
      z_2 = rounded_2[17:0];
    end
  end

  // STAGES 3 TO 5: X_HAT = XBAR + Z * INV_MU

  logic signed [17:0] z_3;
  logic [15:0]        inv_mu_3;
  logic signed [7:0]  xbar_3;
  logic signed [7:0]  xbar_4;
  logic signed [7:0]  xbar_5;
  logic signed [33:0] product_5;
  logic signed [20:0] sum_5;
  logic signed [13:0] x_hat_5;

  always_ff @(posedge clk) begin
    z_3 <= z_2;
    inv_mu_3 <= inv_mu_2;
    xbar_3 <= xbar_2;
    xbar_4 <= xbar_3;
    xbar_5 <= xbar_4;
  end

  sic_soft_mult #(
    .A_WIDTH(18),
    .B_WIDTH(16),
    .SPLIT(8),
    .ADDEND(8192)
  ) u_gain_mult (
    .clk(clk),
    .a(z_3),
    .b(inv_mu_3),
    .product(product_5)
  );

  assign sum_5 = $signed({{7{xbar_5[7]}}, xbar_5, 6'd0}) + 21'(product_5 >>> 14);

  always_comb begin
    if (sum_5 > 21'sd8191) begin
      x_hat_5 = 14'sd8191;
    end else if (sum_5 < -21'sd8192) begin
      x_hat_5 = -14'sd8192;
    end else begin
      x_hat_5 = sum_5[13:0];
    end
  end

  // STAGE 6: ESTIMATE AND U = X_HAT / D

  logic signed [13:0] x_hat_6;
  logic signed [14:0] estimate_sum_6;
  logic [13:0]        inv_d_5;
  logic [13:0]        inv_d_6;
  logic signed [27:0] product_8;

  always_ff @(posedge clk) begin
    x_hat_6 <= x_hat_5;
    inv_d_6 <= inv_d_5;
  end

  assign estimate_sum_6 = ($signed({x_hat_6[13], x_hat_6}) + 15'sd8) >>> 4;
  assign estimate = (estimate_sum_6 > 15'sd511) ? 10'sd511 : estimate_sum_6[9:0];
  assign estimate_valid = stage_valid[5];
  assign estimate_tag = stage_tag[5];
  assign estimate_valid_next = rst_n && stage_valid[4];
  assign estimate_tag_next = stage_tag[4];

  sic_soft_mod_table u_mod_5 (
    .mod(stage_mod[4]),
    .inv_d(inv_d_5),
    .d_q14(),
    .kd(),
    .kx(),
    .half_max()
  );

  sic_soft_mult #(
    .A_WIDTH(14),
    .B_WIDTH(14),
    .SPLIT(7),
    .ADDEND(2048)
  ) u_spacing_mult (
    .clk(clk),
    .a(x_hat_6),
    .b(inv_d_6),
    .product(product_8)
  );

  // STAGE 8: NEAREST EVEN POINT AND OFFSET

  logic signed [15:0] u_8;
  logic signed [5:0]  half_raw_8;
  logic signed [3:0]  half_max_8;
  logic signed [3:0]  half_8;
  logic signed [17:0] offset_raw_8;
  logic signed [12:0] offset_8;
  logic [2:0]         half_max_code_8;

  sic_soft_mod_table u_mod_8 (
    .mod(stage_mod[7]),
    .inv_d(),
    .d_q14(),
    .kd(),
    .kx(),
    .half_max(half_max_code_8)
  );

  assign u_8 = product_8[27:12];
  assign half_raw_8 = {u_8[15], u_8[15:11]} + {5'd0, u_8[10]};
  assign half_max_8 = $signed({1'b0, half_max_code_8});

  always_comb begin
    if (half_raw_8 > 6'(half_max_8)) begin
      half_8 = half_max_8;
    end else if (half_raw_8 < -6'(half_max_8)) begin
      half_8 = -half_max_8;
    end else begin
      half_8 = half_raw_8[3:0];
    end
  end

  assign offset_raw_8 = 18'(u_8) - (18'(half_8) <<< 11);

  always_comb begin
    if (offset_raw_8 > 18'sd4095) begin
      offset_8 = 13'sd4095;
    end else if (offset_raw_8 < -18'sd4096) begin
      offset_8 = -13'sd4096;
    end else begin
      offset_8 = offset_raw_8[12:0];
    end
  end

  // STAGE 9: MAGNITUDE OF THE OFFSET AND GAIN LOOKUP

  logic signed [3:0]  half_9;
  logic signed [12:0] offset_9;
  logic [12:0]        magnitude_9;

  always_ff @(posedge clk) begin
    half_9 <= half_8;
    offset_9 <= offset_8;
  end

  // The gain is looked up with the tag of stage 8 and presented during stage 9.
  assign magnitude_9 = offset_9[12] ? 13'(-offset_9) : offset_9;
  assign gain_tag = stage_tag[7];

  // STAGES 10 TO 12: |OFFSET| * GAIN MANTISSA

  logic signed [3:0]  half_10;
  logic               negative_10;
  logic [12:0]        magnitude_10;
  logic [11:0]        mantissa_10;
  logic [4:0]         shift_10;
  logic signed [3:0]  half_11;
  logic               negative_11;
  logic [4:0]         shift_11;
  logic signed [3:0]  half_12;
  logic               negative_12;
  logic [4:0]         shift_12;
  logic signed [25:0] product_12;

  always_ff @(posedge clk) begin
    half_10 <= half_9;
    negative_10 <= offset_9[12];
    magnitude_10 <= magnitude_9;
    mantissa_10 <= gain_mantissa;
    shift_10 <= gain_shift;
    half_11 <= half_10;
    negative_11 <= negative_10;
    shift_11 <= shift_10;
    half_12 <= half_11;
    negative_12 <= negative_11;
    shift_12 <= shift_11;
  end

  sic_soft_mult #(
    .A_WIDTH(14),
    .B_WIDTH(12),
    .SPLIT(6),
    .ADDEND(0)
  ) u_argument_mult (
    .clk(clk),
    .a($signed({1'b0, magnitude_10})),
    .b(mantissa_10),
    .product(product_12)
  );

  // STAGE 12: SCALE TO THE TABLE INDEX, ONE GUARD BIT

  logic [24:0] scaled_12;

  assign scaled_12 = product_12[24:0] >> (shift_12 - 5'd1);

  // STAGE 13: ROUND AND SATURATE THE INDEX

  logic signed [3:0] half_13;
  logic              negative_13;
  logic              large_13;
  logic [8:0]        guard_13;
  logic [9:0]        rounded_13;
  logic [7:0]        index_13;

  always_ff @(posedge clk) begin
    half_13 <= half_12;
    negative_13 <= negative_12;
    large_13 <= scaled_12[24:9] != '0;
    guard_13 <= scaled_12[8:0];
  end

  assign rounded_13 = ({1'b0, guard_13} + 10'd1) >> 1;
  assign index_13 = (large_13 || rounded_13[8]) ? 8'd255 : rounded_13[7:0];

  // STAGE 14: TABLE

  logic signed [3:0] half_14;
  logic              negative_14;
  logic [7:0]        index_14;
  logic [8:0]        tanh_14;
  logic [15:0]       sech2_14;

  always_ff @(posedge clk) begin
    half_14 <= half_13;
    negative_14 <= negative_13;
    index_14 <= index_13;
  end

  sic_soft_tanh_table u_tanh (
    .index(index_14),
    .tanh_value(tanh_14),
    .sech2_value(sech2_14)
  );

  // STAGE 15: NUMERATOR M + T

  logic signed [3:0]  half_15;
  logic               negative_15;
  logic [8:0]         tanh_15;
  logic [15:0]        sech2_15;
  logic signed [12:0] numerator_15;

  always_ff @(posedge clk) begin
    half_15 <= half_14;
    negative_15 <= negative_14;
    tanh_15 <= tanh_14;
    sech2_15 <= sech2_14;
  end

  assign numerator_15 = (13'(half_15) <<< 9) + (negative_15 ? -13'(tanh_15) : 13'(tanh_15));

  assign sech2_valid = stage_valid[14];
  assign sech2_tag = stage_tag[14];
  assign sech2_mod = stage_mod[14];
  assign sech2 = sech2_15;

  // STAGES 16 TO 18: MEAN = D * (M + T)

  logic signed [12:0] numerator_16;
  logic [13:0]        d_15;
  logic [13:0]        d_16;
  logic signed [26:0] product_18;

  always_ff @(posedge clk) begin
    numerator_16 <= numerator_15;
    d_16 <= d_15;
  end

  sic_soft_mod_table u_mod_15 (
    .mod(stage_mod[14]),
    .inv_d(),
    .d_q14(d_15),
    .kd(),
    .kx(),
    .half_max()
  );

  sic_soft_mult #(
    .A_WIDTH(13),
    .B_WIDTH(14),
    .SPLIT(7),
    .ADDEND(32768)
  ) u_mean_mult (
    .clk(clk),
    .a(numerator_16),
    .b(d_16),
    .product(product_18)
  );

  assign mean_valid = stage_valid[17];
  assign mean_tag = stage_tag[17];
  assign mean = product_18[23:16];

endmodule
