// Complex multiply-accumulate of the inversion engine with its rounding and clamping output stage.
module sic_inverse_mac #(
  parameter int TAG_BITS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic                       in_normalize,
  input  logic                       in_track,
  input  logic signed [6:0]          in_shift,
  input  logic [2:0]                 in_clamp,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic signed [16:0]         x_real,
  input  logic signed [16:0]         x_imag,
  input  logic signed [16:0]         y_real,
  input  logic signed [16:0]         y_imag,
  input  logic [17:0]                mu_low,
  input  logic                       clear_max,
  output logic signed [37:0]         max_value,
  output logic                       busy,
  output logic                       out_valid,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic [4:0]                 out_norm_shift,
  output logic signed [31:0]         out_real,
  output logic signed [16:0]         out_imag
);

  localparam logic [2:0] CLAMP_S14 = 3'd0;
  localparam logic [2:0] CLAMP_S17 = 3'd1;
  localparam logic [2:0] CLAMP_PIVOT = 3'd3;
  localparam logic [2:0] CLAMP_MU = 3'd4;

  // Sums hold at most 8 complex products of 17-bit operands, below 2^36 in magnitude. The
  // product rows are as wide as the sum, so that their carry-save halves add modulo 2^38.
  localparam int SUM_BITS = 38;
  localparam int REAL_ROWS = 36;
  localparam int IMAG_ROWS = 35;

  typedef struct packed {
    logic                valid;
    logic                first;
    logic                last;
    logic                normalize;
    logic                track;
    logic signed [6:0]   shift;
    logic [2:0]          clamp;
    logic [TAG_BITS-1:0] tag;
  } control_t;

  control_t control_in;
  control_t operand_control;
  control_t tree_control;
  control_t running_control;
  control_t sum_control;
  control_t lead_control;
  control_t shift_control;

  assign control_in = '{in_valid, in_first, in_last, in_normalize, in_track, in_shift, in_clamp, in_tag};

  // PARTIAL PRODUCT ROWS
  // Signed 17 x 17 products in the modified Baugh-Wooley form: the sign terms are inverted so
  // that every row is added, and one constant row restores the signs of both products.
  function automatic logic [17*SUM_BITS-1:0] product_rows(logic [16:0] a, logic [16:0] b);
    logic [17*SUM_BITS-1:0] rows;
    rows = '0;
    for (int j = 0; j < 17; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (j < 16)
          rows[SUM_BITS*j + i + j] = a[i] & b[j];
        else
          rows[SUM_BITS*j + i + j] = !(a[i] & b[j]);
      end
      if (j < 16)
        rows[SUM_BITS*j + 16 + j] = !(a[16] & b[j]);
      else
        rows[SUM_BITS*j + 16 + j] = a[16] & b[j];
    end
    return rows;
  endfunction

  // The real part subtracts x_imag * y_imag as (~x_imag) * y_imag + y_imag, so the imaginary
  // operand needs no negation; its sign bit is inverted and its -2^16 joins the constant.
  localparam logic [SUM_BITS-1:0] REAL_CONSTANT = 38'h3C_0003_0000;
  localparam logic [SUM_BITS-1:0] IMAG_CONSTANT = 38'h3C_0004_0000;

  // OPERAND REGISTERS
  // Each tree has its own copy of the operands, which halves the fanout in front of the trees.
  // The real tree's copies are held inverted (x_imag twice, so plain), which keeps synthesis from
  // merging them with the imaginary tree's copies and costs nothing at the flops' inverted outputs.
  logic [16:0] real_x_real_inverted;
  logic [16:0] real_x_imag;
  logic [16:0] real_y_real_inverted;
  logic [16:0] real_y_imag_inverted;
  logic [16:0] imag_x_real;
  logic [16:0] imag_x_imag;
  logic [16:0] imag_y_real;
  logic [16:0] imag_y_imag;

  always_ff @(posedge clk) begin
    real_x_real_inverted <= ~x_real;
    real_x_imag <= x_imag;
    real_y_real_inverted <= ~y_real;
    real_y_imag_inverted <= ~y_imag;
    imag_x_real <= x_real;
    imag_x_imag <= x_imag;
    imag_y_real <= y_real;
    imag_y_imag <= y_imag;
  end

  // PRODUCT TREES
  // Each sum is reduced in two trees, so that the larger one has seven adder levels; the
  // accumulate stage adds the four rows with one more level.
  localparam int FIRST_ROWS = 28;

  logic [SUM_BITS-1:0]                 correction_row;
  logic [REAL_ROWS-1:0][SUM_BITS-1:0]  rows_real;
  logic [IMAG_ROWS-1:0][SUM_BITS-1:0]  rows_imag;
  logic [SUM_BITS-1:0]                 tree_real_sum;
  logic [SUM_BITS-1:0]                 tree_real_carry;
  logic [SUM_BITS-1:0]                 tree_imag_sum;
  logic [SUM_BITS-1:0]                 tree_imag_carry;
  logic [SUM_BITS-1:0]                 rest_real_sum;
  logic [SUM_BITS-1:0]                 rest_real_carry;
  logic [SUM_BITS-1:0]                 rest_imag_sum;
  logic [SUM_BITS-1:0]                 rest_imag_carry;

  assign correction_row = SUM_BITS'({real_y_imag_inverted[16], ~real_y_imag_inverted[15:0]});
  assign rows_real = {REAL_CONSTANT, correction_row, product_rows(~real_x_imag, ~real_y_imag_inverted),
                      product_rows(~real_x_real_inverted, ~real_y_real_inverted)};
  assign rows_imag = {IMAG_CONSTANT, product_rows(imag_x_imag, imag_y_real), product_rows(imag_x_real, imag_y_imag)};

  sic_csa_tree #(
    .ROWS(FIRST_ROWS),
    .WIDTH(SUM_BITS)
  ) u_tree_real (
    .rows(rows_real[FIRST_ROWS-1:0]),
    .sum(tree_real_sum),
    .carry(tree_real_carry)
  );

  sic_csa_tree #(
    .ROWS(REAL_ROWS - FIRST_ROWS),
    .WIDTH(SUM_BITS)
  ) u_rest_real (
    .rows(rows_real[REAL_ROWS-1:FIRST_ROWS]),
    .sum(rest_real_sum),
    .carry(rest_real_carry)
  );

  sic_csa_tree #(
    .ROWS(FIRST_ROWS),
    .WIDTH(SUM_BITS)
  ) u_tree_imag (
    .rows(rows_imag[FIRST_ROWS-1:0]),
    .sum(tree_imag_sum),
    .carry(tree_imag_carry)
  );

  sic_csa_tree #(
    .ROWS(IMAG_ROWS - FIRST_ROWS),
    .WIDTH(SUM_BITS)
  ) u_rest_imag (
    .rows(rows_imag[IMAG_ROWS-1:FIRST_ROWS]),
    .sum(rest_imag_sum),
    .carry(rest_imag_carry)
  );

  logic [SUM_BITS-1:0] real_sum;
  logic [SUM_BITS-1:0] real_carry;
  logic [SUM_BITS-1:0] imag_sum;
  logic [SUM_BITS-1:0] imag_carry;
  logic [SUM_BITS-1:0] real_rest;
  logic [SUM_BITS-1:0] real_rest_carry;
  logic [SUM_BITS-1:0] imag_rest;
  logic [SUM_BITS-1:0] imag_rest_carry;

  always_ff @(posedge clk) begin
    real_sum <= tree_real_sum;
    real_carry <= tree_real_carry;
    imag_sum <= tree_imag_sum;
    imag_carry <= tree_imag_carry;
    real_rest <= rest_real_sum;
    real_rest_carry <= rest_real_carry;
    imag_rest <= rest_imag_sum;
    imag_rest_carry <= rest_imag_carry;
  end

  // ACCUMULATE
  // The running sum stays in carry-save form, so the loop holds three adder rows and no carry chain.
  logic [SUM_BITS-1:0]                 keep_real_sum;
  logic [SUM_BITS-1:0]                 keep_real_carry;
  logic [SUM_BITS-1:0]                 keep_imag_sum;
  logic [SUM_BITS-1:0]                 keep_imag_carry;
  logic [5:0][SUM_BITS-1:0]            terms_real;
  logic [5:0][SUM_BITS-1:0]            terms_imag;
  logic [SUM_BITS-1:0]                 next_real_sum;
  logic [SUM_BITS-1:0]                 next_real_carry;
  logic [SUM_BITS-1:0]                 next_imag_sum;
  logic [SUM_BITS-1:0]                 next_imag_carry;
  logic [SUM_BITS-1:0]                 running_real_sum;
  logic [SUM_BITS-1:0]                 running_real_carry;
  logic [SUM_BITS-1:0]                 running_imag_sum;
  logic [SUM_BITS-1:0]                 running_imag_carry;

  assign keep_real_sum = tree_control.first ? '0 : running_real_sum;
  assign keep_real_carry = tree_control.first ? '0 : running_real_carry;
  assign keep_imag_sum = tree_control.first ? '0 : running_imag_sum;
  assign keep_imag_carry = tree_control.first ? '0 : running_imag_carry;
  assign terms_real = {keep_real_carry, keep_real_sum, real_rest_carry, real_rest, real_carry, real_sum};
  assign terms_imag = {keep_imag_carry, keep_imag_sum, imag_rest_carry, imag_rest, imag_carry, imag_sum};

  sic_csa_tree #(
    .ROWS(6),
    .WIDTH(SUM_BITS)
  ) u_running_real (
    .rows(terms_real),
    .sum(next_real_sum),
    .carry(next_real_carry)
  );

  sic_csa_tree #(
    .ROWS(6),
    .WIDTH(SUM_BITS)
  ) u_running_imag (
    .rows(terms_imag),
    .sum(next_imag_sum),
    .carry(next_imag_carry)
  );

  always_ff @(posedge clk) begin
    if (tree_control.valid) begin
      running_real_sum <= next_real_sum;
      running_real_carry <= next_real_carry;
      running_imag_sum <= next_imag_sum;
      running_imag_carry <= next_imag_carry;
    end
  end

  // SUM
  logic [SUM_BITS-1:0]        total_real;
  logic [SUM_BITS-1:0]        total_imag;
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;

  sic_adder #(
    .WIDTH(SUM_BITS)
  ) u_total_real (
    .a(running_real_sum),
    .b(running_real_carry),
    .sum(total_real)
  );

  sic_adder #(
    .WIDTH(SUM_BITS)
  ) u_total_imag (
    .a(running_imag_sum),
    .b(running_imag_carry),
    .sum(total_imag)
  );

  always_ff @(posedge clk) begin
    sum_real <= total_real;
    sum_imag <= total_imag;
  end

  // LEADING BITS AND SHIFT AMOUNT
  // The significant length of each sum sets saturation in the next stage, and the real one
  // also sets the amount of a normalizing operation.
  function automatic logic [5:0] significant(logic signed [SUM_BITS-1:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int b = 0; b < SUM_BITS - 1; b++) begin
      if (value[b] != value[SUM_BITS-1])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  logic [5:0]                 length_real;
  logic [5:0]                 length_imag;
  logic [4:0]                 norm_shift;
  logic [5:0]                 amount;
  logic signed [SUM_BITS-1:0] value_real;
  logic signed [SUM_BITS-1:0] value_imag;
  logic [5:0]                 value_length_real;
  logic [5:0]                 value_length_imag;
  logic [5:0]                 value_amount;
  logic [4:0]                 value_norm_shift;

  assign length_real = significant(sum_real);
  assign length_imag = significant(sum_imag);

  always_comb begin
    norm_shift = (length_real > 6'd16) ? 5'(length_real - 6'd16) : 5'd0;
    if (sum_control.normalize)
      amount = 6'(norm_shift) + 6'd16;
    else
      amount = 6'(sum_control.shift + 7'sd16);
  end

  always_ff @(posedge clk) begin
    value_real <= sum_real;
    value_imag <= sum_imag;
    value_length_real <= length_real;
    value_length_imag <= length_imag;
    value_amount <= amount;
    value_norm_shift <= norm_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      max_value <= '0;
    else if (clear_max)
      max_value <= '0;
    else if (lead_control.valid && lead_control.track && value_real > max_value)
      max_value <= value_real;
  end

  // SHIFT
  // Shifted values keep one fraction bit for rounding. The real one saturates at 34 bits and
  // the imaginary one at 19, far beyond every clamp limit of its kind.
  logic signed [33:0] shifted_real;
  logic signed [18:0] shifted_imag;
  logic [4:0]         shift_norm;
  logic signed [55:0] wide_real;
  logic signed [55:0] wide_imag;
  logic               saturate_real;
  logic               saturate_imag;

  assign wide_real = (56'(value_real) <<< 17) >>> value_amount;
  assign wide_imag = (56'(value_imag) <<< 17) >>> value_amount;
  assign saturate_real = 7'(value_length_real) >= 7'(value_amount) + 7'd17;
  assign saturate_imag = 7'(value_length_imag) >= 7'(value_amount) + 7'd2;

  always_ff @(posedge clk) begin
    if (saturate_real)
      shifted_real <= value_real[SUM_BITS-1] ? -34'sd8589934592 : 34'sd8589934591;
    else
      shifted_real <= 34'(wide_real);
    if (saturate_imag)
      shifted_imag <= value_imag[SUM_BITS-1] ? -19'sd262144 : 19'sd262143;
    else
      shifted_imag <= 19'(wide_imag);
    shift_norm <= value_norm_shift;
  end

  // ROUND AND CLAMP
  logic               over_real;
  logic               under_real;
  logic               over_imag;
  logic               under_imag;
  logic signed [31:0] high_real;
  logic signed [31:0] low_real;
  logic signed [16:0] limit_imag;
  logic               complex_clamp;
  logic signed [33:0] rounded_real;
  logic signed [18:0] rounded_imag;

  assign rounded_real = (shifted_real + 34'sd1) >>> 1;
  assign rounded_imag = (shifted_imag + 19'sd1) >>> 1;

  always_comb begin
    complex_clamp = 1'b0;
    limit_imag = 17'sd0;
    over_imag = 1'b0;
    under_imag = 1'b0;
    case (shift_control.clamp)
      CLAMP_S14: begin
        high_real = 32'sd8191;
        low_real = -32'sd8191;
        over_real = shifted_real > 34'sd16382;
        under_real = shifted_real < -34'sd16383;
        complex_clamp = 1'b1;
        limit_imag = 17'sd8191;
        over_imag = shifted_imag > 19'sd16382;
        under_imag = shifted_imag < -19'sd16383;
      end
      CLAMP_S17: begin
        high_real = 32'sd65535;
        low_real = -32'sd65535;
        over_real = shifted_real > 34'sd131070;
        under_real = shifted_real < -34'sd131071;
        complex_clamp = 1'b1;
        limit_imag = 17'sd65535;
        over_imag = shifted_imag > 19'sd131070;
        under_imag = shifted_imag < -19'sd131071;
      end
      CLAMP_PIVOT: begin
        high_real = 32'sd2147483647;
        low_real = 32'sd256;
        over_real = shifted_real > 34'sd4294967294;
        under_real = shifted_real < 34'sd511;
      end
      CLAMP_MU: begin
        high_real = 32'sd65534;
        low_real = 32'(mu_low);
        over_real = shifted_real > 34'sd131068;
        under_real = shifted_real < signed'((34'(mu_low) << 1) - 34'd1);
      end
      // unsigned 16 bits
      default: begin
        high_real = 32'sd65535;
        low_real = 32'sd0;
        over_real = shifted_real > 34'sd131070;
        under_real = shifted_real < -34'sd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (over_real)
      out_real <= high_real;
    else if (under_real)
      out_real <= low_real;
    else
      out_real <= 32'(rounded_real);
    if (!complex_clamp)
      out_imag <= 17'sd0;
    else if (over_imag)
      out_imag <= limit_imag;
    else if (under_imag)
      out_imag <= -limit_imag;
    else
      out_imag <= 17'(rounded_imag);
    out_tag <= shift_control.tag;
    out_norm_shift <= shift_norm;
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_control.valid <= 1'b0;
      tree_control.valid <= 1'b0;
      running_control.valid <= 1'b0;
      sum_control.valid <= 1'b0;
      lead_control.valid <= 1'b0;
      shift_control.valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_control <= control_in;
      tree_control <= operand_control;
      running_control <= tree_control;
      sum_control <= running_control;
      lead_control <= sum_control;
      lead_control.valid <= sum_control.valid && sum_control.last;
      shift_control <= lead_control;
      out_valid <= shift_control.valid;
    end
  end

  assign busy = operand_control.valid || tree_control.valid || running_control.valid || sum_control.valid || lead_control.valid
                || shift_control.valid || out_valid;

endmodule
