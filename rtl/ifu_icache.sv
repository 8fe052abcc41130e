// Instruction cache: four data and four tag macros with the S1 to S3 control.
// Row r of way w lives in data macro (w + r) mod 4 at address {set, r}, so one
// shared address reads every way in S1, and S3 picks macro (hit way + r) mod 4
// from the 512-bit way-read register. S3 also checks the fetch epoch and turns
// a current fetch into a hit for decode or a miss, and kills the others. Line
// writes come from the fill, one beat (two rows) a cycle, with the tag last.
module ifu_icache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic         s1_current,
  input  logic [4:0]   s1_warp,
  input  logic [1:0]   s1_repoch,
  input  logic [1:0]   s1_fepoch,
  input  logic [47:3]  fetch_pc,
  output logic [4:0]   s3_warp,
  output logic [1:0]   s3_fepoch,
  input  logic         s3_current,
  output logic         miss_valid,
  output logic [47:3]  miss_pc,
  output logic         kill_valid,
  output logic [4:0]   kill_warp,
  output logic         kill_two,
  output logic [1:0]   kill_repoch,
  output logic         dec_load,
  output logic [63:0]  instr0,
  output logic [63:0]  instr1,
  output logic         wr_valid,
  output logic [4:0]   wr_warp,
  output logic         wr_two,
  input  logic         fw_write,
  input  logic [1:0]   fw_beat,
  input  logic         fw_last,
  input  logic [40:0]  fw_line,
  input  logic [255:0] fw_data,
  output logic         clearing
);

  // Unit reset
  (* keep *) logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Tag clear after reset, one set a cycle
  logic       clearing_q;
  logic [4:0] clear_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      clearing_q <= 1'b1;
      clear_set_q <= '0;
    end else if (clearing_q) begin
      clearing_q <= clear_set_q != 5'd31;
      clear_set_q <= clear_set_q + 5'd1;
    end
  end

  assign clearing = clearing_q;

  // Victim way per set
  logic [1:0] victim_q [32];

  // Write set, tag and victim, registered a cycle ahead
  // fw_line holds from W0 to W4 and a set's victim moves only at the end of
  // W4, so the values registered in W0 to W3 serve the writes of W1 to W4.
  // This keeps the tracker and victim lookups off the macro write pins.
  logic [4:0]  write_set_q;
  logic [35:0] write_tag_q;
  logic [1:0]  write_victim_q;

  always_ff @(posedge clk) begin
    write_set_q <= fw_line[4:0];
    write_tag_q <= fw_line[40:5];
    write_victim_q <= victim_q[fw_line[4:0]];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!rst_n_q) begin
        victim_q[s] <= 2'd0;
      end else if (fw_last && write_set_q == 5'(s)) begin
        victim_q[s] <= victim_q[s] + 2'd1;
      end
    end
  end

  // Macros
  logic [127:0] data_rdata [4];
  logic [45:0]  tag_rdata [4];
  logic         tag_clear;

  assign tag_clear = clearing_q && rst_n_q;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    localparam logic [1:0] BANK = 2'(m);

    logic [1:0]   row_low_q;
    logic         data_we;
    logic [7:0]   data_addr;
    logic [127:0] data_wdata;
    logic         tag_we;
    logic [4:0]   tag_addr;
    logic [45:0]  tag_wdata;

    // Row of the victim way that this macro holds, modulo 4
    always_ff @(posedge clk) begin
      row_low_q <= BANK - victim_q[fw_line[4:0]];
    end

    assign data_we = fw_write && row_low_q[1] == fw_beat[0];
    assign data_addr = fw_write ? {write_set_q, fw_beat, row_low_q[0]} : fetch_pc[11:4];
    assign data_wdata = row_low_q[0] ? fw_data[255:128] : fw_data[127:0];

    assign tag_we = tag_clear || (fw_last && write_victim_q == BANK);
    assign tag_addr = tag_clear ? clear_set_q : fw_last ? write_set_q : fetch_pc[11:7];
    assign tag_wdata = tag_clear ? 46'd0 : {9'd0, 1'b1, write_tag_q};

    ifu_sram_data u_data (
      .clk   (clk),
      .ce    (s1_valid || data_we),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[m])
    );

    ifu_sram_tag u_tag (
      .clk   (clk),
      .ce    (s1_valid || tag_we),
      .we    (tag_we),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[m])
    );
  end

  // S2 registers
  logic        s2_valid_q;
  logic        s2_live_q;
  logic [4:0]  s2_warp_q;
  logic [1:0]  s2_repoch_q;
  logic [1:0]  s2_fepoch_q;
  logic [47:3] s2_pc_q;
  logic        s2_pc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_live_q <= s1_current;
    s2_warp_q <= s1_warp;
    s2_repoch_q <= s1_repoch;
    s2_fepoch_q <= s1_fepoch;
  end

  ifu_clock_gate u_s2_pc_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_pc_clk)
  );

  always_ff @(posedge s2_pc_clk) begin
    s2_pc_q <= fetch_pc;
  end

  // Tag compare
  logic [3:0] hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      hit[m] = tag_rdata[m][36] && tag_rdata[m][35:0] == s2_pc_q[47:12];
    end
  end

  // S3 registers
  logic         s3_valid_q;
  logic         s3_live_q;
  logic [4:0]   s3_warp_q;
  logic [1:0]   s3_repoch_q;
  logic [1:0]   s3_fepoch_q;
  logic [47:3]  s3_pc_q;
  logic [3:0]   hit_q;
  logic [127:0] way_q [4];
  logic         s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_live_q <= s2_live_q;
    s3_warp_q <= s2_warp_q;
    s3_repoch_q <= s2_repoch_q;
    s3_fepoch_q <= s2_fepoch_q;
    hit_q <= hit;
  end

  ifu_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid_q),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_pc_q <= s2_pc_q;
    for (int m = 0; m < 4; m++) begin
      way_q[m] <= data_rdata[m];
    end
  end

  assign s3_warp = s3_warp_q;
  assign s3_fepoch = s3_fepoch_q;

  // S3 outcome
  logic live;
  logic pass;

  assign live = s3_valid_q && s3_live_q && s3_current;
  assign pass = live && |hit_q;
  assign miss_valid = live && !(|hit_q);
  assign miss_pc = s3_pc_q;

  // Way select through the row rotation
  logic [1:0]   row;
  logic [3:0]   macro_sel;
  logic [127:0] row_data;

  assign row = s3_pc_q[5:4];

  always_comb begin
    row_data = '0;
    for (int m = 0; m < 4; m++) begin
      macro_sel[m] = hit_q[2'(m) - row];
      row_data = row_data | (macro_sel[m] ? way_q[m] : 128'd0);
    end
  end

  // A fetch of an odd PC carries only the upper instruction of the row.
  assign instr0 = s3_pc_q[3] ? row_data[127:64] : row_data[63:0];
  assign instr1 = row_data[127:64];
  assign dec_load = pass;

  // S4 control and slot returns
  logic       wr_valid_q;
  logic [4:0] wr_warp_q;
  logic       wr_two_q;
  logic       kill_valid_q;
  logic [4:0] kill_warp_q;
  logic       kill_two_q;
  logic [1:0] kill_repoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      kill_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= pass;
      kill_valid_q <= s3_valid_q && !pass;
    end
  end

  always_ff @(posedge clk) begin
    wr_warp_q <= s3_warp_q;
    wr_two_q <= !s3_pc_q[3];
    kill_warp_q <= s3_warp_q;
    kill_two_q <= !s3_pc_q[3];
    kill_repoch_q <= s3_repoch_q;
  end

  assign wr_valid = wr_valid_q;
  assign wr_warp = wr_warp_q;
  assign wr_two = wr_two_q;
  assign kill_valid = kill_valid_q;
  assign kill_warp = kill_warp_q;
  assign kill_two = kill_two_q;
  assign kill_repoch = kill_repoch_q;

endmodule
