// Reciprocal square root, one result bit per cycle, exact floor of 2^23 / sqrt(normalized input).
module sic_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] value,
  output logic        busy,
  output logic        shift_valid,
  output logic        done,
  output logic [15:0] root,
  output logic [4:0]  shift_half
);

  localparam int unsigned STEPS = 16;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ITERATE
  } state_t;

  state_t      state;
  logic [31:0] input_value;
  logic [4:0]  input_leading;
  logic [15:0] normalized;
  logic [4:0]  step;

  // LEADING ONE
  logic [4:0]        leading;
  logic signed [6:0] shift_amount;

  always_comb begin
    leading = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (value[b])
        leading = 5'(b);
    end
  end

  always_comb begin
    if (input_leading[0])
      shift_amount = 7'(signed'({1'b0, input_leading})) - 7'sd15;
    else
      shift_amount = 7'(signed'({1'b0, input_leading})) - 7'sd14;
  end

  // ITERATION
  // The remainder 2^46 - root^2 * d is kept divided by 4^step, so it stays within 33 bits; the
  // trial term d * (4 * root_so_far + 1) moves to 2 * trial + 3d after a one and 2 * trial - d
  // after a zero.
  logic [32:0] remainder;
  logic [31:0] trial;
  logic [17:0] triple;
  logic [33:0] difference;
  logic        accept;
  logic [31:0] trial_one;
  logic [31:0] trial_zero;

  assign difference = {1'b0, remainder} - {2'b00, trial};
  assign accept = !difference[33];
  assign trial_one = {trial[30:0], 1'b0} + 32'(triple);
  assign trial_zero = {trial[30:0], 1'b0} - 32'(normalized);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            input_value <= (value == 32'd0) ? 32'd1 : value;
            input_leading <= leading;
            shift_valid <= 1'b0;
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          shift_half <= 5'(shift_amount >>> 1);
          shift_valid <= 1'b1;
          if (shift_amount < 0)
            normalized <= 16'(input_value << (-shift_amount));
          else
            normalized <= 16'(input_value >> shift_amount);
          step <= 5'd0;
          state <= ITERATE;
        end
        ITERATE: begin
          if (step == 5'd0) begin
            remainder <= 33'd1 << 16;
            trial <= 32'(normalized);
            triple <= 18'(normalized) + (18'(normalized) << 1);
            root <= 16'd0;
            step <= 5'd1;
          end else begin
            root[STEPS - 32'(step)] <= accept;
            if (accept) begin
              remainder <= {difference[30:0], 2'b00};
              trial <= trial_one;
            end else begin
              remainder <= {remainder[30:0], 2'b00};
              trial <= trial_zero;
            end
            if (step == 5'(STEPS)) begin
              done <= 1'b1;
              state <= IDLE;
            end
            step <= step + 5'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE) || start;

endmodule
