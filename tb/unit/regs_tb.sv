// Unit testbench of the register block and its clock-domain crossings.
`timescale 1ps/1ps
module regs_tb;

  int hclk_ps = 4000;
  int core_ps = 900;
  int errors = 0;

  logic        hclk = 1'b0;
  logic        clk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        cfg_apply = 1'b0;
  logic        cfg_valid;
  logic        cfg_v_fix;
  logic [4:0]  cfg_syms_per_slot;
  logic [15:0] cfg_mod;
  logic [15:0] cfg_v_init;
  logic [15:0] cfg_v_min;
  logic [15:0] cfg_s_min;
  logic [15:0] cfg_mu_min;
  logic        stat_busy = 1'b0;
  logic        stat_sym_done = 1'b0;
  logic        stat_slot_start = 1'b0;
  logic [3:0]  stat_err = 4'b0000;

  sic_regs dut (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .clk(clk),
    .rst_n(rst_n),
    .cfg_apply(cfg_apply),
    .cfg_valid(cfg_valid),
    .cfg_v_fix(cfg_v_fix),
    .cfg_syms_per_slot(cfg_syms_per_slot),
    .cfg_mod(cfg_mod),
    .cfg_v_init(cfg_v_init),
    .cfg_v_min(cfg_v_min),
    .cfg_s_min(cfg_s_min),
    .cfg_mu_min(cfg_mu_min),
    .stat_busy(stat_busy),
    .stat_sym_done(stat_sym_done),
    .stat_slot_start(stat_slot_start),
    .stat_err(stat_err)
  );

  // CLOCKS

  initial begin
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("core_ps=%d", core_ps));
    $display("hclk %0d ps, core_clk %0d ps", hclk_ps, core_ps);
    forever #(hclk_ps / 2) hclk = !hclk;
  end

  initial begin
    #(137);
    forever #(core_ps / 2) clk = !clk;
  end

  // CHECKS

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: 0x%08h, expected 0x%08h at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // AHB TRANSFERS

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t queue [$];

  // Runs the queue back to back: address phase of one with the data phase of the one before.
  task automatic run_queue();
    int count = queue.size();
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i > 0) begin
        ahb_hwdata = queue[i-1].wdata;
        #1;
        queue[i-1].rdata = ahb_hrdata;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          $display("ERROR response not OKAY at %0t", $time);
          errors++;
        end
      end
      if (i < count) begin
        ahb_hsel = queue[i].sel;
        ahb_htrans = queue[i].trans;
        ahb_hwrite = queue[i].write;
        ahb_hsize = queue[i].size;
        ahb_haddr = queue[i].addr;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
  endtask

  function automatic transfer_t item(input logic write, input logic [11:0] addr, input logic [31:0] wdata = 0,
                                     input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                                     input logic sel = 1'b1);
    transfer_t t;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.addr = addr;
    t.wdata = wdata;
    t.rdata = 'x;
    return t;
  endfunction

  task automatic write_word(input logic [11:0] addr, input logic [31:0] wdata);
    queue.delete();
    queue.push_back(item(1'b1, addr, wdata));
    run_queue();
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] rdata);
    queue.delete();
    queue.push_back(item(1'b0, addr));
    run_queue();
    rdata = queue[0].rdata;
  endtask

  task automatic expect_word(input string what, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_word(addr, value);
    check(what, value, expected);
  endtask

  // Reads until the register shows the value, within a bound of hclk cycles.
  task automatic poll_word(input string what, input logic [11:0] addr, input logic [31:0] expected,
                           input int bound_cycles = 400);
    logic [31:0] seen;
    int cycles = 0;
    do begin
      read_word(addr, seen);
      cycles += 2;
    end while (seen !== expected && cycles < bound_cycles);
    check(what, seen, expected);
  endtask

  // CORE SIDE

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_pulse();
    @(negedge clk);
    cfg_apply = 1'b1;
    @(negedge clk);
    cfg_apply = 1'b0;
  endtask

  task automatic pulse_sym_done(input int count);
    repeat (count) begin
      @(negedge clk);
      stat_sym_done = 1'b1;
      @(negedge clk);
      stat_sym_done = 1'b0;
    end
  endtask

  task automatic pulse_slot_start(input int count);
    repeat (count) begin
      @(negedge clk);
      stat_slot_start = 1'b1;
      @(negedge clk);
      stat_slot_start = 1'b0;
    end
  endtask

  task automatic pulse_error(input logic [3:0] bits);
    @(negedge clk);
    stat_err = bits;
    @(negedge clk);
    stat_err = 4'b0000;
  endtask

  // Waits for the core's active configuration to reach the given V_MIN, with a bound.
  task automatic wait_core_v_min(input logic [15:0] value, input int bound_cycles);
    int cycles = 0;
    while (cfg_v_min !== value && cycles < bound_cycles) begin
      @(posedge clk);
      cycles++;
    end
    check("core V_MIN", {16'd0, cfg_v_min}, {16'd0, value});
  endtask

  // Waits for the pending word to hold the given V_MIN.
  task automatic wait_pending_v_min(input logic [15:0] value, input int bound_cycles);
    int cycles = 0;
    while (dut.u_config.pending[53:38] !== value && cycles < bound_cycles) begin
      @(posedge clk);
      cycles++;
    end
    check("pending V_MIN", {16'd0, dut.u_config.pending[53:38]}, {16'd0, value});
  endtask

  // Reads SYM_COUNT until it shows the value; returns the hclk cycles taken.
  task automatic wait_sym_count(input logic [31:0] value, output int cycles);
    logic [31:0] seen;
    cycles = 0;
    do begin
      read_word(12'h024, seen);
      cycles += 2;
    end while (seen !== value && cycles < 200);
    check("SYM_COUNT", seen, value);
  endtask

  // SEQUENCE

  logic [31:0] value;
  int          latency;
  int          worst_latency = 0;

  initial begin
    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;

    // ACCESS IN THE FIRST CYCLE AFTER HRESETN
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = 12'h010;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_1234;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check("V_MIN written in the first cycle after reset", ahb_hrdata, 32'h0000_1234);

    // RESET VALUES
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    expect_word("ID", 12'h000, 32'h0F51_0001);
    expect_word("CTRL reset", 12'h004, 32'h0000_0E00);
    expect_word("MOD reset", 12'h008, 32'h0000_0000);
    expect_word("V_INIT reset", 12'h00C, 32'h0000_8000);
    expect_word("V_MIN reset", 12'h010, 32'h0000_0040);
    expect_word("S_MIN reset", 12'h014, 32'h0000_0010);
    expect_word("MU_MIN reset", 12'h018, 32'h0000_0800);
    expect_word("unmapped 0x01C", 12'h01C, 32'h0000_0000);
    expect_word("SYM_COUNT reset", 12'h024, 32'h0000_0000);
    expect_word("SLOT_COUNT reset", 12'h028, 32'h0000_0000);
    expect_word("ERROR reset", 12'h02C, 32'h0000_0000);
    expect_word("unmapped 0xFFC", 12'hFFC, 32'h0000_0000);

    // core takes the reset values at once, with no slot start
    wait_core_v_min(16'h0040, 200);
    check("cfg_valid after the first transfer", {31'd0, cfg_valid}, 32'd1);
    check("core syms_per_slot", {27'd0, cfg_syms_per_slot}, 32'd14);
    check("core V_INIT", {16'd0, cfg_v_init}, 32'h8000);
    check("core S_MIN", {16'd0, cfg_s_min}, 32'h0010);
    check("core MU_MIN", {16'd0, cfg_mu_min}, 32'h0800);
    poll_word("STATUS configured", 12'h020, 32'h0000_0001);

    // FIELD WIDTHS
    write_word(12'h004, 32'hFFFF_FFFF);
    expect_word("CTRL all ones", 12'h004, 32'h0000_1F01);
    write_word(12'h004, 32'h0000_0001);
    expect_word("CTRL syms 0 reads as written", 12'h004, 32'h0000_0001);
    write_word(12'h008, 32'hFFFF_A5C3);
    expect_word("MOD", 12'h008, 32'h0000_A5C3);
    write_word(12'h00C, 32'hFFFF_7001);
    expect_word("V_INIT", 12'h00C, 32'h0000_7001);
    write_word(12'h010, 32'h1234_0081);
    expect_word("V_MIN", 12'h010, 32'h0000_0081);
    write_word(12'h014, 32'h8000_0021);
    expect_word("S_MIN", 12'h014, 32'h0000_0021);
    write_word(12'h018, 32'h0001_0C00);
    expect_word("MU_MIN", 12'h018, 32'h0000_0C00);

    // READ-ONLY AND UNMAPPED
    write_word(12'h000, 32'hFFFF_FFFF);
    expect_word("ID after a write", 12'h000, 32'h0F51_0001);
    write_word(12'h01C, 32'hFFFF_FFFF);
    expect_word("0x01C after a write", 12'h01C, 32'h0000_0000);
    write_word(12'h024, 32'hFFFF_FFFF);
    expect_word("SYM_COUNT after a write", 12'h024, 32'h0000_0000);

    // SUB-WORD WRITES, NON-TRANSFERS
    queue.delete();
    queue.push_back(item(1'b1, 12'h010, 32'h0000_00FF, 3'b000));
    queue.push_back(item(1'b1, 12'h011, 32'h0000_FF00, 3'b000));
    queue.push_back(item(1'b1, 12'h012, 32'h0000_FFFF, 3'b001));
    queue.push_back(item(1'b1, 12'h010, 32'h0000_0055, 3'b010, 2'b00));
    queue.push_back(item(1'b1, 12'h010, 32'h0000_0056, 3'b010, 2'b01));
    queue.push_back(item(1'b1, 12'h010, 32'h0000_0057, 3'b010, 2'b10, 1'b0));
    queue.push_back(item(1'b0, 12'h010, 0, 3'b000));
    queue.push_back(item(1'b0, 12'h013, 0, 3'b001));
    run_queue();
    check("V_MIN after sub-word writes, byte read", queue[6].rdata, 32'h0000_0081);
    check("V_MIN, half-word read", queue[7].rdata, 32'h0000_0081);

    // BACK TO BACK
    queue.delete();
    queue.push_back(item(1'b1, 12'h014, 32'h0000_0111));
    queue.push_back(item(1'b0, 12'h014));
    queue.push_back(item(1'b1, 12'h018, 32'h0000_0222));
    queue.push_back(item(1'b1, 12'h014, 32'h0000_0333));
    queue.push_back(item(1'b0, 12'h018));
    queue.push_back(item(1'b0, 12'h014));
    queue.push_back(item(1'b0, 12'h000));
    queue.push_back(item(1'b1, 12'h008, 32'h0000_0F0F, 3'b010, 2'b11));
    queue.push_back(item(1'b0, 12'h008, 0, 3'b010, 2'b11));
    run_queue();
    check("read right after write", queue[1].rdata, 32'h0000_0111);
    check("second register", queue[4].rdata, 32'h0000_0222);
    check("overwritten", queue[5].rdata, 32'h0000_0333);
    check("ID in a burst", queue[6].rdata, 32'h0F51_0001);
    check("SEQ write then read", queue[8].rdata, 32'h0000_0F0F);

    // CONFIGURATION HANDSHAKE
    // newest values reach pending; active changes only at cfg_apply
    write_word(12'h010, 32'h0000_0099);
    queue.delete();
    for (int i = 0; i < 6; i++)
      queue.push_back(item(1'b1, 12'h010, 32'h0000_0100 + i));
    run_queue();
    wait_pending_v_min(16'h0105, 400);
    check("active V_MIN before cfg_apply", {16'd0, cfg_v_min}, 32'h0000_0040);
    apply_pulse();
    @(posedge clk);
    check("active V_MIN after cfg_apply", {16'd0, cfg_v_min}, 32'h0000_0105);
    check("active MOD after cfg_apply", {16'd0, cfg_mod}, 32'h0000_0F0F);
    check("active S_MIN after cfg_apply", {16'd0, cfg_s_min}, 32'h0000_0333);
    check("active MU_MIN after cfg_apply", {16'd0, cfg_mu_min}, 32'h0000_0222);
    check("active V_INIT after cfg_apply", {16'd0, cfg_v_init}, 32'h0000_7001);
    check("active CTRL after cfg_apply", {26'd0, cfg_syms_per_slot, cfg_v_fix}, {26'd0, 5'd1, 1'b1});

    // core reset alone: reset values until the core's request is answered with the current word
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(3);
    check("cfg_valid in core reset", {31'd0, cfg_valid}, 32'd0);
    check("V_MIN in core reset", {16'd0, cfg_v_min}, 32'h0000_0040);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_v_min(16'h0105, 200);
    check("cfg_valid after core reset", {31'd0, cfg_valid}, 32'd1);
    check("MOD after core reset", {16'd0, cfg_mod}, 32'h0000_0F0F);
    expect_word("V_MIN kept over core reset", 12'h010, 32'h0000_0105);

    // hclk reset alone: reset values pending, active at the next cfg_apply
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait_pending_v_min(16'h0040, 400);
    check("active V_MIN after hclk reset", {16'd0, cfg_v_min}, 32'h0000_0105);
    check("cfg_valid over hclk reset", {31'd0, cfg_valid}, 32'd1);
    apply_pulse();
    @(posedge clk);
    check("V_MIN after hclk reset and cfg_apply", {16'd0, cfg_v_min}, 32'h0000_0040);
    check("MOD after hclk reset and cfg_apply", {16'd0, cfg_mod}, 32'h0000_0000);

    // STATUS PATH
    pulse_sym_done(5);
    wait_sym_count(32'd5, latency);
    pulse_slot_start(3);
    poll_word("SLOT_COUNT", 12'h028, 32'd3);
    @(negedge clk);
    stat_busy = 1'b1;
    poll_word("STATUS busy", 12'h020, 32'h0000_0003);
    @(negedge clk);
    stat_busy = 1'b0;

    // age of a read after a single event
    for (int n = 0; n < 8; n++) begin
      pulse_sym_done(1);
      wait_sym_count(32'd6 + n, latency);
      if (latency > worst_latency)
        worst_latency = latency;
      repeat (n * 3) @(negedge clk);
    end
    $display("FIGURE status_latency_hclk %0d", worst_latency);
    if (worst_latency > 24) begin
      $display("ERROR status older than about 20 hclk cycles");
      errors++;
    end

    // ERROR: sticky, W1C, set wins over a clear in the same cycle
    pulse_error(4'b1101);
    poll_word("ERROR set", 12'h02C, 32'h0000_000D);
    pulse_error(4'b0010);
    poll_word("ERROR sticky", 12'h02C, 32'h0000_000F);
    write_word(12'h02C, 32'h0000_0001);
    expect_word("ERROR W1C bit 0", 12'h02C, 32'h0000_000E);
    write_word(12'h02C, 32'h0000_000A);
    expect_word("ERROR W1C bits 1 and 3", 12'h02C, 32'h0000_0004);

    pulse_error(4'b0010);
    @(negedge hclk);
    while (!(dut.u_status.capture === 1'b1 && dut.u_status.snap_error[1] === 1'b1))
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = 12'h02C;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0006;
    check("set in the cycle of the clear", {29'd0, dut.u_ahb.error_set & {3{dut.u_ahb.error_set_valid}}}, 32'h0000_0002);
    @(negedge hclk);
    check("ERROR set wins over clear", {29'd0, dut.u_ahb.error_bits}, 32'h0000_0002);
    expect_word("ERROR read after set and clear", 12'h02C, 32'h0000_0002);

    // core reset restarts the counts; hclk keeps ERROR
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_sym_count(32'd0, latency);
    expect_word("SLOT_COUNT after core reset", 12'h028, 32'd0);
    expect_word("ERROR kept over core reset", 12'h02C, 32'h0000_0002);

    // counts survive an hclk reset, ERROR starts again from 0
    pulse_sym_done(2);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_hresetn = 1'b1;
    expect_word("ERROR after hclk reset", 12'h02C, 32'h0000_0000);
    wait_sym_count(32'd2, latency);
    pulse_error(3'b100);
    poll_word("ERROR after hclk reset and a new error", 12'h02C, 32'h0000_0004);

    if (errors == 0)
      $display("PASS regs_tb");
    else
      $display("FAIL regs_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL regs_tb: watchdog");
    $finish;
  end

endmodule
