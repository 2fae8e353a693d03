// Sequencer and datapath that invert one RB's regularized Gram matrix into its inverse-buffer words.
module sic_inverse_core (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [15:0]   s_start,
  input  logic [15:0]   v_start,
  input  logic [15:0]   v_min,
  input  logic [15:0]   s_min,
  input  logic [15:0]   mu_min,
  output logic          busy,
  output logic          done,
  input  logic          store_parity_next,  // slot parity after this edge
  output logic [3:0]    store_select,
  output logic          store_we,
  output logic [3:0]    store_word,
  output logic [255:0]  store_wdata,
  input  logic          store_gnt,
  input  logic [127:0]  store_rdata,
  output logic          scratch_ce,
  output logic          scratch_we,
  output logic [5:0]    scratch_addr,
  output logic [27:0]   scratch_wdata,
  input  logic [27:0]   scratch_rdata
);

  // OPERATIONS
  localparam logic [5:0] OP_NONE = 6'd0;
  localparam logic [5:0] OP_DIAGONAL_GRAM = 6'd1;
  localparam logic [5:0] OP_DIAGONAL_TRACK = 6'd2;
  localparam logic [5:0] OP_DIAGONAL_WRITE = 6'd3;
  localparam logic [5:0] OP_OFF_DIAGONAL = 6'd4;
  localparam logic [5:0] OP_PIVOT_START = 6'd5;
  localparam logic [5:0] OP_PIVOT_TERM = 6'd6;
  localparam logic [5:0] OP_COLUMN_START = 6'd7;
  localparam logic [5:0] OP_COLUMN_TERM = 6'd8;
  localparam logic [5:0] OP_COLUMN_SCALE = 6'd9;
  localparam logic [5:0] OP_SQRT_V = 6'd10;
  localparam logic [5:0] OP_SQUARE_V = 6'd11;
  localparam logic [5:0] OP_SIGMA = 6'd12;
  localparam logic [5:0] OP_RHO = 6'd13;
  localparam logic [5:0] OP_ROW_ROOT = 6'd14;
  localparam logic [5:0] OP_ROW_LOAD = 6'd15;
  localparam logic [5:0] OP_INVERSE_START = 6'd16;
  localparam logic [5:0] OP_INVERSE_TERM = 6'd17;
  localparam logic [5:0] OP_INVERSE_SCALE = 6'd18;
  localparam logic [5:0] OP_PEAK_START = 6'd19;
  localparam logic [5:0] OP_PEAK_TERM = 6'd20;
  localparam logic [5:0] OP_PRODUCT_LOAD = 6'd21;
  localparam logic [5:0] OP_PRODUCT = 6'd22;
  localparam logic [5:0] OP_LAYER_X = 6'd23;
  localparam logic [5:0] OP_LAYER_ONE = 6'd24;
  localparam logic [5:0] OP_LAYER_MU = 6'd25;
  localparam logic [5:0] OP_LAYER_ENERGY = 6'd26;
  localparam logic [5:0] OP_LAYER_SCALED = 6'd27;
  localparam logic [5:0] OP_LAYER_A = 6'd28;
  localparam logic [5:0] OP_LAYER_A_MANTISSA = 6'd29;
  localparam logic [5:0] OP_LAYER_BV_X = 6'd30;
  localparam logic [5:0] OP_LAYER_BV_SQUARE = 6'd31;
  localparam logic [5:0] OP_LAYER_BV_A = 6'd32;
  localparam logic [5:0] OP_LAYER_B1 = 6'd33;
  localparam logic [5:0] OP_LAYER_GAIN = 6'd34;
  localparam logic [5:0] OP_LAYER_Q = 6'd35;
  localparam logic [5:0] OP_LAYER_A1 = 6'd36;
  localparam logic [5:0] OP_LAYER_B2 = 6'd37;
  localparam logic [5:0] OP_LAYER_A_PRIME = 6'd38;
  localparam logic [5:0] OP_LAYER_B_PRIME = 6'd39;

  localparam logic [2:0] CLAMP_S14 = 3'd0;
  localparam logic [2:0] CLAMP_S17 = 3'd1;
  localparam logic [2:0] CLAMP_U16 = 3'd2;
  localparam logic [2:0] CLAMP_PIVOT = 3'd3;
  localparam logic [2:0] CLAMP_MU = 3'd4;

  localparam logic [5:0] SPARE_RHO = 6'd36;
  localparam logic [5:0] SPARE_X = 6'd36;
  localparam logic [5:0] SPARE_MU = 6'd44;
  localparam logic [5:0] SPARE_ENERGY = 6'd52;

  localparam int TAG_BITS = 13;

  typedef enum logic [5:0] {
    IDLE,
    V_START,
    A_DIAG,
    A_EXPONENT,
    A_FORM,
    C_FIRST,
    C_DIAG,
    C_GAP,
    C_DOTS,
    C_SCALE,
    C_NEXT,
    V_ROOT,
    V_SIGMA,
    RHO,
    L_LOAD,
    L_DOTS,
    L_SCALE,
    B_DIAG,
    B_EXPONENT,
    B_LOAD,
    B_DOTS,
    S_X,
    S_MU,
    S_ENERGY,
    S_SCALED,
    S_A,
    S_BV,
    S_B1,
    S_GAIN,
    S_Q,
    S_AB,
    S_A2,
    S_B3,
    FINAL,
    FINISH
  } state_t;

  localparam int STATE_COUNT = 35;

  function automatic logic [STATE_COUNT-1:0] flag(state_t value);
    return STATE_COUNT'(1) << value;
  endfunction

  // ADDRESSES
  function automatic logic [5:0] off_address(logic [2:0] row, logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd2: base = 6'd1;
      3'd3: base = 6'd3;
      3'd4: base = 6'd6;
      3'd5: base = 6'd10;
      3'd6: base = 6'd15;
      3'd7: base = 6'd21;
      default: base = 6'd0;
    endcase
    return 6'd8 + base + 6'(column);
  endfunction

  function automatic logic [5:0] triangle(logic [2:0] row, logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd1: base = 6'd1;
      3'd2: base = 6'd3;
      3'd3: base = 6'd6;
      3'd4: base = 6'd10;
      3'd5: base = 6'd15;
      3'd6: base = 6'd21;
      3'd7: base = 6'd28;
      default: base = 6'd0;
    endcase
    return base + 6'(column);
  endfunction

  function automatic logic signed [6:0] limit_shift(logic signed [9:0] value);
    if (value > 10'sd47)
      return 7'sd47;
    if (value < -10'sd16)
      return -7'sd16;
    return 7'(value);
  endfunction

  // CONFIGURATION OF THE RB
  logic [15:0] s_clamped;
  logic [15:0] v_clamped;
  logic [17:0] mu_low;
  logic [15:0] s_normalized;
  logic [4:0]  s_shift;

  // ENGINE STATE
  logic [STATE_COUNT-1:0] state; // one flag per state
  logic [2:0]  i;
  logic [2:0]  j;
  logic [2:0]  k;
  logic [2:0]  sub;
  logic        started;

  logic signed [5:0]  e_a;
  logic signed [4:0]  u_v_half;
  logic [15:0]        r_v;
  logic [15:0]        sqrt_v;
  logic [15:0]        q_v;
  logic [15:0]        sigma;
  logic signed [6:0]  sigma_exponent;
  logic signed [4:0]  u_min_half;
  logic signed [5:0]  e_l;
  logic signed [4:0]  e_b;
  logic signed [6:0]  shift_b;
  logic signed [9:0]  a_base;
  logic signed [9:0]  a_prime_base;
  logic signed [6:0]  shift_x;
  logic [15:0]        r_cur;
  logic signed [4:0]  u_cur_half;
  logic               pivot_ready;
  logic               subdiagonal_written;
  logic [15:0]        r_row;
  logic signed [4:0]  u_row_half;
  logic signed [4:0]  u_layer [8];
  logic [4:0]         e_layer [8];
  logic [3:0]         roots_started;
  logic [3:0]         roots_done;

  logic signed [16:0] cache_real [8];
  logic signed [16:0] cache_imag [8];
  logic [7:0]         cache_valid;

  // PENDING SCRATCH WRITE
  logic        pending_valid;
  logic [5:0]  pending_address;
  logic [27:0] pending_data;

  // PACKING AND STORE WRITES
  logic [127:0] pack_data;
  logic [3:0]   pack_slots;
  logic [4:0]   flight_slots;
  logic [1:0]   issued_slots;
  logic [4:0]   flight_total;
  logic [1:0][127:0] write_data;
  logic         write_busy;
  logic [3:0]   pack_word;

  // RECIPROCAL SQUARE ROOT
  logic        root_start;
  logic [31:0] root_value;
  logic        root_busy;
  logic        root_shift_valid;
  logic        root_done;
  logic [15:0] root_result;
  logic [4:0]  root_shift_half;

  sic_rsqrt u_rsqrt (
    .clk(clk),
    .rst_n(rst_n),
    .start(root_start),
    .value(root_value),
    .busy(root_busy),
    .shift_valid(root_shift_valid),
    .done(root_done),
    .root(root_result),
    .shift_half(root_shift_half)
  );

  // MULTIPLY-ACCUMULATE RESULTS
  logic                  clear_max;
  logic signed [37:0]    max_value;
  logic                  mac_busy;
  logic                  out_valid;
  logic [TAG_BITS-1:0]   out_tag;
  logic [4:0]            out_norm_shift;
  logic signed [31:0]    out_real;
  logic signed [16:0]    out_imag;

  // ISSUE
  logic        want;
  logic [5:0]  op_kind;
  logic        op_first;
  logic        op_last;
  logic [2:0]  op_a;
  logic [2:0]  op_b;
  logic [2:0]  op_c;
  logic        op_scratch;
  logic [5:0]  op_scratch_address;
  logic        op_store;
  logic        op_store_inverse;
  logic [3:0]  op_store_word;
  logic [1:0]  op_entry;
  logic [1:0]  op_slots;
  logic        issue;
  logic        issue_direct;
  logic        issue_request;

  // STORE REQUEST AND QUEUE
  logic        store_en;
  logic        store_en_next;
  logic        store_inverse_next;
  logic        store_mode;
  logic        pack_move;
  logic        final_write;
  logic        request_free;
  logic        request_write;
  logic        request_op;
  logic        request_advance;
  logic [5:0]  request_kind;
  logic        request_first;
  logic        request_last;
  logic [2:0]  request_a;
  logic [2:0]  request_b;
  logic [2:0]  request_c;
  logic [1:0]  request_entry;
  logic        queue_valid;
  logic [5:0]  queue_kind;
  logic        queue_first;
  logic        queue_last;
  logic [2:0]  queue_a;
  logic [2:0]  queue_b;
  logic [2:0]  queue_c;
  logic [1:0]  queue_entry;
  logic        queue_store;
  logic        queue_inverse;
  logic [3:0]  queue_word;

  logic        s1_valid;
  logic [5:0]  s1_kind;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_a;
  logic [2:0]  s1_b;
  logic [2:0]  s1_c;
  logic [1:0]  s1_entry;

  logic        s2_valid;
  logic [5:0]  s2_kind;
  logic        s2_first;
  logic        s2_last;
  logic [2:0]  s2_a;
  logic [2:0]  s2_b;
  logic [2:0]  s2_c;
  logic        s2_entry;
  logic [27:0] scratch_data;
  logic [63:0] store_data;

  logic        pipe_busy;
  logic        quiet;
  logic        write_back_scratch;
  logic [5:0]  write_back_address;
  logic [27:0] write_back_data;
  logic        scratch_read_ok;
  logic        pack_room;

  assign pipe_busy = request_op || queue_valid || s1_valid || s2_valid || mac_busy;
  assign quiet = !pipe_busy && !pending_valid;
  assign scratch_read_ok = !write_back_scratch && !pending_valid;
  assign write_busy = store_en && store_we;
  // Slots of an op issued in the last cycle join the flight count a cycle later, which keeps the
  // count off the issue path; the total is the same.
  assign flight_total = flight_slots + 5'(issued_slots);
  assign pack_room = (5'(pack_slots) + flight_total + (write_busy ? 5'd8 : 5'd0) + (state[B_DOTS] ? 5'd2 : 5'd1))
                     <= 5'd16;

  logic [2:0] last_column;

  always_comb begin
    want = 1'b0;
    op_kind = OP_NONE;
    op_first = 1'b1;
    op_last = 1'b1;
    op_a = i;
    op_b = j;
    op_c = k;
    op_scratch = 1'b0;
    op_scratch_address = 6'd0;
    op_store = 1'b0;
    op_store_inverse = 1'b0;
    op_store_word = 4'd0;
    op_entry = 2'd0;
    op_slots = 2'd0;
    last_column = (k == 3'd7) ? 3'd6 : 3'd7;
    unique case (1'b1)
      state[A_DIAG], state[A_FORM]: begin
        want = 1'b1;
        if (state[A_DIAG] || j == i) begin
          if (sub == 3'd0) begin
            op_kind = OP_DIAGONAL_GRAM;
            op_last = 1'b0;
            op_store = 1'b1;
            op_store_word = {i, i[2]};
            op_entry = i[1:0];
          end else begin
            op_kind = state[A_DIAG] ? OP_DIAGONAL_TRACK : OP_DIAGONAL_WRITE;
            op_first = 1'b0;
          end
        end else begin
          op_kind = OP_OFF_DIAGONAL;
          op_store = 1'b1;
          op_store_word = {i, j[2]};
          op_entry = j[1:0];
        end
      end
      state[C_DIAG]: begin
        want = 1'b1;
        op_a = j;
        if (sub == 3'd0) begin
          op_kind = OP_PIVOT_START;
          op_last = (j == 3'd0);
          op_scratch = 1'b1;
          op_scratch_address = 6'(j);
        end else begin
          want = (k != j - 3'd1) || subdiagonal_written;
          op_kind = OP_PIVOT_TERM;
          op_first = 1'b0;
          op_last = (k == j - 3'd1);
          op_scratch = 1'b1;
          op_scratch_address = off_address(j, k);
        end
      end
      state[C_DOTS]: begin
        want = 1'b1;
        if (sub == 3'd0) begin
          op_kind = OP_COLUMN_START;
          op_last = (j == 3'd0);
          op_scratch = 1'b1;
          op_scratch_address = off_address(i, j);
        end else begin
          op_kind = OP_COLUMN_TERM;
          op_first = 1'b0;
          op_last = (k == j - 3'd1);
          op_scratch = 1'b1;
          op_scratch_address = off_address(i, k);
        end
      end
      state[C_SCALE]: begin
        want = pivot_ready && cache_valid[i] && (j != 3'd7);
        op_kind = OP_COLUMN_SCALE;
        op_c = i;
      end
      state[V_ROOT]: begin
        want = (sub != 3'd2);
        op_kind = (sub == 3'd0) ? OP_SQRT_V : OP_SQUARE_V;
      end
      state[V_SIGMA]: begin
        want = quiet && (sub == 3'd0);
        op_kind = OP_SIGMA;
      end
      state[RHO]: begin
        want = 1'b1;
        op_kind = OP_RHO;
        op_a = j;
        op_scratch = 1'b1;
        op_scratch_address = 6'(j);
      end
      state[L_LOAD]: begin
        want = 1'b1;
        op_first = 1'b0;
        op_last = 1'b0;
        if (sub == 3'd0) begin
          op_kind = OP_ROW_ROOT;
          op_scratch = 1'b1;
          op_scratch_address = 6'(i);
        end else begin
          op_kind = OP_ROW_LOAD;
          op_scratch = 1'b1;
          op_scratch_address = off_address(i, k);
        end
      end
      state[L_DOTS]: begin
        want = quiet || started;
        op_c = k;
        if (k == j) begin
          op_kind = OP_INVERSE_START;
          op_last = (j == i - 3'd1);
          op_scratch = 1'b1;
          op_scratch_address = SPARE_RHO + 6'(j);
        end else begin
          op_kind = OP_INVERSE_TERM;
          op_first = 1'b0;
          op_last = (k == i - 3'd1);
          op_scratch = 1'b1;
          op_scratch_address = off_address(k, j);
        end
      end
      state[L_SCALE]: begin
        want = cache_valid[j];
        op_kind = OP_INVERSE_SCALE;
        op_c = j;
      end
      state[B_DIAG]: begin
        want = quiet || started;
        op_a = i;
        if (k == i) begin
          op_kind = OP_PEAK_START;
          op_last = (i == 3'd7);
          op_scratch = 1'b1;
          op_scratch_address = SPARE_RHO + 6'(i);
        end else begin
          op_kind = OP_PEAK_TERM;
          op_first = 1'b0;
          op_last = (k == 3'd7);
          op_scratch = 1'b1;
          op_scratch_address = off_address(k, i);
        end
      end
      state[B_LOAD]: begin
        want = 1'b1;
        op_kind = OP_PRODUCT_LOAD;
        op_first = 1'b0;
        op_last = 1'b0;
        op_scratch = 1'b1;
        op_scratch_address = (k == i) ? SPARE_RHO + 6'(i) : off_address(k, i);
      end
      state[B_DOTS]: begin
        op_kind = OP_PRODUCT;
        op_first = (k == i);
        op_last = (k == 3'd7);
        op_slots = op_first ? 2'd2 : 2'd0;
        want = !op_first || pack_room;
        op_scratch = 1'b1;
        op_scratch_address = (k == j) ? SPARE_RHO + 6'(i) : off_address(k, j);
      end
      state[S_X]: begin
        want = started || (quiet && !store_en && pack_slots == 4'd0 && flight_total == 5'd0);
        op_kind = OP_LAYER_X;
        op_a = k;
        op_store = 1'b1;
        op_store_inverse = 1'b1;
        op_store_word = 4'(triangle(k, k) >> 2);
        op_entry = 2'(triangle(k, k));
      end
      state[S_MU]: begin
        want = quiet || started;
        op_a = k;
        if (sub == 3'd0) begin
          op_kind = OP_LAYER_ONE;
          op_last = 1'b0;
        end else begin
          op_kind = OP_LAYER_MU;
          op_first = 1'b0;
          op_scratch = 1'b1;
          op_scratch_address = SPARE_X + 6'(k);
        end
      end
      state[S_ENERGY]: begin
        want = quiet || started;
        op_a = k;
        op_kind = OP_LAYER_ENERGY;
        op_first = (j == 3'd0) || (k == 3'd0 && j == 3'd1);
        op_last = (j == last_column);
        op_store = 1'b1;
        op_store_inverse = 1'b1;
        op_store_word = 4'((j < k) ? triangle(k, j) >> 2 : triangle(j, k) >> 2);
        op_entry = (j < k) ? 2'(triangle(k, j)) : 2'(triangle(j, k));
      end
      state[S_SCALED], state[S_A]: begin
        want = quiet || started;
        op_a = k;
        op_kind = state[S_SCALED] ? OP_LAYER_SCALED : ((sub == 3'd0) ? OP_LAYER_A : OP_LAYER_A_MANTISSA);
        op_scratch = 1'b1;
        op_scratch_address = SPARE_ENERGY + 6'(k);
      end
      state[S_BV]: begin
        want = quiet || started;
        op_a = k;
        op_first = (sub == 3'd0);
        op_last = (sub == 3'd4);
        if (sub < 3'd2) begin
          op_kind = OP_LAYER_BV_X;
          op_scratch = 1'b1;
          op_scratch_address = SPARE_X + 6'(k);
        end else if (sub == 3'd2) begin
          op_kind = OP_LAYER_BV_SQUARE;
          op_scratch = 1'b1;
          op_scratch_address = SPARE_X + 6'(k);
        end else begin
          op_kind = OP_LAYER_BV_A;
        end
      end
      state[S_B1]: begin
        want = quiet || started;
        op_a = k;
        op_kind = OP_LAYER_B1;
      end
      state[S_GAIN], state[S_Q]: begin
        op_a = k;
        op_kind = state[S_GAIN] ? OP_LAYER_GAIN : OP_LAYER_Q;
        op_slots = state[S_GAIN] ? 2'd1 : 2'd0;
        want = (quiet || started) && (roots_done == 4'd8) && (state[S_Q] || pack_room);
        op_scratch = 1'b1;
        op_scratch_address = SPARE_MU + 6'(k);
      end
      state[S_AB]: begin
        want = quiet || started;
        op_a = k;
        if (sub == 3'd0) begin
          op_kind = OP_LAYER_A1;
          op_scratch = 1'b1;
          op_scratch_address = SPARE_ENERGY + 6'(k);
        end else begin
          op_kind = OP_LAYER_B2;
        end
      end
      state[S_A2]: begin
        op_a = k;
        op_kind = OP_LAYER_A_PRIME;
        op_slots = 2'd1;
        want = (quiet || started) && pack_room;
        op_scratch = 1'b1;
        op_scratch_address = SPARE_ENERGY + 6'(k);
      end
      state[S_B3]: begin
        op_a = k;
        op_kind = OP_LAYER_B_PRIME;
        op_slots = 2'd1;
        want = (quiet || started) && pack_room;
      end
      default: begin
        want = 1'b0;
      end
    endcase
  end

  // A background read feeds the root unit with one layer's mu at a time.
  logic root_feed;
  logic s1_root;
  logic s2_root;
  assign root_feed = ((state[S_ENERGY] && started) || state[S_SCALED] || state[S_A] || state[S_BV] || state[S_B1]) && (roots_started < 4'd8)
                     && !root_busy && !s1_root && !s2_root && scratch_read_ok;

  logic issue_scratch;

  // Ops of the states that read the matrix store go through the store request register and never
  // touch the scratch; the others go straight to the read stage.
  assign issue_scratch = want && !store_mode && !root_feed && op_scratch && scratch_read_ok;
  assign issue = store_mode ? (want && !queue_valid) : (want && !root_feed && (!op_scratch || scratch_read_ok));
  assign issue_direct = issue && !store_mode;
  assign issue_request = issue && store_mode;

  // STORE PORT
  // Every port output is a register. A refused request stays as it is, and store_gnt only
  // enables the request, queue and read-stage registers.
  assign request_free = !store_en || store_gnt;
  assign request_write = pack_move || final_write;
  assign request_advance = request_op && request_free;
  assign store_wdata = write_data;

  always_comb begin
    store_en_next = store_en;
    store_inverse_next = store_select[2] || store_select[3];
    if (request_free) begin
      if (request_write) begin
        store_en_next = 1'b1;
        store_inverse_next = 1'b1;
      end else if (queue_valid) begin
        store_en_next = queue_store;
        store_inverse_next = queue_inverse;
      end else begin
        store_en_next = issue_request && op_store;
        store_inverse_next = op_store_inverse;
      end
    end
  end

  // The store takes one select per macro, {inverse, parity} one-hot, so that each macro's
  // enables and address mux start at a register of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_en <= 1'b0;
      store_select <= 4'd0;
      request_op <= 1'b0;
    end else begin
      store_en <= store_en_next;
      for (int m = 0; m < 4; m++)
        store_select[m] <= store_en_next && ({store_inverse_next, store_parity_next} == 2'(m));
      if (request_free)
        request_op <= !request_write && (queue_valid || issue_request);
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      if (request_write) begin
        store_we <= 1'b1;
        store_word <= pack_word;
      end else if (queue_valid) begin
        store_we <= 1'b0;
        store_word <= queue_word;
        request_kind <= queue_kind;
        request_first <= queue_first;
        request_last <= queue_last;
        request_a <= queue_a;
        request_b <= queue_b;
        request_c <= queue_c;
        request_entry <= queue_entry;
      end else begin
        store_we <= 1'b0;
        store_word <= op_store_word;
        request_kind <= op_kind;
        request_first <= op_first;
        request_last <= op_last;
        request_a <= op_a;
        request_b <= op_b;
        request_c <= op_c;
        request_entry <= op_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (queue_valid) begin
      if (request_free && !request_write)
        queue_valid <= 1'b0;
    end else begin
      queue_valid <= issue_request && (!request_free || request_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!queue_valid) begin
      queue_kind <= op_kind;
      queue_first <= op_first;
      queue_last <= op_last;
      queue_a <= op_a;
      queue_b <= op_b;
      queue_c <= op_c;
      queue_entry <= op_entry;
      queue_store <= op_store;
      queue_inverse <= op_store_inverse;
      queue_word <= op_store_word;
    end
  end

  // SCRATCH PORT
  always_comb begin
    scratch_ce = 1'b0;
    scratch_we = 1'b0;
    scratch_addr = 6'd0;
    scratch_wdata = 28'd0;
    if (write_back_scratch) begin
      scratch_ce = 1'b1;
      scratch_we = 1'b1;
      scratch_addr = write_back_address;
      scratch_wdata = write_back_data;
    end else if (pending_valid) begin
      scratch_ce = 1'b1;
      scratch_we = 1'b1;
      scratch_addr = pending_address;
      scratch_wdata = pending_data;
    end else if (root_feed) begin
      scratch_ce = 1'b1;
      scratch_addr = SPARE_MU + 6'(roots_started[2:0]);
    end else if (issue_scratch) begin
      scratch_ce = 1'b1;
      scratch_addr = op_scratch_address;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_root <= 1'b0;
    end else begin
      s1_valid <= request_advance || issue_direct;
      s1_root <= root_feed;
    end
  end

  always_ff @(posedge clk) begin
    if (request_op) begin
      s1_kind <= request_kind;
      s1_first <= request_first;
      s1_last <= request_last;
      s1_a <= request_a;
      s1_b <= request_b;
      s1_c <= request_c;
      s1_entry <= request_entry;
    end else begin
      s1_kind <= op_kind;
      s1_first <= op_first;
      s1_last <= op_last;
      s1_a <= op_a;
      s1_b <= op_b;
      s1_c <= op_c;
      s1_entry <= op_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_root <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_root <= s1_root;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_a <= s1_a;
    s2_b <= s1_b;
    s2_c <= s1_c;
    s2_entry <= s1_entry[0];
    scratch_data <= scratch_rdata;
    store_data <= s1_entry[1] ? store_rdata[127:64] : store_rdata[63:0];
  end

  // LAYER SHIFTS
  // The per-layer shift amounts are looked up a cycle ahead, from the read stage, which keeps the
  // exponent tables and their sums off the operand path. Their tables were written phases earlier.
  logic signed [6:0] layer_shift;

  always_ff @(posedge clk) begin
    case (s1_kind)
      OP_LAYER_A: layer_shift <= limit_shift(-(10'(e_layer[s1_a]) + a_base));
      OP_LAYER_A_PRIME: layer_shift <= limit_shift(-(10'(e_layer[s1_a]) + a_prime_base - (10'(u_layer[s1_a]) <<< 2)));
      default: layer_shift <= 7'(10'sd15 + 10'(u_layer[s1_a]) + 10'(u_layer[s1_a]));
    endcase
  end

  // OPERAND STAGE
  logic signed [16:0] word_real;
  logic signed [16:0] word_imag;
  logic signed [16:0] word_value;
  logic signed [4:0]  word_shift_half;
  logic [31:0]        store_entry;
  logic signed [16:0] gram_real;
  logic signed [16:0] gram_imag;
  logic signed [16:0] mantissa_real;
  logic signed [16:0] mantissa_imag;
  logic signed [16:0] cached_real;
  logic signed [16:0] cached_imag;

  assign word_real = 17'(signed'(scratch_data[13:0])) <<< 2;
  assign word_imag = 17'(signed'(scratch_data[27:14])) <<< 2;
  assign word_value = signed'(scratch_data[16:0]);
  assign word_shift_half = signed'(scratch_data[21:17]);
  assign store_entry = s2_entry ? store_data[63:32] : store_data[31:0];
  assign gram_real = 17'(signed'(store_entry[15:0]));
  assign gram_imag = 17'(signed'(store_entry[31:16]));
  assign mantissa_real = 17'(signed'(store_entry[13:0]));
  assign mantissa_imag = 17'(signed'(store_entry[29:16]));
  // The cache is read through a one-hot copy of the entry index, which keeps the decode and the
  // index fanout off the operand path.
  logic [7:0] cache_select;

  always_ff @(posedge clk) begin
    cache_select <= 8'd1 << s1_c;
  end

  always_comb begin
    cached_real = 17'sd0;
    cached_imag = 17'sd0;
    for (int c = 0; c < 8; c++) begin
      cached_real = cached_real | (cache_select[c] ? cache_real[c] : 17'sd0);
      cached_imag = cached_imag | (cache_select[c] ? cache_imag[c] : 17'sd0);
    end
  end

  logic               next_mac;
  logic signed [16:0] next_x_real;
  logic signed [16:0] next_x_imag;
  logic signed [16:0] next_y_real;
  logic signed [16:0] next_y_imag;
  logic signed [9:0]  next_shift;
  logic [2:0]         next_clamp;
  logic               next_normalize;
  logic               next_track;
  logic               next_write_scratch;

  // Ops whose result goes back to the scratch carry a tag bit, so that the scratch port choice at
  // write-back needs no decoding.
  always_comb begin
    case (s2_kind)
      OP_DIAGONAL_WRITE, OP_OFF_DIAGONAL, OP_COLUMN_SCALE, OP_INVERSE_SCALE, OP_RHO, OP_LAYER_X,
      OP_LAYER_ONE, OP_LAYER_MU, OP_LAYER_ENERGY, OP_LAYER_SCALED, OP_LAYER_A_MANTISSA, OP_LAYER_A1:
        next_write_scratch = 1'b1;
      default:
        next_write_scratch = 1'b0;
    endcase
  end

  always_comb begin
    next_mac = s2_valid;
    next_x_real = 17'sd0;
    next_x_imag = 17'sd0;
    next_y_real = 17'sd0;
    next_y_imag = 17'sd0;
    next_shift = 10'sd16;
    next_clamp = CLAMP_U16;
    next_normalize = 1'b0;
    next_track = 1'b0;
    case (s2_kind)
      OP_DIAGONAL_GRAM: begin
        next_x_real = gram_real;
        next_y_real = 17'(v_clamped);
      end
      OP_DIAGONAL_TRACK, OP_DIAGONAL_WRITE: begin
        next_x_real = 17'(s_clamped);
        next_y_real = 17'sd4096;
        next_track = (s2_kind == OP_DIAGONAL_TRACK);
        next_shift = 10'(e_a) + 10'sd11;
      end
      OP_OFF_DIAGONAL: begin
        next_x_real = gram_real;
        next_x_imag = gram_imag;
        next_y_real = 17'(v_clamped);
        next_shift = 10'(e_a) + 10'sd14;
        next_clamp = CLAMP_S14;
      end
      OP_PIVOT_START: begin
        next_x_real = word_value;
        next_y_real = 17'sd16384;
        next_shift = 10'sd0;
        next_clamp = CLAMP_PIVOT;
      end
      OP_PIVOT_TERM: begin
        next_x_real = -word_real;
        next_x_imag = -word_imag;
        next_y_real = word_real;
        next_y_imag = -word_imag;
        next_shift = 10'sd0;
        next_clamp = CLAMP_PIVOT;
      end
      OP_COLUMN_START: begin
        next_x_real = word_real;
        next_x_imag = word_imag;
        next_y_real = 17'sd32768;
        next_shift = 10'sd8 + 10'(u_cur_half);
        next_clamp = CLAMP_S17;
      end
      OP_COLUMN_TERM: begin
        next_x_real = -word_real;
        next_x_imag = -word_imag;
        next_y_real = cached_real;
        next_y_imag = -cached_imag;
        next_shift = 10'sd8 + 10'(u_cur_half);
        next_clamp = CLAMP_S17;
      end
      OP_COLUMN_SCALE: begin
        next_x_real = cached_real;
        next_x_imag = cached_imag;
        next_y_real = 17'(r_cur);
        next_shift = 10'sd17;
        next_clamp = CLAMP_S14;
      end
      OP_SQRT_V: begin
        next_x_real = 17'(v_clamped);
        next_y_real = 17'(r_v);
        next_shift = 10'sd14 + 10'(u_v_half) + 10'(u_v_half);
      end
      OP_SQUARE_V: begin
        next_x_real = 17'(r_v);
        next_y_real = 17'(r_v);
      end
      OP_SIGMA: begin
        next_x_real = 17'(s_normalized);
        next_y_real = 17'(q_v);
      end
      OP_RHO: begin
        next_x_real = 17'(sqrt_v);
        next_y_real = 17'(scratch_data[15:0]);
        next_shift = 10'sd18 + 10'(word_shift_half) - 10'(u_min_half);
      end
      OP_INVERSE_START: begin
        next_x_real = cached_real;
        next_x_imag = cached_imag;
        next_y_real = word_value;
        next_shift = 10'sd8 + 10'(u_row_half);
        next_clamp = CLAMP_S17;
      end
      OP_INVERSE_TERM: begin
        next_x_real = cached_real;
        next_x_imag = cached_imag;
        next_y_real = word_real;
        next_y_imag = word_imag;
        next_shift = 10'sd8 + 10'(u_row_half);
        next_clamp = CLAMP_S17;
      end
      OP_INVERSE_SCALE: begin
        next_x_real = -cached_real;
        next_x_imag = -cached_imag;
        next_y_real = 17'(r_row);
        next_shift = 10'sd17;
        next_clamp = CLAMP_S14;
      end
      OP_PEAK_START: begin
        next_x_real = word_value;
        next_y_real = word_value;
        next_track = 1'b1;
      end
      OP_PEAK_TERM: begin
        next_x_real = word_real;
        next_x_imag = word_imag;
        next_y_real = word_real;
        next_y_imag = -word_imag;
        next_track = 1'b1;
      end
      OP_PRODUCT: begin
        if (s2_c == s2_b) begin
          next_x_real = word_value;
        end else begin
          next_x_real = word_real;
          next_x_imag = word_imag;
        end
        next_y_real = cached_real;
        next_y_imag = -cached_imag;
        next_shift = 10'(shift_b);
        next_clamp = CLAMP_S14;
      end
      OP_LAYER_X: begin
        next_x_real = mantissa_real;
        next_y_real = 17'(sigma);
        next_shift = 10'(shift_x);
      end
      OP_LAYER_ONE: begin
        next_x_real = 17'sd32768;
        next_y_real = 17'sd2;
        next_shift = 10'sd0;
        next_clamp = CLAMP_MU;
      end
      OP_LAYER_MU: begin
        next_x_real = -word_value;
        next_y_real = 17'sd1;
        next_shift = 10'sd0;
        next_clamp = CLAMP_MU;
      end
      OP_LAYER_ENERGY: begin
        next_x_real = mantissa_real;
        next_x_imag = mantissa_imag;
        next_y_real = mantissa_real;
        next_y_imag = -mantissa_imag;
        next_normalize = 1'b1;
      end
      OP_LAYER_SCALED, OP_LAYER_A_MANTISSA: begin
        next_x_real = word_value;
        next_y_real = 17'(sigma);
      end
      OP_LAYER_A: begin
        next_x_real = word_value;
        next_y_real = 17'(sigma);
        next_shift = 10'(layer_shift);
      end
      OP_LAYER_BV_X: begin
        next_x_real = word_value;
        next_y_real = 17'sd32768;
      end
      OP_LAYER_BV_SQUARE: begin
        next_x_real = -word_value;
        next_y_real = word_value;
      end
      OP_LAYER_BV_A: begin
        next_x_real = -cached_real;
        next_y_real = 17'sd32768;
      end
      OP_LAYER_B1: begin
        next_x_real = cached_imag;
        next_y_real = 17'(v_clamped);
        next_shift = 10'sd15;
      end
      OP_LAYER_GAIN: begin
        next_x_real = 17'(scratch_data[15:0]);
        next_y_real = 17'(scratch_data[15:0]);
        next_shift = 10'sd19 + 10'(word_shift_half) + 10'(word_shift_half);
      end
      OP_LAYER_Q: begin
        next_x_real = 17'(scratch_data[15:0]);
        next_y_real = 17'(scratch_data[15:0]);
      end
      OP_LAYER_A1: begin
        next_x_real = word_value;
        next_y_real = cached_real;
      end
      OP_LAYER_B2, OP_LAYER_B_PRIME: begin
        next_x_real = cached_imag;
        next_y_real = cached_real;
        next_shift = 10'(layer_shift);
      end
      OP_LAYER_A_PRIME: begin
        next_x_real = word_value;
        next_y_real = cached_real;
        next_shift = 10'(layer_shift);
      end
      default: begin
        next_mac = 1'b0;
      end
    endcase
  end

  // MULTIPLY-ACCUMULATE
  sic_inverse_mac #(
    .TAG_BITS(TAG_BITS)
  ) u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(next_mac),
    .in_first(s2_first),
    .in_last(s2_last),
    .in_normalize(next_normalize),
    .in_track(next_track),
    .in_shift(7'(next_shift)),
    .in_clamp(next_clamp),
    .in_tag({next_write_scratch, s2_kind, s2_a, s2_b}),
    .x_real(next_x_real),
    .x_imag(next_x_imag),
    .y_real(next_y_real),
    .y_imag(next_y_imag),
    .mu_low(mu_low),
    .clear_max(clear_max),
    .max_value(max_value),
    .busy(mac_busy),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_norm_shift(out_norm_shift),
    .out_real(out_real),
    .out_imag(out_imag)
  );

  // WRITE-BACK STAGE
  logic       out_write_scratch;
  logic [5:0] out_kind;
  logic [2:0] out_a;
  logic [2:0] out_b;
  logic [27:0] out_complex;
  logic [27:0] out_unsigned;

  assign out_write_scratch = out_tag[12];
  assign out_kind = out_tag[11:6];
  assign out_a = out_tag[5:3];
  assign out_b = out_tag[2:0];
  assign out_complex = {out_imag[13:0], out_real[13:0]};
  assign out_unsigned = {11'd0, out_real[16:0]};

  assign write_back_scratch = out_valid && out_write_scratch;

  always_comb begin
    write_back_address = 6'(out_a);
    write_back_data = out_unsigned;
    case (out_kind)
      OP_OFF_DIAGONAL, OP_COLUMN_SCALE, OP_INVERSE_SCALE: begin
        write_back_address = off_address(out_a, out_b);
        write_back_data = out_complex;
      end
      OP_RHO: begin
        write_back_address = SPARE_RHO + 6'(out_a);
      end
      OP_LAYER_X: begin
        write_back_address = SPARE_X + 6'(out_a);
      end
      OP_LAYER_ONE, OP_LAYER_MU: begin
        write_back_address = SPARE_MU + 6'(out_a);
      end
      OP_LAYER_ENERGY, OP_LAYER_SCALED, OP_LAYER_A_MANTISSA, OP_LAYER_A1: begin
        write_back_address = SPARE_ENERGY + 6'(out_a);
      end
      default: begin
      end
    endcase
  end

  // CACHE
  always_ff @(posedge clk) begin
    if (s2_valid && (s2_kind == OP_PIVOT_TERM || s2_kind == OP_ROW_LOAD)) begin
      cache_real[s2_c] <= word_real;
      cache_imag[s2_c] <= word_imag;
    end
    if (s2_valid && s2_kind == OP_PRODUCT_LOAD) begin
      if (s2_c == s2_a) begin
        cache_real[s2_c] <= word_value;
        cache_imag[s2_c] <= 17'sd0;
      end else begin
        cache_real[s2_c] <= word_real;
        cache_imag[s2_c] <= word_imag;
      end
    end
    if (out_valid) begin
      case (out_kind)
        OP_COLUMN_START, OP_COLUMN_TERM: begin
          cache_real[out_a] <= 17'(out_real);
          cache_imag[out_a] <= out_imag;
        end
        OP_INVERSE_START, OP_INVERSE_TERM: begin
          cache_real[out_b] <= 17'(out_real);
          cache_imag[out_b] <= out_imag;
        end
        OP_LAYER_A, OP_LAYER_Q: begin
          cache_real[out_a] <= 17'(out_real);
        end
        OP_LAYER_BV_A, OP_LAYER_B1, OP_LAYER_B2: begin
          cache_imag[out_a] <= 17'(out_real);
        end
        default: begin
        end
      endcase
    end
  end

  // ROW REGISTERS AND LAYER EXPONENTS
  always_ff @(posedge clk) begin
    if (s2_valid && s2_kind == OP_ROW_ROOT) begin
      r_row <= scratch_data[15:0];
      u_row_half <= word_shift_half;
    end
    if (out_valid && out_kind == OP_LAYER_ENERGY)
      e_layer[out_a] <= out_norm_shift;
    if (out_valid && out_kind == OP_SQRT_V)
      sqrt_v <= out_real[15:0];
    if (out_valid && out_kind == OP_SQUARE_V)
      q_v <= out_real[15:0];
    if (out_valid && out_kind == OP_SIGMA)
      sigma <= out_real[15:0];
  end

  // ROOT UNIT FEED
  logic root_from_pivot;

  assign root_from_pivot = out_valid && (out_kind == OP_PIVOT_START || out_kind == OP_PIVOT_TERM);

  always_comb begin
    root_start = 1'b0;
    root_value = 32'd0;
    if (state[V_START]) begin
      root_start = 1'b1;
      root_value = {15'd0, v_clamped, 1'b0};
    end else if (root_from_pivot) begin
      root_start = 1'b1;
      root_value = out_real;
    end else if (s2_root) begin
      root_start = 1'b1;
      root_value = {15'd0, scratch_data[16:0]};
    end
  end

  // PACKING
  logic         pack_entry;
  logic         pack_wide;
  logic [127:16] pack_base;
  logic [3:0]   pack_base_slots;

  assign pack_entry = out_valid && (out_kind == OP_PRODUCT || out_kind == OP_LAYER_GAIN || out_kind == OP_LAYER_A_PRIME || out_kind == OP_LAYER_B_PRIME);
  assign pack_wide = (out_kind == OP_PRODUCT);
  assign pack_move = (pack_slots == 4'd8) && !store_en;
  assign pack_base = pack_move ? 112'd0 : pack_data[127:16];
  assign pack_base_slots = pack_move ? 4'd0 : pack_slots;

  logic [127:0] final_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_slots <= 4'd0;
      flight_slots <= 5'd0;
      issued_slots <= 2'd0;
    end else begin
      if (pack_entry) begin
        pack_slots <= pack_base_slots + (pack_wide ? 4'd2 : 4'd1);
        if (pack_wide)
          pack_data <= {2'b00, out_imag[13:0], 2'b00, out_real[13:0], pack_base[127:32]};
        else
          pack_data <= {out_real[15:0], pack_base[127:16]};
      end else if (pack_move) begin
        pack_slots <= 4'd0;
      end
      issued_slots <= (issue && op_first) ? op_slots : 2'd0;
      flight_slots <= flight_slots + 5'(issued_slots)
                      - (pack_entry ? (pack_wide ? 5'd2 : 5'd1) : 5'd0);
      // Each inverse macro has its own write register, loaded only for its own parity.
      if (pack_move) begin
        write_data[store_parity_next] <= pack_data;
        pack_word <= pack_word + 4'd1;
      end else if (final_write) begin
        write_data[store_parity_next] <= final_data;
        pack_word <= pack_word + 4'd1;
      end
      if (state[IDLE])
        pack_word <= 4'd0;
    end
  end

  assign final_write = state[FINAL] && !store_en && (pack_slots == 4'd0) && (flight_total == 5'd0) && !pipe_busy;
  assign final_data = (pack_word == 4'd12) ? {123'd0, e_b} : 128'd0;

  // SEQUENCER
  logic [1:0] root_owner;

  localparam logic [1:0] OWNER_V = 2'd0;
  localparam logic [1:0] OWNER_PIVOT = 2'd1;
  localparam logic [1:0] OWNER_LAYER = 2'd2;

  assign clear_max = state[V_START] || state[RHO];

  logic [6:0] leading_count;
  logic [6:0] leading_max;
  logic       settled;

  always_comb begin
    leading_count = 7'd0;
    for (int b = 0; b < 37; b++) begin
      if (max_value[b])
        leading_count = 7'(b + 1);
    end
  end

  // The leading-one count and the exponents derived from it take a cycle each after the pipeline drains.
  always_ff @(posedge clk) begin
    leading_max <= leading_count;
    settled <= !pipe_busy;
  end

  logic signed [9:0] natural_b;
  logic signed [9:0] chosen_b;
  logic signed [9:0] chosen_shift;

  always_comb begin
    natural_b = 10'(signed'({3'b000, leading_max})) - 10'sd31 - 10'(e_a) + 10'(e_l) + 10'(e_l);
    if (natural_b > 10'sd15)
      chosen_b = 10'sd15;
    else if (natural_b < -10'sd16)
      chosen_b = -10'sd16;
    else
      chosen_b = natural_b;
    chosen_shift = 10'sd18 + 10'(e_a) + 10'(e_b) - 10'(e_l) - 10'(e_l);
  end

  logic [4:0] s_length;

  always_comb begin
    s_length = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (s_clamped[b])
        s_length = 5'(b + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= flag(IDLE);
      done <= 1'b0;
      pending_valid <= 1'b0;
      pivot_ready <= 1'b0;
      subdiagonal_written <= 1'b0;
      cache_valid <= 8'd0;
      roots_started <= 4'd0;
      roots_done <= 4'd0;
      started <= 1'b0;
      store_mode <= 1'b0;
    end else begin
      done <= 1'b0;

      if (write_back_scratch == 1'b0 && pending_valid)
        pending_valid <= 1'b0;

      if (out_valid && (out_kind == OP_COLUMN_START || out_kind == OP_COLUMN_TERM))
        cache_valid[out_a] <= 1'b1;
      if (out_valid && out_kind == OP_COLUMN_SCALE && out_a == out_b + 3'd1)
        subdiagonal_written <= 1'b1;
      if (out_valid && (out_kind == OP_INVERSE_START || out_kind == OP_INVERSE_TERM))
        cache_valid[out_b] <= 1'b1;

      if (root_feed)
        roots_started <= roots_started + 4'd1;

      if (root_start) begin
        if (state[V_START])
          root_owner <= OWNER_V;
        else if (root_from_pivot)
          root_owner <= OWNER_PIVOT;
        else
          root_owner <= OWNER_LAYER;
      end

      if (root_done) begin
        case (root_owner)
          OWNER_V: begin
            r_v <= root_result;
            u_v_half <= signed'(root_shift_half);
          end
          OWNER_PIVOT: begin
            r_cur <= root_result;
            pivot_ready <= 1'b1;
            pending_valid <= 1'b1;
            pending_address <= 6'(j);
            pending_data <= {6'd0, root_shift_half, 1'b0, root_result};
            if (j == 3'd0 || signed'(root_shift_half) < u_min_half)
              u_min_half <= signed'(root_shift_half);
          end
          default: begin
            pending_valid <= 1'b1;
            pending_address <= SPARE_MU + 6'(roots_done[2:0]);
            pending_data <= {6'd0, root_shift_half, 1'b0, root_result};
            u_layer[roots_done[2:0]] <= signed'(root_shift_half);
            roots_done <= roots_done + 4'd1;
          end
        endcase
      end

      if (issue)
        started <= 1'b1;

      unique case (1'b1)
        state[IDLE]: begin
          if (start) begin
            s_clamped <= (s_start > s_min) ? ((s_start == 16'd0) ? 16'd1 : s_start) : ((s_min == 16'd0) ? 16'd1 : s_min);
            v_clamped <= (v_start > v_min) ? ((v_start == 16'd0) ? 16'd1 : v_start) : ((v_min == 16'd0) ? 16'd1 : v_min);
            mu_low <= {1'b0, mu_min, 1'b0};
            roots_started <= 4'd0;
            roots_done <= 4'd0;
            state <= flag(V_START);
          end
        end
        state[V_START]: begin
          s_shift <= 5'd16 - s_length;
          s_normalized <= s_clamped << (5'd16 - s_length);
          i <= 3'd0;
          sub <= 3'd0;
          store_mode <= 1'b1;
          state <= flag(A_DIAG);
        end
        state[A_DIAG]: begin
          if (issue) begin
            sub <= (sub == 3'd0) ? 3'd1 : 3'd0;
            if (sub == 3'd1) begin
              i <= i + 3'd1;
              if (i == 3'd7) begin
                store_mode <= 1'b0;
                state <= flag(A_EXPONENT);
              end
            end
          end
        end
        state[A_EXPONENT]: begin
          if (!pipe_busy && settled) begin
            if (32'(leading_max) < 32'd13)
              e_a <= -6'sd14;
            else
              e_a <= 6'(signed'({1'b0, leading_max}) - 8'sd27);
            i <= 3'd0;
            j <= 3'd0;
            sub <= 3'd0;
            store_mode <= 1'b1;
            state <= flag(A_FORM);
          end
        end
        state[A_FORM]: begin
          if (issue) begin
            if (j == i && sub == 3'd0) begin
              sub <= 3'd1;
            end else begin
              sub <= 3'd0;
              if (j == i) begin
                j <= 3'd0;
                i <= i + 3'd1;
                if (i == 3'd7) begin
                  j <= 3'd0;
                  store_mode <= 1'b0;
                  state <= flag(C_FIRST);
                end
              end else begin
                j <= j + 3'd1;
              end
            end
          end
        end
        state[C_DIAG]: begin
          if (issue) begin
            if (sub == 3'd0 && j != 3'd0) begin
              sub <= 3'd1;
              k <= 3'd0;
            end else if (sub == 3'd0 || k == j - 3'd1) begin
              sub <= 3'd0;
              state <= flag(C_GAP);
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[C_GAP]: begin
          if (!pipe_busy && root_shift_valid) begin
            u_cur_half <= signed'(root_shift_half);
            i <= j + 3'd1;
            k <= 3'd0;
            sub <= 3'd0;
            cache_valid <= 8'd0;
            subdiagonal_written <= 1'b0;
            state <= (j == 3'd7) ? flag(C_SCALE) : flag(C_DOTS);
          end
        end
        state[C_DOTS]: begin
          if (issue) begin
            if (sub == 3'd0 && j != 3'd0) begin
              sub <= 3'd1;
              k <= 3'd0;
            end else if (sub == 3'd0 || k == j - 3'd1) begin
              sub <= 3'd0;
              k <= 3'd0;
              i <= i + 3'd1;
              if (i == 3'd7) begin
                i <= j + 3'd1;
                state <= flag(C_SCALE);
              end
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[C_SCALE]: begin
          if (pivot_ready && j == 3'd7) begin
            state <= flag(C_NEXT);
          end else if (issue) begin
            i <= i + 3'd1;
            if (i == 3'd7)
              state <= flag(C_NEXT);
          end
        end
        state[C_FIRST]: begin
          if (quiet && !root_busy) begin
            pivot_ready <= 1'b0;
            sub <= 3'd0;
            k <= 3'd0;
            state <= flag(C_DIAG);
          end
        end
        state[C_NEXT]: begin
          if (!pending_valid && !root_busy) begin
            pivot_ready <= 1'b0;
            sub <= 3'd0;
            k <= 3'd0;
            j <= j + 3'd1;
            state <= (j == 3'd7) ? flag(V_ROOT) : flag(C_DIAG);
          end
        end
        state[V_ROOT]: begin
          if (issue)
            sub <= sub + 3'd1;
          if (sub == 3'd2 && quiet) begin
            sub <= 3'd0;
            state <= flag(V_SIGMA);
          end
        end
        state[V_SIGMA]: begin
          sigma_exponent <= -7'sd13 - 7'(s_shift) - 7'(u_v_half) - 7'(u_v_half);
          e_l <= 6'(u_v_half) - 6'(u_min_half) + 6'sd9;
          if (issue)
            sub <= 3'd1;
          if (sub == 3'd1 && quiet) begin
            j <= 3'd0;
            state <= flag(RHO);
          end
        end
        state[RHO]: begin
          if (issue) begin
            j <= j + 3'd1;
            if (j == 3'd7) begin
              i <= 3'd1;
              k <= 3'd0;
              sub <= 3'd0;
              state <= flag(L_LOAD);
            end
          end
        end
        state[L_LOAD]: begin
          if (issue) begin
            if (sub == 3'd0) begin
              sub <= 3'd1;
              k <= 3'd0;
            end else if (k == i - 3'd1) begin
              sub <= 3'd0;
              j <= 3'd0;
              k <= 3'd0;
              started <= 1'b0;
              cache_valid <= 8'd0;
              state <= flag(L_DOTS);
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[L_DOTS]: begin
          if (issue) begin
            if (k == i - 3'd1) begin
              if (j == i - 3'd1) begin
                j <= 3'd0;
                state <= flag(L_SCALE);
              end else begin
                j <= j + 3'd1;
                k <= j + 3'd1;
              end
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[L_SCALE]: begin
          if (issue) begin
            j <= j + 3'd1;
            if (j == i - 3'd1) begin
              if (i == 3'd7) begin
                i <= 3'd0;
                k <= 3'd0;
                started <= 1'b0;
                state <= flag(B_DIAG);
              end else begin
                i <= i + 3'd1;
                sub <= 3'd0;
                k <= 3'd0;
                state <= flag(L_LOAD);
              end
            end
          end
        end
        state[B_DIAG]: begin
          if (issue) begin
            if (k == 3'd7) begin
              i <= i + 3'd1;
              k <= i + 3'd1;
              if (i == 3'd7) begin
                sub <= 3'd0;
                state <= flag(B_EXPONENT);
              end
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[B_EXPONENT]: begin
          if (sub == 3'd1) begin
            shift_b <= limit_shift(chosen_shift);
            sub <= 3'd0;
            i <= 3'd0;
            k <= 3'd0;
            state <= flag(B_LOAD);
          end else if (!pipe_busy && settled) begin
            e_b <= 5'(chosen_b);
            sub <= 3'd1;
          end
        end
        state[B_LOAD]: begin
          if (issue) begin
            k <= k + 3'd1;
            if (k == 3'd7) begin
              j <= 3'd0;
              k <= i;
              state <= flag(B_DOTS);
            end
          end
        end
        state[B_DOTS]: begin
          if (issue) begin
            if (k == 3'd7) begin
              k <= i;
              j <= j + 3'd1;
              if (j == i) begin
                i <= i + 3'd1;
                k <= i + 3'd1;
                state <= flag(B_LOAD);
                if (i == 3'd7) begin
                  k <= 3'd0;
                  started <= 1'b0;
                  store_mode <= 1'b1;
                  state <= flag(S_X);
                end
              end
            end else begin
              k <= k + 3'd1;
            end
          end
        end
        state[S_X]: begin
          a_base <= 10'(sigma_exponent) + 10'(sigma_exponent) + 10'(e_b) + 10'(e_b) + 10'sd8;
          a_prime_base <= 10'(sigma_exponent) + 10'(sigma_exponent) + 10'(e_b) + 10'(e_b) + 10'sd10;
          shift_x <= limit_shift(-(10'(sigma_exponent) + 10'(e_b) + 10'sd4));
          if (issue) begin
            k <= k + 3'd1;
            if (k == 3'd7) begin
              k <= 3'd0;
              sub <= 3'd0;
              started <= 1'b0;
              store_mode <= 1'b0;
              state <= flag(S_MU);
            end
          end
        end
        state[S_MU]: begin
          if (issue) begin
            sub <= (sub == 3'd0) ? 3'd1 : 3'd0;
            if (sub == 3'd1) begin
              k <= k + 3'd1;
              if (k == 3'd7) begin
                k <= 3'd0;
                j <= 3'd1;
                started <= 1'b0;
                store_mode <= 1'b1;
                state <= flag(S_ENERGY);
              end
            end
          end
        end
        state[S_ENERGY]: begin
          if (issue) begin
            if (j == last_column) begin
              k <= k + 3'd1;
              j <= 3'd0;
              if (k == 3'd7) begin
                k <= 3'd0;
                started <= 1'b0;
                store_mode <= 1'b0;
                state <= flag(S_SCALED);
              end
            end else if (j + 3'd1 == k) begin
              j <= j + 3'd2;
            end else begin
              j <= j + 3'd1;
            end
          end
        end
        state[S_SCALED], state[S_B1], state[S_GAIN], state[S_Q], state[S_A2], state[S_B3]: begin
          if (issue) begin
            k <= k + 3'd1;
            if (k == 3'd7) begin
              k <= 3'd0;
              sub <= 3'd0;
              started <= 1'b0;
              unique case (1'b1)
                state[S_SCALED]: state <= flag(S_A);
                state[S_B1]: state <= flag(S_GAIN);
                state[S_GAIN]: begin
                  started <= 1'b1;
                  state <= flag(S_Q);
                end
                state[S_Q]: state <= flag(S_AB);
                state[S_A2]: begin
                  started <= 1'b1;
                  state <= flag(S_B3);
                end
                default: state <= flag(FINAL);
              endcase
            end
          end
        end
        state[S_A], state[S_AB]: begin
          if (issue) begin
            sub <= (sub == 3'd0) ? 3'd1 : 3'd0;
            if (sub == 3'd1) begin
              k <= k + 3'd1;
              if (k == 3'd7) begin
                k <= 3'd0;
                sub <= 3'd0;
                started <= 1'b0;
                state <= state[S_A] ? flag(S_BV) : flag(S_A2);
              end
            end
          end
        end
        state[S_BV]: begin
          if (issue) begin
            sub <= sub + 3'd1;
            if (sub == 3'd4) begin
              sub <= 3'd0;
              k <= k + 3'd1;
              if (k == 3'd7) begin
                k <= 3'd0;
                started <= 1'b0;
                state <= flag(S_B1);
              end
            end
          end
        end
        state[FINAL]: begin
          if (final_write && pack_word == 4'd15)
            state <= flag(FINISH);
        end
        state[FINISH]: begin
          if (!store_en && quiet) begin
            done <= 1'b1;
            state <= flag(IDLE);
          end
        end
        default: state <= flag(IDLE);
      endcase
    end
  end

  assign busy = !state[IDLE];

endmodule
