// Reset synchronizer that samples the pin on two plain flip-flops, so the reset asserts and releases on clock edges.
module sic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_gate_n
);

  logic [1:0] stage;
  logic       gate_stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // A second register beside the second stage, sampling the same first stage, so it holds the
  // same value on every edge. It drives only the reset terms of the clock-gate enables, whose
  // gates are clocked early: fed from the second stage, those paths ran through the reset's
  // whole buffer tree and missed setup.
  always_ff @(posedge clk) begin
    gate_stage <= stage[0];
  end

  // pin reset in test
  assign rst_sync_n = scan_mode ? rst_n : stage[1];
  assign rst_gate_n = scan_mode ? rst_n : gate_stage;

endmodule
