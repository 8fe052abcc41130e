// PC table and fetch PC register. S0 reads the chosen PC through an AND-OR mux
// on the one-hot select, with the station PC and the S1 next PC as two more
// sources. A row is written by the redirect in R1, else by the roll-back of a
// miss, else by the next PC of a current fetch in S1. Bits 2:0 are not kept.
module ifu_pc #(
  parameter int NUM_WARPS = 32
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [3:0][NUM_WARPS-1:0] grade_first,
  input  logic [3:0]           grade_take,
  input  logic [2:0][NUM_WARPS-1:0] table_ok,
  input  logic                 sel_s1,
  input  logic                 sel_station,
  input  logic [NUM_WARPS-1:0] st_vec,
  input  logic [47:3]          st_pc,
  input  logic                 s1_current,
  input  logic [NUM_WARPS-1:0] s1_vec,
  input  logic                 rollback_valid,
  input  logic [4:0]           rollback_warp,
  input  logic [47:3]          rollback_pc,
  output logic [47:3]          fetch_pc
);

  logic [47:3] pc_q [NUM_WARPS];
  logic [47:3] fetch_pc_q;
  logic [47:3] next_pc;

  assign next_pc = {fetch_pc_q[47:4] + 44'd1, 1'b0};

  // Table rows
  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_row
    logic        rollback;
    logic        write;
    logic        row_clk;
    logic [47:3] row_data;
    logic [47:3] row_q;

    assign rollback = rollback_valid && rollback_warp == 5'(w);
    assign write = st_vec[w] || rollback || (s1_current && s1_vec[w]);

    always_comb begin
      if (st_vec[w]) begin
        row_data = st_pc;
      end else if (rollback) begin
        row_data = rollback_pc;
      end else begin
        row_data = next_pc;
      end
    end

    ifu_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_data;
    end

    assign pc_q[w] = row_q;
  end

  // S0 PC mux
  // table_ok drops the rows of the station warp and of the warp in S1, which
  // are stale, and their PCs come from the station and the incrementer. Each
  // third of the PC bits gets its own copy of table_ok, so every row select is
  // formed three times and drives only the AND gates of its third.
  logic [NUM_WARPS-1:0] sel;
  logic [47:3] table_pc;
  logic [47:3] chosen_pc;

  // Own copy of the select
  // The arbiter's select also drives its slot counts, its start pointer and
  // the S1 registers. This copy keeps those loads and their buffers off the
  // row selects, which end the arbiter loop.
  always_comb begin
    sel = '0;
    for (int g = 0; g < 4; g++) begin
      sel = sel | (grade_first[g] & {NUM_WARPS{grade_take[g]}});
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_part
    localparam int LOW = 3 + 15 * part;

    logic [NUM_WARPS-1:0] row_sel;

    assign row_sel = sel & table_ok[part];

    always_comb begin
      table_pc[LOW +: 15] = '0;
      for (int w = 0; w < NUM_WARPS; w++) begin
        table_pc[LOW +: 15] = table_pc[LOW +: 15] | (row_sel[w] ? pc_q[w][LOW +: 15] : '0);
      end
    end
  end

  assign chosen_pc = table_pc | (sel_s1 ? next_pc : '0) | (sel_station ? st_pc : '0);

  always_ff @(posedge clk) begin
    fetch_pc_q <= chosen_pc;
  end

  assign fetch_pc = fetch_pc_q;

endmodule
