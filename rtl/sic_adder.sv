// Two-operand adder that synthesis keeps as a level of its own.

// Mapped flat, the engine's 38-bit sums came out as ripple chains; mapped alone, the adder
// keeps its prefix tree.
(* keep_hierarchy *)
module sic_adder #(
  parameter int WIDTH = 38
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + b;

endmodule
