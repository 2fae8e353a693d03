// Carry-save adder tree that reduces ROWS addends to a sum and a carry row.
module sic_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (ROWS <= 2) begin : g_done
    assign sum = rows[0];
    assign carry = (ROWS == 2) ? rows[ROWS-1] : '0;
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int REST = ROWS % 3;
    localparam int NEXT = 2 * GROUPS + REST;

    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    sic_csa_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
