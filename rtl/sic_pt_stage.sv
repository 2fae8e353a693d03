// One register stage of the neighbour's pass-through bus.
module sic_pt_stage #(
  parameter int WIDTH = 513
) (
  input  logic             clk,
  input  logic [WIDTH-2:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-2:0] out_data,
  output logic             out_valid
);

  // The bus belongs to the neighbour and has no ready, so the core's reset must not drop its
  // valid beats. Its stages have no reset, and the valid bit is defined two edges after power-up.
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_valid <= in_valid;
  end

endmodule
