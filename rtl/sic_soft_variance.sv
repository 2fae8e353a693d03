// Soft variance of a lane as its 5-bit code, from the sech-squared values of I and Q.
module sic_soft_variance #(
  parameter int TAG_WIDTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sech2_valid,
  input  logic [TAG_WIDTH-1:0]  sech2_tag,
  input  logic [1:0]  sech2_mod,
  input  logic [15:0] sech2,

  output logic        code_valid,
  output logic [TAG_WIDTH-1:0]  code_tag,
  output logic [4:0]  code,
  output logic [15:0] decoded,

  output logic        busy,
  output logic        busy_next
);

  // STAGE 16: SUM OF I AND Q

  logic [15:0] sech2_i;
  logic        sum_valid;
  logic [TAG_WIDTH-1:0]  sum_tag;
  logic [16:0] sum;
  logic [3:0]  kd_15;
  logic [2:0]  kx_15;
  logic [3:0]  kd;
  logic [2:0]  kx;

  sic_soft_mod_table u_mod (
    .mod(sech2_mod),
    .inv_d(),
    .d_q14(),
    .kd(kd_15),
    .kx(kx_15),
    .half_max()
  );

  always_ff @(posedge clk) begin
    if (sech2_valid && !sech2_tag[0]) begin
      sech2_i <= sech2;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= sech2_tag;
    kd <= kd_15;
    kx <= kx_15;
    sum <= {1'b0, sech2_i} + {1'b0, sech2};
  end

  // STAGE 17: TIMES D SQUARED, IN Q0.20

  logic [20:0]           scaled;
  logic                  value_valid;
  logic [TAG_WIDTH-1:0]  value_tag;
  logic [19:0]           value;

  assign scaled = (21'(sum) * 21'(kd)) >> kx;

  always_ff @(posedge clk) begin
    value_tag <= sum_tag;
    value <= scaled[19:0];
  end

  // STAGE 18: CODE

  logic [4:0] code_next;

  sic_soft_var_table u_table (
    .variance(value),
    .code(code_next),
    .decode_code(code),
    .decode_value(decoded)
  );

  always_ff @(posedge clk) begin
    code_tag <= value_tag;
    code <= code_next;
  end

  // VALIDS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      value_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      sum_valid <= sech2_valid && sech2_tag[0];
      value_valid <= sum_valid;
      code_valid <= value_valid;
    end
  end

  assign busy = sum_valid || value_valid || code_valid;
  assign busy_next = rst_n && ((sech2_valid && sech2_tag[0]) || sum_valid || value_valid);

endmodule
