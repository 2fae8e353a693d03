// Matched-filter input with per-lane packing into ping-pong symbol buffers.
module sic_input #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_rst_n,
  input  logic                 scan_en,

  input  logic [255:0]         mf_data,
  input  logic                 mf_valid,
  output logic                 mf_ready,
  input  logic                 mf_sym_start,
  input  logic                 mf_slot_start,
  input  logic [1:0]           mf_slot_id,

  output logic                 pair_wait,
  output logic [1:0]           pair_id,
  input  logic                 pair_accept,
  input  logic                 pair_drop,
  output logic                 slot_taken,
  input  logic                 lead_hold,

  output logic                 sym_avail,
  output logic                 sym_slot_start,
  input  logic                 sym_release,

  input  logic                 rd_en,
  input  logic [7:0]           rd_addr,
  output logic [LANES*64-1:0]  rd_data,

  output logic                 err_framing
);

  localparam int LAST_BEAT = 191;

  // SKID REGISTER

  logic         ready_q;
  logic         pin_take;
  logic [255:0] skid_data;
  logic         skid_sym_start;
  logic         skid_slot_start;
  logic [1:0]   skid_slot_id;
  logic         skid_valid;
  logic [255:0] head_data;
  logic         head_sym_start;
  logic         head_slot_start;
  logic [1:0]   head_slot_id;
  logic         head_valid;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         take;

  assign pin_take = mf_valid & ready_q;
  assign head_free = !head_valid | take;
  assign head_load = head_free & (skid_valid | pin_take);
  assign skid_load = pin_take & !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= mf_data;
      skid_sym_start <= mf_sym_start;
      skid_slot_start <= mf_slot_start;
      skid_slot_id <= mf_slot_id;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_sym_start <= skid_sym_start;
        head_slot_start <= skid_slot_start;
        head_slot_id <= skid_slot_id;
      end else begin
        head_data <= mf_data;
        head_sym_start <= mf_sym_start;
        head_slot_start <= mf_slot_start;
        head_slot_id <= mf_slot_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (head_free)
        head_valid <= skid_valid | pin_take;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next & !lead_hold;
    end
  end

  // No transfer while the core is in reset.
  assign mf_ready = ready_q & rst_n;

  // SLOT PAIRING

  // After a core reset the beats up to the first slot start are discarded. That beat then
  // waits until the pairing with the Gram stream keeps its slot or drops it, and a dropped
  // slot is discarded up to the next slot start in the same way.
  logic paired;
  logic head_slot_begin;
  logic place;
  logic discard;

  assign head_slot_begin = head_sym_start & head_slot_start;
  assign pair_wait = !paired & head_valid & head_slot_begin;
  assign pair_id = head_slot_id;
  assign discard = !paired & head_valid & (!head_slot_begin | pair_drop);
  assign take = place | discard;

  always_ff @(posedge clk) begin
    if (!rst_n)
      paired <= 1'b0;
    else if (pair_accept)
      paired <= 1'b1;
  end

  // Slot starts as the beats are taken, for the lead over the Gram stream. The count follows
  // the framing rules of the placement below, from the paired slot start on.
  logic [7:0] pin_count;
  logic [7:0] pin_index;

  assign pin_index = mf_sym_start ? 8'd0 : pin_count;
  assign slot_taken = paired & pin_take & mf_slot_start & (pin_index == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_count <= 8'd0;
    else if (pin_take)
      pin_count <= (pin_index == 8'(LAST_BEAT)) ? 8'd0 : pin_index + 8'd1;
  end

  // BEAT PLACEMENT

  logic [7:0]       beat_count;
  logic [7:0]       beat_index;
  logic             beat_last;
  logic             write_bank;
  logic [1:0]       bank_full;
  logic [1:0]       bank_slot_start;
  logic [LANES-1:0] pack_load;

  assign beat_index = head_sym_start ? 8'd0 : beat_count;
  assign beat_last = beat_index == 8'(LAST_BEAT);
  assign place = |pack_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      err_framing <= 1'b0;
    end else begin
      err_framing <= place & (head_sym_start ? beat_count != 8'd0 : beat_count == 8'd0);

      if (place) begin
        if (beat_last)
          beat_count <= 8'd0;
        else
          beat_count <= beat_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_slot_start <= 2'b00;
    else if (place && beat_index == 8'd0)
      bank_slot_start[write_bank] <= head_slot_start;
  end

  // LANE READY FLAGS

  // The packing clock gates sit far from this logic and are clocked early, so their enables
  // come from flags registered a cycle ahead. A lane's ready flag says that it takes the head
  // beat unless that beat starts a symbol, and start_ready that lane 0 takes a symbol start.
  logic             paired_next;
  logic             write_bank_next;
  logic [1:0]       bank_full_next;
  logic [1:0]       count_next;
  logic             open_next;
  logic [LANES-1:0] busy_next;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_shift;
  logic [LANES-1:0] lane_ready;
  logic             start_ready;

  assign paired_next = paired | pair_accept;
  assign write_bank_next = (place & beat_last) ? !write_bank : write_bank;
  assign count_next = place ? beat_index[1:0] + 2'd1 : beat_count[1:0];
  assign open_next = paired_next & !bank_full_next[write_bank_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
      start_ready <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++)
        lane_ready[l] <= open_next & !busy_next[l] & (count_next == 2'(l));
      start_ready <= open_next & !busy_next[0];
    end
  end

  // There are two copies of the busy flags, one for the gate enables and one for the load
  // select of the wide beat registers, so that each gate enable starts at a flop of its own.
  // The keep attribute stops synthesis from merging these equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= '0;
      lane_shift <= '0;
    end else begin
      lane_busy <= busy_next;
      lane_shift <= busy_next;
    end
  end

  // LANE PACKING

  logic read_bank;
  logic read_bank_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         pack_clk;
    logic         active;
    logic         bank;
    logic [1:0]   word;
    logic [5:0]   subcarrier;
    logic [255:0] data;
    logic         write0;
    logic         write1;
    logic         read0;
    logic         read1;
    logic [7:0]   write_addr;
    logic [63:0]  rdata0;
    logic [63:0]  rdata1;

    // A symbol start always goes to lane 0.
    assign pack_load[l] = head_valid & (head_sym_start ? (l == 0) & start_ready : lane_ready[l]);

    // The beat register is clocked when a beat is loaded and while it shifts.
    sic_clock_gate u_gate (
      .clk(clk),
      .enable(pack_load[l] | lane_busy[l] | !gate_rst_n),
      .test_enable(scan_en),
      .gated_clk(pack_clk)
    );

    // Words shift down after each write, so the banks take the lowest word straight from the
    // register. The top word is needed only until the first shift, so it follows the head. A
    // lane never loads while busy, so its busy flag tells a load from a shift.
    always_ff @(posedge pack_clk) begin
      data[255:192] <= head_data[255:192];

      if (!lane_shift[l]) begin
        data[191:0] <= head_data[191:0];
        subcarrier <= beat_index[7:2];
        bank <= write_bank;
      end else begin
        data[191:0] <= data[255:64];
      end
    end

    // one 64-bit word a cycle, lowest first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
        word <= 2'd0;
      end else if (pack_load[l]) begin
        active <= 1'b1;
        word <= 2'd0;
      end else if (active) begin
        word <= word + 2'd1;
        if (word == 2'd3)
          active <= 1'b0;
      end
    end

    assign busy_next[l] = pack_load[l] | (active & !word[1]);

    // buffer ports
    assign write0 = active & !bank;
    assign write1 = active & bank;
    assign read0 = rd_en & !read_bank;
    assign read1 = rd_en & read_bank;
    assign write_addr = {subcarrier, word};

    sic_sram_256x64 u_buf0 (
      .clk(clk),
      .ce(write0 | read0),
      .we(write0),
      .addr(write0 ? write_addr : rd_addr),
      .wdata(data[63:0]),
      .rdata(rdata0)
    );

    sic_sram_256x64 u_buf1 (
      .clk(clk),
      .ce(write1 | read1),
      .we(write1),
      .addr(write1 ? write_addr : rd_addr),
      .wdata(data[63:0]),
      .rdata(rdata1)
    );

    assign rd_data[64*l +: 64] = read_bank_q ? rdata1 : rdata0;
  end

  // SYMBOL HAND-OVER

  // The last beat's words are still being written for four cycles after it is taken,
  // so the bank is marked full only once the last lane has finished.
  logic [3:0] complete_delay;
  logic       complete_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_delay <= 4'd0;
      complete_bank <= 1'b0;
    end else begin
      complete_delay <= {complete_delay[2:0], place & beat_last};
      if (place & beat_last)
        complete_bank <= write_bank;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (complete_delay[3] && complete_bank == 1'(b))
        bank_full_next[b] = 1'b1;
      else if (sym_release && read_bank == 1'(b))
        bank_full_next[b] = 1'b0;
      else
        bank_full_next[b] = bank_full[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      bank_full <= bank_full_next;
      write_bank <= write_bank_next;

      if (sym_release)
        read_bank <= !read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en)
      read_bank_q <= read_bank;
  end

  assign sym_avail = bank_full[read_bank];
  assign sym_slot_start = bank_slot_start[read_bank];

endmodule
