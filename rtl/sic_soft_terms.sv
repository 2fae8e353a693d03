// Noise variance, its reciprocal, the posterior gain and the SINR of the eight layers of an RB.
module sic_soft_terms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_rst_n,
  input  logic         scan_en,

  input  logic         terms_valid,
  input  logic [3:0]   terms_rb,
  input  logic [127:0] terms_a,
  input  logic [127:0] terms_b,
  input  logic [15:0]  cfg_mod,
  input  logic         sweep_three,

  input  logic         sweep_start,
  input  logic         vt_one,
  input  logic         vt_start,
  input  logic [25:0]  vt_sum,

  output logic         gain_valid,
  output logic         gain_bank,
  output logic [11:0]  gain_mantissa,
  output logic [4:0]   gain_shift,

  output logic         sinr_valid,
  output logic [3:0]   sinr_rb,
  output logic [127:0] sinr_data,

  output logic         active,
  output logic         busy_next
);

  localparam logic [15:0] THIRD = 16'd21845;
  localparam logic [15:0] ONE = 16'h8000;

  // TERMS CAPTURE

  logic                capture_clk;
  logic [7:0][15:0]    a_held;
  logic [7:0][15:0]    b_held;
  logic [3:0]          rb_held;

  sic_clock_gate u_capture_gate (
    .clk(clk),
    .enable(terms_valid | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    a_held <= terms_a;
    b_held <= terms_b;
    rb_held <= terms_rb;
  end

  // SEQUENCE, ONE LAYER A CYCLE

  logic        pending;
  logic        running;
  logic [2:0]  count;
  logic        pipe_busy;
  logic        start;
  logic [15:0] v_t;
  logic        v_t_ready;

  assign start = (pending || terms_valid) && !sweep_start && v_t_ready && !running && !pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        pending <= 1'b0;
      end else if (terms_valid) begin
        pending <= 1'b1;
      end

      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          running <= 1'b0;
        end
      end
    end
  end

  // OPERANDS

  logic        op_valid;
  logic        op_vt;
  logic [2:0]  op_layer;
  logic [15:0] op_a;
  logic [15:0] op_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= vt_start || running;
    end
  end

  always_ff @(posedge clk) begin
    op_vt <= vt_start;
    op_layer <= count;
    if (vt_start) begin
      op_a <= vt_sum[25:10];
      op_b <= THIRD;
    end else begin
      op_a <= v_t;
      op_b <= a_held[count];
    end
  end

  // MULTIPLIER

  logic [1:0]         mult_valid;
  logic [1:0]         mult_vt;
  logic [1:0][2:0]    mult_layer;
  logic signed [32:0] product;
  logic [17:0]        product_scaled;

  sic_soft_mult #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .SPLIT(8),
    .ADDEND(16384)
  ) u_mult (
    .clk(clk),
    .a($signed({1'b0, op_a})),
    .b(op_b),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid <= '0;
    end else begin
      mult_valid <= {mult_valid[0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    mult_vt <= {mult_vt[0], op_vt};
    mult_layer <= {mult_layer[0], op_layer};
  end

  assign product_scaled = product[32:15];

  // NOISE VARIANCE

  logic        nv_valid;
  logic [2:0]  nv_layer;
  logic [15:0] nv;
  logic [18:0] nv_sum;
  logic [15:0] nv_next;

  assign nv_sum = {1'b0, product_scaled} + {3'd0, b_held[mult_layer[1]]};

  always_comb begin
    if (nv_sum > 19'd65535) begin
      nv_next = 16'hFFFF;
    end else if (nv_sum == 19'd0) begin
      nv_next = 16'd1;
    end else begin
      nv_next = nv_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nv_valid <= 1'b0;
    end else begin
      nv_valid <= mult_valid[1] && !mult_vt[1];
    end
  end

  always_ff @(posedge clk) begin
    nv_layer <= mult_layer[1];
    nv <= nv_next;
  end

  // NORMALIZE

  logic        normal_valid;
  logic [2:0]  normal_layer;
  logic [3:0]  normal_exponent;
  logic [7:0]  normal_index;
  logic [3:0]  leading;
  logic [15:0] normalized;

  always_comb begin
    leading = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (nv[bit_index]) begin
        leading = 4'(bit_index);
      end
    end
  end

  assign normalized = nv << (4'd15 - leading);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= nv_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_layer <= nv_layer;
    normal_exponent <= leading;
    normal_index <= normalized[14:7];
  end

  // RECIPROCAL

  logic        recip_valid;
  logic [2:0]  recip_layer;
  logic [3:0]  recip_exponent;
  logic [15:0] recip;
  logic [15:0] recip_next;
  logic [1:0]  normal_mod;
  logic [3:0]  normal_kd;
  logic [2:0]  normal_kx;
  logic [3:0]  recip_kd;
  logic [2:0]  recip_kx;

  assign normal_mod = cfg_mod[2 * normal_layer +: 2];

  sic_soft_mod_table u_mod (
    .mod(normal_mod),
    .inv_d(),
    .d_q14(),
    .kd(normal_kd),
    .kx(normal_kx),
    .half_max()
  );

  sic_soft_recip_table u_recip (
    .index(normal_index),
    .value(recip_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    recip_layer <= normal_layer;
    recip_exponent <= normal_exponent;
    recip <= recip_next;
    recip_kd <= normal_kd;
    recip_kx <= normal_kx;
  end

  // GAIN MANTISSA AND SHIFT, STORED AT ONCE

  logic        scaled_valid;
  logic [19:0] scaled;
  logic [3:0]  scaled_exponent;
  logic [2:0]  scaled_kx;
  logic [27:0] gain_product;
  logic        gain_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled <= 20'(recip) * 20'(recip_kd);
    scaled_exponent <= recip_exponent;
    scaled_kx <= recip_kx;
  end

  assign gain_product = {scaled, 8'd0} + 28'd16384;
  assign gain_high = gain_product[27];
  assign gain_valid = scaled_valid;
  assign gain_mantissa = gain_high ? gain_product[27:16] : gain_product[26:15];
  assign gain_shift = 5'(scaled_exponent) + 5'(scaled_kx) + 5'd3 - 5'(gain_high);
  assign gain_bank = rb_held[0];

  // SINR FROM THE RECIPROCAL

  logic        sinr_clk;
  logic        sinr_shift;
  logic [16:0] sinr_scaled;
  logic [16:0] sinr_rounded;
  logic [15:0] sinr_value;

  assign sinr_shift = recip_valid && sweep_three;
  assign sinr_scaled = {recip, 1'b0} >> (recip_exponent - 4'd2);
  assign sinr_rounded = (sinr_scaled + 17'd1) >> 1;
  assign sinr_value = (recip_exponent < 4'd2) ? 16'hFFFF : sinr_rounded[15:0];

  sic_clock_gate u_sinr_gate (
    .clk(clk),
    .enable(sinr_shift | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(sinr_clk)
  );

  always_ff @(posedge sinr_clk) begin
    sinr_data <= {sinr_value, sinr_data[127:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sinr_valid <= 1'b0;
    end else begin
      sinr_valid <= sinr_shift && recip_layer == 3'd7;
    end
  end

  assign sinr_rb = rb_held;

  // V_T

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_t_ready <= 1'b0;
    end else if (sweep_start) begin
      v_t_ready <= 1'b0;
    end else if (vt_one || (mult_valid[1] && mult_vt[1])) begin
      v_t_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (vt_one) begin
      v_t <= ONE;
    end else if (mult_valid[1] && mult_vt[1]) begin
      v_t <= product_scaled[15:0];
    end
  end

  assign pipe_busy = op_valid || (|mult_valid) || nv_valid || normal_valid || recip_valid || scaled_valid;
  assign active = running || pipe_busy || sinr_valid;

  // Busy after the coming edge. A start needs pending or terms_valid, running makes the next
  // operand valid, and a SINR beat needs recip_valid, so those terms cover the other registers.
  assign busy_next = rst_n && (pending || terms_valid || running || vt_start || op_valid || mult_valid[0]
                               || (mult_valid[1] && !mult_vt[1]) || nv_valid || normal_valid
                               || recip_valid);

endmodule
