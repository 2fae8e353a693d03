// Shift-mode bench of the gate-level netlist: drives every scan_in and prints every scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  reg                 core_clk = 1'b0;
  reg                 hclk = 1'b0;
  reg  [CHAINS-1:0]   scan_in = '0;
  wire [CHAINS-1:0]   scan_out;
  reg  [CHAINS-1:0]   stimulus [0:MAX_CYCLES-1];
  string              stimulus_path;
  int                 cycles;

  // UNUSED OUTPUTS
  wire                mf_ready;
  wire                gram_ready;
  wire [159:0]        out_data;
  wire                out_valid;
  wire                out_header;
  wire                out_last;
  wire [511:0]        pt_out_data;
  wire                pt_out_valid;
  wire [31:0]         ahb_hrdata;
  wire                ahb_hreadyout;
  wire                ahb_hresp;

  fathom_sic dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .ahb_hresetn(1'b1),
    .mf_data(256'b0),
    .mf_valid(1'b0),
    .mf_ready(mf_ready),
    .mf_sym_start(1'b0),
    .mf_slot_start(1'b0),
    .gram_data(128'b0),
    .gram_valid(1'b0),
    .gram_ready(gram_ready),
    .gram_slot_start(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_header(out_header),
    .out_last(out_last),
    .pt_in_data(512'b0),
    .pt_in_valid(1'b0),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Both clocks run at 10 ns with rising edges together; no chain crosses between them.
  // scan_in changes at the falling edge, and scan_out is printed 1 ns before each rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR: +stimulus and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $display("%b", scan_out);
      #1;
      core_clk = 1'b1;
      hclk = 1'b1;
      #5;
      core_clk = 1'b0;
      hclk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
