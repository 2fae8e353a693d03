// Core status from core_clk to hclk by a toggle handshake, repeated continuously.
module sic_regs_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_configured,
  input  logic        stat_busy,
  input  logic        stat_sym_done,
  input  logic        stat_slot_start,
  input  logic [3:0]  stat_err,

  input  logic        hclk,
  input  logic        hresetn,
  output logic        status_configured,
  output logic        status_busy,
  output logic [31:0] status_sym_count,
  output logic [31:0] status_slot_count,
  output logic        error_set_valid,
  output logic [3:0]  error_set
);

  // CORE SIDE

  logic [31:0] sym_count;
  logic [31:0] slot_count;
  logic [3:0]  error_seen;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [5:0]  settle;
  logic        start;
  logic        snap_configured;
  logic        snap_busy;
  logic [31:0] snap_sym_count;
  logic [31:0] snap_slot_count;
  logic [3:0]  snap_error;

  sic_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // A reset can withdraw a request that hclk is still taking. 64 quiet cycles after the
  // reset (more than four hclk periods) let that settle before the snapshot is loaded again.
  assign start = (request == acknowledge_sync) & (&settle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_count <= 32'd0;
      slot_count <= 32'd0;
      error_seen <= 4'b0000;
      request <= 1'b0;
      settle <= 6'd0;
    end else begin
      if (stat_sym_done)
        sym_count <= sym_count + 32'd1;

      if (stat_slot_start)
        slot_count <= slot_count + 32'd1;

      if (start)
        error_seen <= 4'b0000;
      else
        error_seen <= error_seen | stat_err;

      if (!(&settle))
        settle <= settle + 6'd1;

      if (start)
        request <= !request;
    end
  end

  // held while the request is outstanding
  always_ff @(posedge clk) begin
    if (start) begin
      snap_configured <= stat_configured;
      snap_busy <= stat_busy;
      snap_sym_count <= sym_count;
      snap_slot_count <= slot_count;
      snap_error <= error_seen | stat_err;
    end
  end

  // HCLK SIDE

  logic request_sync;
  logic capture;

  sic_sync u_request_sync (
    .clk(hclk),
    .d(request),
    .q(request_sync)
  );

  assign capture = request_sync != acknowledge;

  // In reset the acknowledge follows the request without a capture.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= request_sync;
      status_configured <= 1'b0;
      status_busy <= 1'b0;
      status_sym_count <= 32'd0;
      status_slot_count <= 32'd0;
      error_set_valid <= 1'b0;
    end else begin
      error_set_valid <= capture;

      if (capture) begin
        acknowledge <= request_sync;
        status_configured <= snap_configured;
        status_busy <= snap_busy;
        status_sym_count <= snap_sym_count;
        status_slot_count <= snap_slot_count;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (capture)
      error_set <= snap_error;
  end

endmodule
