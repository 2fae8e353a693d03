// Unit testbench of the Gram loader together with the matrix store.
`timescale 1ps/1ps
module gram_store_tb;

  int errors = 0;
  int seed = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] gram_data = '0;
  logic         gram_valid = 1'b0;
  logic         gram_ready;
  logic         gram_slot_start = 1'b0;
  logic         l_en;
  logic         l_par;
  logic [7:0]   l_addr;
  logic [127:0] l_wdata;
  logic         l_gnt;
  logic [1:0]   slot_release = 2'b00;
  logic [31:0]  rb_valid;
  logic         s_par = 1'b0;
  logic [3:0]   s_rb = '0;
  logic [15:0]  s_value;
  logic         eg_par = 1'b0;
  logic [3:0]   eg_rb = '0;
  logic [1:0]   eg_value;
  logic         err_framing;

  logic         b_en = 1'b0;
  logic         b_inv = 1'b0;
  logic         b_par = 1'b0;
  logic [7:0]   b_addr = '0;
  logic [127:0] b_rdata;
  logic         e_en = 1'b0;
  logic         e_we = 1'b0;
  logic         e_inv = 1'b0;
  logic         e_par = 1'b0;
  logic [3:0]   e_select;
  logic [7:0]   e_addr = '0;
  logic [255:0] e_wdata = '0;
  logic         e_gnt;
  logic [127:0] e_rdata;

  sic_gram_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .gram_data(gram_data),
    .gram_valid(gram_valid),
    .gram_ready(gram_ready),
    .gram_slot_start(gram_slot_start),
    .gram_slot_id(2'd0),
    .pair_wait(),
    .pair_id(),
    .pair_accept(1'b1),
    .pair_drop(1'b0),
    .l_en(l_en),
    .l_par(l_par),
    .l_addr(l_addr),
    .l_wdata(l_wdata),
    .l_gnt(l_gnt),
    .slot_release(slot_release),
    .rb_valid(rb_valid),
    .s_par(s_par),
    .s_rb(s_rb),
    .s_value(s_value),
    .eg_par(eg_par),
    .eg_rb(eg_rb),
    .eg_value(eg_value),
    .err_framing(err_framing)
  );

  sic_matrix_store u_store (
    .clk(clk),
    .b_en(b_en),
    .b_inv(b_inv),
    .b_par(b_par),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .e_select(e_select),
    .e_we(e_we),
    .e_addr(e_addr),
    .e_wdata(e_wdata),
    .e_gnt(e_gnt),
    .e_rdata(e_rdata),
    .l_en(l_en),
    .l_par(l_par),
    .l_addr(l_addr),
    .l_wdata(l_wdata),
    .l_gnt(l_gnt)
  );

  initial forever #450 clk = !clk;

  assign e_select = e_en ? 4'b0001 << {e_inv, e_par} : 4'b0000;

  // SLOT CONTENT

  typedef struct {
    logic [127:0] words [16][16];
    logic [15:0]  noise [16];
    logic [1:0]   exponent [16];
  } slot_t;

  function automatic logic [1:0] exponent_of(input slot_t slot, input int rb);
    logic need1 = 1'b0;
    logic need2 = 1'b0;
    for (int w = 0; w < 16; w++)
      for (int c = 0; c < 8; c++) begin
        int code = $signed(slot.words[rb][w][16*c +: 16]);
        if (code < -8192 || code > 8191)
          need1 = 1'b1;
        if (code < -16384 || code > 16381)
          need2 = 1'b1;
      end
    return need2 ? 2'd2 : (need1 ? 2'd1 : 2'd0);
  endfunction

  // RB r gets one extreme code chosen from the list, at a random place.
  function automatic slot_t make_slot(input int id);
    slot_t slot;
    int extremes [12] = '{8191, -8192, 8192, -8193, 16381, -16384, 16382, -16385, 16383, 32767, -32768, 100};
    for (int rb = 0; rb < 16; rb++) begin
      slot.noise[rb] = 16'($urandom);
      for (int w = 0; w < 16; w++)
        for (int c = 0; c < 8; c++)
          slot.words[rb][w][16*c +: 16] = 16'($signed(12'($urandom)));
      slot.words[rb][$urandom % 16][16 * ($urandom % 8) +: 16] = 16'(extremes[(rb + id) % 12]);
      slot.exponent[rb] = exponent_of(slot, rb);
    end
    return slot;
  endfunction

  // GRAM SOURCE

  typedef struct {
    logic [127:0] data;
    logic         slot_start;
  } beat_t;

  beat_t send_queue [$];
  int    valid_percent = 100;
  logic  gram_ready_at_edge = 1'b0;

  task automatic queue_slot(input slot_t slot, input int beats, input logic slot_start);
    int n = 0;
    for (int rb = 0; rb < 16; rb++) begin
      for (int w = -1; w < 16; w++) begin
        beat_t beat;
        if (n == beats)
          return;
        beat.data = (w < 0) ? {112'd0, slot.noise[rb]} : slot.words[rb][w];
        beat.slot_start = (n == 0) ? slot_start : 1'b0;
        send_queue.push_back(beat);
        n++;
      end
    end
  endtask

  always @(posedge clk)
    gram_ready_at_edge <= gram_ready;

  always @(negedge clk) begin
    if (gram_valid && gram_ready_at_edge)
      void'(send_queue.pop_front());
    if (send_queue.size() > 0 && ($urandom % 100) < valid_percent) begin
      gram_valid <= 1'b1;
      gram_data <= send_queue[0].data;
      gram_slot_start <= send_queue[0].slot_start;
    end else if (!(gram_valid && !gram_ready_at_edge)) begin
      gram_valid <= 1'b0;
    end
  end

  // STORE REFERENCE AND RANDOM REQUESTERS

  logic [127:0] model [4][256];
  int           b_percent = 30;
  int           e_percent = 30;
  int           b_reads = 0;
  int           e_reads = 0;
  int           e_writes = 0;
  int           e_refused = 0;
  int           l_refused = 0;
  logic         b_pending = 1'b0;
  logic         e_pending = 1'b0;
  logic [127:0] b_expected;
  logic [127:0] e_expected;

  // The engine writes only inverse buffers.
  always @(negedge clk) begin
    logic engine_inv;
    engine_inv = 1'($urandom);
    b_en <= ($urandom % 100) < b_percent;
    b_inv <= 1'($urandom);
    b_par <= 1'($urandom);
    b_addr <= 8'($urandom);
    e_en <= ($urandom % 100) < e_percent;
    e_we <= engine_inv & 1'($urandom);
    e_inv <= engine_inv;
    e_par <= 1'($urandom);
    e_addr <= 8'($urandom);
    e_wdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk) begin
    int b_macro;
    int e_macro;
    int l_macro;
    logic e_expect_gnt;
    logic l_expect_gnt;
    b_macro = {b_inv, b_par};
    e_macro = {e_inv, e_par};
    l_macro = {1'b0, l_par};
    e_expect_gnt = !(b_en && b_macro == e_macro);
    l_expect_gnt = !((b_en && b_macro == l_macro) || (e_en && e_macro == l_macro));

    if (b_pending && b_rdata !== b_expected) begin
      if (errors < 10)
        $display("ERROR broadcast read %h, expected %h at %0t", b_rdata, b_expected, $time);
      errors++;
    end
    if (e_pending && e_rdata !== e_expected) begin
      if (errors < 10)
        $display("ERROR engine read %h, expected %h at %0t", e_rdata, e_expected, $time);
      errors++;
    end
    if (e_en && e_gnt !== e_expect_gnt) begin
      $display("ERROR e_gnt %b, expected %b at %0t", e_gnt, e_expect_gnt, $time);
      errors++;
    end
    if (l_en && l_gnt !== l_expect_gnt) begin
      $display("ERROR l_gnt %b, expected %b at %0t", l_gnt, l_expect_gnt, $time);
      errors++;
    end

    b_pending = b_en;
    e_pending = e_en && e_gnt && !e_we;
    if (b_en) begin
      b_expected = model[b_macro][b_addr];
      b_reads++;
    end
    if (e_en && e_gnt && !e_we) begin
      e_expected = model[e_macro][e_addr];
      e_reads++;
    end
    if (e_en && !e_gnt)
      e_refused++;
    if (l_en && !l_gnt)
      l_refused++;
    if (e_en && e_gnt && e_we) begin
      model[e_macro][e_addr] = e_wdata[128*e_par +: 128];
      e_writes++;
    end
    if (l_en && l_gnt)
      model[l_macro][l_addr] = l_wdata;
  end

  // CHECKS

  int framing_seen = 0;

  always @(posedge clk)
    if (rst_n && err_framing)
      framing_seen++;

  task automatic wait_valid(input int par, input int bound_cycles);
    int cycles = 0;
    while ((send_queue.size() > 0 || gram_valid) && cycles < bound_cycles) begin
      @(negedge clk);
      cycles++;
    end
    while (rb_valid[16*par +: 16] !== 16'hFFFF && cycles < bound_cycles) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= bound_cycles) begin
      $display("ERROR parity %0d not complete: rb_valid %h", par, rb_valid);
      errors++;
    end
  endtask

  // Gram words in the model, noise and exponent lookups.
  task automatic check_slot(input string what, input slot_t slot, input int par);
    int bad = 0;
    for (int rb = 0; rb < 16; rb++) begin
      for (int w = 0; w < 16; w++)
        if (model[par][16*rb + w] !== slot.words[rb][w])
          bad++;
      @(negedge clk);
      s_par = 1'(par);
      s_rb = 4'(rb);
      eg_par = 1'(par);
      eg_rb = 4'(rb);
      #1;
      if (s_value !== slot.noise[rb]) begin
        $display("ERROR %s: noise of RB %0d is %h, expected %h", what, rb, s_value, slot.noise[rb]);
        errors++;
      end
      if (eg_value !== slot.exponent[rb]) begin
        $display("ERROR %s: exponent of RB %0d is %0d, expected %0d", what, rb, eg_value, slot.exponent[rb]);
        errors++;
      end
    end
    if (bad != 0) begin
      $display("ERROR %s: %0d Gram words wrong", what, bad);
      errors++;
    end
  endtask

  task automatic release_parity(input int par);
    @(negedge clk);
    slot_release[par] = 1'b1;
    @(negedge clk);
    slot_release[par] = 1'b0;
  endtask

  // SEQUENCE

  slot_t slot [8];
  int    ready_low;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++)
      slot[i] = make_slot(i);
    repeat (3) @(negedge clk);
    if (gram_ready !== 1'b0) begin
      $display("ERROR gram_ready in reset");
      errors++;
    end
    rst_n = 1'b1;

    // first slot goes to parity 0, the second to parity 1
    valid_percent = 70;
    queue_slot(slot[0], 272, 1'b1);
    queue_slot(slot[1], 272, 1'b1);
    wait_valid(0, 4000);
    check_slot("slot 0", slot[0], 0);
    wait_valid(1, 4000);
    check_slot("slot 1", slot[1], 1);

    // the third slot waits for parity 0 to be released
    valid_percent = 100;
    queue_slot(slot[2], 272, 1'b1);
    repeat (200) @(negedge clk);
    if (gram_ready !== 1'b0 || rb_valid !== 32'hFFFF_FFFF) begin
      $display("ERROR slot start into a busy buffer: gram_ready %b, rb_valid %h", gram_ready, rb_valid);
      errors++;
    end
    release_parity(0);
    @(negedge clk);
    @(negedge clk);
    if (rb_valid[15:0] !== 16'h0000) begin
      $display("ERROR parity 0 valid bits not cleared at the slot start: %h", rb_valid);
      errors++;
    end
    wait_valid(0, 4000);
    check_slot("slot 2", slot[2], 0);
    check_slot("slot 1 kept", slot[1], 1);

    // framing: a restart after 40 beats stays in its buffer, a slot without its start flag moves on
    release_parity(1);
    release_parity(0);
    queue_slot(slot[3], 40, 1'b1);
    queue_slot(slot[4], 272, 1'b1);
    wait_valid(1, 4000);
    check_slot("slot 4 after a restart", slot[4], 1);
    check_slot("slot 2 kept over a restart", slot[2], 0);
    queue_slot(slot[5], 272, 1'b0);
    wait_valid(0, 4000);
    check_slot("slot 5 without a start flag", slot[5], 0);
    if (framing_seen != 2) begin
      $display("ERROR %0d framing errors, expected 2", framing_seen);
      errors++;
    end

    // broadcast on every cycle for a while: the loader waits and still completes
    release_parity(1);
    b_percent = 100;
    queue_slot(slot[6], 272, 1'b1);
    repeat (400) @(negedge clk);
    b_percent = 30;
    wait_valid(1, 4000);
    check_slot("slot 6 behind the broadcast", slot[6], 1);

    // core reset in mid-slot, a transfer in the first cycle after it
    release_parity(0);
    queue_slot(slot[7], 272, 1'b1);
    repeat (100) @(negedge clk);
    #200;
    rst_n = 1'b0;
    #1;
    if (gram_ready !== 1'b0) begin
      $display("ERROR gram_ready not dropped with the reset");
      errors++;
    end
    @(negedge clk);
    send_queue.delete();
    queue_slot(slot[7], 272, 1'b1);
    repeat (3) @(negedge clk);
    if (rb_valid !== 32'd0) begin
      $display("ERROR valid bits in reset: %h", rb_valid);
      errors++;
    end
    rst_n = 1'b1;
    #1;
    if (gram_ready !== 1'b1 || gram_valid !== 1'b1) begin
      $display("ERROR no transfer offered in the first cycle after reset");
      errors++;
    end
    wait_valid(0, 4000);
    check_slot("slot 7 after reset", slot[7], 0);

    $display("broadcast reads %0d, engine reads %0d, engine writes %0d, engine refused %0d, loader refused %0d",
             b_reads, e_reads, e_writes, e_refused, l_refused);
    if (l_refused == 0 || e_refused == 0) begin
      $display("ERROR priorities not exercised");
      errors++;
    end
    if (errors == 0)
      $display("PASS gram_store_tb");
    else
      $display("FAIL gram_store_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL gram_store_tb: watchdog");
    $finish;
  end

endmodule
