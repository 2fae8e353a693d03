// Gram stream loader with the noise variance, exponent and valid bit of every RB.
module sic_gram_load (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] gram_data,
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic         gram_slot_start,
  input  logic [1:0]   gram_slot_id,

  output logic         pair_wait,
  output logic [1:0]   pair_id,
  input  logic         pair_accept,
  input  logic         pair_drop,
  output logic         slot_taken,

  output logic         restart_hold,
  input  logic         readers_idle,

  output logic         l_en,
  output logic         l_par,
  output logic [7:0]   l_addr,
  output logic [127:0] l_wdata,
  input  logic         l_gnt,

  input  logic [1:0]   slot_release,
  output logic [31:0]  rb_valid,

  input  logic         s_par,
  input  logic [3:0]   s_rb,
  output logic [15:0]  s_value,
  input  logic         eg_par,
  input  logic [3:0]   eg_rb,
  output logic [1:0]   eg_value,

  output logic         err_framing
);

  // SKID REGISTER

  logic         ready_q;
  logic         pin_take;
  logic [127:0] skid_data;
  logic         skid_slot_start;
  logic [1:0]   skid_slot_id;
  logic         skid_valid;
  logic [127:0] head_data;
  logic         head_slot_start;
  logic [1:0]   head_slot_id;
  logic         head_valid;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         take;
  logic         pin_new_slot;
  logic         buffer_held_next;

  assign pin_take = gram_valid & ready_q;
  assign head_free = !head_valid | take;
  assign head_load = head_free & (skid_valid | pin_take);
  assign skid_load = pin_take & !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  // Every accepted beat is written to the skid, whose valid bit alone says whether it is held.
  // A beat is accepted only while the skid is empty, and the enable then no longer waits for the
  // store's grant of this cycle, which set the block's worst path into 128 flops.
  always_ff @(posedge clk) begin
    if (pin_take) begin
      skid_data <= gram_data;
      skid_slot_start <= gram_slot_start;
      skid_slot_id <= gram_slot_id;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_slot_start <= skid_slot_start;
        head_slot_id <= skid_slot_id;
      end else begin
        head_data <= gram_data;
        head_slot_start <= gram_slot_start;
        head_slot_id <= gram_slot_id;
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
      ready_q <= !skid_valid_next & !(pin_new_slot & buffer_held_next);
    end
  end

  // No transfer while the core is in reset.
  assign gram_ready = ready_q & rst_n;

  // SLOT PAIRING

  // After a core reset the beats up to the first slot start are discarded. That beat then
  // waits until the pairing with the matched-filter stream keeps its slot or drops it, and
  // a dropped slot is discarded up to the next slot start in the same way.
  logic paired;
  logic discard;

  assign pair_wait = !paired & head_valid & head_slot_start;
  assign pair_id = head_slot_id;
  assign discard = !paired & head_valid & (!head_slot_start | pair_drop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      paired <= 1'b0;
    else if (pair_accept)
      paired <= 1'b1;
  end

  // The position of the next beat at the pins. A beat at position 0 starts a new slot in the
  // other buffer, so it is not taken while that buffer is held, and a slot start elsewhere
  // restarts the slot in its own buffer. Before the pair is kept both buffers are free.
  logic [8:0] pin_position;
  logic [8:0] pin_position_next;

  assign pin_position_next = !pin_take ? pin_position
                             : gram_slot_start ? 9'd1
                             : (pin_position == 9'd271) ? 9'd0 : pin_position + 9'd1;
  assign pin_new_slot = pin_position_next == 9'd0;
  assign slot_taken = paired & pin_take & (pin_position == 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_position <= 9'd0;
    else
      pin_position <= pin_position_next;
  end

  // SLOT AND RB POSITION

  logic       write_par;
  logic [1:0] busy;
  logic       in_header;
  logic [3:0] rb;
  logic [3:0] word;
  logic       slot_zero;
  logic       slot_begin;
  logic       is_header;
  logic       header_take;
  logic       word_take;
  logic       header_par;
  logic [3:0] header_rb;

  assign slot_zero = in_header & (rb == 4'd0);
  assign slot_begin = head_slot_start | slot_zero;
  assign is_header = head_slot_start | in_header;
  assign header_par = slot_zero ? !write_par : write_par;
  assign header_rb = slot_begin ? 4'd0 : rb;

  // A new slot waits until the sequencer has released its buffer. A slot start in the
  // middle of a slot restarts that slot in its own buffer, so that the buffers stay in
  // step with the slot count of the engine and the sequencer. The restart holds the engine
  // and the lanes at their next RB and waits until neither reads the buffers, because it
  // clears the RBs' bits and overwrites them.
  assign restart_hold = paired & head_valid & head_slot_start & !slot_zero;
  assign header_take = paired & head_valid & is_header & !(slot_zero & busy[!write_par])
                       & !(restart_hold & !readers_idle);
  assign word_take = l_en & l_gnt;
  assign take = header_take | word_take | discard;

  assign l_en = paired & head_valid & !is_header;
  assign l_par = write_par;
  assign l_addr = {rb, word};
  assign l_wdata = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_par <= 1'b1;
      in_header <= 1'b1;
      rb <= 4'd0;
      word <= 4'd0;
      err_framing <= 1'b0;
    end else begin
      err_framing <= header_take & slot_begin & (head_slot_start ^ slot_zero);

      if (header_take) begin
        write_par <= header_par;
        rb <= header_rb;
        in_header <= 1'b0;
        word <= 4'd0;
      end else if (word_take) begin
        word <= word + 4'd1;
        if (word == 4'd15) begin
          in_header <= 1'b1;
          rb <= rb + 4'd1;
        end
      end
    end
  end

  logic [1:0] busy_next;
  logic       write_par_next;

  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign busy_next[p] = (header_take && slot_zero && header_par == 1'(p)) ? 1'b1
                          : slot_release[p] ? 1'b0 : busy[p];
  end

  assign write_par_next = header_take ? header_par : write_par;
  assign buffer_held_next = (paired | pair_accept) & busy_next[!write_par_next];

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 2'b00;
    else
      busy <= busy_next;
  end

  // EXPONENT OF G

  logic [7:0] code_shift1;
  logic [7:0] code_shift2;
  logic       seen_shift1;
  logic       seen_shift2;
  logic       rb_shift1;
  logic       rb_shift2;
  logic [1:0] rb_exponent;

  // Raw-code rule of the reference model: every code of the RB in [-8192, 8191] gives
  // exponent 0, in [-16384, 16381] gives 1, anything wider 2.
  for (genvar c = 0; c < 8; c++) begin : g_code
    logic [15:1] code;

    assign code = head_data[16*c+1 +: 15];
    assign code_shift1[c] = !((code[15:13] == 3'b000) | (code[15:13] == 3'b111));
    assign code_shift2[c] = (code[15] != code[14]) | ((code[15:14] == 2'b00) & (&code[13:1]));
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      seen_shift1 <= 1'b0;
      seen_shift2 <= 1'b0;
    end else if (word_take) begin
      seen_shift1 <= seen_shift1 | (|code_shift1);
      seen_shift2 <= seen_shift2 | (|code_shift2);
    end
  end

  assign rb_shift1 = seen_shift1 | (|code_shift1);
  assign rb_shift2 = seen_shift2 | (|code_shift2);
  assign rb_exponent = rb_shift2 ? 2'd2 : (rb_shift1 ? 2'd1 : 2'd0);

  // PER-RB STATE OF BOTH BUFFERS

  // The banks are written one cycle after the beat is taken, which keeps the grant off
  // their enables. The engine reads them only after the RB's valid bit, set in the same step.
  logic        noise_write;
  logic [4:0]  noise_index;
  logic [15:0] noise_code;
  logic        rb_done;
  logic [4:0]  rb_done_index;
  logic [1:0]  rb_done_exponent;
  logic [15:0] noise_bank [2][16];
  logic [1:0]  exponent_bank [2][16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_write <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      noise_write <= header_take;
      rb_done <= word_take & (word == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      noise_index <= {header_par, header_rb};
      noise_code <= head_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      rb_done_index <= {write_par, rb};
      rb_done_exponent <= rb_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_write)
      noise_bank[noise_index[4]][noise_index[3:0]] <= noise_code;
  end

  always_ff @(posedge clk) begin
    if (rb_done)
      exponent_bank[rb_done_index[4]][rb_done_index[3:0]] <= rb_done_exponent;
  end

  // A slot start clears its buffer's bits after any late set of the slot before, and the
  // release clears them too, so that a late Gram slot never finds the words of two slots back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 32'd0;
    end else begin
      if (rb_done)
        rb_valid[rb_done_index] <= 1'b1;
      if (header_take && slot_begin)
        rb_valid[16*header_par +: 16] <= 16'd0;
      for (int p = 0; p < 2; p++) begin
        if (slot_release[p])
          rb_valid[16*p +: 16] <= 16'd0;
      end
    end
  end

  // A new slot starts only in a buffer that the sequencer has released, whose bits are clear.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slot_starts_in_released_buffer: assert (!(header_take && slot_zero)
                                              || rb_valid[16*header_par +: 16] == 16'd0);
      beat_taken_into_empty_skid: assert (!pin_take || !skid_valid);
      new_slot_taken_into_free_buffer: assert (!(pin_take && pin_position == 9'd0 && paired
                                                 && busy[!write_par]));
      restart_waits_for_readers: assert (!(header_take && restart_hold) || readers_idle);
    end
  end

  assign s_value = noise_bank[s_par][s_rb];
  assign eg_value = exponent_bank[eg_par][eg_rb];

endmodule
