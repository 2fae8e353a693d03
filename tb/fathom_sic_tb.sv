// Self-checking top-level testbench of fathom_sic, driven by the vectors in tests/cases.
module fathom_sic_tb;

  // VECTOR LAYOUT
  localparam int MF_DEPTH = 16384;
  localparam int GRAM_DEPTH = 8192;
  localparam int OUT_DEPTH = 16384;
  localparam int EVENT_DEPTH = 512;
  localparam int META_DEPTH = 128;
  localparam int MAX_SEGMENTS = 8;
  localparam int META_HEADER = 6;
  localparam int META_PER_SEGMENT = 11;
  localparam logic [31:0] NEVER = 32'hFFFF_FFFF;
  localparam int GRAM_BEATS_PER_SLOT = 272;
  localparam int SUBCARRIERS = 192;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_AHB_RESET = 2;

  localparam int FLAG_FIGURE = 1;
  localparam int FLAG_SHORT_RESET = 2;

  localparam int CARRY_MF = 1;
  localparam int CARRY_GRAM = 2;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_MOD = 12'h008;
  localparam logic [11:0] ADDRESS_V_INIT = 12'h00C;
  localparam logic [11:0] ADDRESS_V_MIN = 12'h010;
  localparam logic [11:0] ADDRESS_S_MIN = 12'h014;
  localparam logic [11:0] ADDRESS_MU_MIN = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_SYM_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_ERROR = 12'h02C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h1F0;
  localparam logic [31:0] ID_VALUE = 32'h0F51_0001;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [255:0] mf_data = '0;
  logic mf_valid = 1'b0;
  logic mf_ready;
  logic mf_sym_start = 1'b0;
  logic mf_slot_start = 1'b0;
  logic [1:0] mf_slot_id = 2'd0;
  logic [127:0] gram_data = '0;
  logic gram_valid = 1'b0;
  logic gram_ready;
  logic gram_slot_start = 1'b0;
  logic [1:0] gram_slot_id = 2'd0;
  logic [159:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_header;
  logic out_last;
  logic [511:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_out_data;
  logic pt_out_valid;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
  logic [291:0] mf_mem [MF_DEPTH];
  logic [170:0] gram_mem [GRAM_DEPTH];
  logic [161:0] out_mem [OUT_DEPTH];
  logic [79:0] event_mem [EVENT_DEPTH];
  logic [31:0] meta [META_DEPTH];

  string test_name;
  int seed;
  real period_ns;
  int segments;
  int mf_gap_pct;
  int gram_gap_pct;
  int out_stall_pct;
  int flags;
  logic [31:0] error_bits;
  int mf_count [MAX_SEGMENTS];
  int gram_count [MAX_SEGMENTS];
  int out_count [MAX_SEGMENTS];
  int event_count [MAX_SEGMENTS];
  logic [31:0] reset_beat [MAX_SEGMENTS];
  int reset_delay [MAX_SEGMENTS];
  int symbol_count [MAX_SEGMENTS];
  int slot_count [MAX_SEGMENTS];
  int carry [MAX_SEGMENTS];
  int mf_dropped [MAX_SEGMENTS];
  int gram_dropped [MAX_SEGMENTS];
  int mf_base [MAX_SEGMENTS];
  int gram_base [MAX_SEGMENTS];
  int out_base [MAX_SEGMENTS];
  int event_base [MAX_SEGMENTS];

  // RUN STATE
  int segment = 0;
  bit drive = 1'b0;
  bit checking = 1'b0;
  bit ahb_checking = 1'b0;
  int errors = 0;
  longint cycle = 0;
  int received [MAX_SEGMENTS];
  longint last_cycle [64];
  int last_total = 0;
  bit events_done = 1'b0;
  bit finished = 1'b0;

  // ERRORS
  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  function automatic bit chance(input int percent);
    return percent > 0 && $urandom_range(99, 0) < percent;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9;
    end
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // MATCHED-FILTER DRIVER
  // A segment that carries a stream goes on with the beats that the segment before left untaken,
  // which lie just below its own, so its index starts below 0.
  int mf_index = 0;
  int mf_first = 0;
  int mf_segment = 0;
  longint mf_first_cycle = -1;

  always @(posedge core_clk) begin
    bit offered;
    logic [291:0] beat;

    offered = mf_valid;
    if (mf_segment != segment) begin
      mf_index = (carry[segment] & CARRY_MF) != 0 ? mf_base[mf_segment] + mf_index - mf_base[segment] : 0;
      mf_first = mf_index;
      mf_segment = segment;
      mf_first_cycle = -1;
      offered = 1'b0;
    end else if (mf_valid && mf_ready) begin
      if (mf_index == mf_first) begin
        mf_first_cycle = cycle;
      end
      mf_index++;
      offered = 1'b0;
    end

    if (!offered) begin
      beat = mf_mem[mf_base[mf_segment] + mf_index];
      if (drive && mf_index < mf_count[mf_segment] && (mf_index == mf_first || !chance(mf_gap_pct))
          && int'(beat[291:260]) <= received[mf_segment]) begin
        {mf_slot_id, mf_slot_start, mf_sym_start, mf_data} <= beat[259:0];
        mf_valid <= 1'b1;
      end else begin
        mf_valid <= 1'b0;
      end
    end
  end

  // GRAM DRIVER
  // A beat with a delay is offered that many cycles after the transfer of the beat before.
  int gram_index = 0;
  int gram_first = 0;
  int gram_segment = 0;
  longint gram_first_cycle = -1;
  longint gram_taken_cycle = 0;

  always @(posedge core_clk) begin
    bit offered;
    logic [170:0] beat;

    offered = gram_valid;
    if (gram_segment != segment) begin
      gram_index = (carry[segment] & CARRY_GRAM) != 0 ? gram_base[gram_segment] + gram_index - gram_base[segment] : 0;
      gram_first = gram_index;
      gram_segment = segment;
      gram_first_cycle = -1;
      offered = 1'b0;
    end else if (gram_valid && gram_ready) begin
      if (gram_index == gram_first) begin
        gram_first_cycle = cycle;
      end
      gram_index++;
      gram_taken_cycle = cycle;
      offered = 1'b0;
    end

    if (!offered) begin
      beat = gram_mem[gram_base[gram_segment] + gram_index];
      if (drive && gram_index < gram_count[gram_segment]
          && (gram_index == gram_first || !chance(gram_gap_pct))
          && int'(beat[162:131]) <= received[gram_segment]
          && cycle >= gram_taken_cycle + longint'(beat[170:163])) begin
        {gram_slot_id, gram_slot_start, gram_data} <= beat[130:0];
        gram_valid <= 1'b1;
      end else begin
        gram_valid <= 1'b0;
      end
    end
  end

  // OUTPUT MONITOR
  logic [161:0] out_held = '0;
  bit out_waiting = 1'b0;

  always @(posedge core_clk) begin
    logic [161:0] expected;
    logic [161:0] got;

    got = {out_last, out_header, out_data};
    if (checking && out_waiting && core_rst_n && (out_valid !== 1'b1 || got !== out_held)) begin
      fail($sformatf("output beat withdrawn or changed while out_ready was 0: held %h, now valid %b %h",
                     out_held, out_valid, got));
    end
    out_waiting = out_valid === 1'b1 && !out_ready && core_rst_n;
    out_held = got;

    if (checking && out_valid === 1'b1 && out_ready) begin
      if (received[segment] >= out_count[segment]) begin
        fail($sformatf("segment %0d: unexpected output beat %0d, got %h", segment, received[segment], got));
      end else begin
        expected = out_mem[out_base[segment] + received[segment]];
        if (got !== expected) begin
          fail($sformatf("segment %0d beat %0d: expected %h got %h", segment, received[segment], expected, got));
        end
      end
      if (out_last === 1'b1 && last_total < 64) begin
        last_cycle[last_total] = cycle;
        last_total++;
      end
      received[segment] = received[segment] + 1;
    end
    out_ready <= !chance(out_stall_pct);
  end

  // PORTS IN CORE RESET
  int reset_edges = 0;
  logic core_rst_sampled = 1'b0;
  longint release_edge = 0;

  always @(posedge core_clk) begin
    core_rst_sampled <= core_rst_n;
    if (core_rst_n && !core_rst_sampled) begin
      release_edge <= cycle;
    end
  end

  // The pin passes the synchronizer's two stages and the core reset register before the core is
  // in reset, so the ports are 0 from the fourth edge at which it is low.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3 && (mf_ready !== 1'b0 || gram_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("core reset at a clock edge: mf_ready %b gram_ready %b out_valid %b",
                       mf_ready, gram_ready, out_valid));
      end
    end
  end

  // SLOT STARTS AT THE PINS
  // Slot starts taken in the segment, less those that the pairing drops. A Gram slot is new when
  // its first beat comes at position 0 of the loader's count, and a slot start elsewhere restarts
  // the slot. A new Gram slot needs the buffer that the slot two back holds until the next symbol
  // slot starts, which needs that slot's whole first symbol, so the Gram stream leads the symbol
  // slots with a whole first symbol by one at most. The symbol stream may lead by two slot
  // starts, and mf_ready is then 0 until the next Gram slot starts.
  int lead_segment = 0;
  int mf_slots = 0;
  int mf_slots_whole = 0;
  int mf_beat = 0;
  bit mf_first_symbol = 1'b0;
  int gram_slots = 0;
  int gram_position = -1;

  always @(posedge core_clk) begin
    int mf_kept;
    int gram_kept;

    if (lead_segment != segment) begin
      lead_segment = segment;
      mf_slots = 0;
      mf_slots_whole = 0;
      mf_beat = 0;
      mf_first_symbol = 1'b0;
      gram_slots = 0;
      gram_position = -1;
    end
    mf_kept = mf_slots > mf_dropped[segment] ? mf_slots - mf_dropped[segment] : 0;
    gram_kept = gram_slots > gram_dropped[segment] ? gram_slots - gram_dropped[segment] : 0;
    if (checking && core_rst_n && mf_kept - gram_kept >= 2 && mf_ready === 1'b1) begin
      fail($sformatf("mf_ready 1 while the symbol stream is two slots ahead (%0d symbol and %0d Gram slots)",
                     mf_kept, gram_kept));
    end

    if (mf_valid && mf_ready) begin
      if (mf_sym_start) begin
        mf_slots += mf_slot_start;
        mf_first_symbol = mf_slot_start;
        mf_beat = 0;
      end
      mf_beat++;
      if (mf_beat == SUBCARRIERS && mf_first_symbol) begin
        mf_slots_whole++;
      end
    end
    if (gram_valid && gram_ready && (gram_slot_start || gram_position >= 0)) begin
      if (gram_position <= 0) begin
        gram_slots++;
        gram_kept = gram_slots > gram_dropped[segment] ? gram_slots - gram_dropped[segment] : 0;
        mf_kept = mf_slots_whole > mf_dropped[segment] ? mf_slots_whole - mf_dropped[segment] : 0;
        if (checking && gram_kept - mf_kept > 1) begin
          fail($sformatf("new Gram slot taken while its buffer is held (%0d Gram slots, %0d symbol slots with a whole first symbol)",
                         gram_kept, mf_kept));
        end
      end
      gram_position = gram_slot_start ? 1 : (gram_position + 1) % GRAM_BEATS_PER_SLOT;
    end
  end

  // PORTS CHANGE ONLY AT CORE_CLK EDGES
  logic [2:0] ports_after_edge;

  always @(posedge core_clk) begin
    #(period_ns * 0.1);
    ports_after_edge = {mf_ready, gram_ready, out_valid};
    #(period_ns * 0.3);
    check_ports_steady("between edges");
    #(period_ns * 0.45);
    check_ports_steady("before the next edge");
  end

  task automatic check_ports_steady(input string when);
    if (cycle >= 2 && {mf_ready, gram_ready, out_valid} !== ports_after_edge) begin
      fail($sformatf("mf_ready, gram_ready, out_valid changed %s: %b after the edge, now %b", when,
                     ports_after_edge, {mf_ready, gram_ready, out_valid}));
    end
  endtask

  // PASS-THROUGH
  logic [512:0] pt_sent [2];

  always @(posedge core_clk) begin
    logic [511:0] data;

    if (cycle >= 3) begin
      if (pt_out_data !== pt_sent[1][511:0]) begin
        fail($sformatf("pass-through data %h, sent two cycles earlier %h", pt_out_data, pt_sent[1][511:0]));
      end
      if (pt_out_valid !== pt_sent[1][512]) begin
        fail($sformatf("pass-through valid %b, sent two cycles earlier %b", pt_out_valid, pt_sent[1][512]));
      end
    end
    pt_sent[1] <= pt_sent[0];
    pt_sent[0] <= {pt_in_valid, pt_in_data};

    for (int word = 0; word < 16; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    pt_in_data <= data;
    pt_in_valid <= $urandom_range(1, 0) == 1;
  end

  // AHB-LITE MASTER
  always @(posedge hclk) begin
    if (ahb_checking && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // The master drives and samples at the falling edge of hclk, half a cycle away from the slave's
  // rising edge, so that no ordering between bench and design processes matters.
  logic [31:0] ahb_read_data;
  bit ahb_aligned = 1'b0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size);
    if (!ahb_aligned) begin
      @(negedge hclk);
    end
    ahb_aligned = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_read_data = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data, 3'b010);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    ahb_transfer(1'b0, address, 32'h0, 3'b010);
    if (ahb_read_data !== expected) begin
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, ahb_read_data, expected));
    end
  endtask

  task automatic ahb_reset_pulse();
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_aligned = 1'b1;
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values(input string what);
    ahb_expect(ADDRESS_CTRL, 32'h0000_0E00, what);
    ahb_expect(ADDRESS_MOD, 32'h0, what);
    ahb_expect(ADDRESS_V_INIT, 32'h0000_8000, what);
    ahb_expect(ADDRESS_V_MIN, 32'h0000_0040, what);
    ahb_expect(ADDRESS_S_MIN, 32'h0000_0010, what);
    ahb_expect(ADDRESS_MU_MIN, 32'h0000_0800, what);
  endtask

  task automatic check_bus_rules();
    ahb_transfer(1'b1, ADDRESS_MOD, 32'h0000_FFFF, 3'b001);
    ahb_expect(ADDRESS_MOD, 32'h0, "halfword write ignored");
    ahb_write(ADDRESS_UNMAPPED, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_UNMAPPED, 32'h0, "unmapped address");
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID is read-only");
    ahb_expect(ADDRESS_ID | 12'h003, ID_VALUE, "address bits 1:0 ignored");
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_expect(ADDRESS_CTRL, 32'h0, "syms_per_slot 0 reads back as 0");
    ahb_write(ADDRESS_CTRL, 32'h0000_0E00);
  endtask

  task automatic run_event(input logic [79:0] entry);
    logic [3:0] op;
    logic [11:0] address;
    logic [31:0] data;

    op = entry[47:44];
    address = entry[43:32];
    data = entry[31:0];
    case (op)
      OP_WRITE: ahb_write(address, data);
      OP_READ: ahb_expect(address, data, $sformatf("segment %0d event", segment));
      OP_AHB_RESET: ahb_reset_pulse();
      default: fail($sformatf("unknown event %h", entry));
    endcase
  endtask

  task automatic run_events(input int seg, input bit opening);
    for (int index = 0; index < event_count[seg]; index++) begin
      logic [79:0] entry;
      entry = event_mem[event_base[seg] + index];
      if ((entry[79:48] == 32'h0) == opening) begin
        if (!opening) begin
          wait (received[seg] >= int'(entry[79:48]));
        end
        run_event(entry);
      end
    end
  endtask

  // VECTOR FILES
  task automatic load_vectors();
    int position;
    $readmemh($sformatf("tests/cases/%s/meta.hex", test_name), meta);
    $readmemh($sformatf("tests/cases/%s/mf.hex", test_name), mf_mem);
    $readmemh($sformatf("tests/cases/%s/gram.hex", test_name), gram_mem);
    $readmemh($sformatf("tests/cases/%s/out.hex", test_name), out_mem);
    $readmemh($sformatf("tests/cases/%s/events.hex", test_name), event_mem);
    segments = meta[0];
    mf_gap_pct = meta[1];
    gram_gap_pct = meta[2];
    out_stall_pct = meta[3];
    flags = meta[4];
    error_bits = meta[5];
    if (segments < 1 || segments > MAX_SEGMENTS) begin
      $display("BENCH FAIL: %0d segments in tests/cases/%s", segments, test_name);
      $finish;
    end
    for (int seg = 0; seg < segments; seg++) begin
      position = META_HEADER + META_PER_SEGMENT * seg;
      mf_count[seg] = meta[position];
      gram_count[seg] = meta[position + 1];
      out_count[seg] = meta[position + 2];
      event_count[seg] = meta[position + 3];
      reset_beat[seg] = meta[position + 4];
      reset_delay[seg] = meta[position + 5];
      symbol_count[seg] = meta[position + 6];
      slot_count[seg] = meta[position + 7];
      carry[seg] = meta[position + 8];
      mf_dropped[seg] = meta[position + 9];
      gram_dropped[seg] = meta[position + 10];
      mf_base[seg] = seg == 0 ? 0 : mf_base[seg - 1] + mf_count[seg - 1];
      gram_base[seg] = seg == 0 ? 0 : gram_base[seg - 1] + gram_count[seg - 1];
      out_base[seg] = seg == 0 ? 0 : out_base[seg - 1] + out_count[seg - 1];
      event_base[seg] = seg == 0 ? 0 : event_base[seg - 1] + event_count[seg - 1];
      received[seg] = 0;
    end
  endtask

  // SEGMENTS
  // The reset falls between core_clk edges. A short reset is two core_clk cycles long and lies
  // between a rising and the next falling edge of hclk. Beats taken in the three cycles before
  // the core is in reset belong to the old segment, so the streams switch only after them.
  task automatic assert_core_reset(input int seg);
    if ((flags & FLAG_SHORT_RESET) != 0) begin
      @(posedge hclk);
      #0.05;
      core_rst_n = 1'b0;
      fork
        begin
          #(2.0 * period_ns);
          core_rst_n = 1'b1;
        end
      join_none
    end else begin
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
    end
    repeat (3) @(posedge core_clk);
    #(period_ns * 0.2);
    segment = seg;
  endtask

  task automatic release_core_reset(input int seg);
    if (core_rst_n !== 1'b1) begin
      repeat (8) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    checking = 1'b1;
    fork
      begin
        ahb_expect(ADDRESS_ID, ID_VALUE, "ID in the first hclk cycle after the core reset");
      end
      begin
        repeat (8) @(posedge core_clk);
        if (mf_first < mf_count[seg] && mf_mem[mf_base[seg] + mf_first][291:260] == 0
            && mf_first_cycle != release_edge + 3) begin
          fail($sformatf("first mf transfer at edge %0d after the core reset release, expected 4",
                         mf_first_cycle - release_edge + 1));
        end
        if (gram_first < gram_count[seg] && gram_mem[gram_base[seg] + gram_first][162:131] == 0
            && gram_first_cycle != release_edge + 3) begin
          fail($sformatf("first Gram transfer at edge %0d after the core reset release, expected 4",
                         gram_first_cycle - release_edge + 1));
        end
      end
    join
  endtask

  task automatic run_segment(input int seg);
    fork
      run_events(seg, 1'b0);
      begin
        if (reset_beat[seg] != NEVER) begin
          wait (received[seg] >= int'(reset_beat[seg]));
          repeat (reset_delay[seg]) @(posedge core_clk);
        end else begin
          wait (received[seg] >= out_count[seg]);
        end
      end
    join
  endtask

  task automatic final_checks(input int seg);
    repeat (60) @(posedge hclk);
    ahb_expect(ADDRESS_STATUS, 32'h1, "STATUS at the end");
    ahb_expect(ADDRESS_SYM_COUNT, symbol_count[seg], "SYM_COUNT at the end");
    ahb_expect(ADDRESS_SLOT_COUNT, slot_count[seg], "SLOT_COUNT at the end");
    ahb_expect(ADDRESS_ERROR, error_bits, "ERROR at the end");
    if (error_bits != 0) begin
      ahb_write(ADDRESS_ERROR, 32'h1);
      repeat (30) @(posedge hclk);
      ahb_expect(ADDRESS_ERROR, error_bits & ~32'h1, "ERROR after writing 1 to bit 0");
      ahb_write(ADDRESS_ERROR, error_bits);
      repeat (30) @(posedge hclk);
      ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR after writing 1 to every bit");
    end
    repeat (2000) @(posedge core_clk);
    if (mf_index != mf_count[seg]) begin
      fail($sformatf("%0d of %0d mf beats taken", mf_index, mf_count[seg]));
    end
    if (gram_index != gram_count[seg]) begin
      fail($sformatf("%0d of %0d Gram beats taken", gram_index, gram_count[seg]));
    end
  endtask

  task automatic report_figure(input int seg);
    int first;
    int per_slot;
    if ((flags & FLAG_FIGURE) != 0 && symbol_count[seg] >= 4) begin
      per_slot = symbol_count[seg] / slot_count[seg];
      first = per_slot - 1;
      $display("FIGURE symbol_cycles %0d",
               (last_cycle[last_total - 1] - last_cycle[first]) / (last_total - 1 - first));
    end
  endtask

  // WATCHDOG
  initial begin
    int seen;
    int quiet;
    seen = 0;
    quiet = 0;
    forever begin
      repeat (10000) @(posedge core_clk);
      if (!finished) begin
        int total;
        total = 0;
        for (int seg = 0; seg < MAX_SEGMENTS; seg++) begin
          total += received[seg];
        end
        quiet = total == seen ? quiet + 1 : 0;
        seen = total;
        if (quiet >= 15 || cycle > 3_000_000) begin
          $display("BENCH FAIL: watchdog at cycle %0d, %0d output beats in segment %0d", cycle,
                   received[segment], segment);
          $finish;
        end
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_vectors();
    $display("run %s seed %0d: %0d segments", test_name, seed, segments);

    // Ready is unknown at power-up until the core reset has passed its second flop, so the
    // streams start after the second core_clk edge (interface document, Reset).
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    drive = 1'b1;
    repeat (4) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_aligned = 1'b1;
    ahb_checking = 1'b1;
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after the AHB reset");
    check_reset_values("reset value");
    ahb_expect(ADDRESS_STATUS, 32'h0, "STATUS in core reset");
    ahb_expect(ADDRESS_SYM_COUNT, 32'h0, "SYM_COUNT in core reset");
    ahb_expect(ADDRESS_SLOT_COUNT, 32'h0, "SLOT_COUNT in core reset");
    ahb_expect(ADDRESS_ERROR, 32'h0, "ERROR in core reset");
    check_bus_rules();

    for (int seg = 0; seg < segments; seg++) begin
      if (seg > 0) begin
        assert_core_reset(seg);
      end
      run_events(seg, 1'b1);
      release_core_reset(seg);
      run_segment(seg);
      $display("segment %0d: %0d of %0d output beats checked", seg, received[seg], out_count[seg]);
    end

    final_checks(segments - 1);
    report_figure(segments - 1);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
