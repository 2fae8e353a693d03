// Sweep and slot averages of the soft variance, the sweep change-over and the v held for the next slot.
module sic_soft_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cfg_v_min,
  input  logic [4:0]  cfg_syms_per_slot,

  input  logic        sweep_start,
  input  logic [1:0]  sweep,
  input  logic [4:0]  sym_index,
  input  logic        sym_last,
  input  logic        slot_first,
  input  logic        drained,

  input  logic        variance_valid,
  input  logic [15:0] variance_value,
  input  logic [3:0]  variance_rb,
  input  logic        variance_counted,

  output logic        vt_one,
  output logic        vt_start,
  output logic [25:0] sweep_sum,
  output logic        sweep_three,
  output logic        counting_sweep,

  input  logic [3:0]  v_rb,
  output logic [15:0] v_value,
  output logic        v_hold_valid,

  output logic        busy
);

  localparam int RBS = 16;

  // NEXT SWEEP

  logic       pending;
  logic [1:0] next_sweep;
  logic [4:0] next_index;
  logic       next_last;
  logic       next_first;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      next_sweep <= sweep;
      next_index <= sym_index;
      next_last <= sym_last;
      next_first <= slot_first;
    end
  end

  // ACCUMULATION STAGE

  logic        add_valid;
  logic        add_counted;
  logic        add_change;
  logic [15:0] add_value;
  logic [3:0]  head_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= variance_valid;
    end
  end

  // Entries are two cycles apart or more, so the head a change is compared with is already rotated.
  always_ff @(posedge clk) begin
    add_counted <= variance_counted;
    add_change <= variance_rb != head_rb;
    add_value <= variance_value;
  end

  // CHANGE-OVER DECISIONS

  logic       idle;
  logic       counting;
  logic [4:0] count;
  logic [5:0] slot_length;
  logic [4:0] count_base;
  logic       counting_new;
  logic       decide_counting;
  logic       decide_fresh;
  logic [4:0] decide_count;
  logic       decide_convert;
  logic       converting;
  logic       align;
  logic       apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= drained && !sweep_start;
    end
  end

  assign slot_length = (cfg_syms_per_slot == 5'd0) ? 6'd1 : {1'b0, cfg_syms_per_slot};
  assign count_base = next_first ? 5'd0 : count;
  assign counting_new = ({1'b0, next_index} + 6'd2 <= slot_length) && count_base != 5'd31;

  // The next sweep is held from its start pulse on, and idle is low in the cycle after it, so these are current at the change-over.
  always_ff @(posedge clk) begin
    decide_counting <= counting_new;
    decide_fresh <= counting_new && count_base == 5'd0;
    decide_count <= count_base + 5'(counting_new);
    decide_convert <= next_sweep == 2'd3 && counting && {1'b0, next_index} + 6'd2 == slot_length;
  end

  assign align = pending && idle && !add_valid && head_rb != 4'd0;
  assign apply = pending && idle && !add_valid && head_rb == 4'd0 && !converting;

  // SWEEP STATE

  logic [1:0] active_sweep;
  logic       fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active_sweep <= 2'd0;
      counting <= 1'b0;
      count <= '0;
      fresh <= 1'b0;
    end else begin
      if (sweep_start) begin
        pending <= 1'b1;
      end else if (apply) begin
        pending <= 1'b0;
      end

      if (apply) begin
        active_sweep <= next_sweep;
        if (next_sweep == 2'd1) begin
          counting <= decide_counting;
          count <= decide_count;
          fresh <= decide_fresh;
        end else begin
          fresh <= 1'b0;
        end
      end
    end
  end

  assign sweep_three = active_sweep == 2'd3;
  assign counting_sweep = counting && !sweep_three;
  assign vt_one = apply && next_sweep == 2'd1;
  assign vt_start = apply && next_sweep != 2'd1;

  // SWEEP SUM

  always_ff @(posedge clk) begin
    if (apply) begin
      sweep_sum <= '0;
    end else if (add_valid) begin
      sweep_sum <= sweep_sum + 26'(add_value);
    end
  end

  // SLOT SUMS, A RING WITH THE CURRENT RB AT ITS HEAD

  logic                 head_clk;
  logic                 ring_clk;
  logic [27:0]          head_sum;
  logic [RBS-2:0][27:0] ring_sums;
  logic                 accumulate;
  logic                 rb_change;
  logic                 convert_step;
  logic                 rotate;
  logic                 clear_head;
  logic [27:0]          tail_next;
  logic [27:0]          head_next;
  logic [15:0]          converted;

  assign accumulate = add_valid && add_counted;
  assign rb_change = accumulate && add_change;
  assign rotate = align || rb_change || convert_step;
  assign clear_head = apply && next_sweep == 2'd1 && decide_fresh;

  // Sums are zeroed as they reach the head in the first counted sweep of a slot, so no clear of the whole ring is needed.
  assign tail_next = convert_step ? {12'd0, converted} : head_sum;

  always_comb begin
    if (rb_change) begin
      head_next = (fresh ? 28'd0 : ring_sums[0]) + {12'd0, add_value};
    end else if (rotate) begin
      head_next = ring_sums[0];
    end else if (clear_head) begin
      head_next = '0;
    end else begin
      head_next = head_sum + {12'd0, add_value};
    end
  end

  sic_clock_gate u_head_gate (
    .clk(clk),
    .enable(rotate | accumulate | clear_head | !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  sic_clock_gate u_ring_gate (
    .clk(clk),
    .enable(rotate | !rst_n),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sum <= head_next;
  end

  always_ff @(posedge ring_clk) begin
    ring_sums <= {tail_next, ring_sums[RBS-2:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_rb <= '0;
    end else if (rotate) begin
      head_rb <= head_rb + 4'd1;
    end
  end

  // SERIAL CONVERSION TO THE SLOT MEAN

  logic        means_ready;
  logic [4:0]  convert_bit;
  logic        convert_begin;
  logic        convert_load;
  logic        convert_last;
  logic [6:0]  tripled;
  logic [28:0] total;
  logic [20:0] reciprocal;
  logic [20:0] multiplier;
  logic [29:0] product;
  logic [21:0] rounded;

  assign convert_begin = apply && decide_convert;
  assign convert_load = converting && convert_bit == 5'd0;
  assign convert_last = convert_bit == 5'd22;
  assign convert_step = converting && convert_last;
  assign tripled = {1'b0, count, 1'b0} + {2'd0, count};
  assign rounded = product[29:8] + 22'(product[7]);

  sic_soft_slot_table u_slot (
    .count(count),
    .value(reciprocal)
  );

  always_comb begin
    if (rounded < {6'd0, cfg_v_min}) begin
      converted = cfg_v_min;
    end else begin
      converted = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      means_ready <= 1'b0;
      convert_bit <= '0;
    end else begin
      if (convert_begin) begin
        converting <= 1'b1;
        convert_bit <= '0;
      end else if (converting) begin
        convert_bit <= convert_last ? 5'd0 : convert_bit + 5'd1;
        if (convert_last && head_rb == 4'd15) begin
          converting <= 1'b0;
          means_ready <= 1'b1;
        end
      end

      if (apply && next_sweep == 2'd1 && next_first) begin
        means_ready <= 1'b0;
      end
    end
  end

  // Each step adds one bit of the reciprocal and drops one product bit, which the rounding no longer needs.
  always_ff @(posedge clk) begin
    if (convert_load) begin
      product <= '0;
      total <= {1'b0, head_sum} + {2'd0, tripled, 20'd0};
      multiplier <= reciprocal;
    end else if (converting && !convert_last) begin
      product <= 30'(({1'b0, product} + (multiplier[0] ? {2'd0, total} : 31'd0)) >> 1);
      multiplier <= multiplier >> 1;
    end
  end

  // HOLD FOR THE NEXT SLOT

  logic                 hold_clk;
  logic                 hold_copy;
  logic [RBS-1:0][15:0] hold;
  logic [RBS-1:0][15:0] sums_low;

  // A slot with no counted symbol leaves the held values as they are.
  assign hold_copy = apply && next_sweep == 2'd1 && next_last && means_ready && !next_first;

  sic_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_copy | !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  assign sums_low[0] = head_sum[15:0];

  for (genvar rb = 1; rb < RBS; rb++) begin : g_low
    assign sums_low[rb] = ring_sums[rb-1][15:0];
  end

  always_ff @(posedge hold_clk) begin
    hold <= sums_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_hold_valid <= 1'b0;
    end else if (hold_copy) begin
      v_hold_valid <= 1'b1;
    end
  end

  assign v_value = hold[v_rb];
  assign busy = pending || converting || add_valid;

endmodule
