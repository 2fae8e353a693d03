// Unit testbench of the inversion engine against the vectors of the bit-exact model.
`timescale 1ns/1ps
module sic_inverse_tb;

  localparam int SLOTS = 13;
  localparam int RBS = 16;
  localparam int LINES = 33;
  localparam int CYCLE_LIMIT = 1344;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = !clk;

  logic [3:0]    e_select;
  logic          e_en;
  logic          e_we;
  logic          e_inv;
  logic          e_par;
  logic [7:0]    e_addr;
  logic [255:0]  e_wdata;
  logic [127:0]  write_word;
  logic          e_gnt;
  logic [127:0]  e_rdata;
  logic [31:0]   gram_valid = 32'd0;
  logic          s_par;
  logic [3:0]    s_rb;
  logic [15:0]   s_value;
  logic [3:0]    v_rb;
  logic [15:0]   v_value;
  logic          open_next = 1'b0;
  logic          cfg_valid = 1'b0;
  logic          cfg_v_fix = 1'b0;
  logic [15:0]   cfg_v_init = 16'h8000;
  logic [15:0]   cfg_v_min = 16'h0040;
  logic [15:0]   cfg_s_min = 16'h0010;
  logic [15:0]   cfg_mu_min = 16'h0800;
  logic [31:0]   inv_valid;
  logic [1:0]    slot_release = 2'd0;

  sic_inverse dut (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(rst_n),
    .scan_en(1'b0),
    .e_select(e_select),
    .e_we(e_we),
    .e_addr(e_addr),
    .e_wdata(e_wdata),
    .e_gnt(e_gnt),
    .e_rdata(e_rdata),
    .gram_valid(gram_valid),
    .s_par(s_par),
    .s_rb(s_rb),
    .s_value(s_value),
    .v_rb(v_rb),
    .v_value(v_value),
    .v_hold_valid(1'b1),
    .open_next(open_next),
    .cfg_valid(cfg_valid),
    .cfg_v_fix(cfg_v_fix),
    .cfg_syms_per_slot(5'd14),
    .cfg_v_init(cfg_v_init),
    .cfg_v_min(cfg_v_min),
    .cfg_s_min(cfg_s_min),
    .cfg_mu_min(cfg_mu_min),
    .inv_valid(inv_valid),
    .slot_release(slot_release)
  );

  // MATRIX STORE AND LOOKUPS
  logic [127:0] vectors [SLOTS * RBS * LINES];
  logic [127:0] gram_memory [2][256];
  logic [127:0] inverse_memory [2][256];
  logic [15:0]  s_memory [2][16];
  logic [15:0]  v_memory [2][16];
  logic         contention = 1'b0;
  logic         deny;

  assign s_value = s_memory[s_par][s_rb];
  // The held v follows the engine's slot parity, so that a slot granted early keeps its own values.
  assign v_value = v_memory[s_par][v_rb];
  assign e_gnt = e_en && !deny;

  // The select is {inverse, parity} one-hot, and each inverse parity has its own write word.
  assign e_en = |e_select;
  assign e_inv = e_select[2] || e_select[3];
  assign e_par = e_select[1] || e_select[3];
  assign write_word = e_wdata[128*e_par +: 128];

  always @(posedge clk) begin
    if (rst_n && $countones(e_select) > 1) begin
      $error("store select not one-hot: %b", e_select);
      errors++;
    end
    if (rst_n && (e_en !== dut.u_core.store_en || (e_en && e_par !== dut.parity))) begin
      $error("store select %b does not match the request (parity %b)", e_select, dut.parity);
      errors++;
    end
  end

  always @(posedge clk) begin
    deny <= contention && ($urandom_range(3) == 0);
    if (e_en && e_gnt) begin
      if (e_we) begin
        if (!e_inv)
          $error("engine wrote a Gram buffer");
        inverse_memory[e_par][e_addr] <= write_word;
      end else begin
        e_rdata <= e_inv ? inverse_memory[e_par][e_addr] : gram_memory[e_par][e_addr];
      end
    end else begin
      e_rdata <= {4{$urandom()}};
    end
  end

  // CHECKS
  int errors = 0;
  int           refusals = 0;
  logic         refused = 1'b0;
  logic [138:0] refused_request;

  // A refused request must stay on the port unchanged until it is granted.
  always @(posedge clk) begin
    if (refused && (!e_en || {e_we, e_inv, e_par, e_addr, e_we ? write_word : 128'd0} != refused_request)) begin
      $error("refused store request changed");
      errors++;
    end
    if (rst_n && e_en && !e_gnt)
      refusals++;
    refused <= rst_n && e_en && !e_gnt;
    refused_request <= {e_we, e_inv, e_par, e_addr, e_we ? write_word : 128'd0};
  end

  int compared = 0;
  int worst_cycles = 0;
  int total_cycles = 0;
  int timed = 0;
  int flip = -1;

  function automatic logic [127:0] line(int rb, int offset);
    return vectors[rb * LINES + offset];
  endfunction

  // SLOT PLAN
  // Slots 5 and 8 get their credit while the slot before is still being inverted, slot 12 in the
  // cycle in which the slot before finishes.
  function automatic bit early_grant(int slot);
    return slot == 5 || slot == 8;
  endfunction

  function automatic bit late_gram(int slot);
    return slot == 3 || slot == 6 || slot == 8;
  endfunction

  function automatic bit late_grant(int slot);
    return slot == 7 || slot == 10;
  endfunction

  function automatic bit timed_slot(int slot);
    return slot % 4 != 2 && !early_grant(slot) && !late_gram(slot) && !late_grant(slot) && slot != 12;
  endfunction

  // IDLE CHECK
  logic idle_expected = 1'b0;

  always @(posedge clk) begin
    if (idle_expected && e_en) begin
      $error("engine requested the store without credit, configuration or Gram");
      errors++;
    end
  end

  // CONFIGURATION
  task automatic set_config(int slot);
    logic [127:0] parameters;
    parameters = line(slot * RBS, 16);
    cfg_v_fix = parameters[80];
    cfg_v_init = parameters[31:16];
    cfg_v_min = parameters[47:32];
    cfg_s_min = parameters[63:48];
    cfg_mu_min = parameters[79:64];
  endtask

  // The engine must work from its own copy, so the inputs change right after the copy is taken.
  task automatic scramble_config();
    cfg_v_fix = 1'($urandom());
    cfg_v_init = 16'($urandom());
    cfg_v_min = 16'($urandom());
    cfg_s_min = 16'($urandom());
    cfg_mu_min = 16'($urandom());
  endtask

  task automatic grant(int slot);
    @(negedge clk);
    set_config(slot);
    open_next = 1'b1;
    @(negedge clk);
    open_next = 1'b0;
    scramble_config();
  endtask

  task automatic load_slot(int slot);
    int parity;
    parity = slot % 2;
    for (int rb = 0; rb < RBS; rb++) begin
      int index;
      logic [127:0] parameters;
      index = slot * RBS + rb;
      parameters = line(index, 16);
      for (int w = 0; w < 16; w++) begin
        gram_memory[parity][rb * 16 + w] = line(index, w);
        inverse_memory[parity][rb * 16 + w] = {4{32'hDEADBEEF}};
      end
      s_memory[parity][rb] = parameters[15:0];
      v_memory[parity][rb] = parameters[80] ? 16'($urandom()) : parameters[31:16];
    end
  endtask

  task automatic set_gram_valid(int slot);
    @(negedge clk);
    gram_valid[16 * (slot % 2) +: 16] = 16'hFFFF;
  endtask

  task automatic stay_idle(int cycles);
    idle_expected = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    idle_expected = 1'b0;
    if (inv_valid != 32'd0 && inv_valid != 32'hFFFF_0000 && inv_valid != 32'h0000_FFFF) begin
      $error("valid bits %h after an idle wait", inv_valid);
      errors++;
    end
  endtask

  // A credit for the next slot while this one is still being inverted, with its Gram in place
  task automatic grant_during(int slot);
    if (!late_gram(slot))
      set_gram_valid(slot);
    if (slot == 12) begin
      do
        @(negedge clk);
      while (!(dut.core_done && dut.rb == 4'd15));
      set_config(slot);
      open_next = 1'b1;
      @(negedge clk);
      open_next = 1'b0;
      scramble_config();
    end else begin
      grant(slot);
    end
  endtask

  task automatic run_slot(int slot);
    int parity;
    int last_time;
    logic [15:0] done_bits;
    bit granted_next;
    parity = slot % 2;
    contention = (slot % 4 == 2);
    if (slot == 0) begin
      load_slot(0);
      set_gram_valid(0);
      stay_idle(300);
      @(negedge clk);
      set_config(0);
      cfg_valid = 1'b1;
      @(negedge clk);
      scramble_config();
    end else if (late_grant(slot)) begin
      load_slot(slot);
      set_gram_valid(slot);
      stay_idle(300);
      grant(slot);
    end else if (!early_grant(slot) && slot != 12) begin
      load_slot(slot);
      if (!late_gram(slot))
        set_gram_valid(slot);
      grant(slot);
    end
    if (late_gram(slot)) begin
      stay_idle(600);
      set_gram_valid(slot);
    end
    last_time = 0;
    done_bits = 16'd0;
    granted_next = 1'b0;
    for (int cycle = 0; cycle < RBS * 4 * CYCLE_LIMIT; cycle++) begin
      @(posedge clk);
      for (int rb = 0; rb < RBS; rb++) begin
        if (inv_valid[16 * parity + rb] && !done_bits[rb]) begin
          done_bits[rb] = 1'b1;
          if (timed_slot(slot)) begin
            if (cycle - last_time > worst_cycles)
              worst_cycles = cycle - last_time;
            total_cycles += cycle - last_time;
            timed++;
            if (cycle - last_time > CYCLE_LIMIT) begin
              $error("slot %0d RB %0d took %0d cycles", slot, rb, cycle - last_time);
              errors++;
            end
          end
          last_time = cycle;
        end
      end
      if (done_bits == 16'h00FF && !granted_next && slot + 1 < SLOTS && (early_grant(slot + 1) || slot + 1 == 12)) begin
        granted_next = 1'b1;
        load_slot(slot + 1);
        fork
          grant_during(slot + 1);
        join_none
      end
      if (done_bits == 16'hFFFF)
        break;
    end
    if (done_bits != 16'hFFFF) begin
      $error("slot %0d timed out with RBs %h done", slot, done_bits);
      errors++;
    end
    for (int rb = 0; rb < RBS; rb++) begin
      int index;
      index = slot * RBS + rb;
      for (int w = 0; w < 16; w++) begin
        logic [127:0] expected;
        expected = line(index, 17 + w);
        if (index == flip && w == 3)
          expected[5] = !expected[5];
        compared++;
        if (inverse_memory[parity][rb * 16 + w] !== expected) begin
          errors++;
          if (errors < 20)
            $display("MISMATCH slot %0d RB %0d word %0d: got %h expected %h", slot, rb, w,
                     inverse_memory[parity][rb * 16 + w], expected);
        end
      end
    end
    @(posedge clk);
    slot_release[parity] <= 1'b1;
    gram_valid[16 * parity +: 16] <= 16'd0;
    @(posedge clk);
    slot_release[parity] <= 1'b0;
    @(posedge clk);
    if (inv_valid[16 * parity +: 16] != 16'd0) begin
      $error("slot release left valid bits");
      errors++;
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/inverse/rbs.hex";
    void'($value$plusargs("flip=%d", flip));
    $readmemh(path, vectors);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int slot = 0; slot < SLOTS; slot++)
      run_slot(slot);
    $display("FIGURE rbs %0d", SLOTS * RBS);
    $display("FIGURE words_compared %0d", compared);
    $display("FIGURE refused_requests %0d", refusals);
    $display("FIGURE worst_rb_cycles %0d", worst_cycles);
    $display("FIGURE mean_rb_cycles %0d", total_cycles / (timed == 0 ? 1 : timed));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e7);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
