// Signed by unsigned multiplier over two register stages, with a constant addend.
module sic_soft_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT = 8,
  parameter int ADDEND = 0
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic        [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = A_WIDTH + SPLIT + 1;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam logic signed [LOW_WIDTH-1:0] LOW_ADDEND = LOW_WIDTH'(ADDEND);

  logic signed [SPLIT:0]                b_low;
  logic signed [B_WIDTH-SPLIT:0]        b_high;
  logic signed [LOW_WIDTH-1:0]          partial_low;
  logic signed [HIGH_WIDTH-1:0]         partial_high;

  // Each stage holds half of the partial-product array.
  assign b_low = $signed({1'b0, b[SPLIT-1:0]});
  assign b_high = $signed({1'b0, b[B_WIDTH-1:SPLIT]});

  always_ff @(posedge clk) begin
    partial_low <= a * b_low + LOW_ADDEND;
    partial_high <= HIGH_WIDTH'(a * b_high);
  end

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(partial_low) + (PRODUCT_WIDTH'(partial_high) <<< SPLIT);
  end

endmodule
