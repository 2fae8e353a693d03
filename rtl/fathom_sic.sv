// Matched-filter soft interference canceller with a shared MMSE inversion, top level.
module fathom_sic #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  input  logic [255:0] mf_data,
  input  logic         mf_valid,
  output logic         mf_ready,
  input  logic         mf_sym_start,
  input  logic         mf_slot_start,
  input  logic [1:0]   mf_slot_id,

  input  logic [127:0] gram_data,
  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic         gram_slot_start,
  input  logic [1:0]   gram_slot_id,

  output logic [159:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_header,
  output logic         out_last,

  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET

  logic core_reset_n;
  logic core_gate_reset_n;

  sic_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n),
    .rst_gate_n(core_gate_reset_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // PASS-THROUGH

  logic [511:0] pt_middle_data;
  logic         pt_middle_valid;

  sic_pt_stage #(
    .WIDTH(513)
  ) u_pt_a (
    .clk(core_clk),
    .in_data(pt_in_data),
    .in_valid(pt_in_valid),
    .out_data(pt_middle_data),
    .out_valid(pt_middle_valid)
  );

  sic_pt_stage #(
    .WIDTH(513)
  ) u_pt_b (
    .clk(core_clk),
    .in_data(pt_middle_data),
    .in_valid(pt_middle_valid),
    .out_data(pt_out_data),
    .out_valid(pt_out_valid)
  );

  // REGISTERS

  logic        cfg_apply;
  logic        cfg_valid;
  logic        cfg_v_fix;
  logic [4:0]  cfg_syms_per_slot;
  logic [15:0] cfg_mod;
  logic [15:0] cfg_v_init;
  logic [15:0] cfg_v_min;
  logic [15:0] cfg_s_min;
  logic [15:0] cfg_mu_min;
  logic        stat_busy;
  logic        stat_sym_done;
  logic        stat_slot_start;
  logic        stat_err_slot;
  logic        mf_err_framing;
  logic        gram_err_framing;
  logic        err_pairing;

  sic_regs u_regs (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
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
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cfg_apply(cfg_apply),
    .cfg_valid(cfg_valid),
    .cfg_v_fix(cfg_v_fix),
    .cfg_syms_per_slot(cfg_syms_per_slot),
    .cfg_mod(cfg_mod),
    .cfg_v_init(cfg_v_init),
    .cfg_v_min(cfg_v_min),
    .cfg_s_min(cfg_s_min),
    .cfg_mu_min(cfg_mu_min),
    .stat_busy(stat_busy),
    .stat_sym_done(stat_sym_done),
    .stat_slot_start(stat_slot_start),
    .stat_err({err_pairing, stat_err_slot, gram_err_framing, mf_err_framing})
  );

  // SLOT PAIRING AFTER RESET

  logic       mf_pair_wait;
  logic [1:0] mf_pair_id;
  logic       gram_pair_wait;
  logic [1:0] gram_pair_id;
  logic       pair_accept;
  logic       mf_pair_drop;
  logic       gram_pair_drop;
  logic       mf_slot_taken;
  logic       gram_slot_taken;
  logic       mf_lead_hold;

  sic_slot_pair u_slot_pair (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .mf_wait(mf_pair_wait),
    .mf_id(mf_pair_id),
    .gram_wait(gram_pair_wait),
    .gram_id(gram_pair_id),
    .mf_slot_taken(mf_slot_taken),
    .gram_slot_taken(gram_slot_taken),
    .mf_hold(mf_lead_hold),
    .accept(pair_accept),
    .mf_drop(mf_pair_drop),
    .gram_drop(gram_pair_drop),
    .err_pairing(err_pairing)
  );

  // INPUT BUFFERS

  logic                sym_avail;
  logic                sym_slot_start;
  logic                sym_release;
  logic                rd_en;
  logic [7:0]          rd_addr;
  logic [LANES*64-1:0] rd_data;

  sic_input #(
    .LANES(LANES)
  ) u_input (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .gate_rst_n(core_gate_reset_n),
    .scan_en(scan_en),
    .mf_data(mf_data),
    .mf_valid(mf_valid),
    .mf_ready(mf_ready),
    .mf_sym_start(mf_sym_start),
    .mf_slot_start(mf_slot_start),
    .mf_slot_id(mf_slot_id),
    .pair_wait(mf_pair_wait),
    .pair_id(mf_pair_id),
    .pair_accept(pair_accept),
    .pair_drop(mf_pair_drop),
    .slot_taken(mf_slot_taken),
    .lead_hold(mf_lead_hold),
    .sym_avail(sym_avail),
    .sym_slot_start(sym_slot_start),
    .sym_release(sym_release),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .err_framing(mf_err_framing)
  );

  // GRAM LOADER AND MATRIX STORE

  logic         l_en;
  logic         l_par;
  logic [7:0]   l_addr;
  logic [127:0] l_wdata;
  logic         l_gnt;
  logic         restart_hold;
  logic         engine_idle;
  logic         lanes_idle;
  logic [1:0]   slot_release;
  logic [31:0]  gram_rb_valid;
  logic         s_par;
  logic [3:0]   s_rb;
  logic [15:0]  s_value;
  logic         eg_par;
  logic [3:0]   eg_rb;
  logic [1:0]   eg_value;
  logic         b_en;
  logic         b_inv;
  logic         b_par;
  logic [7:0]   b_addr;
  logic [127:0] b_rdata;
  logic [3:0]   e_select;
  logic         e_we;
  logic [7:0]   e_addr;
  logic [255:0] e_wdata;
  logic         e_gnt;
  logic [127:0] e_rdata;

  sic_gram_load u_gram_load (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .gram_data(gram_data),
    .gram_valid(gram_valid),
    .gram_ready(gram_ready),
    .gram_slot_start(gram_slot_start),
    .gram_slot_id(gram_slot_id),
    .pair_wait(gram_pair_wait),
    .pair_id(gram_pair_id),
    .pair_accept(pair_accept),
    .pair_drop(gram_pair_drop),
    .slot_taken(gram_slot_taken),
    .restart_hold(restart_hold),
    .readers_idle(engine_idle & lanes_idle),
    .l_en(l_en),
    .l_par(l_par),
    .l_addr(l_addr),
    .l_wdata(l_wdata),
    .l_gnt(l_gnt),
    .slot_release(slot_release),
    .rb_valid(gram_rb_valid),
    .s_par(s_par),
    .s_rb(s_rb),
    .s_value(s_value),
    .eg_par(eg_par),
    .eg_rb(eg_rb),
    .eg_value(eg_value),
    .err_framing(gram_err_framing)
  );

  sic_matrix_store u_store (
    .clk(core_clk),
    .b_en(b_en),
    .b_inv(b_inv),
    .b_par(b_par),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .e_select(e_select),
    .e_we(e_we),
    .e_addr(e_addr),
    .e_wdata(e_wdata),
    .e_gnt(e_gnt),
    .e_rdata(e_rdata),
    .l_en(l_en),
    .l_par(l_par),
    .l_addr(l_addr),
    .l_wdata(l_wdata),
    .l_gnt(l_gnt)
  );

  // INVERSION ENGINE

  logic [31:0] inv_valid;
  logic        open_next;
  logic [3:0]  v_rb;
  logic [15:0] v_value;
  logic        v_hold_valid;

  sic_inverse u_inverse (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .gate_rst_n(core_gate_reset_n),
    .scan_en(scan_en),
    .e_select(e_select),
    .e_we(e_we),
    .e_addr(e_addr),
    .e_wdata(e_wdata),
    .e_gnt(e_gnt),
    .e_rdata(e_rdata),
    .gram_valid(gram_rb_valid),
    .restart_hold(restart_hold),
    .idle(engine_idle),
    .s_par(s_par),
    .s_rb(s_rb),
    .s_value(s_value),
    .v_rb(v_rb),
    .v_value(v_value),
    .v_hold_valid(v_hold_valid),
    .open_next(open_next),
    .cfg_valid(cfg_valid),
    .cfg_v_fix(cfg_v_fix),
    .cfg_syms_per_slot(cfg_syms_per_slot),
    .cfg_v_init(cfg_v_init),
    .cfg_v_min(cfg_v_min),
    .cfg_s_min(cfg_s_min),
    .cfg_mu_min(cfg_mu_min),
    .inv_valid(inv_valid),
    .slot_release(slot_release)
  );

  // SEQUENCER

  logic       tok_valid;
  logic       tok_filter;
  logic [2:0] tok_row;
  logic [2:0] tok_column;
  logic [1:0] tok_pass;
  logic [3:0] tok_rb;
  logic       tok_par;
  logic       tok_zero;
  logic       sweep_start;
  logic [1:0] sweep;
  logic [4:0] sym_index;
  logic       sym_last;
  logic       slot_first;
  logic       out_room;
  logic       out_reserve;
  logic       out_sym_sent;
  logic       lane_enable;

  sic_seq u_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sym_avail(sym_avail),
    .sym_slot_start(sym_slot_start),
    .sym_release(sym_release),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .cfg_syms_per_slot(cfg_syms_per_slot),
    .cfg_apply(cfg_apply),
    .inv_valid(inv_valid),
    .gram_valid(gram_rb_valid),
    .restart_hold(restart_hold),
    .lanes_idle(lanes_idle),
    .open_next(open_next),
    .slot_release(slot_release),
    .tok_valid(tok_valid),
    .tok_filter(tok_filter),
    .tok_row(tok_row),
    .tok_column(tok_column),
    .tok_pass(tok_pass),
    .tok_rb(tok_rb),
    .tok_par(tok_par),
    .tok_zero(tok_zero),
    .sweep_start(sweep_start),
    .sweep(sweep),
    .sym_index(sym_index),
    .sym_last(sym_last),
    .slot_first(slot_first),
    .out_room(out_room),
    .out_reserve(out_reserve),
    .out_sym_sent(out_sym_sent),
    .lane_enable(lane_enable),
    .stat_busy(stat_busy),
    .stat_sym_done(stat_sym_done),
    .stat_slot_start(stat_slot_start),
    .stat_err_slot(stat_err_slot)
  );

  // BROADCAST

  logic [1:0]       store_read;
  logic [1:0][6:0]  store_address;
  logic [1:0]       y_load;
  logic [1:0][1:0]  x_pass;
  logic [1:0]       x_write;
  logic [1:0][2:0]  x_index;
  logic [1:0]       x_zero;
  logic [1:0]       op_cancel;
  logic [1:0][2:0]  op_column;
  logic [1:0][1:0]  op_shift;
  logic [1:0]       mac_valid;
  logic [1:0]       mac_first;
  logic [1:0]       mac_last;
  logic [1:0]       mac_cancel;
  logic [1:0]       mac_conj;
  logic [1:0][2:0]  mac_row;
  logic [1:0][13:0] entry_i;
  logic [1:0][13:0] entry_q_real;
  logic [1:0][13:0] entry_q_imag;
  logic             terms_valid;
  logic [3:0]       terms_rb;
  logic [127:0]     terms_inv_mu;
  logic [127:0]     terms_a;
  logic [127:0]     terms_b;
  logic [4:0]       terms_eb;
  logic             res_valid;
  logic [3:0]       res_rb;
  logic [1:0]       res_pass;
  logic [2:0]       res_layer;

  sic_broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .tok_valid(tok_valid),
    .tok_filter(tok_filter),
    .tok_row(tok_row),
    .tok_column(tok_column),
    .tok_pass(tok_pass),
    .tok_rb(tok_rb),
    .tok_par(tok_par),
    .tok_zero(tok_zero),
    .b_en(b_en),
    .b_inv(b_inv),
    .b_par(b_par),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .eg_par(eg_par),
    .eg_rb(eg_rb),
    .eg_value(eg_value),
    .store_read(store_read),
    .store_address(store_address),
    .y_load(y_load),
    .x_pass(x_pass),
    .x_write(x_write),
    .x_index(x_index),
    .x_zero(x_zero),
    .op_cancel(op_cancel),
    .op_column(op_column),
    .op_shift(op_shift),
    .mac_valid(mac_valid),
    .mac_first(mac_first),
    .mac_last(mac_last),
    .mac_cancel(mac_cancel),
    .mac_conj(mac_conj),
    .mac_row(mac_row),
    .entry_i(entry_i),
    .entry_q_real(entry_q_real),
    .entry_q_imag(entry_q_imag),
    .terms_valid(terms_valid),
    .terms_rb(terms_rb),
    .terms_inv_mu(terms_inv_mu),
    .terms_a(terms_a),
    .terms_b(terms_b),
    .terms_eb(terms_eb),
    .res_valid(res_valid),
    .res_rb(res_rb),
    .res_pass(res_pass),
    .res_layer(res_layer)
  );

  // LANES

  logic [LANES-1:0]    ss_we;
  logic [6:0]          ss_waddr;
  logic [63:0]         ss_wdata;
  logic [63:0]         ss_wmask;
  logic [LANES*60-1:0] res_z;
  logic [LANES*16-1:0] res_xbar;

  // Lanes 0 and 1 take the west copy of the broadcast, lanes 2 and 3 the east copy.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SIDE = l / 2;

    sic_lane u_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .gate_rst_n(core_gate_reset_n),
      .scan_en(scan_en),
      .lane_enable(lane_enable),
      .store_read(store_read[SIDE]),
      .store_address(store_address[SIDE]),
      .y_load(y_load[SIDE]),
      .y_data(rd_data[64*l +: 64]),
      .x_pass(x_pass[SIDE]),
      .x_write(x_write[SIDE]),
      .x_index(x_index[SIDE]),
      .x_zero(x_zero[SIDE]),
      .op_cancel(op_cancel[SIDE]),
      .op_column(op_column[SIDE]),
      .op_shift(op_shift[SIDE]),
      .mac_valid(mac_valid[SIDE]),
      .mac_first(mac_first[SIDE]),
      .mac_last(mac_last[SIDE]),
      .mac_cancel(mac_cancel[SIDE]),
      .mac_conj(mac_conj[SIDE]),
      .mac_row(mac_row[SIDE]),
      .entry_i(entry_i[SIDE]),
      .entry_q_real(entry_q_real[SIDE]),
      .entry_q_imag(entry_q_imag[SIDE]),
      .ss_we(ss_we[l]),
      .ss_waddr(ss_waddr),
      .ss_wdata(ss_wdata),
      .ss_wmask(ss_wmask),
      .res_z(res_z[60*l +: 60]),
      .res_xbar(res_xbar[16*l +: 16])
    );
  end

  // SOFT-SYMBOL ESTIMATOR

  logic                est_valid;
  logic [3:0]          est_rb;
  logic [1:0]          est_pass;
  logic [2:0]          est_layer;
  logic [LANES*20-1:0] est_data;
  logic                sinr_valid;
  logic [3:0]          sinr_rb;
  logic [127:0]        sinr_data;

  sic_soft #(
    .LANES(LANES)
  ) u_soft (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .gate_rst_n(core_gate_reset_n),
    .scan_en(scan_en),
    .terms_valid(terms_valid),
    .terms_rb(terms_rb),
    .terms_inv_mu(terms_inv_mu),
    .terms_a(terms_a),
    .terms_b(terms_b),
    .terms_eb(terms_eb),
    .sweep_start(sweep_start),
    .sweep(sweep),
    .sym_index(sym_index),
    .sym_last(sym_last),
    .slot_first(slot_first),
    .res_valid(res_valid),
    .res_rb(res_rb),
    .res_pass(res_pass),
    .res_layer(res_layer),
    .res_z(res_z),
    .res_xbar(res_xbar),
    .ss_we(ss_we),
    .ss_waddr(ss_waddr),
    .ss_wdata(ss_wdata),
    .ss_wmask(ss_wmask),
    .est_valid(est_valid),
    .est_rb(est_rb),
    .est_pass(est_pass),
    .est_layer(est_layer),
    .est_data(est_data),
    .sinr_valid(sinr_valid),
    .sinr_rb(sinr_rb),
    .sinr_data(sinr_data),
    .v_rb(v_rb),
    .v_value(v_value),
    .v_hold_valid(v_hold_valid),
    .cfg_mod(cfg_mod),
    .cfg_v_min(cfg_v_min),
    .cfg_syms_per_slot(cfg_syms_per_slot)
  );

  // OUTPUT

  sic_output #(
    .LANES(LANES)
  ) u_output (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sinr_valid(sinr_valid),
    .sinr_rb(sinr_rb),
    .sinr_data(sinr_data),
    .est_valid(est_valid),
    .est_rb(est_rb),
    .est_pass(est_pass),
    .est_layer(est_layer),
    .est_data(est_data),
    .sym_index(sym_index),
    .out_reserve(out_reserve),
    .out_room(out_room),
    .sym_sent(out_sym_sent),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .out_last(out_last)
  );

  // BUFFER REUSE CHECKS

  // A Gram or inverse RB is written only while its valid bit is clear and read only while it
  // is set, so no reader meets a buffer that is being refilled or still holds an older slot.
  // The engine writes only the inverse buffers, because the Gram buffers take the loader's
  // write data alone.
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      loader_writes_cleared_rb: assert (!(l_en && l_gnt)
                                        || !gram_rb_valid[{l_par, l_addr[7:4]}]);
      engine_writes_inverse_only: assert (!(e_we && (e_select[0] || e_select[1])));
      engine_writes_cleared_rb: assert (!((e_select[2] || e_select[3]) && e_gnt && e_we)
                                        || !inv_valid[{e_select[3], e_addr[7:4]}]);
      engine_reads_loaded_rb: assert (!((e_select[0] || e_select[1]) && e_gnt && !e_we)
                                      || gram_rb_valid[{e_select[1], e_addr[7:4]}]);
      broadcast_reads_valid_rb: assert (!b_en || (b_inv ? inv_valid[{b_par, b_addr[7:4]}]
                                                        : gram_rb_valid[{b_par, b_addr[7:4]}]));
    end
  end

endmodule
