// Matrix entry broadcast: store reads, Gram conversion, conjugation flag and lane control.
module sic_broadcast (
  input  logic                  clk,
  input  logic                  rst_n,

  // MAC slot from the sequencer
  input  logic                  tok_valid,
  input  logic                  tok_filter,
  input  logic [2:0]            tok_row,
  input  logic [2:0]            tok_column,
  input  logic [1:0]            tok_pass,
  input  logic [3:0]            tok_rb,
  input  logic                  tok_par,
  input  logic                  tok_zero,

  // matrix store, broadcast port
  output logic                  b_en,
  output logic                  b_inv,
  output logic                  b_par,
  output logic [7:0]            b_addr,
  input  logic [127:0]          b_rdata,

  // Gram exponent lookup
  output logic                  eg_par,
  output logic [3:0]            eg_rb,
  input  logic [1:0]            eg_value,

  // lane control, index 0 for lanes 0-1 (west), 1 for lanes 2-3 (east)
  output logic [1:0]            store_read,
  output logic [1:0][6:0]       store_address,
  output logic [1:0]            y_load,
  output logic [1:0][1:0]       x_pass,
  output logic [1:0]            x_write,
  output logic [1:0][2:0]       x_index,
  output logic [1:0]            x_zero,
  output logic [1:0]            op_cancel,
  output logic [1:0][2:0]       op_column,
  output logic [1:0][1:0]       op_shift,
  output logic [1:0]            mac_valid,
  output logic [1:0]            mac_first,
  output logic [1:0]            mac_last,
  output logic [1:0]            mac_cancel,
  output logic [1:0]            mac_conj,
  output logic [1:0][2:0]       mac_row,
  output logic [1:0][13:0]      entry_i,
  output logic [1:0][13:0]      entry_q_real,
  output logic [1:0][13:0]      entry_q_imag,

  // per-RB terms for the estimator
  output logic                  terms_valid,
  output logic [3:0]            terms_rb,
  output logic [127:0]          terms_inv_mu,
  output logic [127:0]          terms_a,
  output logic [127:0]          terms_b,
  output logic [4:0]            terms_eb,

  // result strobe, aligned with the lanes' res_z
  output logic                  res_valid,
  output logic [3:0]            res_rb,
  output logic [1:0]            res_pass,
  output logic [2:0]            res_layer
);

  // READ REQUEST

  logic       lower;
  logic [2:0] triangle_row;
  logic [2:0] triangle_column;
  logic [5:0] triangle_base;
  logic [5:0] triangle_index;
  logic       gram_read;
  logic       inverse_read;
  logic       terms_read;
  logic       read_request;
  logic [3:0] terms_word;
  logic [3:0] held_word;
  logic [1:0] entry_select;
  logic       conj;

  // B'(i, j) above the diagonal is read as the conjugate of the stored B'(j, i).
  assign lower = tok_column <= tok_row;
  assign triangle_row = lower ? tok_row : tok_column;
  assign triangle_column = lower ? tok_column : tok_row;

  always_comb begin
    case (triangle_row)
      3'd1:    triangle_base = 6'd1;
      3'd2:    triangle_base = 6'd3;
      3'd3:    triangle_base = 6'd6;
      3'd4:    triangle_base = 6'd10;
      3'd5:    triangle_base = 6'd15;
      3'd6:    triangle_base = 6'd21;
      3'd7:    triangle_base = 6'd28;
      default: triangle_base = 6'd0;
    endcase
  end

  assign triangle_index = triangle_base + 6'(triangle_column);

  // inverse terms in free Gram slots of each RB's first pass
  always_comb begin
    case (tok_column)
      3'd1:    terms_word = 4'd9;
      3'd2:    terms_word = 4'd10;
      3'd3:    terms_word = 4'd11;
      default: terms_word = 4'd12;
    endcase
  end

  assign gram_read = tok_valid && !tok_filter && tok_column[1:0] == 2'd0;
  assign terms_read = tok_valid && !tok_filter && tok_pass == 2'd0 && tok_row == 3'd4
                      && (tok_column == 3'd1 || tok_column == 3'd2 || tok_column == 3'd3
                          || tok_column == 3'd5);
  assign inverse_read = tok_valid && tok_filter
                        && ((tok_row == 3'd0 && tok_column == 3'd0)
                            || triangle_index[5:2] != held_word);
  assign entry_select = tok_filter ? triangle_index[1:0] : tok_column[1:0];
  assign conj = tok_filter && !lower;

  always_ff @(posedge clk) begin
    if (inverse_read) begin
      held_word <= triangle_index[5:2];
    end
  end

  assign read_request = gram_read || inverse_read || terms_read;

  always_ff @(posedge clk) begin
    if (read_request) begin
      b_inv <= tok_filter || terms_read;
      b_par <= tok_par;
      if (terms_read) begin
        b_addr <= {tok_rb, terms_word};
      end else if (tok_filter) begin
        b_addr <= {tok_rb, triangle_index[5:2]};
      end else begin
        b_addr <= {tok_rb, tok_row, tok_column[2]};
      end
    end
  end

  // TOKEN PIPELINE

  logic       read_valid;
  logic       read_filter;
  logic       read_matrix;
  logic [3:0] read_terms;
  logic [2:0] read_row;
  logic [2:0] read_column;
  logic [1:0] read_select;
  logic       read_conj;
  logic [1:0] read_pass;
  logic [3:0] read_rb;
  logic       read_zero;

  logic       data_valid;
  logic       data_filter;
  logic       data_matrix;
  logic [3:0] data_terms;
  logic [2:0] data_row;
  logic [2:0] data_column;
  logic [1:0] data_select;
  logic       data_conj;
  logic [1:0] data_pass;
  logic [3:0] data_rb;
  logic       data_zero;

  logic       convert_valid;
  logic       convert_filter;
  logic [2:0] convert_row;
  logic [2:0] convert_column;
  logic [1:0] convert_select;
  logic       convert_conj;
  logic [1:0] convert_pass;
  logic [3:0] convert_rb;

  logic       stage_valid;
  logic       stage_filter;
  logic [2:0] stage_row;
  logic [2:0] stage_column;
  logic       stage_conj;
  logic [1:0] stage_pass;
  logic [3:0] stage_rb;

  // Some of these registers load the same values as the lane pair registers, and keep stops
  // synthesis from merging them into one register that serves both the broadcast and a lane pair.
  (* keep *) always_ff @(posedge clk) begin
    read_filter <= tok_filter;
    read_terms <= {4{terms_read}} & {tok_column == 3'd5, tok_column == 3'd3,
                                     tok_column == 3'd2, tok_column == 3'd1};
    read_row <= tok_row;
    read_column <= tok_column;
    read_select <= entry_select;
    read_conj <= conj;
    read_pass <= tok_pass;
    read_rb <= tok_rb;
    read_zero <= tok_zero;

    data_filter <= read_filter;
    data_terms <= read_terms;
    data_row <= read_row;
    data_column <= read_column;
    data_select <= read_select;
    data_conj <= read_conj;
    data_pass <= read_pass;
    data_rb <= read_rb;
    data_zero <= read_zero;

    convert_filter <= data_filter;
    convert_row <= data_row;
    convert_column <= data_column;
    convert_select <= data_select;
    convert_conj <= data_conj;
    convert_pass <= data_pass;
    convert_rb <= data_rb;

    stage_filter <= convert_filter;
    stage_row <= convert_row;
    stage_column <= convert_column;
    stage_conj <= convert_conj;
    stage_pass <= convert_pass;
    stage_rb <= convert_rb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_en <= 1'b0;
      read_valid <= 1'b0;
      read_matrix <= 1'b0;
      data_valid <= 1'b0;
      data_matrix <= 1'b0;
      convert_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      b_en <= read_request;
      read_valid <= tok_valid;
      read_matrix <= gram_read || inverse_read;
      data_valid <= read_valid;
      data_matrix <= read_matrix;
      convert_valid <= data_valid;
      stage_valid <= convert_valid;
    end
  end

  // READ DATA

  logic [127:0] word;
  logic [1:0]   exponent;

  assign eg_par = b_par;
  assign eg_rb = read_rb;

  always_ff @(posedge clk) begin
    if (read_matrix && !read_filter) begin
      exponent <= eg_value;
    end
  end

  always_ff @(posedge clk) begin
    if (data_matrix) begin
      word <= b_rdata;
    end
  end

  // TERMS

  always_ff @(posedge clk) begin
    if (data_terms[0]) begin
      terms_inv_mu <= b_rdata;
    end
    if (data_terms[1]) begin
      terms_a <= b_rdata;
    end
    if (data_terms[2]) begin
      terms_b <= b_rdata;
    end
    if (data_terms[3]) begin
      terms_eb <= b_rdata[4:0];
      terms_rb <= data_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= data_terms[3];
    end
  end

  // ENTRY

  logic [31:0] selected;
  logic [13:0] stage_entry_i;
  logic [13:0] stage_entry_q_real;
  logic [13:0] stage_entry_q_imag;

  function automatic logic [13:0] gram_mantissa(input logic [15:0] code, input logic [1:0] shift);
    logic signed [16:0] rounded;
    logic signed [16:0] scaled;
    begin
      case (shift)
        2'd0:    rounded = 17'($signed(code));
        2'd1:    rounded = 17'($signed(code)) + 17'sd1;
        default: rounded = 17'($signed(code)) + 17'sd2;
      endcase
      case (shift)
        2'd0:    scaled = rounded;
        2'd1:    scaled = rounded >>> 1;
        default: scaled = rounded >>> 2;
      endcase
      if (scaled > 17'sd8191) begin
        gram_mantissa = 14'h1FFF;
      end else if (scaled < -17'sd8192) begin
        gram_mantissa = 14'h2000;
      end else begin
        gram_mantissa = scaled[13:0];
      end
    end
  endfunction

  assign selected = word[32 * convert_select +: 32];

  // The lanes subtract the Q product in the real part, or in the imaginary part for a
  // conjugated entry, and take that entry's Q bitwise inverted.
  always_ff @(posedge clk) begin
    if (convert_filter) begin
      stage_entry_i <= selected[13:0];
      stage_entry_q_real <= selected[29:16] ^ {14{!convert_conj}};
      stage_entry_q_imag <= selected[29:16] ^ {14{convert_conj}};
    end else begin
      stage_entry_i <= gram_mantissa(selected[15:0], exponent);
      stage_entry_q_real <= ~gram_mantissa(selected[31:16], exponent);
      stage_entry_q_imag <= gram_mantissa(selected[31:16], exponent);
    end
  end

  // LANE PAIR REGISTERS

  // Both copies take the same values; each drives one lane pair, so keep stops synthesis from
  // merging them.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    (* keep *) always_ff @(posedge clk) begin
      store_address[p] <= {tok_rb, tok_column};
      x_pass[p] <= read_pass;
      x_index[p] <= data_column;
      x_zero[p] <= data_zero;
      op_cancel[p] <= !convert_filter;
      op_column[p] <= convert_column;
      op_shift[p] <= exponent;
      mac_cancel[p] <= !stage_filter;
      mac_conj[p] <= stage_conj;
      mac_row[p] <= stage_row;
      entry_i[p] <= stage_entry_i;
      entry_q_real[p] <= stage_entry_q_real;
      entry_q_imag[p] <= stage_entry_q_imag;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_read[p] <= 1'b0;
        y_load[p] <= 1'b0;
        x_write[p] <= 1'b0;
        mac_valid[p] <= 1'b0;
        mac_first[p] <= 1'b0;
        mac_last[p] <= 1'b0;
      end else begin
        store_read[p] <= tok_valid && !tok_filter && tok_row == 3'd0 && !tok_zero;
        y_load[p] <= read_valid && !read_filter && read_column == 3'd0 && !read_row[0];
        x_write[p] <= data_valid && !data_filter && data_row == 3'd0;
        mac_valid[p] <= stage_valid;
        mac_first[p] <= stage_valid && stage_column == 3'd0;
        mac_last[p] <= stage_valid && stage_column == 3'd7;
      end
    end
  end

  // RESULT STROBE

  localparam int RESULT_DELAY = 6;

  logic [RESULT_DELAY-1:0] result_valid;
  logic [3:0]              result_rb [RESULT_DELAY];
  logic [1:0]              result_pass [RESULT_DELAY];
  logic [2:0]              result_layer [RESULT_DELAY];

  // The first layer register loads the same value as the lane pairs' row registers.
  (* keep *) always_ff @(posedge clk) begin
    result_rb[0] <= stage_rb;
    result_pass[0] <= stage_pass;
    result_layer[0] <= stage_row;
    for (int s = 1; s < RESULT_DELAY; s++) begin
      result_rb[s] <= result_rb[s-1];
      result_pass[s] <= result_pass[s-1];
      result_layer[s] <= result_layer[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[RESULT_DELAY-2:0],
                       stage_valid && stage_filter && stage_column == 3'd7};
    end
  end

  assign res_valid = result_valid[RESULT_DELAY-1];
  assign res_rb = result_rb[RESULT_DELAY-1];
  assign res_pass = result_pass[RESULT_DELAY-1];
  assign res_layer = result_layer[RESULT_DELAY-1];

endmodule
