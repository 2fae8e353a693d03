// Unit bench of the soft-symbol estimator: plays an event file and logs every output event.
`timescale 1ns/1ps
module sic_soft_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         terms_valid = 1'b0;
  logic [3:0]   terms_rb = '0;
  logic [127:0] terms_inv_mu = '0;
  logic [127:0] terms_a = '0;
  logic [127:0] terms_b = '0;
  logic [4:0]   terms_eb = '0;
  logic         sweep_start = 1'b0;
  logic [1:0]   sweep = '0;
  logic [4:0]   sym_index = '0;
  logic         sym_last = 1'b0;
  logic         slot_first = 1'b0;
  logic         res_valid = 1'b0;
  logic [3:0]   res_rb = '0;
  logic [1:0]   res_pass = '0;
  logic [2:0]   res_layer = '0;
  logic [239:0] res_z = '0;
  logic [63:0]  res_xbar = '0;
  logic [3:0]   ss_we;
  logic [6:0]   ss_waddr;
  logic [63:0]  ss_wdata;
  logic [63:0]  ss_wmask;
  logic         est_valid;
  logic [3:0]   est_rb;
  logic [1:0]   est_pass;
  logic [2:0]   est_layer;
  logic [79:0]  est_data;
  logic         sinr_valid;
  logic [3:0]   sinr_rb;
  logic [127:0] sinr_data;
  logic [3:0]   v_rb = '0;
  logic [15:0]  v_value;
  logic         v_hold_valid;
  logic [15:0]  cfg_mod = '0;
  logic [15:0]  cfg_v_min = 16'h0040;
  logic [4:0]   cfg_syms_per_slot = 5'd14;

  sic_soft dut (.*, .gate_rst_n(rst_n), .scan_en(1'b0));

  always #0.45 clk = !clk;

  integer cycle = 0;
  integer stimulus;
  integer log_file;
  integer status;
  string  line;
  logic [7:0] kind;
  integer event_cycle;
  integer field [0:4];
  logic [255:0] wide [0:2];
  logic   have_event;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // OUTPUT LOG

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ss_we[lane]) begin
        $fdisplay(log_file, "W %0d %0d %0d %h %h", cycle, lane, ss_waddr, ss_wdata & ss_wmask, ss_wmask);
      end
    end
    if (est_valid) begin
      $fdisplay(log_file, "E %0d %0d %0d %0d %h", cycle, est_rb, est_pass, est_layer, est_data);
    end
    if (sinr_valid) begin
      $fdisplay(log_file, "S %0d %0d %h", cycle, sinr_rb, sinr_data);
    end
  end

  // EVENT PLAYER

  task automatic read_event();
    have_event = 1'b0;
    while (!have_event && !$feof(stimulus)) begin
      status = $fgets(line, stimulus);
      if (status > 0 && line.len() > 1) begin
        status = $sscanf(line, "%c %d", kind, event_cycle);
        have_event = 1'b1;
      end
    end
  endtask

  task automatic apply_event();
    case (kind)
      "C": begin
        status = $sscanf(line, "%c %d %h %h %h", kind, event_cycle, field[0], field[1], field[2]);
        cfg_mod = field[0][15:0];
        cfg_v_min = field[1][15:0];
        cfg_syms_per_slot = field[2][4:0];
      end
      "S": begin
        status = $sscanf(line, "%c %d %d %d %d %d", kind, event_cycle, field[0], field[1], field[2], field[3]);
        sweep_start = 1'b1;
        sweep = field[0][1:0];
        sym_index = field[1][4:0];
        sym_last = field[2][0];
        slot_first = field[3][0];
      end
      "T": begin
        status = $sscanf(line, "%c %d %d %h %h %h %d", kind, event_cycle, field[0], wide[0], wide[1], wide[2], field[1]);
        terms_valid = 1'b1;
        terms_rb = field[0][3:0];
        terms_inv_mu = wide[0][127:0];
        terms_a = wide[1][127:0];
        terms_b = wide[2][127:0];
        terms_eb = field[1][4:0];
      end
      "R": begin
        status = $sscanf(line, "%c %d %d %d %d %h %h", kind, event_cycle, field[0], field[1], field[2], wide[0], wide[1]);
        res_valid = 1'b1;
        res_rb = field[0][3:0];
        res_pass = field[1][1:0];
        res_layer = field[2][2:0];
        res_z = wide[0][239:0];
        res_xbar = wide[1][63:0];
      end
      "P": begin
        status = $sscanf(line, "%c %d %d", kind, event_cycle, field[0]);
        v_rb = field[0][3:0];
        #0.01;
        $fdisplay(log_file, "V %0d %0d %h %0d", cycle, v_rb, v_value, v_hold_valid);
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    string stimulus_path;
    string log_path;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "stimulus.txt";
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      log_path = "outputs.txt";
    end
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    read_event();
    while (have_event) begin
      @(negedge clk);
      terms_valid = 1'b0;
      sweep_start = 1'b0;
      res_valid = 1'b0;
      while (have_event && event_cycle <= cycle) begin
        apply_event();
        read_event();
      end
    end
    @(negedge clk);
    terms_valid = 1'b0;
    sweep_start = 1'b0;
    res_valid = 1'b0;
    repeat (400) @(negedge clk);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
