// Output stream: SINR header per RB, one pass of symbol beats and the output register.
module sic_output #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // estimator
  input  logic               sinr_valid,
  input  logic [3:0]         sinr_rb,
  input  logic [127:0]       sinr_data,
  input  logic               est_valid,
  input  logic [3:0]         est_rb,
  input  logic [1:0]         est_pass,
  input  logic [2:0]         est_layer,
  input  logic [LANES*20-1:0] est_data,
  input  logic [4:0]         sym_index,

  // sequencer
  input  logic               out_reserve,
  output logic               out_room,
  output logic               sym_sent,

  output logic [159:0]       out_data,
  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_header,
  output logic               out_last
);

  localparam int LANE_BITS = $clog2(LANES);

  // HEADER

  logic [136:0] header;
  logic         header_full;

  always_ff @(posedge clk) begin
    if (sinr_valid) begin
      header <= {sym_index, sinr_rb, sinr_data};
    end
  end

  // PASS BUFFER

  logic [159:0]         beat [LANES];
  logic [3:0]           buffer_rb;
  logic [1:0]           buffer_pass;
  logic                 committed;
  logic                 reserved;
  logic [LANE_BITS-1:0] read_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_beat
    for (genvar k = 0; k < 8; k++) begin : g_layer
      always_ff @(posedge clk) begin
        if (est_valid && est_layer == 3'(k)) begin
          beat[l][20*k +: 20] <= est_data[20*l +: 20];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_valid) begin
      buffer_rb <= est_rb;
      buffer_pass <= est_pass;
    end
  end

  // OUTPUT REGISTER

  logic output_valid;
  logic advance;
  logic send_header;
  logic send_beat;
  logic final_beat;

  // The header goes out just ahead of the first pass of its RB.
  assign advance = !output_valid || out_ready;
  assign send_header = committed && header_full && buffer_pass == 2'd0;
  assign send_beat = committed && !send_header;
  assign final_beat = buffer_rb == 4'd15 && buffer_pass == 2'd2 && read_lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (send_header) begin
        out_data <= {23'd0, header};
      end else begin
        out_data <= beat[read_lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      out_header <= 1'b0;
      out_last <= 1'b0;
      header_full <= 1'b0;
      committed <= 1'b0;
      reserved <= 1'b0;
      read_lane <= '0;
      sym_sent <= 1'b0;
    end else begin
      sym_sent <= output_valid && out_ready && out_last;

      if (advance) begin
        output_valid <= committed;
        out_header <= send_header;
        out_last <= send_beat && final_beat;
      end

      if (sinr_valid) begin
        header_full <= 1'b1;
      end else if (advance && send_header) begin
        header_full <= 1'b0;
      end

      if (est_valid && est_layer == 3'd7) begin
        committed <= 1'b1;
      end else if (advance && send_beat && read_lane == LANE_BITS'(LANES - 1)) begin
        committed <= 1'b0;
      end

      if (out_reserve) begin
        reserved <= 1'b1;
      end else if (advance && send_beat && read_lane == LANE_BITS'(LANES - 1)) begin
        reserved <= 1'b0;
      end

      if (advance && send_beat) begin
        read_lane <= (read_lane == LANE_BITS'(LANES - 1)) ? '0 : read_lane + 1'b1;
      end
    end
  end

  assign out_room = !reserved;
  assign out_valid = output_valid && rst_n;

endmodule
