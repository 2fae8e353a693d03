// Configuration word from hclk to core_clk, with pending and active copies in core_clk.
module sic_regs_config #(
  parameter int               WIDTH = 86,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic [WIDTH-1:0] config_word,
  input  logic             config_write,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_apply,
  output logic             cfg_valid,
  output logic [WIDTH-1:0] cfg_active
);

  // HCLK SIDE

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             wanted;
  logic             wanted_sync;
  logic             dirty;
  logic [2:0]       settle;
  logic             start;
  logic [WIDTH-1:0] send_word;

  sic_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sic_sync u_wanted_sync (
    .clk(hclk),
    .d(wanted),
    .q(wanted_sync)
  );

  // A reset can withdraw a request that the core is still taking. Eight quiet cycles
  // after the reset let that settle before the send register is loaded again.
  assign start = (request == acknowledge_sync) & (&settle) & (dirty | wanted_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      dirty <= 1'b1;
      settle <= 3'd0;
    end else begin
      if (!(&settle))
        settle <= settle + 3'd1;

      if (start)
        request <= !request;

      if (config_write)
        dirty <= 1'b1;
      else if (start)
        dirty <= 1'b0;
    end
  end

  // held while the request is outstanding
  always_ff @(posedge hclk) begin
    if (start)
      send_word <= config_word;
  end

  // CORE SIDE

  logic             request_sync;
  logic             capture;
  logic             have_pending;
  logic             apply;
  logic [WIDTH-1:0] pending;

  sic_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign capture = request_sync != acknowledge;
  assign apply = have_pending & (cfg_apply | !cfg_valid);

  // In reset the acknowledge follows the request without a capture, so that only a
  // request made after the reset is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request_sync;
      wanted <= 1'b1;
      have_pending <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_sync;
      wanted <= 1'b0;
      have_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      pending <= send_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_active <= RESET_WORD;
    end else if (apply) begin
      cfg_valid <= 1'b1;
      cfg_active <= pending;
    end
  end

endmodule
