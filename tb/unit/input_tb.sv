// Unit testbench of the matched-filter input buffers.
`timescale 1ps/1ps
module input_tb;

  localparam int LANES = 4;
  localparam int BEATS = 192;

  int errors = 0;
  int seed = 1;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [255:0]        mf_data = '0;
  logic                mf_valid = 1'b0;
  logic                mf_ready;
  logic                mf_sym_start = 1'b0;
  logic                mf_slot_start = 1'b0;
  logic                sym_avail;
  logic                sym_slot_start;
  logic                sym_release = 1'b0;
  logic                rd_en = 1'b0;
  logic [7:0]          rd_addr = '0;
  logic [LANES*64-1:0] rd_data;
  logic                err_framing;

  sic_input #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(rst_n),
    .scan_en(1'b0),
    .mf_data(mf_data),
    .mf_valid(mf_valid),
    .mf_ready(mf_ready),
    .mf_sym_start(mf_sym_start),
    .mf_slot_start(mf_slot_start),
    .mf_slot_id(2'd0),
    .pair_wait(),
    .pair_id(),
    .pair_accept(1'b1),
    .pair_drop(1'b0),
    .sym_avail(sym_avail),
    .sym_slot_start(sym_slot_start),
    .sym_release(sym_release),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .err_framing(err_framing)
  );

  initial forever #450 clk = !clk;

  // BEAT SOURCE

  typedef struct {
    logic [255:0] data;
    logic         sym_start;
    logic         slot_start;
  } beat_t;

  beat_t send_queue [$];
  int    beat_id = 0;
  int    valid_percent = 100;

  function automatic logic [255:0] pattern(input int id);
    logic [255:0] word;
    for (int i = 0; i < 16; i++)
      word[16*i +: 16] = {id[11:0], 4'(i)};
    return word;
  endfunction

  task automatic queue_beats(input int count, input logic first_sym_start, input logic first_slot_start);
    for (int n = 0; n < count; n++) begin
      beat_t beat;
      beat.data = pattern(beat_id);
      beat.sym_start = (n == 0) ? first_sym_start : 1'b0;
      beat.slot_start = (n == 0) ? first_slot_start : 1'b0;
      beat_id++;
      send_queue.push_back(beat);
    end
  endtask

  // Drives the head of the queue, holding it until it is taken.
  always @(negedge clk) begin
    if (mf_valid && mf_ready_at_edge)
      void'(send_queue.pop_front());
    if (send_queue.size() > 0 && ($urandom % 100) < valid_percent) begin
      mf_valid <= 1'b1;
      mf_data <= send_queue[0].data;
      mf_sym_start <= send_queue[0].sym_start;
      mf_slot_start <= send_queue[0].slot_start;
    end else if (!(mf_valid && !mf_ready_at_edge)) begin
      mf_valid <= 1'b0;
    end
  end

  // EXPECTED SYMBOLS

  typedef struct {
    logic [255:0] beats [BEATS];
    logic         slot_start;
  } symbol_t;

  symbol_t expected [$];
  symbol_t building;
  int      building_count = 0;
  int      framing_expected = 0;
  int      framing_seen = 0;
  int      stall_cycles = 0;
  logic    mf_ready_at_edge = 1'b0;

  always @(posedge clk) begin
    mf_ready_at_edge <= mf_ready;
    if (rst_n && err_framing)
      framing_seen++;
    if (mf_valid && !mf_ready && rst_n)
      stall_cycles++;
    if (mf_valid && mf_ready) begin
      if (mf_sym_start || building_count == 0) begin
        if ((mf_sym_start && building_count != 0) || (!mf_sym_start && building_count == 0))
          framing_expected++;
        building_count = 0;
        building.slot_start = mf_slot_start;
      end
      building.beats[building_count] = mf_data;
      building_count++;
      if (building_count == BEATS) begin
        expected.push_back(building);
        building_count = 0;
      end
    end
  end

  // No write to a bank that is offered for reading, and no read of a bank being written.
  for (genvar l = 0; l < LANES; l++) begin : g_monitor
    always @(posedge clk) begin
      if (rst_n && dut.g_lane[l].active && dut.g_lane[l].bank == dut.read_bank && sym_avail) begin
        $display("ERROR lane %0d still writing the bank offered for reading at %0t", l, $time);
        errors++;
      end
      if (rst_n && ((dut.g_lane[l].write0 && dut.g_lane[l].read0) || (dut.g_lane[l].write1 && dut.g_lane[l].read1))) begin
        $display("ERROR lane %0d reads and writes one macro at %0t", l, $time);
        errors++;
      end
    end
  end

  // READER

  int read_delay_max = 20;
  int symbols_read = 0;
  logic reader_abort = 1'b0;
  logic reading = 1'b0;

  task automatic read_symbol();
    symbol_t symbol;
    if (expected.size() == 0) begin
      $display("ERROR sym_avail with no complete symbol at %0t", $time);
      errors++;
      return;
    end
    symbol = expected.pop_front();
    reading = 1'b1;
    if (sym_slot_start !== symbol.slot_start) begin
      $display("ERROR sym_slot_start %b, expected %b at %0t", sym_slot_start, symbol.slot_start, $time);
      errors++;
    end
    for (int a = 0; a <= BEATS; a++) begin
      @(negedge clk);
      if (reader_abort) begin
        reading = 1'b0;
        return;
      end
      if (a > 0) begin
        int q = (a - 1) / 4;
        int w = (a - 1) % 4;
        for (int l = 0; l < LANES; l++) begin
          logic [63:0] want = symbol.beats[4*q + l][64*w +: 64];
          if (rd_data[64*l +: 64] !== want) begin
            if (errors < 10)
              $display("ERROR lane %0d address %0d: %h, expected %h at %0t", l, a - 1,
                       rd_data[64*l +: 64], want, $time);
            errors++;
          end
        end
      end
      rd_en = a < BEATS;
      rd_addr = 8'(a);
    end
    rd_en = 1'b0;
    sym_release = 1'b1;
    @(negedge clk);
    sym_release = 1'b0;
    symbols_read++;
    reading = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (sym_avail && rst_n && !reader_abort) begin
        repeat ($urandom % (read_delay_max + 1)) @(negedge clk);
        read_symbol();
      end
    end
  end

  task automatic wait_drained(input int bound_cycles);
    int cycles = 0;
    while ((send_queue.size() > 0 || expected.size() > 0 || mf_valid || reading) && cycles < bound_cycles) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    if (cycles >= bound_cycles) begin
      $display("ERROR not drained: %0d beats queued, %0d symbols unread", send_queue.size(), expected.size());
      errors++;
    end
  endtask

  task automatic check_framing(input string what);
    if (framing_seen != framing_expected) begin
      $display("ERROR %s: %0d framing errors, expected %0d", what, framing_seen, framing_expected);
      errors++;
    end
  endtask

  // SEQUENCE

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    if (mf_ready !== 1'b0) begin
      $display("ERROR mf_ready in reset");
      errors++;
    end
    rst_n = 1'b1;

    // fill and ping-pong, reader slow enough to stall the stream
    read_delay_max = 600;
    queue_beats(BEATS, 1'b1, 1'b1);
    queue_beats(BEATS, 1'b1, 1'b0);
    queue_beats(BEATS, 1'b1, 1'b0);
    queue_beats(BEATS, 1'b1, 1'b1);
    wait_drained(20000);
    $display("ping-pong: %0d symbols read, %0d stall cycles", symbols_read, stall_cycles);
    if (stall_cycles == 0) begin
      $display("ERROR no backpressure seen");
      errors++;
    end
    check_framing("ping-pong");

    // random gaps on both sides
    valid_percent = 60;
    read_delay_max = 50;
    for (int s = 0; s < 4; s++)
      queue_beats(BEATS, 1'b1, s == 0);
    wait_drained(20000);
    check_framing("gaps");
    $display("gaps: %0d symbols read", symbols_read);

    // framing: restart at beat 100, restart at beat 1, missing start
    valid_percent = 100;
    queue_beats(100, 1'b1, 1'b0);
    queue_beats(BEATS, 1'b1, 1'b1);
    queue_beats(1, 1'b1, 1'b0);
    queue_beats(BEATS, 1'b1, 1'b0);
    queue_beats(BEATS, 1'b0, 1'b0);
    wait_drained(20000);
    check_framing("framing");
    $display("framing: %0d symbols read", symbols_read);
    if (framing_expected != 3) begin
      $display("ERROR framing scenario made %0d errors, expected 3", framing_expected);
      errors++;
    end

    // core reset in mid-traffic, then a transfer in the first cycle after it
    read_delay_max = 0;
    queue_beats(BEATS, 1'b1, 1'b1);
    queue_beats(BEATS, 1'b1, 1'b0);
    repeat (300) @(negedge clk);
    #100;
    rst_n = 1'b0;
    reader_abort = 1'b1;
    #1;
    if (mf_ready !== 1'b0) begin
      $display("ERROR mf_ready not dropped with the reset");
      errors++;
    end
    @(negedge clk);
    send_queue.delete();
    expected.delete();
    building_count = 0;
    rd_en = 1'b0;
    queue_beats(BEATS, 1'b1, 1'b1);
    repeat (3) @(negedge clk);
    if (mf_ready !== 1'b0 || sym_avail !== 1'b0) begin
      $display("ERROR in reset: mf_ready %b, sym_avail %b", mf_ready, sym_avail);
      errors++;
    end
    rst_n = 1'b1;
    reader_abort = 1'b0;
    #1;
    if (mf_ready !== 1'b1 || mf_valid !== 1'b1) begin
      $display("ERROR no transfer offered in the first cycle after reset");
      errors++;
    end
    wait_drained(20000);
    check_framing("reset");

    $display("symbols read %0d, framing errors %0d", symbols_read, framing_seen);
    if (symbols_read != 12) begin
      $display("ERROR %0d symbols read, expected 12", symbols_read);
      errors++;
    end
    if (errors == 0)
      $display("PASS input_tb");
    else
      $display("FAIL input_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL input_tb: watchdog");
    $finish;
  end

endmodule
