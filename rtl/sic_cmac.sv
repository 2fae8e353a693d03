// Complex multiply-accumulate of a 14-bit matrix entry by a 12-bit lane operand.
module sic_cmac (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               mac_valid,
  input  logic               mac_first,
  input  logic               mac_last,
  input  logic               mac_cancel,
  input  logic               mac_conj,
  input  logic [2:0]         mac_row,
  input  logic signed [13:0] entry_i,
  input  logic signed [13:0] entry_q_real,
  input  logic signed [13:0] entry_q_imag,
  input  logic signed [11:0] operand_i,
  input  logic signed [11:0] operand_q,
  input  logic signed [15:0] init_i,
  input  logic signed [15:0] init_q,

  output logic               sum_last,
  output logic               sum_cancel,
  output logic [2:0]         sum_row,
  output logic signed [29:0] sum_i,
  output logic signed [29:0] sum_q
);

  // PARTIAL PRODUCTS

  localparam int WIDTH = 27;
  localparam int ROWS = 26;
  localparam logic [WIDTH-1:0] PRODUCT_CONSTANT = 27'h400_5000;
  localparam logic [WIDTH-1:0] FLIP_CONSTANT = 27'h400_4800;

  // Signed 14 x 12 partial products in the modified Baugh-Wooley form: inverted sign
  // terms, so that every row is added and one constant restores the two products' signs.
  function automatic logic [12*WIDTH-1:0] product_rows(input logic [13:0] a, input logic [11:0] b);
    logic [12*WIDTH-1:0] rows;
    rows = '0;
    for (int j = 0; j < 12; j++) begin
      for (int i = 0; i < 13; i++) begin
        if (j < 11) begin
          rows[WIDTH*j + i + j] = a[i] & b[j];
        end else begin
          rows[WIDTH*j + i + j] = !(a[i] & b[j]);
        end
      end
      if (j < 11) begin
        rows[WIDTH*j + 13 + j] = !(a[13] & b[j]);
      end else begin
        rows[WIDTH*j + 13 + j] = a[13] & b[j];
      end
    end
    return rows;
  endfunction

  // Cancel arrives with the operand already negated, and the entry's Q comes inverted
  // where its product is subtracted. The missing +1 of that negation is one operand row,
  // which avoids the overflow of -(-8192).
  logic                       flip_real;
  logic                       flip_imag;
  logic [WIDTH-1:0]           extra_real;
  logic [WIDTH-1:0]           extra_imag;
  logic [ROWS-1:0][WIDTH-1:0] rows_real;
  logic [ROWS-1:0][WIDTH-1:0] rows_imag;
  logic [WIDTH-1:0]           tree_real_sum;
  logic [WIDTH-1:0]           tree_real_carry;
  logic [WIDTH-1:0]           tree_imag_sum;
  logic [WIDTH-1:0]           tree_imag_carry;

  assign flip_real = !mac_conj;
  assign flip_imag = mac_conj;
  assign extra_real = flip_real ? WIDTH'({!operand_q[11], operand_q[10:0]}) : '0;
  assign extra_imag = flip_imag ? WIDTH'({!operand_i[11], operand_i[10:0]}) : '0;

  assign rows_real = {
    flip_real ? FLIP_CONSTANT : PRODUCT_CONSTANT,
    extra_real,
    product_rows(entry_q_real, operand_q),
    product_rows(entry_i, operand_i)
  };
  assign rows_imag = {
    flip_imag ? FLIP_CONSTANT : PRODUCT_CONSTANT,
    extra_imag,
    product_rows(entry_q_imag, operand_i),
    product_rows(entry_i, operand_q)
  };

  sic_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree_real (
    .rows(rows_real),
    .sum(tree_real_sum),
    .carry(tree_real_carry)
  );

  sic_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree_imag (
    .rows(rows_imag),
    .sum(tree_imag_sum),
    .carry(tree_imag_carry)
  );

  logic [WIDTH-1:0]   partial_real_sum;
  logic [WIDTH-1:0]   partial_real_carry;
  logic [WIDTH-1:0]   partial_imag_sum;
  logic [WIDTH-1:0]   partial_imag_carry;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_cancel;
  logic [2:0]         product_row;
  logic signed [15:0] init_hold_i;
  logic signed [15:0] init_hold_q;

  always_ff @(posedge clk) begin
    partial_real_sum <= tree_real_sum;
    partial_real_carry <= tree_real_carry;
    partial_imag_sum <= tree_imag_sum;
    partial_imag_carry <= tree_imag_carry;
    product_first <= mac_first;
    product_last <= mac_last;
    product_cancel <= mac_cancel;
    product_row <= mac_row;
  end

  always_ff @(posedge clk) begin
    if (mac_valid && mac_first) begin
      init_hold_i <= init_i;
      init_hold_q <= init_q;
    end
  end

  // COMPLEX PRODUCT

  logic signed [WIDTH-1:0] complex_real;
  logic signed [WIDTH-1:0] complex_imag;
  logic                    complex_valid;
  logic                    complex_first;
  logic                    complex_last;
  logic                    complex_cancel;
  logic [2:0]              complex_row;

  // An idle slot adds zero, so the accumulator needs no hold.
  always_ff @(posedge clk) begin
    complex_real <= product_valid ? partial_real_sum + partial_real_carry : '0;
    complex_imag <= product_valid ? partial_imag_sum + partial_imag_carry : '0;
    complex_first <= product_first;
    complex_last <= product_last;
    complex_cancel <= product_cancel;
    complex_row <= product_row;
  end

  // ACCUMULATOR

  logic signed [29:0] init_scaled_i;
  logic signed [29:0] init_scaled_q;

  assign init_scaled_i = {{8{init_hold_i[15]}}, init_hold_i, 6'b0};
  assign init_scaled_q = {{8{init_hold_q[15]}}, init_hold_q, 6'b0};

  always_ff @(posedge clk) begin
    sum_i <= (complex_first ? init_scaled_i : sum_i) + 30'(complex_real);
    sum_q <= (complex_first ? init_scaled_q : sum_q) + 30'(complex_imag);
    sum_cancel <= complex_cancel;
    sum_row <= complex_row;
  end

  // VALID FLAGS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      complex_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      product_valid <= mac_valid;
      complex_valid <= product_valid;
      sum_last <= complex_valid && complex_last;
    end
  end

endmodule
