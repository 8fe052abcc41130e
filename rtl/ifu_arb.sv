// Fetch arbiter. Each warp keeps its free buffer slots here with the registered
// facts that eligibility needs (one-hot occupancy grade, at least two free, one
// free without a live fetch in S1). Both next values of every fact, for the warp
// selected and not selected, are formed beside the select, which then only steers
// a 2:1 mux per warp. We search round-robin in all four grades at once with
// cyclic prefix networks and take the lowest grade present at the very end.
module ifu_arb #(
  parameter int NUM_WARPS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic [NUM_WARPS-1:0]   fetch_enable,
  input  logic [NUM_WARPS-1:0]   waiting,
  input  logic [NUM_WARPS-1:0]   st_vec,
  input  logic                   st_odd,
  input  logic [2*NUM_WARPS-1:0] repoch,
  input  logic [3:0]             pop_valid,
  input  logic [11:0]            pop_lwarp,
  input  logic                   kill_valid,
  input  logic [4:0]             kill_warp,
  input  logic                   kill_two,
  input  logic [1:0]             kill_repoch,
  input  logic                   bump_valid,
  input  logic [4:0]             bump_warp,
  input  logic                   bump_odd,
  output logic [NUM_WARPS-1:0]   sel,
  output logic [3:0][NUM_WARPS-1:0] grade_first,
  output logic [3:0]             grade_take,
  output logic [NUM_WARPS-1:0]   table_ok,
  output logic                   sel_s1,
  output logic                   sel_station,
  output logic                   s1_valid,
  output logic                   s1_current,
  output logic [NUM_WARPS-1:0]   s1_vec,
  output logic [4:0]             s1_warp
);

  localparam int LEVELS = $clog2(NUM_WARPS);

  // Unit reset
  (* keep *) logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Registered per-warp state
  logic [4:0]           free_q [NUM_WARPS];
  logic [NUM_WARPS-1:0] grade_q [4];
  logic [NUM_WARPS-1:0] ge2_q;
  logic [NUM_WARPS-1:0] odd_ok_q;
  logic [NUM_WARPS-1:0] pc_odd_q;
  logic                 s1_valid_q;
  logic                 s1_bump_valid_q;
  logic [4:0]           s1_bump_warp_q;
  logic [NUM_WARPS-1:0] s1_vec_q;

  function automatic logic [3:0] grade_of(input logic [4:0] free);
    if (free >= 5'd13) begin
      return 4'b0001;
    end else if (free >= 5'd9) begin
      return 4'b0010;
    end else if (free >= 5'd5) begin
      return 4'b0100;
    end
    return 4'b1000;
  endfunction

  // S1 bypass for the warp in S1 with a current epoch
  // A miss of the same warp at S3 on the selecting edge makes that fetch stale at birth.
  logic [NUM_WARPS-1:0] s1_stale;
  logic [NUM_WARPS-1:0] bypass;
  logic                 s1_live;

  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_stale
    assign s1_stale[w] = s1_bump_valid_q && s1_bump_warp_q == 5'(w);
  end

  assign bypass = s1_vec_q & ~s1_stale;
  assign s1_live = !(|(s1_vec_q & s1_stale));

  // Next state of every warp, kept and taken
  logic [4:0]           keep_free [NUM_WARPS];
  logic [4:0]           take_free [NUM_WARPS];
  logic [3:0]           keep_grade [NUM_WARPS];
  logic [3:0]           take_grade [NUM_WARPS];
  logic [NUM_WARPS-1:0] keep_ge2;
  logic [NUM_WARPS-1:0] take_ge2;
  logic [NUM_WARPS-1:0] keep_odd_ok;
  logic [NUM_WARPS-1:0] take_odd_ok;
  logic [NUM_WARPS-1:0] bump_hit;

  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_slots
    localparam int SCHED = w % 4;
    localparam logic [2:0] LWARP = 3'(w / 4);
    localparam logic [4:0] WARP = 5'(w);

    logic       pop_hit;
    logic       kill_hit;
    logic [1:0] returned;
    logic [4:0] kept;
    logic       take_two;

    assign pop_hit = pop_valid[SCHED] && pop_lwarp[3*SCHED +: 3] == LWARP;
    assign kill_hit = kill_valid && kill_warp == WARP && kill_repoch == repoch[2*w +: 2];
    assign returned = {1'b0, pop_hit} + (kill_hit ? {kill_two, !kill_two} : 2'd0);
    assign kept = free_q[w] + {3'd0, returned};
    assign take_two = st_vec[w] ? !st_odd : bypass[w] || !pc_odd_q[w];
    assign bump_hit[w] = bump_valid && bump_warp == WARP;

    // A redirect in R1 frees all 16 slots and drops the warp's own pops and kills.
    assign keep_free[w] = !rst_n_q || st_vec[w] ? 5'd16 : kept;
    assign take_free[w] = keep_free[w] - (take_two ? 5'd2 : 5'd1);
    assign keep_grade[w] = grade_of(keep_free[w]);
    assign take_grade[w] = grade_of(take_free[w]);
    assign keep_ge2[w] = keep_free[w] >= 5'd2;
    assign take_ge2[w] = take_free[w] >= 5'd2;

    // One free slot suffices for an odd PC unless the warp has a live fetch in S1.
    assign keep_odd_ok[w] = keep_free[w] != 5'd0;
    assign take_odd_ok[w] = take_free[w] != 5'd0 && bump_hit[w];
  end

  // Copy of PC bit 3 per warp
  // The PC table rows are far away, so we keep bit 3 of every row here and
  // write it on the same events and with the same priority as the row.
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      if (st_vec[w]) begin
        pc_odd_q[w] <= st_odd;
      end else if (bump_hit[w]) begin
        pc_odd_q[w] <= bump_odd;
      end else if (s1_current && s1_vec_q[w]) begin
        pc_odd_q[w] <= 1'b0;
      end
    end
  end

  // Eligibility by grade, the station warp in grade 0
  // Grades 0 to 2 mean at least five free slots, so only grade 3 tests the slots.
  logic [NUM_WARPS-1:0] ready;
  logic [NUM_WARPS-1:0] slots_ok;
  logic [NUM_WARPS-1:0] grade_class [4];

  assign ready = fetch_enable & ~waiting & ~st_vec;
  assign slots_ok = ge2_q | (pc_odd_q & odd_ok_q);
  assign grade_class[0] = (fetch_enable & st_vec) | (ready & grade_q[0]);
  assign grade_class[1] = ready & grade_q[1];
  assign grade_class[2] = ready & grade_q[2];
  assign grade_class[3] = ready & grade_q[3] & slots_ok;

  // Round-robin start, one-hot
  // The start sits just past the last winner. Each grade searches the ring from
  // there with a cyclic prefix network: a warp is passed over when a candidate
  // lies between the start and itself. The pass flags depend on the start alone.
  logic [NUM_WARPS-1:0] start_q;
  logic [NUM_WARPS-1:0] open_run [LEVELS+1];

  assign open_run[0] = ~start_q;

  for (genvar level = 0; level < LEVELS; level++) begin : g_open
    localparam int SPAN = 1 << level;

    for (genvar w = 0; w < NUM_WARPS; w++) begin : g_warp
      localparam int FAR = (w - SPAN + NUM_WARPS) % NUM_WARPS;

      assign open_run[level+1][w] = open_run[level][w] && open_run[level][FAR];
    end
  end

  // Cyclic search in every grade
  logic                 go;
  logic [3:0]           present;
  logic [3:0]           take;
  logic [3:0][NUM_WARPS-1:0] first;

  for (genvar g = 0; g < 4; g++) begin : g_grade
    logic [NUM_WARPS-1:0] seen [LEVELS+1];
    logic [NUM_WARPS-1:0] passed;

    assign seen[0] = grade_class[g];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;

      for (genvar w = 0; w < NUM_WARPS; w++) begin : g_warp
        localparam int FAR = (w - SPAN + NUM_WARPS) % NUM_WARPS;

        assign seen[level+1][w] = seen[level][w] || (open_run[level][w] && seen[level][FAR]);
      end
    end

    for (genvar w = 0; w < NUM_WARPS; w++) begin : g_first
      localparam int BEFORE = (w - 1 + NUM_WARPS) % NUM_WARPS;

      assign passed[w] = !start_q[w] && seen[LEVELS][BEFORE];
    end

    assign first[g] = grade_class[g] & ~passed;
    assign present[g] = |grade_class[g];
  end

  // Lowest grade present
  assign go = rst_n_q && !stall;
  assign take[0] = go && present[0];
  assign take[1] = go && !present[0] && present[1];
  assign take[2] = go && !present[0] && !present[1] && present[2];
  assign take[3] = go && !present[0] && !present[1] && !present[2] && present[3];

  // Select
  // The PC table forms its own from grade_first and grade_take.
  logic any_candidate;

  always_comb begin
    sel = '0;
    for (int g = 0; g < 4; g++) begin
      sel = sel | (first[g] & {NUM_WARPS{take[g]}});
    end
  end

  assign grade_first = first;
  assign grade_take = take;
  assign table_ok = ~st_vec & ~bypass;
  assign any_candidate = |take;

  // Station and S1 sources
  // Both are decided beside the search from the warp's own place in the ring,
  // so that their PC selects do not wait for an OR across the select. The S1
  // warp is the last winner, so it comes last in the ring.
  logic [NUM_WARPS-1:0] station_ahead [LEVELS+1];
  logic [NUM_WARPS-1:0] station_clear [LEVELS+1];
  logic [3:0]           s1_class;
  logic [3:0]           s1_blocked;
  logic                 station_class;
  logic                 station_blocked;

  // A warp lies between the start and the station when the start is met
  // walking back from it before the station is.
  assign station_ahead[0] = start_q & ~st_vec;
  assign station_clear[0] = ~st_vec;

  for (genvar level = 0; level < LEVELS; level++) begin : g_station
    localparam int SPAN = 1 << level;

    for (genvar w = 0; w < NUM_WARPS; w++) begin : g_warp
      localparam int FAR = (w - SPAN + NUM_WARPS) % NUM_WARPS;

      assign station_ahead[level+1][w] = station_ahead[level][w]
                                         || (station_clear[level][w] && station_ahead[level][FAR]);
      assign station_clear[level+1][w] = station_clear[level][w] && station_clear[level][FAR];
    end
  end

  assign station_class = |(grade_class[0] & st_vec);
  assign station_blocked = |(grade_class[0] & station_ahead[LEVELS]);
  assign sel_station = go && station_class && !station_blocked;

  for (genvar g = 0; g < 4; g++) begin : g_s1
    assign s1_class[g] = |(grade_class[g] & bypass & ~st_vec);
    assign s1_blocked[g] = |(grade_class[g] & ~s1_vec_q);
  end

  assign sel_s1 = |(take & s1_class & ~s1_blocked);

  // Start for the next cycle, just past the winner
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      start_q <= NUM_WARPS'(1);
    end else if (any_candidate) begin
      start_q <= {sel[NUM_WARPS-2:0], sel[NUM_WARPS-1]};
    end
  end

  // Facts and counts for the next cycle
  // Reset goes through the kept values, because no warp is selected in reset.
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      if (sel[w]) begin
        free_q[w] <= take_free[w];
        ge2_q[w] <= take_ge2[w];
        odd_ok_q[w] <= take_odd_ok[w];
        for (int g = 0; g < 4; g++) begin
          grade_q[g][w] <= take_grade[w][g];
        end
      end else begin
        free_q[w] <= keep_free[w];
        ge2_q[w] <= keep_ge2[w];
        odd_ok_q[w] <= keep_odd_ok[w];
        for (int g = 0; g < 4; g++) begin
          grade_q[g][w] <= keep_grade[w][g];
        end
      end
    end
  end

  // S1 registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= any_candidate;
    end
  end

  always_ff @(posedge clk) begin
    s1_vec_q <= sel;
    s1_bump_valid_q <= bump_valid;
    s1_bump_warp_q <= bump_warp;
  end

  // The warp number is encoded in S1, out of the loop.
  always_comb begin
    s1_warp = '0;
    for (int w = 0; w < NUM_WARPS; w++) begin
      s1_warp = s1_warp | (s1_vec_q[w] ? 5'(w) : 5'd0);
    end
  end

  assign s1_valid = s1_valid_q;
  assign s1_current = s1_valid_q && s1_live && !(|(s1_vec_q & st_vec));
  assign s1_vec = s1_vec_q;

endmodule
