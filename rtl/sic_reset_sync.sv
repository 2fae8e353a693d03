// Reset synchronizer: two plain flip-flops sample the pin, so the reset asserts and releases on
// clock edges. Two registers behind the second stage give the core reset and its copy for the
// clock-gate enables.
module sic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_gate_n
);

  logic [1:0] stage;
  logic       core_stage;
  logic       gate_stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Both registers sample the synchronizer's last stage, so they hold the same value on every
  // edge, and each stage but the last feeds only the next flop. The copy drives only the reset
  // terms of the clock-gate enables, whose gates are clocked early: from the core reset, those
  // paths ran through the reset's whole buffer tree and missed setup.
  always_ff @(posedge clk) begin
    core_stage <= stage[1];
    gate_stage <= stage[1];
  end

  // pin reset in test
  assign rst_sync_n = scan_mode ? rst_n : core_stage;
  assign rst_gate_n = scan_mode ? rst_n : gate_stage;

endmodule
