// One lane: prior means, residuals, complex MAC and the lane's soft-symbol store.
module sic_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,

  // soft-symbol store read
  input  logic        store_read,
  input  logic [6:0]  store_address,

  // prior and input loads
  input  logic        y_load,
  input  logic [63:0] y_data,
  input  logic [1:0]  x_pass,
  input  logic        x_write,
  input  logic [2:0]  x_index,
  input  logic        x_zero,

  // operand select, one cycle ahead of the MAC
  input  logic        op_cancel,
  input  logic [2:0]  op_column,
  input  logic [1:0]  op_shift,

  // MAC control and matrix entry
  input  logic        mac_valid,
  input  logic        mac_first,
  input  logic        mac_last,
  input  logic        mac_cancel,
  input  logic        mac_conj,
  input  logic [2:0]  mac_row,
  input  logic [13:0] entry_i,
  input  logic [13:0] entry_q_real,
  input  logic [13:0] entry_q_imag,

  // soft-symbol store write
  input  logic        ss_we,
  input  logic [6:0]  ss_waddr,
  input  logic [63:0] ss_wdata,
  input  logic [63:0] ss_wmask,

  output logic [59:0] res_z,
  output logic [15:0] res_xbar
);

  logic lane_clk;

  sic_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_enable | !gate_rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // BROADCAST REGISTERS

  // The broadcast sits between the matrix macros in the middle of the die, 100 to 150 um from
  // the lanes, so every signal from it is registered here before any logic. Each lane keeps its
  // own copy, and keep stops synthesis from merging the four lanes' equal registers.
  logic        local_store_read;
  logic [6:0]  local_store_address;
  logic        local_y_load;
  logic [1:0]  local_x_pass;
  logic        local_x_write;
  logic [2:0]  local_x_index;
  logic        local_x_zero;
  logic        local_op_cancel;
  logic [2:0]  local_op_column;
  logic [1:0]  local_op_shift;
  logic        local_mac_valid;
  logic        local_mac_first;
  logic        local_mac_last;
  logic        local_mac_cancel;
  logic        local_mac_conj;
  logic [2:0]  local_mac_row;
  logic [13:0] local_entry_i;
  logic [13:0] local_entry_q_real;
  logic [13:0] local_entry_q_imag;

  (* keep *) always_ff @(posedge lane_clk) begin
    local_store_address <= store_address;
    local_x_pass <= x_pass;
    local_x_index <= x_index;
    local_x_zero <= x_zero;
    local_op_cancel <= op_cancel;
    local_op_column <= op_column;
    local_op_shift <= op_shift;
    local_mac_cancel <= mac_cancel;
    local_mac_conj <= mac_conj;
    local_mac_row <= mac_row;
    local_entry_i <= entry_i;
    local_entry_q_real <= entry_q_real;
    local_entry_q_imag <= entry_q_imag;
  end

  (* keep *) always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      local_store_read <= 1'b0;
      local_y_load <= 1'b0;
      local_x_write <= 1'b0;
      local_mac_valid <= 1'b0;
      local_mac_first <= 1'b0;
      local_mac_last <= 1'b0;
    end else begin
      local_store_read <= store_read;
      local_y_load <= y_load;
      local_x_write <= x_write;
      local_mac_valid <= mac_valid;
      local_mac_first <= mac_first;
      local_mac_last <= mac_last;
    end
  end

  // SOFT-SYMBOL STORE

  // The store runs on the free clock, so that estimator writes arriving after the
  // lane has gone idle are not lost.
  logic [63:0] store_data;

  sic_rf_128x64 u_soft_store (
    .clk(clk),
    .we(ss_we),
    .waddr(ss_waddr),
    .wdata(ss_wdata),
    .wmask(ss_wmask),
    .re(local_store_read),
    .raddr(local_store_address),
    .rdata(store_data)
  );

  // PRIOR MEANS

  logic [15:0] x_entry;
  logic [15:0] x_mean [8];

  always_ff @(posedge lane_clk) begin
    case (local_x_pass)
      2'd1:    x_entry <= store_data[36:21];
      2'd2:    x_entry <= store_data[57:42];
      default: x_entry <= store_data[15:0];
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (local_x_write) begin
      x_mean[local_x_index] <= local_x_zero ? 16'd0 : x_entry;
    end
  end

  // MATCHED-FILTER WORD

  logic [63:0] y_word;
  logic [31:0] y_layer;
  logic [15:0] init_i;
  logic [15:0] init_q;

  always_ff @(posedge lane_clk) begin
    if (local_y_load) begin
      y_word <= y_data;
    end
  end

  assign y_layer = local_mac_row[0] ? y_word[63:32] : y_word[31:0];
  assign init_i = local_mac_cancel ? y_layer[15:0] : 16'd0;
  assign init_q = local_mac_cancel ? y_layer[31:16] : 16'd0;

  // OPERAND

  logic [23:0]        residual [8];
  logic [15:0]        x_selected;
  logic signed [11:0] x_wide_i;
  logic signed [11:0] x_wide_q;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;

  // Cancel subtracts G x, so the prior goes in negated and scaled by 2^e_G.
  assign x_selected = x_mean[local_op_column];
  assign x_wide_i = (-12'($signed(x_selected[7:0]))) <<< local_op_shift;
  assign x_wide_q = (-12'($signed(x_selected[15:8]))) <<< local_op_shift;

  always_ff @(posedge lane_clk) begin
    if (local_op_cancel) begin
      operand_i <= x_wide_i;
      operand_q <= x_wide_q;
    end else begin
      operand_i <= residual[local_op_column][11:0];
      operand_q <= residual[local_op_column][23:12];
    end
  end

  // COMPLEX MAC

  logic               sum_last;
  logic               sum_cancel;
  logic [2:0]         sum_row;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  sic_cmac u_cmac (
    .clk(lane_clk),
    .rst_n(rst_n),
    .mac_valid(local_mac_valid),
    .mac_first(local_mac_first),
    .mac_last(local_mac_last),
    .mac_cancel(local_mac_cancel),
    .mac_conj(local_mac_conj),
    .mac_row(local_mac_row),
    .entry_i(local_entry_i),
    .entry_q_real(local_entry_q_real),
    .entry_q_imag(local_entry_q_imag),
    .operand_i(operand_i),
    .operand_q(operand_q),
    .init_i(init_i),
    .init_q(init_q),
    .sum_last(sum_last),
    .sum_cancel(sum_cancel),
    .sum_row(sum_row),
    .sum_i(sum_i),
    .sum_q(sum_q)
  );

  // RESIDUALS

  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic [11:0]        residual_i;
  logic [11:0]        residual_q;

  assign rounded_i = 20'((sum_i + 30'sd512) >>> 10);
  assign rounded_q = 20'((sum_q + 30'sd512) >>> 10);

  assign residual_i = (rounded_i > 20'sd2047) ? 12'h7FF
                      : (rounded_i < -20'sd2048) ? 12'h800
                      : rounded_i[11:0];
  assign residual_q = (rounded_q > 20'sd2047) ? 12'h7FF
                      : (rounded_q < -20'sd2048) ? 12'h800
                      : rounded_q[11:0];

  always_ff @(posedge lane_clk) begin
    if (sum_last && sum_cancel) begin
      residual[sum_row] <= {residual_q, residual_i};
    end
  end

  // FILTER RESULT

  always_ff @(posedge lane_clk) begin
    if (sum_last && !sum_cancel) begin
      res_z <= {sum_q, sum_i};
      res_xbar <= x_mean[sum_row];
    end
  end

endmodule
