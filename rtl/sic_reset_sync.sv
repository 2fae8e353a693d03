// Reset synchronizer that asserts at once and releases after two clock edges.
module sic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // pin reset in test
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
