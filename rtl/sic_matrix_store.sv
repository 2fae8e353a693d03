// Gram and inverse buffers of two slots with fixed-priority access.
module sic_matrix_store (
  input  logic         clk,

  input  logic         b_en,
  input  logic         b_inv,
  input  logic         b_par,
  input  logic [7:0]   b_addr,
  output logic [127:0] b_rdata,

  input  logic [3:0]   e_select,
  input  logic         e_we,
  input  logic [7:0]   e_addr,
  input  logic [255:0] e_wdata,
  output logic         e_gnt,
  output logic [127:0] e_rdata,

  input  logic         l_en,
  input  logic         l_par,
  input  logic [7:0]   l_addr,
  input  logic [127:0] l_wdata,
  output logic         l_gnt
);

  // ARBITRATION

  // Macro m is {inverse, parity}: 0 Gram 0, 1 Gram 1, 2 inverse 0, 3 inverse 1. The engine
  // sends its request already decoded and registered, one select per macro.
  logic [3:0] b_hit;
  logic [3:0] e_hit;
  logic [3:0] l_hit;
  logic [3:0] e_access;
  logic [1:0] l_access;

  for (genvar m = 0; m < 4; m++) begin : g_hit
    assign b_hit[m] = b_en & ({b_inv, b_par} == 2'(m));
    assign l_hit[m] = l_en & ({1'b0, l_par} == 2'(m));
  end

  assign e_hit = e_select;

  assign e_gnt = !(|(e_hit & b_hit));
  assign l_gnt = !(|(l_hit & (b_hit | e_hit)));
  assign e_access = e_hit & ~b_hit;
  assign l_access = l_hit[1:0] & ~b_hit[1:0] & ~e_hit[1:0];

  // MACROS

  logic [127:0] rdata [4];
  logic [7:0]   gram_addr [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (b_hit[m])
        gram_addr[m] = b_addr;
      else if (e_hit[m])
        gram_addr[m] = e_addr;
      else
        gram_addr[m] = l_addr;
    end
  end

  // The engine only reads the Gram buffers, so their write data comes from the loader alone
  // and the inverse buffers' from the engine's register of their own parity.
  sic_sram_256x128 u_gram0 (
    .clk(clk),
    .ce(b_hit[0] | e_hit[0] | l_hit[0]),
    .we(l_access[0]),
    .addr(gram_addr[0]),
    .wdata(l_wdata),
    .rdata(rdata[0])
  );

  sic_sram_256x128 u_gram1 (
    .clk(clk),
    .ce(b_hit[1] | e_hit[1] | l_hit[1]),
    .we(l_access[1]),
    .addr(gram_addr[1]),
    .wdata(l_wdata),
    .rdata(rdata[1])
  );

  sic_sram_256x128 u_inv0 (
    .clk(clk),
    .ce(b_hit[2] | e_hit[2]),
    .we(e_access[2] & e_we),
    .addr(b_hit[2] ? b_addr : e_addr),
    .wdata(e_wdata[127:0]),
    .rdata(rdata[2])
  );

  sic_sram_256x128 u_inv1 (
    .clk(clk),
    .ce(b_hit[3] | e_hit[3]),
    .we(e_access[3] & e_we),
    .addr(b_hit[3] ? b_addr : e_addr),
    .wdata(e_wdata[255:128]),
    .rdata(rdata[3])
  );

  // READ DATA

  // One mux level after the macros, so both requesters must register the word.
  logic [1:0] b_macro;
  logic [1:0] e_macro;

  always_ff @(posedge clk) begin
    if (b_en)
      b_macro <= {b_inv, b_par};
  end

  always_ff @(posedge clk) begin
    if (|e_hit & e_gnt)
      e_macro <= {e_hit[2] | e_hit[3], e_hit[1] | e_hit[3]};
  end

  assign b_rdata = rdata[b_macro];
  assign e_rdata = rdata[e_macro];

endmodule
