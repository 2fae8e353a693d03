// Reset synchronizer that samples the pin on two plain flip-flops, so the reset asserts and releases on clock edges.
module sic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // pin reset in test
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
