// One register stage of the neighbour's pass-through bus.
module sic_pt_stage #(
  parameter int WIDTH = 513
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-2:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-2:0] out_data,
  output logic             out_valid
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule
