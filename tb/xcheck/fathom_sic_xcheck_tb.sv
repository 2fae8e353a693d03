// Four-state run of fathom_sic: no control output unknown once both resets have acted.
`timescale 1ns / 1ps

module fathom_sic_xcheck_tb;

  localparam int WORKLOAD_MF_LINES = 1152;
  localparam int WORKLOAD_GRAM_LINES = 816;
  localparam int MF_BEATS = 192;
  localparam int GRAM_BEATS = 272;
  localparam int GRAM_RB_BEATS = 17;
  localparam int RESTART_MF_BEATS = 8;
  localparam int MAX_MESSAGES = 10;
  localparam longint CYCLE_LIMIT = 20_000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_MOD = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_ERROR = 12'h02C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h1F0;

  // DUT PORTS
  reg          core_clk = 1'b0;
  reg          core_rst_n;
  reg          hclk = 1'b0;
  reg          ahb_hresetn;
  reg  [255:0] mf_data = '0;
  reg          mf_valid = 1'b0;
  wire         mf_ready;
  reg          mf_sym_start = 1'b0;
  reg          mf_slot_start = 1'b0;
  reg  [1:0]   mf_slot_id = 2'd0;
  reg  [127:0] gram_data = '0;
  reg          gram_valid = 1'b0;
  wire         gram_ready;
  reg          gram_slot_start = 1'b0;
  reg  [1:0]   gram_slot_id = 2'd0;
  wire [159:0] out_data;
  wire         out_valid;
  reg          out_ready = 1'b0;
  wire         out_header;
  wire         out_last;
  reg  [511:0] pt_in_data = '0;
  reg          pt_in_valid = 1'b0;
  wire [511:0] pt_out_data;
  wire         pt_out_valid;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = '0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'b010;
  reg  [31:0]  ahb_hwdata = '0;
  reg          ahb_hready = 1'b1;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [7:0]   scan_in = '0;
  wire [7:0]   scan_out;

  fathom_sic dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .mf_data(mf_data),
    .mf_valid(mf_valid),
    .mf_ready(mf_ready),
    .mf_sym_start(mf_sym_start),
    .mf_slot_start(mf_slot_start),
    .mf_slot_id(mf_slot_id),
    .gram_data(gram_data),
    .gram_valid(gram_valid),
    .gram_ready(gram_ready),
    .gram_slot_start(gram_slot_start),
    .gram_slot_id(gram_slot_id),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .out_last(out_last),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  reg [291:0] mf_mem [0:WORKLOAD_MF_LINES-1];
  reg [171:0] gram_mem [0:WORKLOAD_GRAM_LINES-1];

  // RUN STATE
  reg     checking = 1'b0;
  int     failures = 0;
  longint cycle = 0;
  int     out_beats = 0;
  int     busy_cycles;
  int     reads = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= MAX_MESSAGES) begin
      $display("XCHECK ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // CLOCKS
  always #0.45 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever begin
      #2.0 hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // CONTROL OUTPUTS
  wire [15:0] controls = {mf_ready, gram_ready, out_valid, out_header, out_last, pt_out_valid,
                          ahb_hreadyout, ahb_hresp, scan_out};

  task automatic check_controls(input string when);
    if ($isunknown(controls)) begin
      report($sformatf("%s: mf_ready %b gram_ready %b out_valid %b out_header %b out_last %b pt_out_valid %b hreadyout %b hresp %b scan_out %b",
                       when, mf_ready, gram_ready, out_valid, out_header, out_last, pt_out_valid,
                       ahb_hreadyout, ahb_hresp, scan_out));
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (checking) begin
      check_controls("core_clk edge");
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (checking) begin
      check_controls("hclk edge");
    end
  end

  // A value between clock edges is checked one picosecond after it appears.
  always @(controls) begin
    #0.001;
    if (checking) begin
      check_controls("output change");
    end
  end

  // PASS-THROUGH
  always @(posedge core_clk) begin
    pt_in_data <= {16{$urandom}};
    pt_in_valid <= $urandom_range(1, 0);
  end

  // AHB-LITE MASTER
  // The master drives and samples at the falling edge of hclk, in the middle of each phase.
  reg [31:0] read_data;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    read_data = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    if (!write) begin
      reads++;
      if ($isunknown(read_data)) begin
        report($sformatf("read of %03h returns %h", address, read_data));
      end
    end
  endtask

  task automatic read_registers();
    for (int address = 0; address <= 'h2C; address += 4) begin
      ahb_transfer(1'b0, 12'(address), 32'h0);
    end
    ahb_transfer(1'b0, ADDRESS_UNMAPPED, 32'h0);
  endtask

  // STREAM DRIVERS
  // Ready comes from a register, so its value at the falling edge decides the next rising edge.
  task automatic send_mf(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      @(negedge core_clk);
      {mf_slot_id, mf_slot_start, mf_sym_start, mf_data} = mf_mem[index][259:0];
      mf_valid = 1'b1;
      while (mf_ready !== 1'b1) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    mf_valid = 1'b0;
  endtask

  task automatic send_gram(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      {gram_slot_id, gram_slot_start, gram_data} = gram_mem[index][130:0];
      gram_valid = 1'b1;
      while (gram_ready !== 1'b1) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    gram_valid = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      out_beats <= out_beats + 1;
    end
    out_ready <= $urandom_range(3, 0) != 0;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("XCHECK FAIL: watchdog at core cycle %0d, %0d output beats", cycle, out_beats);
      $finish;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("busy_cycles=%d", busy_cycles)) begin
      busy_cycles = 2500;
    end
    $readmemh("tests/cases/workload/mf.hex", mf_mem);
    $readmemh("tests/cases/workload/gram.hex", gram_mem);

    // both resets applied
    #0.1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    ahb_hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    fork
      begin
        ahb_transfer(1'b0, ADDRESS_ID, 32'h0);
        ahb_transfer(1'b1, ADDRESS_CTRL, 32'h0000_0200);
        ahb_transfer(1'b1, ADDRESS_MOD, 32'h0000_E4E4);
        read_registers();
      end
      send_gram(GRAM_BEATS);
      send_mf(0, MF_BEATS);
    join
    repeat (busy_cycles) @(posedge core_clk);
    $display("core reset at core cycle %0d", cycle);

    // core reset alone, in mid-traffic
    #0.2;
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.35;
    core_rst_n = 1'b1;
    fork
      read_registers();
      send_gram(GRAM_RB_BEATS);
      begin
        send_mf(MF_BEATS, RESTART_MF_BEATS);
        send_mf(0, RESTART_MF_BEATS);
      end
    join
    repeat (500) @(posedge core_clk);

    // AHB reset alone
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    reads++;
    if ($isunknown(ahb_hrdata)) begin
      report($sformatf("read of ID in the first cycle after the AHB reset returns %h", ahb_hrdata));
    end
    read_registers();
    ahb_transfer(1'b1, ADDRESS_ERROR, 32'h7);
    ahb_transfer(1'b0, ADDRESS_STATUS, 32'h0);
    repeat (500) @(posedge core_clk);

    $display("%0d core cycles, %0d output beats, %0d reads checked", cycle, out_beats, reads);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown value", failures);
    end
    $finish;
  end

endmodule
