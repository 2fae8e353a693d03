// Register block: AHB-Lite register file in hclk and its crossings to core_clk.
module sic_regs (
  input  logic        hclk,
  input  logic        ahb_hresetn,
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

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_apply,
  output logic        cfg_valid,
  output logic        cfg_v_fix,
  output logic [4:0]  cfg_syms_per_slot,
  output logic [15:0] cfg_mod,
  output logic [15:0] cfg_v_init,
  output logic [15:0] cfg_v_min,
  output logic [15:0] cfg_s_min,
  output logic [15:0] cfg_mu_min,

  input  logic        stat_busy,
  input  logic        stat_sym_done,
  input  logic        stat_slot_start,
  input  logic [3:0]  stat_err
);

  // configuration word: MU_MIN, S_MIN, V_MIN, V_INIT, MOD, syms_per_slot, v_fix
  localparam logic [85:0] CONFIG_RESET = {16'h0800, 16'h0010, 16'h0040, 16'h8000, 16'h0000, 5'd14, 1'b0};

  logic [85:0] config_word;
  logic [85:0] config_send;
  logic        config_write;
  logic [85:0] cfg_active;
  logic        status_configured;
  logic        status_busy;
  logic [31:0] status_sym_count;
  logic [31:0] status_slot_count;
  logic        error_set_valid;
  logic [3:0]  error_set;

  sic_regs_ahb #(
    .CONFIG_RESET(CONFIG_RESET)
  ) u_ahb (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .config_word(config_word),
    .config_write(config_write),
    .status_configured(status_configured),
    .status_busy(status_busy),
    .status_sym_count(status_sym_count),
    .status_slot_count(status_slot_count),
    .error_set_valid(error_set_valid),
    .error_set(error_set)
  );

  // The core takes a slot length of zero symbols as one.
  assign config_send = {config_word[85:6], (config_word[5:1] == 5'd0) ? 5'd1 : config_word[5:1], config_word[0]};

  sic_regs_config #(
    .WIDTH(86),
    .RESET_WORD(CONFIG_RESET)
  ) u_config (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .config_word(config_send),
    .config_write(config_write),
    .clk(clk),
    .rst_n(rst_n),
    .cfg_apply(cfg_apply),
    .cfg_valid(cfg_valid),
    .cfg_active(cfg_active)
  );

  sic_regs_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .stat_configured(cfg_valid),
    .stat_busy(stat_busy),
    .stat_sym_done(stat_sym_done),
    .stat_slot_start(stat_slot_start),
    .stat_err(stat_err),
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .status_configured(status_configured),
    .status_busy(status_busy),
    .status_sym_count(status_sym_count),
    .status_slot_count(status_slot_count),
    .error_set_valid(error_set_valid),
    .error_set(error_set)
  );

  assign cfg_v_fix = cfg_active[0];
  assign cfg_syms_per_slot = cfg_active[5:1];
  assign cfg_mod = cfg_active[21:6];
  assign cfg_v_init = cfg_active[37:22];
  assign cfg_v_min = cfg_active[53:38];
  assign cfg_s_min = cfg_active[69:54];
  assign cfg_mu_min = cfg_active[85:70];

endmodule
