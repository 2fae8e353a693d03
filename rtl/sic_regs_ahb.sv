// AHB-Lite slave with zero wait states and the register file in hclk.
module sic_regs_ahb #(
  parameter logic [85:0] CONFIG_RESET = '0
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [85:0] config_word,
  output logic        config_write,

  input  logic        status_configured,
  input  logic        status_busy,
  input  logic [31:0] status_sym_count,
  input  logic [31:0] status_slot_count,
  input  logic        error_set_valid,
  input  logic [3:0]  error_set
);

  localparam logic [31:0] ID_VALUE = 32'h0F51_0001;

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_MOD = 10'h002;
  localparam logic [9:0] INDEX_V_INIT = 10'h003;
  localparam logic [9:0] INDEX_V_MIN = 10'h004;
  localparam logic [9:0] INDEX_S_MIN = 10'h005;
  localparam logic [9:0] INDEX_MU_MIN = 10'h006;
  localparam logic [9:0] INDEX_STATUS = 10'h008;
  localparam logic [9:0] INDEX_SYM_COUNT = 10'h009;
  localparam logic [9:0] INDEX_SLOT_COUNT = 10'h00A;
  localparam logic [9:0] INDEX_ERROR = 10'h00B;

  // ADDRESS PHASE

  logic       data_phase;
  logic       write_q;
  logic       word_q;
  logic [9:0] index_q;
  logic       write_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      write_q <= 1'b0;
      word_q <= 1'b0;
      index_q <= 10'd0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      write_q <= ahb_hwrite;
      word_q <= ahb_hsize == 3'b010;
      index_q <= ahb_haddr[11:2];
    end
  end

  // Writes of any size other than a word are completed but ignored.
  assign write_enable = data_phase & write_q & word_q;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // CONFIGURATION REGISTERS

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_word <= CONFIG_RESET;
    end else if (write_enable) begin
      case (index_q)
        INDEX_CTRL: begin
          config_word[0] <= ahb_hwdata[0];
          config_word[5:1] <= ahb_hwdata[12:8];
        end
        INDEX_MOD: config_word[21:6] <= ahb_hwdata[15:0];
        INDEX_V_INIT: config_word[37:22] <= ahb_hwdata[15:0];
        INDEX_V_MIN: config_word[53:38] <= ahb_hwdata[15:0];
        INDEX_S_MIN: config_word[69:54] <= ahb_hwdata[15:0];
        INDEX_MU_MIN: config_word[85:70] <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  assign config_write = write_enable & (index_q >= INDEX_CTRL) & (index_q <= INDEX_MU_MIN);

  // ERROR

  logic [3:0] error_bits;
  logic [3:0] error_clear;

  assign error_clear = (write_enable && index_q == INDEX_ERROR) ? ahb_hwdata[3:0] : 4'b0000;

  // A bit that the core sets in the cycle of a clear stays set.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      error_bits <= 4'b0000;
    else
      error_bits <= (error_bits & ~error_clear) | (error_set & {4{error_set_valid}});
  end

  // READ DATA

  always_comb begin
    case (index_q)
      INDEX_ID: ahb_hrdata = ID_VALUE;
      INDEX_CTRL: ahb_hrdata = {19'd0, config_word[5:1], 7'd0, config_word[0]};
      INDEX_MOD: ahb_hrdata = {16'd0, config_word[21:6]};
      INDEX_V_INIT: ahb_hrdata = {16'd0, config_word[37:22]};
      INDEX_V_MIN: ahb_hrdata = {16'd0, config_word[53:38]};
      INDEX_S_MIN: ahb_hrdata = {16'd0, config_word[69:54]};
      INDEX_MU_MIN: ahb_hrdata = {16'd0, config_word[85:70]};
      INDEX_STATUS: ahb_hrdata = {30'd0, status_busy, status_configured};
      INDEX_SYM_COUNT: ahb_hrdata = status_sym_count;
      INDEX_SLOT_COUNT: ahb_hrdata = status_slot_count;
      INDEX_ERROR: ahb_hrdata = {28'd0, error_bits};
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
