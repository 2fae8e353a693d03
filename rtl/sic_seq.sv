// Symbol sequencer: slots, symbols, sweeps, RBs, passes and one MAC slot a cycle.
module sic_seq (
  input  logic        clk,
  input  logic        rst_n,

  // input buffer
  input  logic        sym_avail,
  input  logic        sym_slot_start,
  output logic        sym_release,
  output logic        rd_en,
  output logic [7:0]  rd_addr,

  // configuration
  input  logic [4:0]  cfg_syms_per_slot,
  output logic        cfg_apply,

  // inversion engine
  input  logic [31:0] inv_valid,
  input  logic [31:0] gram_valid,
  input  logic        restart_hold,
  output logic        lanes_idle,
  output logic        open_next,
  output logic [1:0]  slot_release,

  // MAC slot to the broadcast
  output logic        tok_valid,
  output logic        tok_filter,
  output logic [2:0]  tok_row,
  output logic [2:0]  tok_column,
  output logic [1:0]  tok_pass,
  output logic [3:0]  tok_rb,
  output logic        tok_par,
  output logic        tok_zero,

  // estimator
  output logic        sweep_start,
  output logic [1:0]  sweep,
  output logic [4:0]  sym_index,
  output logic        sym_last,
  output logic        slot_first,

  // output unit
  input  logic        out_room,
  output logic        out_reserve,
  input  logic        out_sym_sent,

  output logic        lane_enable,

  // status
  output logic        stat_busy,
  output logic        stat_sym_done,
  output logic        stat_slot_start,
  output logic        stat_err_slot
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    APPLY,
    OPEN,
    RUN,
    RELEASE,
    SETTLE
  } state_t;

  state_t     state;
  logic [1:0] run_sweep;
  logic [3:0] run_rb;
  logic [1:0] run_pass;
  logic [6:0] run_slot;
  logic       par;
  logic       first_slot;
  logic       opened;
  logic       slot_long;
  logic [4:0] last_index;
  logic [3:0] drain;

  assign last_index = (cfg_syms_per_slot == 5'd0) ? 5'd0 : cfg_syms_per_slot - 5'd1;

  // ISSUE

  logic hold_rb;
  logic hold_output;
  logic issue;
  logic pass_end;
  logic rb_end;
  logic sweep_end;
  logic symbol_end;

  // An RB starts only while both its buffers are valid and no Gram restart waits, and a
  // restart goes ahead only once the broadcast has read the last word of the RB before.
  assign hold_rb = run_slot == 7'd0 && run_pass == 2'd0
                   && (!inv_valid[{par, run_rb}] || !gram_valid[{par, run_rb}] || restart_hold);
  assign hold_output = run_slot == 7'd64 && run_sweep == 2'd3 && !out_room;
  assign issue = state == RUN && !hold_rb && !hold_output;
  assign pass_end = run_slot == 7'd127;
  assign rb_end = pass_end && run_pass == 2'd2;
  assign sweep_end = rb_end && run_rb == 4'd15;
  assign symbol_end = sweep_end && run_sweep == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || state == OPEN) begin
      run_sweep <= 2'd1;
      run_rb <= 4'd0;
      run_pass <= 2'd0;
      run_slot <= 7'd0;
    end else if (issue) begin
      run_slot <= run_slot + 7'd1;
      if (pass_end) begin
        run_pass <= (run_pass == 2'd2) ? 2'd0 : run_pass + 2'd1;
      end
      if (rb_end) begin
        run_rb <= run_rb + 4'd1;
      end
      if (sweep_end) begin
        run_sweep <= run_sweep + 2'd1;
      end
    end
  end

  logic [2:0] read_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_tail <= 3'd0;
    else if (issue)
      read_tail <= 3'd7;
    else if (read_tail != 3'd0)
      read_tail <= read_tail - 3'd1;
  end

  assign lanes_idle = run_slot == 7'd0 && run_pass == 2'd0 && read_tail == 3'd0 && !issue;

  always_ff @(posedge clk) begin
    tok_filter <= run_slot[6];
    tok_row <= run_slot[5:3];
    tok_column <= run_slot[2:0];
    tok_pass <= run_pass;
    tok_rb <= run_rb;
    tok_par <= par;
    tok_zero <= run_sweep == 2'd1;
    sweep <= run_sweep;
  end

  // INPUT READS

  // Reads wait one cycle in these registers, because the lanes register the broadcast's load
  // strobe on entry and take the word one cycle later than the broadcast issues it.
  logic [5:0] subcarrier;
  logic       early_read;
  logic [7:0] early_address;

  assign subcarrier = {tok_rb, 1'b0} + 6'(tok_rb) + 6'(tok_pass);

  always_ff @(posedge clk) begin
    early_address <= {subcarrier, tok_row[2:1]};
    rd_addr <= early_address;
  end

  // STATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      par <= 1'b0;
      first_slot <= 1'b1;
      opened <= 1'b0;
      slot_long <= 1'b0;
      sym_index <= 5'd0;
      sym_last <= 1'b0;
      slot_first <= 1'b0;
      drain <= 4'd0;
      tok_valid <= 1'b0;
      early_read <= 1'b0;
      rd_en <= 1'b0;
      sweep_start <= 1'b0;
      sym_release <= 1'b0;
      cfg_apply <= 1'b0;
      open_next <= 1'b0;
      slot_release <= 2'b00;
      out_reserve <= 1'b0;
      lane_enable <= 1'b0;
      stat_slot_start <= 1'b0;
      stat_err_slot <= 1'b0;
    end else begin
      tok_valid <= issue;
      early_read <= tok_valid && !tok_filter && tok_column == 3'd0 && !tok_row[0];
      rd_en <= early_read;
      sweep_start <= tok_valid && tok_rb == 4'd0 && tok_pass == 2'd0 && !tok_filter
                     && tok_row == 3'd3 && tok_column == 3'd0;
      out_reserve <= issue && run_slot == 7'd64 && run_sweep == 2'd3;

      // The lane gates sit at the die's west and east edges and are clocked early, so their
      // enable is a register, loaded with what state and drain give after this edge.
      lane_enable <= state == START || state == APPLY || state == OPEN || state == RUN
                     || state == RELEASE || (state == IDLE && sym_avail) || drain > 4'd1;

      sym_release <= 1'b0;
      cfg_apply <= 1'b0;
      open_next <= 1'b0;
      slot_release <= 2'b00;
      stat_slot_start <= 1'b0;
      stat_err_slot <= 1'b0;
      drain <= (drain == 4'd0) ? 4'd0 : drain - 4'd1;

      // The engine reads the estimator's held v as soon as it may start the next slot, and
      // that v is updated at the sweep 1 start of the slot's last symbol, so the credit is
      // given eight cycles after that sweep start.
      if (tok_valid && tok_zero && tok_rb == 4'd0 && tok_pass == 2'd0 && !tok_filter
          && tok_row == 3'd4 && tok_column == 3'd0 && sym_last && !opened) begin
        open_next <= 1'b1;
        opened <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (sym_avail) begin
            state <= START;
          end
        end

        // A slot starts at a flagged symbol, and at the first symbol after reset. The engine
        // copies the configuration at the edge that brings a late credit, which is the edge
        // at which the new slot's configuration becomes active, so it copies the old one.
        START: begin
          state <= OPEN;
          if (sym_slot_start || first_slot) begin
            state <= APPLY;
            cfg_apply <= 1'b1;
            stat_slot_start <= 1'b1;
            if (!first_slot) begin
              slot_release <= par ? 2'b10 : 2'b01;
              open_next <= !opened;
              stat_err_slot <= !slot_long && sym_index < last_index;
            end
            par <= first_slot ? 1'b0 : !par;
            first_slot <= 1'b0;
            opened <= 1'b0;
            slot_long <= 1'b0;
            sym_index <= 5'd0;
          end else begin
            if (sym_index >= last_index && !slot_long) begin
              stat_err_slot <= 1'b1;
              slot_long <= 1'b1;
            end
            if (sym_index != 5'd31) begin
              sym_index <= sym_index + 5'd1;
            end
          end
        end

        // The new slot's configuration becomes active at the end of this cycle, and its
        // symbol count decides below whether the first symbol is also the slot's last.
        APPLY: begin
          state <= OPEN;
        end

        OPEN: begin
          state <= RUN;
          sym_last <= sym_index == last_index;
          slot_first <= sym_index == 5'd0;
        end

        RUN: begin
          if (issue && symbol_end) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          state <= SETTLE;
          sym_release <= 1'b1;
          drain <= 4'd15;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // STATUS

  assign stat_busy = state != IDLE;
  assign stat_sym_done = out_sym_sent;

endmodule
