// Sweep and slot averages of the soft variance, the sweep change-over and the v held for the next slot.
module sic_soft_average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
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

  output logic        busy_next
);

  localparam int RBS = 16;

  // NEXT SWEEP

  logic       pending;
  logic [1:0] started_sweep;
  logic [4:0] started_index;
  logic       started_last;
  logic       started_first;
  logic [1:0] started_sweep_next;
  logic       started_last_next;
  logic       started_first_next;

  assign started_sweep_next = sweep_start ? sweep : started_sweep;
  assign started_last_next = sweep_start ? sym_last : started_last;
  assign started_first_next = sweep_start ? slot_first : started_first;

  always_ff @(posedge clk) begin
    started_sweep <= started_sweep_next;
    started_last <= started_last_next;
    started_first <= started_first_next;
    if (sweep_start) begin
      started_index <= sym_index;
    end
  end

  // ACCUMULATION STAGE

  logic        add_valid;
  logic        add_counted;
  logic        add_change;
  logic [15:0] add_value;
  logic [3:0]  head_rb;
  logic        add_valid_next;
  logic        add_change_next;

  assign add_valid_next = rst_n && variance_valid;
  assign add_change_next = variance_rb != head_rb;

  // Entries are two cycles apart or more, so the head a change is compared with is already rotated.
  always_ff @(posedge clk) begin
    add_valid <= add_valid_next;
    add_counted <= variance_counted;
    add_change <= add_change_next;
    add_value <= variance_value;
  end

  // CHANGE-OVER DECISIONS

  logic       idle;
  logic       idle_next;
  logic       counting;
  logic [4:0] count;
  logic [5:0] slot_length;
  logic [4:0] count_base;
  logic       counting_new;
  logic       decide_counting;
  logic       decide_fresh;
  logic       decide_fresh_next;
  logic [4:0] decide_count;
  logic       decide_convert;
  logic       converting;
  logic       align;
  logic       apply;

  assign idle_next = rst_n && drained && !sweep_start;

  always_ff @(posedge clk) begin
    idle <= idle_next;
  end

  assign slot_length = (cfg_syms_per_slot == 5'd0) ? 6'd1 : {1'b0, cfg_syms_per_slot};
  assign count_base = started_first ? 5'd0 : count;
  assign counting_new = ({1'b0, started_index} + 6'd2 <= slot_length) && count_base != 5'd31;
  assign decide_fresh_next = counting_new && count_base == 5'd0;

  // The next sweep is held from its start pulse on, and idle is low in the cycle after it, so these are current at the change-over.
  always_ff @(posedge clk) begin
    decide_counting <= counting_new;
    decide_fresh <= decide_fresh_next;
    decide_count <= count_base + 5'(counting_new);
    decide_convert <= started_sweep == 2'd3 && counting && {1'b0, started_index} + 6'd2 == slot_length;
  end

  assign align = pending && idle && !add_valid && head_rb != 4'd0;
  assign apply = pending && idle && !add_valid && head_rb == 4'd0 && !converting;

  // SWEEP STATE

  logic fresh;
  logic pending_next;

  assign pending_next = rst_n && (sweep_start || (pending && !apply));

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // The sweep number is kept only as this flag, a register because it also gates the SINR clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_three <= 1'b0;
      counting <= 1'b0;
      count <= '0;
      fresh <= 1'b0;
    end else begin
      if (apply) begin
        sweep_three <= started_sweep == 2'd3;
        if (started_sweep == 2'd1) begin
          counting <= decide_counting;
          count <= decide_count;
          fresh <= decide_fresh;
        end else begin
          fresh <= 1'b0;
        end
      end
    end
  end

  assign counting_sweep = counting && !sweep_three;
  assign vt_one = apply && started_sweep == 2'd1;
  assign vt_start = apply && started_sweep != 2'd1;

  // SWEEP SUM

  // The sum goes through an adder level of its own: mapped flat, it came out as a ripple of
  // majority gates, about 700 ps at the slow corner.
  logic [25:0] sweep_sum_next;

  sic_adder #(
    .WIDTH(26)
  ) u_sweep_adder (
    .a(sweep_sum),
    .b(26'(add_value)),
    .sum(sweep_sum_next)
  );

  always_ff @(posedge clk) begin
    if (apply) begin
      sweep_sum <= '0;
    end else if (add_valid) begin
      sweep_sum <= sweep_sum_next;
    end
  end

  // SLOT SUMS, A RING WITH THE CURRENT RB AT ITS HEAD

  logic                 head_clk;
  logic                 ring_clk;
  logic                 head_enable;
  logic                 ring_enable;
  logic [3:0]           head_rb_next;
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
  assign clear_head = apply && started_sweep == 2'd1 && decide_fresh;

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
    .enable(head_enable | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  sic_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sum <= head_next;
  end

  always_ff @(posedge ring_clk) begin
    ring_sums <= {tail_next, ring_sums[RBS-2:1]};
  end

  always_comb begin
    if (!rst_n) begin
      head_rb_next = '0;
    end else if (rotate) begin
      head_rb_next = head_rb + 4'd1;
    end else begin
      head_rb_next = head_rb;
    end
  end

  always_ff @(posedge clk) begin
    head_rb <= head_rb_next;
  end

  // SERIAL CONVERSION TO THE SLOT MEAN

  logic        means_ready;
  logic [4:0]  convert_bit;
  logic        converting_next;
  logic        means_ready_next;
  logic [4:0]  convert_bit_next;
  logic        convert_end;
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

  assign convert_end = !convert_begin && converting && convert_last && head_rb == 4'd15;

  always_comb begin
    converting_next = converting;
    means_ready_next = means_ready;
    convert_bit_next = convert_bit;

    if (convert_begin) begin
      converting_next = 1'b1;
      convert_bit_next = '0;
    end else if (converting) begin
      convert_bit_next = convert_last ? 5'd0 : convert_bit + 5'd1;
    end

    if (convert_end) begin
      converting_next = 1'b0;
      means_ready_next = 1'b1;
    end

    if (apply && started_sweep == 2'd1 && started_first) begin
      means_ready_next = 1'b0;
    end

    if (!rst_n) begin
      converting_next = 1'b0;
      means_ready_next = 1'b0;
      convert_bit_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    converting <= converting_next;
    means_ready <= means_ready_next;
    convert_bit <= convert_bit_next;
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
  logic                 hold_enable;
  logic [RBS-1:0][15:0] hold;
  logic [RBS-1:0][15:0] sums_low;

  // A slot with no counted symbol leaves the held values as they are.
  assign hold_copy = apply && started_sweep == 2'd1 && started_last && means_ready && !started_first;

  sic_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable | !gate_rst_n),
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
  assign busy_next = pending_next || converting_next || add_valid_next;

  // GATE ENABLES, ONE CYCLE AHEAD

  // The gates' clocks arrive well before those of the registers that decide a step, so each
  // enable is a register loaded with the decision that the next values of those registers give.
  logic apply_ahead;
  logic align_ahead;
  logic accumulate_ahead;
  logic rotate_ahead;
  logic clear_head_ahead;
  logic hold_copy_ahead;

  assign apply_ahead = pending_next && idle_next && !add_valid_next && head_rb_next == 4'd0 && !converting_next;
  assign align_ahead = pending_next && idle_next && !add_valid_next && head_rb_next != 4'd0;
  assign accumulate_ahead = add_valid_next && variance_counted;
  assign rotate_ahead = align_ahead || (accumulate_ahead && add_change_next)
                        || (converting_next && convert_bit_next == 5'd22);
  assign clear_head_ahead = apply_ahead && started_sweep_next == 2'd1 && decide_fresh_next;
  assign hold_copy_ahead = apply_ahead && started_sweep_next == 2'd1 && started_last_next
                           && means_ready_next && !started_first_next;

  always_ff @(posedge clk) begin
    head_enable <= rotate_ahead || accumulate_ahead || clear_head_ahead;
    ring_enable <= rotate_ahead;
    hold_enable <= hold_copy_ahead;
  end

endmodule
