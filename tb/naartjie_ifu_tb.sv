`timescale 1ns/1ps

// Self-checking top-level testbench of naartjie_ifu
module naartjie_ifu_tb;
  import naartjie_ifu_ref_pkg::*;

  // Cycle rules of the port contract
  localparam int SCHED_LATENCY = 3;
  localparam int REDIRECT_LIMIT = 7;
  localparam int SCHED_LIMIT = 4;
  localparam int CCF_STAGES = 2;
  localparam real HIT_RATE_MIN = 1.99;
  localparam real REFILL_LIMIT = 8.0;
  // outputs show reset from this many cycles after rst_n falls
  localparam int RESET_OUTPUT_DELAY = 3;
  localparam int FIRST_ACCEPT = 2;
  localparam int RESYNC_OFFER = 3;
  localparam int FIRST_SELECT = 34;
  localparam int CONFIG_DELAY = 2;
  localparam int SELECT_TO_FLAG = 5;
  // a request from R0 - 1 to R0 + 2 of a redirect of its warp may return nothing
  localparam int GRACE_BEFORE = 1;
  localparam int GRACE_AFTER = 2;
  localparam logic [63:0] RESYNC_WORD = {2'd3, 62'd0};
  // warps wait here while fetch_enable is probed
  localparam logic [47:0] PARK_PC = 48'h0000_00F0_0F80;

  typedef logic [47:0] pc_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic redir_valid = 1'b0;
  logic [4:0] redir_warp = '0;
  logic [47:0] redir_pc = '0;
  logic l2req_valid;
  logic [63:0] l2req_data;
  logic l2req_ready = 1'b0;
  logic l2fill_valid = 1'b0;
  logic [1:0] l2fill_kind = '0;
  logic [255:0] l2fill_data = '0;
  logic l2fill_credit;
  logic [5:0] sched_req [4] = '{default: '0};
  logic [63:0] sched_op [4];
  logic [31:0] buf_empty;
  logic [128:0] ccf_in = '0;
  logic [128:0] ccf_out;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The NUM_WARPS 32 build of the Makefile sets the warp count by a define, and sign-off builds the design as written
`ifdef DUT_NUM_WARPS
  naartjie_ifu #(.NUM_WARPS(`DUT_NUM_WARPS)) dut (
`else
  naartjie_ifu dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .redir_valid(redir_valid),
    .redir_warp(redir_warp),
    .redir_pc(redir_pc),
    .l2req_valid(l2req_valid),
    .l2req_data(l2req_data),
    .l2req_ready(l2req_ready),
    .l2fill_valid(l2fill_valid),
    .l2fill_kind(l2fill_kind),
    .l2fill_data(l2fill_data),
    .l2fill_credit(l2fill_credit),
    .sched0_req(sched_req[0]),
    .sched1_req(sched_req[1]),
    .sched2_req(sched_req[2]),
    .sched3_req(sched_req[3]),
    .sched0_op(sched_op[0]),
    .sched1_op(sched_op[1]),
    .sched2_op(sched_op[2]),
    .sched3_op(sched_op[3]),
    .buf_empty(buf_empty),
    .ccf_in(ccf_in),
    .ccf_out(ccf_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  real period_ns = 1.25;
  string test_name = "workload";
  int seed = 1;
  bit failed = 1'b0;
  bit passed = 1'b0;
  longint now = -1;
  longint cyc = 0;
  longint max_cycles = 40000;
  event tick;
  logic [63:0] mem_key = 64'h0;
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;
  int num_warps = 32;
  logic [31:0] warp_mask = '1;
  bit junk_inputs = 1'b0;
  int ccf_mode = 1;

  // Reset tracking
  int reset_hold = 8;
  bit rst_prev = 1'b1;
  longint reset_fall = 0;
  longint reset_rise = -1;
  bit checks_on = 1'b0;

  // Sampled outputs of the cycle being processed
  logic o_req_valid = 1'b0;
  logic [63:0] o_req_data = '0;
  logic o_credit = 1'b0;
  logic [63:0] o_op [4] = '{default: '0};
  logic [31:0] o_empty = '1;
  logic [128:0] o_ccf = '0;

  // Values of the previous cycle
  logic p_req_valid = 1'b0;
  logic p_req_ready = 1'b0;
  logic [63:0] p_req_data = '0;
  logic [31:0] be_prev = '1;

  // Feedthrough history
  logic [128:0] ccf_hist [8] = '{default: '0};
  logic [128:0] ccf_mismatch [6] = '{default: '0};

  // L2 model
  typedef struct {
    longint unsigned line;
    bit prefetch;
    longint ready_at;
  } l2_line_t;

  typedef struct {
    int id;
    bit [1:0] kind;
    bit [7:0] addr;
    bit [31:0] value;
    bit probe;
  } cfg_pkt_t;

  typedef struct {
    int id;
    bit [7:0] addr;
    bit [31:0] value;
    bit probe;
  } owed_read_t;

  l2_line_t l2_lines[$];
  cfg_pkt_t l2_cfg[$];
  owed_read_t owed_reads[$];
  int l2_beat = 0;
  longint l2_next_beat = 0;
  int l2_credits = 0;
  int l2_lat_min = 2;
  int l2_lat_max = 2;
  int l2_resync_lat = 2;
  int l2_ready_pct = 100;
  int l2_gap_pct = 0;
  int l2_cfg_mix_pct = 50;
  bit l2_lines_paused = 1'b0;
  longint ready_low_until = 0;
  bit l2_resync_owed = 1'b0;
  longint l2_resync_due = 0;
  int resync_state = 0;
  longint resync_word_cycle = -1;
  longint resync_beat_cycle = -100;
  longint stale_beat_cycle = -100;
  int stale_beats = 0;
  bit fill_accepting = 1'b0;

  // Beat driven in the current cycle
  bit fill_sent_valid = 1'b0;
  bit [1:0] fill_sent_kind = '0;
  int fill_sent_beat = 0;
  cfg_pkt_t fill_sent_pkt;

  // Credit accounting on the design's side
  int due_at[longint];
  int backlog = 0;
  int in_flight = 0;

  // Line bookkeeping since the last resynchronization word
  longint line_out[longint unsigned];
  bit requested[longint unsigned];
  int line_count[longint unsigned];
  longint demand_at[longint unsigned];
  longint first_beats[$];
  int line_words = 0;
  int demand_words = 0;
  longint unsigned demand_log[$];
  int prefetch_words = 0;
  int beats_dropped = 0;
  // kinds of the request words that moved while kind_log_on is set
  bit kind_log_on = 1'b0;
  bit [1:0] kind_log[$];

  // Prefetch and re-request rules since the last resynchronization word
  localparam int IDLE_GAP = 30;
  localparam int PREFETCH_SETTLE = 40;
  localparam int WRITE_SETTLE = 8;
  // a fetch is written into the buffer at most this many cycles after its tag read
  localparam int FETCH_DEPTH = 8;
  int set_words [32] = '{default: 0};
  int set_mark[longint unsigned];
  bit last_was_prefetch[longint unsigned];
  bit prior_line_valid = 1'b0;
  longint unsigned prior_line = 0;
  bit prior_prefetch_valid = 1'b0;
  longint unsigned prior_prefetch = 0;
  bit next_expected = 1'b0;
  longint unsigned next_line = 0;
  longint last_line_beat = -1000;
  bit offer_idle = 1'b0;
  bit offer_known = 1'b0;
  bit offer_left = 1'b0;
  longint prefetch_since = 0;
  int prefetch_checks = 0;
  int prefetch_unjudged = 0;
  longint asked_at[longint unsigned];
  longint prefetch_clear_at = -1;
  bit prefetch_left = 1'b0;

  // Configuration model
  bit cfg_prefetch = 1'b1;
  logic [31:0] cfg_fetch_en = '0;
  int cfg_next_id = 0;
  longint cfg_sent_at[int];
  logic [31:0] cfg_resp[int];

  // Redirect driver
  typedef struct {
    int warp;
    pc_t pc;
  } redir_t;

  redir_t redir_q[$];
  longint redir_ring [32][4];
  int redir_ptr [32] = '{default: 0};
  longint last_redirect = -100;
  longint warp_redirect [32] = '{default: -100};
  int ops_at_redirect [32] = '{default: 0};
  bit redirect_queued [32] = '{default: 1'b0};

  // Scheduler models
  typedef struct {
    bit valid;
    int warp;
    bit compliant;
    bit accepted;
    longint cycle;
    longint fetched_after;
  } req_rec_t;

  typedef struct {
    longint cycle;
    int sched;
    int warp;
  } force_t;

  int sched_policy = 0;
  logic [31:0] read_mask = '0;
  int sched_pct = 100;
  int idle_pct = 0;
  int against_pct = 0;
  int wrong_pct = 0;
  int rr_ptr [4] = '{default: 0};
  req_rec_t cur_req [4];
  req_rec_t prev_req [4];
  req_rec_t req_log [4][8];
  force_t force_q[$];
  longint empty_at [32] = '{default: -100};

  // Scoreboard
  pc_t exp_pc [32];
  bit exp_def [32] = '{default: 1'b0};
  int warp_ops [32] = '{default: 0};
  int port_ops = 0;
  int old_ops_dropped = 0;
  int empty_answers = 0;

  // Waits for a missing line, against the interface's bound
  typedef enum int {START_REDIRECT, START_ENABLE, START_CROSSING} wait_start_t;
  bit miss_watch = 1'b0;
  logic [31:0] miss_mask = '0;
  int miss_latency = 0;
  int miss_bound = 0;
  bit miss_on [32] = '{default: 1'b0};
  longint miss_start [32];
  longint miss_from [32];
  longint unsigned miss_line [32];
  wait_start_t miss_kind [32];
  int miss_judged = 0;
  int miss_worst [2] = '{default: -1};
  int miss_worst_warp [2];
  longint unsigned miss_worst_line [2];

  // Figures
  bit window_on = 1'b0;
  int window_ops = 0;
  real hit_figure = -1.0;
  real refill_figure = -1.0;
  int redirect_figure = -1;
  int sched_latency_seen = -1;

  // Random numbers and failure

  function automatic int unsigned rnd(int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    if (range == 0)
      return 0;
    return int'(rng % 64'(range));
  endfunction

  function automatic logic [63:0] rnd64();
    logic [63:0] value;
    value = 64'(rnd(32'hFFFF_FFFF)) << 32;
    value = value | 64'(rnd(32'hFFFF_FFFF));
    return value;
  endfunction

  function automatic void fail(string reason);
    if (!failed && !passed)
      $display("BENCH FAIL cycle %0d: %s", cyc, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void say(string text);
    if (failed)
      return;
    if (text.substr(0, 3) == "CASE")
      $display("%s (cycle %0d)", text, now + 1);
    else
      $display("%s", text);
  endfunction

  function automatic bit in_reset(longint t);
    return t >= reset_fall + RESET_OUTPUT_DELAY && (reset_rise < reset_fall || t <= reset_rise + 1);
  endfunction

  function automatic bit reset_onset(longint t);
    return t >= reset_fall && t < reset_fall + RESET_OUTPUT_DELAY;
  endfunction

  function automatic bit accepting(longint t);
    if (!checks_on)
      return 1'b0;
    return !(t >= reset_fall && (reset_rise < reset_fall || t < reset_rise + FIRST_ACCEPT));
  endfunction

  function automatic bit after_release(longint t, int first, int last);
    return reset_rise > reset_fall && t >= reset_rise + first && t <= reset_rise + last;
  endfunction

  function automatic logic [31:0] cfg_value(bit [7:0] addr);
    if (addr == 8'h00)
      return {31'b0, cfg_prefetch};
    if (addr == 8'h01)
      return cfg_fetch_en & warp_mask;
    return 32'h0;
  endfunction

  function automatic bit redirected_in(int w, longint first, longint last);
    for (int i = 0; i < 4; i++)
      if (redir_ring[w][i] >= first && redir_ring[w][i] <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [255:0] line_beat(longint unsigned line, int beat);
    logic [255:0] data;
    pc_t pc;
    for (int i = 0; i < 4; i++) begin
      pc = {line[40:0], 7'b0} + pc_t'(32 * beat + 8 * i);
      data[64 * i +: 64] = imem_word(pc, mem_key);
    end
    return data;
  endfunction

  function automatic bit l2_quiet();
    return l2_lines.size() == 0 && l2_cfg.size() == 0 && owed_reads.size() == 0 && resync_state == 0 &&
           !l2_resync_owed && in_flight == 0 && backlog == 0 && !o_req_valid && redir_q.size() == 0;
  endfunction

  // Engine: one call per cycle, at the falling edge

  always @(negedge clk) begin
    if (!failed && !passed) begin
      cyc = now + 1;
      if (cyc > max_cycles)
        fail("watchdog: run exceeded its cycle budget");
      o_req_valid = l2req_valid;
      o_req_data = l2req_data;
      o_credit = l2fill_credit;
      for (int s = 0; s < 4; s++)
        o_op[s] = sched_op[s];
      o_empty = buf_empty;
      o_ccf = ccf_out;
      drive_inputs();
      process_cycle();
      now = cyc;
      -> tick;
    end
  end

  task automatic drive_inputs();
    redir_t redirect;

    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end else begin
      rst_n = 1'b1;
    end

    if (ccf_mode == 0 || rnd(4) == 0)
      ccf_in = {rnd(2) == 1, rnd64(), rnd64()};

    redir_valid = 1'b0;
    if (junk_inputs) begin
      redir_warp = 5'(rnd(32));
      redir_pc = 48'(rnd64());
    end
    if (redir_q.size() > 0) begin
      redirect = redir_q.pop_front();
      redir_valid = 1'b1;
      redir_warp = 5'(redirect.warp);
      redir_pc = redirect.pc;
    end

    drive_schedulers();
    drive_l2();
  endtask

  function automatic bit rule_allows(int s, int w);
    return !be_prev[w] && !(prev_req[s].valid && prev_req[s].warp == w);
  endfunction

  task automatic drive_schedulers();
    bit valid;
    int w;
    int start;
    int candidate;

    for (int s = 0; s < 4; s++) begin
      valid = 1'b0;
      w = 0;
      foreach (force_q[i])
        if (force_q[i].cycle == cyc && force_q[i].sched == s) begin
          valid = 1'b1;
          w = force_q[i].warp;
        end

      if (!valid && sched_policy != 0 && checks_on && int'(rnd(100)) >= idle_pct) begin
        if (wrong_pct > 0 && int'(rnd(100)) < wrong_pct) begin
          w = (int'(rnd(8)) << 2) | ((s + 1 + int'(rnd(3))) & 3);
          valid = 1'b1;
        end else if (against_pct > 0 && int'(rnd(100)) < against_pct) begin
          w = (int'(rnd(8)) << 2) | s;
          valid = 1'b1;
        end else if (sched_policy == 1 || int'(rnd(100)) < sched_pct) begin
          start = (sched_policy == 1) ? rr_ptr[s] : int'(rnd(8));
          for (int k = 0; k < 8; k++) begin
            candidate = (((start + k) & 7) << 2) | s;
            if (!valid && read_mask[candidate] && rule_allows(s, candidate)) begin
              w = candidate;
              valid = 1'b1;
              rr_ptr[s] = (start + k + 1) & 7;
            end
          end
        end
      end

      cur_req[s].valid = valid;
      cur_req[s].warp = w;
      cur_req[s].compliant = valid && (w & 3) == s && w < num_warps && rule_allows(s, w);
      cur_req[s].accepted = 1'b0;
      cur_req[s].cycle = cyc;
      if (valid)
        sched_req[s] = {1'b1, 5'(w)};
      else
        sched_req[s] = junk_inputs ? {1'b0, 5'(rnd(32))} : 6'd0;
    end

    while (force_q.size() > 0 && force_q[0].cycle <= cyc)
      void'(force_q.pop_front());
    foreach (force_q[i])
      if (force_q[i].cycle < cyc)
        fail("bench: forced requests queued out of order");
  endtask

  task automatic drive_l2();
    bit line_ok;
    bit cfg_ok;
    bit take_cfg;
    cfg_pkt_t packet;

    if (!checks_on || cyc < ready_low_until)
      l2req_ready = 1'b0;
    else
      l2req_ready = int'(rnd(100)) < l2_ready_pct;

    fill_sent_valid = 1'b0;
    l2fill_valid = 1'b0;
    if (junk_inputs) begin
      l2fill_kind = 2'(rnd(4));
      l2fill_data = {rnd64(), rnd64(), rnd64(), rnd64()};
    end

    // The L2 is not reset with the design, so it still sends the beat that answers an earlier word
    if (l2_resync_owed && cyc >= l2_resync_due) begin
      l2fill_valid = 1'b1;
      l2fill_kind = 2'd3;
      l2fill_data = {rnd64(), rnd64(), rnd64(), rnd64()};
      fill_sent_valid = 1'b1;
      fill_sent_kind = 2'd3;
      l2_resync_owed = 1'b0;
    end else if (l2_credits > 0 && !l2_resync_owed) begin
      line_ok = !l2_lines_paused && l2_lines.size() > 0 && cyc >= l2_lines[0].ready_at && cyc >= l2_next_beat;
      if (line_ok && l2_gap_pct > 0 && int'(rnd(100)) < l2_gap_pct)
        line_ok = 1'b0;
      cfg_ok = l2_cfg.size() > 0;
      take_cfg = cfg_ok && (!line_ok || int'(rnd(100)) < l2_cfg_mix_pct);

      if (take_cfg) begin
        packet = l2_cfg.pop_front();
        l2fill_valid = 1'b1;
        l2fill_kind = packet.kind;
        l2fill_data = junk_inputs ? {rnd64(), rnd64(), rnd64(), 64'h0} : '0;
        l2fill_data[7:0] = packet.addr;
        if (packet.kind == 2'd1)
          l2fill_data[63:32] = packet.value;
        l2_credits--;
        cfg_sent_at[packet.id] = cyc;
        fill_sent_valid = 1'b1;
        fill_sent_kind = packet.kind;
        fill_sent_pkt = packet;
      end else if (line_ok) begin
        l2fill_valid = 1'b1;
        l2fill_kind = 2'd0;
        l2fill_data = line_beat(l2_lines[0].line, l2_beat);
        l2_credits--;
        fill_sent_valid = 1'b1;
        fill_sent_kind = 2'd0;
        fill_sent_beat = l2_beat;
        l2_next_beat = cyc + 1;
        l2_beat++;
        if (l2_beat == 4) begin
          line_out[l2_lines[0].line] = cyc + 4;
          last_line_beat = cyc;
          void'(l2_lines.pop_front());
          l2_beat = 0;
        end
      end
    end
  endtask

  // Checks and models for one cycle

  task automatic process_cycle();
    if (!rst_n && rst_prev)
      reset_fall = cyc;
    if (rst_n && !rst_prev)
      reset_rise = cyc;
    rst_prev = rst_n;
    if (cyc == reset_fall + RESET_OUTPUT_DELAY)
      reset_acted();

    check_ccf();
    if (checks_on) begin
      check_reset_state();
      process_credit();
      process_request_link();
      process_fill();
      process_redirect();
      process_ops();
      check_waits();
    end

    p_req_valid = o_req_valid;
    p_req_ready = l2req_ready;
    p_req_data = o_req_data;
    be_prev = (checks_on && !in_reset(cyc)) ? o_empty : '1;
    for (int s = 0; s < 4; s++)
      prev_req[s] = cur_req[s];
  endtask

  // Beats and words of the onset cycles were handled as usual; whatever they still owe is dropped here
  task automatic reset_acted();
    checks_on = 1'b1;
    fill_accepting = 1'b0;
    cfg_prefetch = 1'b1;
    prefetch_since = cyc;
    cfg_fetch_en = '0;
    due_at.delete();
    backlog = 0;
    in_flight = 0;
    resync_state = 1;
    for (int w = 0; w < 32; w++)
      exp_def[w] = 1'b0;
    say($sformatf("INFO cycle %0d: reset has acted", cyc));
  endtask

  task automatic check_ccf();
    ccf_hist[cyc & 7] = ccf_in;
    if (cyc >= 2 && o_ccf !== ccf_hist[(cyc - 2) & 7])
      fail($sformatf("ccf_out %h is not ccf_in of two cycles before (%h)", o_ccf, ccf_hist[(cyc - 2) & 7]));
    if (cyc >= 8)
      for (int d = 0; d < 6; d++)
        ccf_mismatch[d] = ccf_mismatch[d] | (o_ccf ^ ccf_hist[(cyc - d) & 7]);
  endtask

  task automatic check_reset_state();
    if (in_reset(cyc)) begin
      if (o_req_valid)
        fail("l2req_valid high in reset");
      if (o_credit)
        fail("l2fill_credit high in reset");
      for (int s = 0; s < 4; s++)
        if (o_op[s] != '0)
          fail($sformatf("sched%0d_op not zero in reset", s));
      if (o_empty != '1)
        fail($sformatf("buf_empty %h not all high in reset", o_empty));
    end

    if (after_release(cyc, FIRST_ACCEPT, FIRST_SELECT + SELECT_TO_FLAG - 1) && o_empty != '1)
      fail($sformatf("buf_empty %h fell before the first selection after reset could write", o_empty));

    for (int w = num_warps; w < 32; w++)
      if (!o_empty[w])
        fail($sformatf("buf_empty[%0d] low for a warp beyond NUM_WARPS", w));
  endtask

  task automatic process_credit();
    bit grant;

    if (due_at.exists(cyc)) begin
      backlog += due_at[cyc];
      due_at.delete(cyc);
    end
    if (in_reset(cyc))
      return;

    grant = resync_state == 3 && cyc >= resync_beat_cycle + 2 && cyc <= resync_beat_cycle + 5;
    if (resync_state == 1 || resync_state == 2 || (resync_state == 3 && !grant)) begin
      if (o_credit)
        fail("credit pulse before the four grant pulses after the resynchronization beat");
    end else if (grant) begin
      if (!o_credit)
        fail($sformatf("grant pulse missing in cycle s + %0d after the resynchronization beat",
                       cyc - resync_beat_cycle));
      l2_credits++;
      if (cyc == resync_beat_cycle + 5) begin
        resync_state = 0;
        say($sformatf("INFO cycle %0d: four credits granted, resynchronization beat in cycle %0d after reset",
                 cyc, resync_beat_cycle - reset_rise));
      end
    end else if (o_credit) begin
      if (backlog == 0)
        fail("credit pulse with no credit owed");
      backlog--;
      in_flight--;
      l2_credits++;
    end else if (backlog > 0 && !reset_onset(cyc)) begin
      fail("credit not returned in the cycle it was due");
    end

    if (l2_credits > 4)
      fail("L2 holds more than four credits");
    if (l2_credits + in_flight > 4)
      fail("more than four credits outstanding");
  endtask

  task automatic process_request_link();
    if (p_req_valid && !p_req_ready && accepting(cyc - 1) && accepting(cyc)) begin
      if (!o_req_valid)
        fail("request word withdrawn before it moved");
      else if (o_req_data != p_req_data)
        fail($sformatf("request word changed from %h to %h before it moved", p_req_data, o_req_data));
    end

    if (after_release(cyc, FIRST_ACCEPT, RESYNC_OFFER - 1) && o_req_valid)
      fail("request word offered before cycle 3 after reset");
    if (after_release(cyc, RESYNC_OFFER, RESYNC_OFFER) && !(o_req_valid && o_req_data == RESYNC_WORD))
      fail($sformatf("resynchronization word not offered in cycle 3 after reset (valid %b, word %h)",
                     o_req_valid, o_req_data));

    // The link is idle for a new word when every earlier line has long been delivered
    if (o_req_valid && !(p_req_valid && !p_req_ready)) begin
      offer_idle = resync_state == 0 && l2_lines.size() == 0 && l2_beat == 0 && cyc - last_line_beat >= IDLE_GAP &&
                   cfg_prefetch && cyc - prefetch_since >= PREFETCH_SETTLE;
      offer_known = !prior_prefetch_valid || (prefetch_clear_at >= 0 && cyc - prefetch_clear_at >= WRITE_SETTLE &&
                    (prefetch_left || set_words[prior_prefetch[4:0]] == set_mark[prior_prefetch]));
      offer_left = prefetch_left;
    end

    if (o_req_valid && l2req_ready && !in_reset(cyc))
      handle_word(o_req_data);
  endtask

  task automatic handle_word(logic [63:0] word);
    longint unsigned line;
    owed_read_t read;
    int n;

    if (resync_state == 1 && word[63:62] != 2'd3)
      fail($sformatf("request word %h moved before the resynchronization word", word));
    if (kind_log_on)
      kind_log.push_back(word[63:62]);

    case (word[63:62])
      2'd3: begin
        if (resync_state != 1)
          fail("resynchronization word outside a reset");
        if (word[61:0] != '0)
          fail($sformatf("resynchronization word %h has other bits set", word));
        resync_word_taken();
      end
      2'd2: begin
        if (word[61:48] != '0 || word[39:32] != '0)
          fail($sformatf("read response %h has bits set outside its fields", word));
        if (owed_reads.size() == 0)
          fail($sformatf("read response %h with no configuration read owed", word));
        read = owed_reads.pop_front();
        if (word[47:40] != read.addr)
          fail($sformatf("read response for address %h, expected %h", word[47:40], read.addr));
        if (read.probe) begin
          n = -1;
          for (int k = 24; k <= 32; k++)
            if (word[31:0] == ((k == 32) ? 32'hFFFF_FFFF : (32'h1 << k) - 32'h1))
              n = k;
          if (n < 0)
            fail($sformatf("fetch_enable read %h after writing all ones", word[31:0]));
          num_warps = n;
          warp_mask = word[31:0];
          cfg_fetch_en = cfg_fetch_en & warp_mask;
          for (int w = n; w < 32; w++)
            exp_def[w] = 1'b0;
        end else if (word[31:0] != read.value) begin
          fail($sformatf("read of address %h returned %h, expected %h", read.addr, word[31:0], read.value));
        end
        cfg_resp[read.id] = word[31:0];
        due_at[cyc + 1] = due_at.exists(cyc + 1) ? due_at[cyc + 1] + 1 : 1;
      end
      default: begin
        line = longint'(word[40:0]);
        if (word[61:41] != '0)
          fail($sformatf("line request %h has bits 61:41 set", word));
        if (after_release(cyc, 0, FIRST_SELECT))
          fail("line request before the first selection after reset could miss");
        if (line_out.exists(line) && (line_out[line] < 0 || line_out[line] >= cyc))
          fail($sformatf("DR-8: line %h requested again while outstanding", line));
        check_line_order(line, word[62]);
        line_out[line] = -1;
        requested[line] = 1'b1;
        asked_at[line] = cyc;
        line_count[line] = line_count.exists(line) ? line_count[line] + 1 : 1;
        if (word[63:62] == 2'd0 && !demand_at.exists(line))
          demand_at[line] = cyc;
        if (word[63:62] == 2'd0)
          demand_log.push_back(line);
        l2_lines.push_back('{line, word[62], cyc + l2_lat_min + int'(rnd(l2_lat_max - l2_lat_min + 1))});
        line_words++;
        if (word[62])
          prefetch_words++;
        else
          demand_words++;
      end
    endcase
  endtask

  function automatic longint unsigned line_after(longint unsigned line);
    return (line + 1) & ((64'd1 << 41) - 1);
  endfunction

  // A demand line for an idle link brings its next line as a prefetch, and a line that must still be
  // cached or held in the prefetch buffer is never requested again
  task automatic check_line_order(longint unsigned line, bit prefetch);
    int set;
    bit held;
    set = int'(line[4:0]);

    if (next_expected) begin
      next_expected = 1'b0;
      if (!(prefetch && line == next_line))
        fail($sformatf("%s line %h followed a demand on an idle link, expected a prefetch of line %h",
                       prefetch ? "prefetch" : "demand", line, next_line));
      prefetch_checks++;
    end

    if (!prefetch && set_mark.exists(line)) begin
      if (!last_was_prefetch[line] && set_mark[line] == set_words[set])
        fail($sformatf("demand line %h requested again, with no line of its set requested since its fill", line));
      if (last_was_prefetch[line] && prior_line_valid && prior_line == line)
        fail($sformatf("demand line %h requested right after its own prefetch", line));
    end

    // The ports do not show a miss claiming the held prefetch, only ops from its line once it is written
    held = prior_prefetch_valid && prior_prefetch == line_after(line) && !offer_left;
    if (!prefetch && offer_idle && !held) begin
      if (offer_known) begin
        next_expected = 1'b1;
        next_line = line_after(line);
      end else begin
        prefetch_unjudged++;
      end
    end

    set_words[set]++;
    set_mark[line] = set_words[set];
    last_was_prefetch[line] = prefetch;
    prior_line_valid = 1'b1;
    prior_line = line;
    if (prefetch) begin
      prior_prefetch_valid = 1'b1;
      prior_prefetch = line;
      prefetch_clear_at = -1;
      prefetch_left = 1'b0;
    end else if (prior_prefetch_valid && line == prior_prefetch) begin
      prefetch_clear_at = cyc;
      prefetch_left = 1'b1;
    end
  endtask

  // The L2 drops what it has not sent, an unsent resynchronization beat included, and gives up its credits
  task automatic resync_word_taken();
    resync_state = 2;
    resync_word_cycle = cyc;
    l2_resync_owed = 1'b1;
    l2_resync_due = cyc + l2_resync_lat;
    l2_lines.delete();
    l2_beat = 0;
    l2_cfg.delete();
    owed_reads.delete();
    l2_credits = 0;
    line_out.delete();
    requested.delete();
    line_count.delete();
    demand_at.delete();
    set_words = '{default: 0};
    set_mark.delete();
    last_was_prefetch.delete();
    prior_line_valid = 1'b0;
    prior_prefetch_valid = 1'b0;
    prefetch_clear_at = -1;
    prefetch_left = 1'b0;
    asked_at.delete();
    next_expected = 1'b0;
    say($sformatf("INFO cycle %0d: resynchronization word taken in cycle %0d after reset", cyc, cyc - reset_rise));
  endtask

  task automatic process_fill();
    if (!fill_sent_valid)
      return;
    // A resynchronization beat counts only after the cycle in which the design's word moved
    if (fill_sent_kind == 2'd3) begin
      if (resync_state == 2 && cyc > resync_word_cycle) begin
        resync_state = 3;
        resync_beat_cycle = cyc;
        fill_accepting = 1'b1;
      end else begin
        if (resync_state == 0 || resync_state == 3)
          fail("bench: resynchronization beat while synchronized");
        stale_beat_cycle = cyc;
        stale_beats++;
        beats_dropped++;
      end
      return;
    end
    if (!fill_accepting) begin
      beats_dropped++;
      return;
    end

    case (fill_sent_kind)
      2'd0: begin
        due_at[cyc + 2] = due_at.exists(cyc + 2) ? due_at[cyc + 2] + 1 : 1;
        in_flight++;
        if (fill_sent_beat == 0)
          first_beats.push_back(cyc);
      end
      2'd1: begin
        if (fill_sent_pkt.addr == 8'h00 && cfg_prefetch != fill_sent_pkt.value[0])
          prefetch_since = cyc;
        if (fill_sent_pkt.addr == 8'h00)
          cfg_prefetch = fill_sent_pkt.value[0];
        else if (fill_sent_pkt.addr == 8'h01)
          enable_written(fill_sent_pkt.value & warp_mask);
        due_at[cyc + 2] = due_at.exists(cyc + 2) ? due_at[cyc + 2] + 1 : 1;
        in_flight++;
      end
      default: begin
        owed_reads.push_back('{fill_sent_pkt.id, fill_sent_pkt.addr, cfg_value(fill_sent_pkt.addr),
                               fill_sent_pkt.probe});
        in_flight++;
      end
    endcase
  endtask

  // The bound holds only while the warp stays enabled
  task automatic enable_written(logic [31:0] value);
    for (int w = 0; w < 32; w++) begin
      if (!miss_watch || !miss_on[w])
        continue;
      if (!value[w]) begin
        miss_on[w] = 1'b0;
      end else if (!cfg_fetch_en[w]) begin
        miss_start[w] = cyc;
        miss_kind[w] = START_ENABLE;
        if (miss_from[w] < cyc)
          miss_from[w] = cyc;
      end
    end
    cfg_fetch_en = value;
  endtask

  task automatic process_redirect();
    int w;
    if (!redir_valid || !accepting(cyc) || int'(redir_warp) >= num_warps)
      return;
    w = int'(redir_warp);
    exp_pc[w] = {redir_pc[47:3], 3'b0};
    exp_def[w] = 1'b1;
    redir_ring[w][redir_ptr[w]] = cyc;
    redir_ptr[w] = (redir_ptr[w] + 1) & 3;
    last_redirect = cyc;
    warp_redirect[w] = cyc;
    ops_at_redirect[w] = warp_ops[w];
    redirect_queued[w] = 1'b0;
    if (miss_watch && miss_mask[w]) begin
      if (cfg_fetch_en[w])
        start_wait(w, longint'(redir_pc[47:7]), cyc, START_REDIRECT);
      else
        start_wait(w, longint'(redir_pc[47:7]), -1, START_REDIRECT);
    end
  endtask

  // Waits for a missing line: a warp's wait counts from its redirect or its enabling beat, or from the
  // cycle its last op of the line before is at the port, and ends when buf_empty shows an op of the line.
  // A warp that runs off the end of its line is held to the same bound, as its buffer is empty by then.
  function automatic int bound_for(int enabled, int latency);
    return (enabled + 1) * (3 * latency + 5 * num_warps + 90) + 3 * latency + 12 * num_warps + 69;
  endfunction

  // A warp whose line is replaced before it fetches it may need a short turn and then a long one
  function automatic int lost_bound_for(int enabled, int latency);
    return 2 * (enabled + 1) * (3 * latency + 10 * num_warps + 134) + 14 * num_warps + 24;
  endfunction

  task automatic start_wait(int w, longint unsigned line, longint start, wait_start_t kind);
    miss_on[w] = 1'b1;
    miss_line[w] = line;
    miss_start[w] = start;
    miss_kind[w] = kind;
    miss_from[w] = start;
    // buf_empty shows the old path until R2
    if (warp_redirect[w] + GRACE_AFTER > miss_from[w])
      miss_from[w] = warp_redirect[w] + GRACE_AFTER;
  endtask

  task automatic end_wait(int w, longint arrival);
    int waited;
    int group;
    waited = (arrival > miss_start[w]) ? int'(arrival - miss_start[w]) : 0;
    group = (miss_kind[w] == START_CROSSING) ? 1 : 0;
    if (waited > miss_worst[group]) begin
      miss_worst[group] = waited;
      miss_worst_warp[group] = w;
      miss_worst_line[group] = miss_line[w];
    end
    miss_judged++;
    miss_on[w] = 1'b0;
  endtask

  function automatic string start_text(wait_start_t kind);
    case (kind)
      START_REDIRECT: return "its redirect";
      START_ENABLE: return "its enabling beat";
      default: return "its last op of the line before";
    endcase
  endfunction

  task automatic check_waits();
    if (!miss_watch)
      return;
    for (int w = 0; w < 32; w++) begin
      if (!miss_on[w] || miss_start[w] < 0 || cyc < miss_from[w])
        continue;
      if (!o_empty[w])
        end_wait(w, cyc);
      else if (cyc - miss_start[w] > miss_bound)
        fail($sformatf("warp %0d has no op of line %h in its buffer %0d cycles after %s in cycle %0d, beyond B = %0d",
                       w, miss_line[w], cyc - miss_start[w], start_text(miss_kind[w]), miss_start[w], miss_bound));
    end
  endtask

  // An op from the last prefetch's line shows that the line has left the prefetch buffer if no other
  // copy was requested since reset. Otherwise, if it was fetched after the request, it shows that the
  // line was in the cache, so the prefetch buffer is free or holds it unclaimed.
  task automatic note_prefetch_written(longint unsigned line, longint fetched_after);
    if (!prior_prefetch_valid || line != prior_prefetch || prefetch_clear_at >= 0)
      return;
    if (line_count[line] == 1) begin
      prefetch_clear_at = cyc;
      prefetch_left = 1'b1;
    end else if (fetched_after > asked_at[line]) begin
      prefetch_clear_at = cyc;
    end
  endtask

  task automatic process_ops();
    logic [63:0] op;
    logic [63:0] expected;
    req_rec_t entry;
    bit has;
    int w;
    longint q;
    longint unsigned line;

    for (int k = 0; k < 32; k++)
      if (o_empty[k])
        empty_at[k] = cyc;

    for (int s = 0; s < 4; s++) begin
      entry = req_log[s][(cyc - SCHED_LATENCY) & 7];
      req_log[s][cyc & 7] = cur_req[s];
      req_log[s][cyc & 7].accepted = accepting(cyc);
      // the op for this request was written after the warp's buffer last showed empty
      w = cur_req[s].warp;
      req_log[s][cyc & 7].fetched_after = empty_at[w] - FETCH_DEPTH;
      if (warp_redirect[w] > req_log[s][cyc & 7].fetched_after)
        req_log[s][cyc & 7].fetched_after = warp_redirect[w];
      op = o_op[s];

      if (!op[63] && op != '0)
        fail($sformatf("sched%0d_op %h has bit 63 low but is not zero", s, op));
      if (in_reset(cyc))
        continue;

      q = cyc - SCHED_LATENCY;
      has = entry.valid && entry.accepted && entry.cycle == q;
      if (!has) begin
        if (op[63])
          fail($sformatf("sched%0d_op valid with no request three cycles before", s));
        continue;
      end

      w = entry.warp;
      if ((w & 3) != s || w >= num_warps) begin
        if (op[63])
          fail($sformatf("sched%0d_op valid for a request naming warp %0d", s, w));
        continue;
      end

      if (op[63]) begin
        port_ops++;
        if (window_on)
          window_ops++;
        sched_latency_seen = SCHED_LATENCY;
        if (redirected_in(w, cyc - 1, cyc)) begin
          old_ops_dropped++;
          continue;
        end
        if (!exp_def[w])
          fail($sformatf("sched%0d_op valid for warp %0d, which has no redirect since reset", s, w));
        expected = decode_op(imem_word(exp_pc[w], mem_key));
        if (op !== expected)
          fail($sformatf("warp %0d op at PC %h is %h, expected %h (instruction %h)", w, exp_pc[w], op, expected,
                         imem_word(exp_pc[w], mem_key)));
        line = longint'(exp_pc[w][47:7]);
        if (!requested.exists(line))
          fail($sformatf("warp %0d op from line %h, which was not requested since reset", w, line));
        note_prefetch_written(line, entry.fetched_after);
        if (miss_on[w] && miss_start[w] >= 0 && miss_line[w] == line)
          end_wait(w, q - 1);
        exp_pc[w] = exp_pc[w] + 48'd8;
        warp_ops[w]++;
        if (miss_watch && miss_mask[w] && exp_pc[w][6:0] == 7'd0 && cfg_fetch_en[w])
          start_wait(w, line_after(line), cyc, START_CROSSING);
      end else begin
        empty_answers++;
        if (entry.compliant && !reset_onset(cyc) &&
            !redirected_in(w, q - GRACE_AFTER, q + GRACE_BEFORE))
          fail($sformatf("request for warp %0d in cycle %0d kept the rule but returned no op", w, q));
      end
    end
  endtask

  // Test helpers

  task automatic step(int n = 1);
    repeat (n) @(tick);
  endtask

  task automatic wait_cycle(longint target);
    while (now < target)
      @(tick);
  endtask

  task automatic redirect(int w, pc_t pc);
    redir_q.push_back('{w, pc});
  endtask

  task automatic wait_redirects();
    longint limit;
    limit = now + 200;
    while (redir_q.size() > 0) begin
      step();
      if (now > limit)
        fail("bench: redirect queue did not drain");
    end
  endtask

  task automatic redirect_now(int w, pc_t pc, output longint r0);
    wait_redirects();
    redirect(w, pc);
    step();
    r0 = now;
    if (last_redirect != r0)
      fail("bench: redirect not taken in the cycle it was driven");
  endtask

  task automatic force_request(longint cycle, int w);
    force_q.push_back('{cycle, w & 3, w});
  endtask

  function automatic int cfg_push(bit [1:0] kind, bit [7:0] addr, bit [31:0] value, bit probe = 1'b0);
    cfg_pkt_t packet;
    packet.id = cfg_next_id;
    packet.kind = kind;
    packet.addr = addr;
    packet.value = value;
    packet.probe = probe;
    cfg_next_id++;
    l2_cfg.push_back(packet);
    return packet.id;
  endfunction

  task automatic wait_sent(int id, output longint sent);
    longint limit;
    limit = now + 3000;
    while (!cfg_sent_at.exists(id)) begin
      step();
      if (now > limit)
        fail("configuration packet never sent");
    end
    sent = cfg_sent_at[id];
  endtask

  task automatic wait_response(int id);
    longint limit;
    limit = now + 3000;
    while (!cfg_resp.exists(id)) begin
      step();
      if (now > limit)
        fail("configuration read never answered");
    end
  endtask

  task automatic cfg_write(bit [7:0] addr, bit [31:0] value, output longint sent);
    int id;
    id = cfg_push(2'd1, addr, value);
    wait_sent(id, sent);
  endtask

  task automatic cfg_read(bit [7:0] addr, output logic [31:0] value);
    int id;
    id = cfg_push(2'd2, addr, 32'h0);
    wait_response(id);
    value = cfg_resp[id];
  endtask

  task automatic set_enable(logic [31:0] mask);
    longint sent;
    cfg_write(8'h01, mask, sent);
    wait_cycle(sent + CONFIG_DELAY);
  endtask

  task automatic set_prefetch(bit enable);
    longint sent;
    cfg_write(8'h00, {31'b0, enable}, sent);
    wait_cycle(sent + CONFIG_DELAY);
  endtask

  task automatic wait_quiet(int settle = 8, int timeout = 3000);
    int calm;
    longint limit;
    calm = 0;
    limit = now + timeout;
    while (calm < settle) begin
      step();
      calm = l2_quiet() ? calm + 1 : 0;
      if (now > limit)
        fail("L2 link did not go quiet");
    end
  endtask

  task automatic wait_ops(int w, int count, int timeout);
    int target;
    longint limit;
    target = warp_ops[w] + count;
    limit = now + timeout;
    while (warp_ops[w] < target) begin
      step();
      if (now > limit)
        fail($sformatf("warp %0d delivered %0d of %0d ops in %0d cycles", w, count - (target - warp_ops[w]), count,
                       timeout));
    end
  endtask

  // Counts from mark_ops; every warp in mask must deliver count ops beyond its mark
  int marks [32];

  task automatic mark_ops();
    for (int w = 0; w < 32; w++)
      marks[w] = warp_ops[w];
  endtask

  task automatic wait_marked(logic [31:0] mask, int count, int timeout);
    longint limit;
    bit done;
    limit = now + timeout;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int w = 0; w < 32; w++)
        if (mask[w] && warp_ops[w] - marks[w] < count)
          done = 1'b0;
      if (!done) begin
        step();
        if (now > limit)
          for (int w = 0; w < 32; w++)
            if (mask[w] && warp_ops[w] - marks[w] < count)
              fail($sformatf("warp %0d delivered %0d of %0d ops in %0d cycles", w, warp_ops[w] - marks[w], count,
                             timeout));
      end
    end
  endtask

  task automatic wait_flags_low(logic [31:0] mask, int timeout);
    longint limit;
    limit = now + timeout;
    while ((o_empty & mask) != '0) begin
      step();
      if (now > limit)
        fail($sformatf("buf_empty %h still high for warps %h", o_empty, mask));
    end
  endtask

  // Reads every op of the warps in mask and waits until their flags stay high
  task automatic drain(logic [31:0] mask, int timeout);
    logic [31:0] saved;
    int calm;
    longint limit;
    saved = read_mask;
    read_mask = mask;
    sched_policy = 1;
    calm = 0;
    limit = now + timeout;
    while (calm < 10) begin
      step();
      calm = ((o_empty & mask) == mask) ? calm + 1 : 0;
      if (now > limit)
        fail($sformatf("warps %h did not drain", mask));
    end
    read_mask = saved;
  endtask

  // Fetch order at settled occupancies
  // Each warp fills its buffer from the first line of its two-line slot, is read down to its occupancy
  // and then stops at the start of the second line, which is not cached. So its first selection after
  // the enable sends a demand word. The lead warp is enabled alone for one selection, which leaves the
  // round-robin pointer just past it.
  task automatic fetch_order(int warps [$], int occupancy [$], int lead, inout pc_t region, output int order [$]);
    logic [31:0] mask;
    longint unsigned cold [$];
    longint first;
    longint limit;
    longint c_lead;
    longint c_all;
    int held [$];
    int id_lead;
    int id_all;
    int mark;
    int found;

    set_enable('0);
    wait_quiet();
    read_mask = '0;
    mask = '0;
    foreach (warps[k]) begin
      redirect(warps[k], region + pc_t'(2 * k) * 48'd128);
      cold.push_back(longint'(region[47:7]) + longint'(2 * k + 1));
      mask[warps[k]] = 1'b1;
    end
    redirect(lead, region + pc_t'(2 * warps.size() + 1) * 48'd128);
    cold.push_back(longint'(region[47:7]) + longint'(2 * warps.size() + 1));
    region = region + pc_t'(2 * warps.size() + 2) * 48'd128;
    wait_redirects();

    // fill every buffer from the first line, 16 ops
    set_enable(mask);
    wait_flags_low(mask, 600);
    wait_quiet(30);
    set_enable('0);
    wait_quiet();

    // read down to the occupancy, one warp after another
    first = now + 2;
    held.delete();
    foreach (warps[k]) begin
      held.push_back(warp_ops[warps[k]]);
      for (int i = 0; i < 16 - occupancy[k]; i++)
        force_request(first + 2 * i, warps[k]);
      first += 2 * (16 - occupancy[k]) + 1;
    end
    wait_cycle(first + 16);
    foreach (warps[k]) begin
      if (warp_ops[warps[k]] - held[k] != 16 - occupancy[k])
        fail($sformatf("warp %0d gave %0d ops of a full buffer, expected %0d", warps[k], warp_ops[warps[k]] - held[k],
                       16 - occupancy[k]));
      if (o_empty[warps[k]] != (occupancy[k] == 0))
        fail($sformatf("buf_empty[%0d] is %b with %0d ops left", warps[k], o_empty[warps[k]], occupancy[k]));
    end

    // the lead for one selection, then every warp at once
    mark = demand_log.size();
    l2_cfg_mix_pct = 100;
    id_lead = cfg_push(2'd1, 8'h01, 32'h1 << lead);
    id_all = cfg_push(2'd1, 8'h01, mask);
    wait_sent(id_lead, c_lead);
    wait_sent(id_all, c_all);
    l2_cfg_mix_pct = 50;
    if (c_all != c_lead + 1)
      fail("bench: lead enable and common enable not sent in consecutive beats");
    limit = now + 300;
    while (demand_log.size() < mark + cold.size()) begin
      step();
      if (now > limit)
        fail($sformatf("%0d of %0d waiting warps sent a demand word", demand_log.size() - mark, cold.size()));
    end
    order.delete();
    for (int i = mark; i < demand_log.size(); i++) begin
      found = -1;
      foreach (cold[k])
        if (cold[k] == demand_log[i])
          found = k;
      if (found < 0)
        fail($sformatf("demand word for line %h, which no waiting warp needs", demand_log[i]));
      order.push_back(found < warps.size() ? warps[found] : lead);
    end

    // every buffer fills up again in pairs, and the lead keeps nothing
    wait_quiet(30);
    step(40);
    set_enable('0);
    wait_quiet();
    foreach (warps[k])
      held[k] = warp_ops[warps[k]];
    held.push_back(warp_ops[lead]);
    drain(mask | (32'h1 << lead), 400);
    foreach (warps[k])
      if (warp_ops[warps[k]] - held[k] != 16 - occupancy[k] % 2)
        fail($sformatf("warp %0d held %0d ops after refilling from %0d, expected %0d", warps[k], warp_ops[warps[k]] - held[k],
                       occupancy[k], 16 - occupancy[k] % 2));
    if (warp_ops[lead] != held[warps.size()])
      fail($sformatf("lead warp %0d delivered ops while its line was missing and its fetch disabled", lead));
  endtask

  function automatic int grade_of(int occupancy);
    return occupancy >= 12 ? 3 : occupancy / 4;
  endfunction

  function automatic string order_text(int order [$]);
    string text;
    text = "";
    foreach (order[i])
      text = {text, $sformatf(" %0d", order[i])};
    return text;
  endfunction

  // A pair in neighbouring grades, with the pointer just before the warp of the higher grade
  task automatic grade_pair(int low, int low_occupancy, int high, int high_occupancy, inout pc_t region);
    int order [$];
    fetch_order('{low, high}, '{low_occupancy, high_occupancy}, (high + num_warps - 1) % num_warps, region, order);
    if (order[1] != low)
      fail($sformatf("warp %0d at occupancy %0d (grade %0d) fetched before warp %0d at occupancy %0d (grade %0d), order%s",
                     high, high_occupancy, grade_of(high_occupancy), low, low_occupancy, grade_of(low_occupancy),
                     order_text(order)));
  endtask

  // Warps of one grade must be first fetched in ring order from just past the lead
  task automatic grade_ring(int warps [$], int occupancy [$], int lead, inout pc_t region);
    int order [$];
    int expected [$];
    int best;
    int pointer;
    foreach (warps[k])
      if (grade_of(occupancy[k]) != grade_of(occupancy[0]))
        fail("bench: ring case with warps of different grades");
    fetch_order(warps, occupancy, lead, region, order);
    expected.push_back(lead);
    pointer = lead;
    repeat (warps.size()) begin
      best = -1;
      foreach (warps[k])
        if (!(warps[k] inside {expected}) &&
            (best < 0 || (warps[k] - pointer + num_warps) % num_warps < (best - pointer + num_warps) % num_warps))
          best = warps[k];
      expected.push_back(best);
      pointer = best;
    end
    if (order != expected)
      fail($sformatf("warps of one grade first fetched in the order%s, expected%s", order_text(order),
                     order_text(expected)));
  endtask

  // One warp in each grade at an odd occupancy, so that each climbs two slots a fetch and stops at 15.
  // Every grade is taken from the table beside first warps of the grades above it. The extra warp is
  // redirected while grade 0 is empty, so that its station PC is taken beside them too. The PCs differ
  // in bits 47:33 as well as below, so a PC read through the wrong grade fetches another warp's code.
  task automatic grade_ladder(int warps [$], pc_t pcs [$], int occupancy [$], int extra, pc_t extra_pc, int delay);
    logic [31:0] mask;
    longint first;
    longint sent;
    longint r0;
    int held [$];

    set_enable('0);
    wait_quiet();
    read_mask = '0;
    mask = '0;
    foreach (warps[k])
      mask[warps[k]] = 1'b1;

    // cache the second line of every warp, and fill the extra warp from its own line
    foreach (warps[k])
      redirect(warps[k], pcs[k] + 48'd128);
    redirect(extra, extra_pc);
    wait_redirects();
    set_enable(mask | (32'h1 << extra));
    wait_flags_low(mask | (32'h1 << extra), 600);
    wait_quiet(30);
    set_enable('0);
    wait_quiet();
    drain(mask, 400);

    // fill every buffer from the first line, then read down to the occupancy
    foreach (warps[k])
      redirect(warps[k], pcs[k]);
    wait_redirects();
    set_enable(mask);
    wait_flags_low(mask, 600);
    wait_quiet(30);
    set_enable('0);
    wait_quiet();
    first = now + 2;
    foreach (warps[k]) begin
      held.push_back(warp_ops[warps[k]]);
      for (int i = 0; i < 16 - occupancy[k]; i++)
        force_request(first + 2 * i, warps[k]);
      first += 2 * (16 - occupancy[k]) + 1;
    end
    wait_cycle(first + 16);
    foreach (warps[k])
      if (warp_ops[warps[k]] - held[k] != 16 - occupancy[k])
        fail($sformatf("warp %0d gave %0d ops of a full buffer, expected %0d", warps[k], warp_ops[warps[k]] - held[k],
                       16 - occupancy[k]));

    // all at once, with the extra warp redirected to its cached line
    cfg_write(8'h01, mask | (32'h1 << extra), sent);
    r0 = sent + CONFIG_DELAY + delay;
    wait_cycle(r0 - 1);
    redirect(extra, extra_pc);
    step();
    if (last_redirect != r0)
      fail("bench: redirect of the extra warp not in its planned cycle");
    step(40);
    set_enable('0);
    wait_quiet();
    foreach (warps[k])
      held[k] = warp_ops[warps[k]];
    held.push_back(warp_ops[extra]);
    drain(mask | (32'h1 << extra), 400);
    foreach (warps[k])
      if (warp_ops[warps[k]] - held[k] != 15)
        fail($sformatf("warp %0d held %0d ops after climbing from %0d, expected 15", warps[k],
                       warp_ops[warps[k]] - held[k], occupancy[k]));
    if (warp_ops[extra] - held[warps.size()] != 16)
      fail($sformatf("redirected warp %0d held %0d ops, expected 16", extra, warp_ops[extra] - held[warps.size()]));
  endtask

  task automatic wait_reset_done();
    longint limit;
    limit = now + 100;
    while (!(reset_rise > reset_fall && now >= reset_rise + 1)) begin
      step();
      if (now > limit)
        fail("bench: reset did not end");
    end
  endtask

  task automatic wait_grant();
    longint limit;
    limit = now + 400;
    while (!(checks_on && resync_state == 0 && l2_credits + in_flight == 4)) begin
      step();
      if (now > limit)
        fail("credits were not granted after reset");
    end
  endtask

  // Every warp is parked on one line, then fetch_enable is probed with all ones for NUM_WARPS
  task automatic init_run();
    int first;
    int probe;
    int last;
    wait_reset_done();
    wait_grant();
    sched_policy = 1;
    for (int w = 0; w < 32; w++)
      redirect(w, PARK_PC);
    wait_redirects();
    first = cfg_push(2'd1, 8'h01, 32'hFFFF_FFFF);
    probe = cfg_push(2'd2, 8'h01, 32'h0, 1'b1);
    last = cfg_push(2'd1, 8'h01, 32'h0);
    wait_response(probe);
    say($sformatf("INFO NUM_WARPS read back as %0d", num_warps));
    wait_quiet();
  endtask

  // Each warp fetches one line of the region into its buffer and stops there
  task automatic warm(pc_t base, int lines);
    logic [31:0] saved;
    logic [31:0] mask;
    saved = read_mask;
    read_mask = '0;
    for (int first = 0; first < lines; first += num_warps) begin
      set_enable('0);
      wait_quiet();
      mask = '0;
      for (int k = 0; k < num_warps && first + k < lines; k++) begin
        redirect(k, base + pc_t'(first + k) * 48'd128);
        mask[k] = 1'b1;
      end
      wait_redirects();
      set_enable(mask);
      wait_flags_low(mask, 3000);
      wait_quiet(40);
    end
    set_enable('0);
    wait_quiet();
    read_mask = saved;
  endtask

  task automatic finish_run();
    wait_redirects();
    force_q.delete();
    l2_ready_pct = 100;
    ready_low_until = 0;
    l2_gap_pct = 0;
    l2_lines_paused = 1'b0;
    against_pct = 0;
    wrong_pct = 0;
    idle_pct = 0;
    set_enable('0);
    wait_quiet(20, 4000);
    drain('1, 2000);
    wait_quiet(20, 1000);
    if (o_empty != '1)
      fail("ops left in the buffers after draining");
    if (l2_credits != 4 || in_flight != 0 || backlog != 0)
      fail($sformatf("credits not all back at the L2 (holds %0d, %0d in flight)", l2_credits, in_flight));
    print_figures();
    if (!failed) begin
      passed = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic print_figures();
    int stages;
    stages = -1;
    for (int d = 5; d >= 0; d--)
      if (ccf_mismatch[d] == '0)
        stages = d;
    if (ccf_mismatch[2] == '0)
      stages = 2;
    say($sformatf("INFO ops %0d, old-path ops discarded %0d, empty answers %0d, line requests %0d (%0d prefetch), dropped beats %0d",
             port_ops, old_ops_dropped, empty_answers, line_words, prefetch_words, beats_dropped));
    say($sformatf("INFO %0d demand lines on an idle link checked for their prefetch", prefetch_checks));
    say($sformatf("INFO %0d more not checked, as the last prefetch may still have been claimed and unwritten",
                  prefetch_unjudged));
    say($sformatf("FIGURE cycles %0d", now));
    say($sformatf("FIGURE ccf_stages %0d", stages));
    if (sched_latency_seen >= 0)
      say($sformatf("FIGURE sched_latency_cycles %0d", sched_latency_seen));
    if (hit_figure >= 0.0)
      say($sformatf("FIGURE hit_ops_per_cycle %0.4f", hit_figure));
    if (refill_figure >= 0.0)
      say($sformatf("FIGURE refill_cycles_per_line %0.3f", refill_figure));
    if (redirect_figure >= 0)
      say($sformatf("FIGURE redirect_latency_cycles %0d", redirect_figure));

    // Performance limits
    if (stages != CCF_STAGES)
      fail($sformatf("feedthrough takes %0d stages, expected %0d", stages, CCF_STAGES));
    if (sched_latency_seen > SCHED_LIMIT)
      fail($sformatf("scheduler latency %0d cycles exceeds %0d", sched_latency_seen, SCHED_LIMIT));
    if (hit_figure >= 0.0 && hit_figure < HIT_RATE_MIN)
      fail($sformatf("hit throughput %0.4f ops per cycle is below %0.2f", hit_figure, HIT_RATE_MIN));
    if (refill_figure >= 0.0 && refill_figure > REFILL_LIMIT)
      fail($sformatf("refill takes %0.3f cycles per line, more than %0.1f", refill_figure, REFILL_LIMIT));
    if (redirect_figure > REDIRECT_LIMIT)
      fail($sformatf("redirect latency %0d cycles exceeds %0d", redirect_figure, REDIRECT_LIMIT));
  endtask

  // Measures the redirect cycle to the fall of buf_empty; the warp must be alone and its target cached
  task automatic measure_redirect(int w, pc_t target, inout int worst);
    longint r0;
    longint fall;
    int words;
    bit seen_high;
    fall = -1;
    seen_high = 1'b0;
    words = line_words;
    redirect_now(w, target, r0);
    while (now < r0 + 20 && fall < 0) begin
      step();
      if (now >= r0 + 2) begin
        if (o_empty[w])
          seen_high = 1'b1;
        else if (seen_high)
          fall = now;
      end
    end
    if (line_words != words) begin
      say($sformatf("INFO redirect of warp %0d to %h missed in the cache and is not counted", w, target));
      return;
    end
    if (fall < 0)
      fail($sformatf("buf_empty[%0d] did not rise and fall within 20 cycles of the redirect", w));
    say($sformatf("INFO redirect of warp %0d to %h: buf_empty fell %0d cycles after the redirect", w, target, fall - r0));
    if (fall - r0 > REDIRECT_LIMIT)
      fail($sformatf("redirect latency %0d cycles exceeds %0d", fall - r0, REDIRECT_LIMIT));
    if (fall - r0 > worst)
      worst = int'(fall - r0);
  endtask

  // Reset in mid-traffic: returns with now = cycle 1 after reset, so the next cycle driven is cycle 2
  task automatic reset_mid(int low_cycles);
    reset_hold = low_cycles;
    step(low_cycles + 2);
    if (reset_rise != now - 1)
      fail("bench: reset did not rise where expected");
  endtask

  // Tests

  task automatic test_hits();
    pc_t base;
    longint sent;
    int words;
    int window;
    base = 48'h0000_0010_0000;
    window = 4000;
    init_run();

    say($sformatf("CASE hits: warm a 4 KB region, one line per set, prefetch off"));
    set_prefetch(1'b0);
    warm(base, 32);

    say($sformatf("CASE hits: every warp from the region's start, %0d cycles of pure hits", window));
    sched_policy = 1;
    read_mask = '1;
    for (int w = 0; w < num_warps; w++)
      redirect(w, base);
    wait_redirects();
    set_enable(warp_mask);
    step(300);
    words = line_words;
    window_ops = 0;
    window_on = 1'b1;
    step(window);
    window_on = 1'b0;
    hit_figure = real'(window_ops) / real'(window);
    say($sformatf("INFO hit window: %0d ops in %0d cycles, %0d line requests inside it", window_ops, window,
             line_words - words));
  endtask

  task automatic refill_rate(pc_t base, output real mean);
    int first;
    int last;
    longint limit;
    set_enable('0);
    wait_quiet();
    sched_policy = 1;
    read_mask = '1;
    for (int w = 0; w < num_warps; w++)
      redirect(w, base + pc_t'(w) * 48'd256);
    wait_redirects();
    first_beats.delete();
    set_enable(warp_mask);
    first = 1;
    last = 25;
    limit = now + 3000;
    while (first_beats.size() <= last) begin
      step();
      if (now > limit)
        fail("refill: lines stopped arriving");
    end
    mean = real'(first_beats[last] - first_beats[first]) / real'(last - first);
    set_enable('0);
    wait_quiet(8, 4000);
  endtask

  // Warps 0 to 7 run on cached code while the next warps miss on distinct lines of a slow L2.
  // The cached code sits in sets 0 to 15 and the missed lines and their prefetches in sets 16 to 31.
  task automatic miss_storm(pc_t hot, pc_t cold, int missing, int window, output int hit_ops);
    logic [31:0] hit_mask;
    logic [31:0] miss_mask;
    longint unsigned line;
    longint start;
    hit_mask = 32'h0000_00FF;
    miss_mask = '0;
    set_enable('0);
    wait_quiet();
    for (int k = 0; k < 8; k++)
      redirect(k, hot + pc_t'(k % 4) * 48'd128);
    for (int j = 0; j < missing; j++) begin
      redirect(8 + j, cold + pc_t'(j) * 48'h1000 + pc_t'(16 + j % 15) * 48'd128);
      miss_mask[8 + j] = 1'b1;
    end
    wait_redirects();
    sched_policy = 1;
    read_mask = hit_mask;
    mark_ops();
    set_enable(hit_mask | miss_mask);
    step(window);
    hit_ops = 0;
    for (int k = 0; k < 8; k++)
      hit_ops += warp_ops[k] - marks[k];
    // A starved warp fails here; with 24 missing warps the slowest one takes about 3,300 cycles
    read_mask = hit_mask | miss_mask;
    start = now;
    wait_marked(miss_mask, 24, 6000);
    say($sformatf("INFO %0d missing warps each delivered 24 ops %0d cycles after the window", missing, now - start));
    for (int j = 0; j < missing; j++) begin
      line = longint'(cold[47:7]) + longint'(j) * 32 + longint'(16 + j % 15);
      if (!line_count.exists(line) || line_count[line] != 1)
        fail($sformatf("line %h of a missing warp requested %0d times", line, line_count.exists(line) ? line_count[line] : 0));
    end
    set_enable('0);
    wait_quiet();
    drain('1, 2000);
  endtask

  task automatic test_refill();
    real mean;
    longint sent;
    longint start_cycle;
    longint resume;
    pc_t y_pc;
    pc_t q_pc;
    int wa;
    int wb;
    int wc;
    int wd;
    int once;
    int again;
    int w;
    int count;
    int start [32];
    longint unsigned line;
    logic [31:0] mask;
    pc_t base;
    int latencies [4] = '{2, 3, 5, 9};
    longint unsigned next;
    wa = 8;
    wb = 9;
    wc = 10;
    wd = 11;
    init_run();

    say($sformatf("CASE refill: back-to-back misses of every warp, L2 latency 1, prefetch off"));
    set_prefetch(1'b0);
    l2_lat_min = 1;
    l2_lat_max = 1;
    l2_cfg_mix_pct = 0;
    refill_rate(48'h0000_0020_0000, mean);
    refill_figure = mean;
    say($sformatf("INFO refill at L2 latency 1: %0.3f cycles per line over 24 lines", mean));

    foreach (latencies[k]) begin
      l2_lat_min = latencies[k];
      l2_lat_max = latencies[k];
      refill_rate(48'h0000_0030_0000 + pc_t'(k) * 48'h2_0000, mean);
      say($sformatf("INFO refill at L2 latency %0d: %0.3f cycles per line over 24 lines", latencies[k], mean));
    end

    say($sformatf("CASE SR-4: one warp through 20 missing lines, then its emptied buffer must fill to 16"));
    l2_lat_min = 2;
    l2_lat_max = 2;
    w = 6;
    redirect(w, 48'h0000_0040_0000);
    wait_redirects();
    read_mask = 32'h1 << w;
    set_enable(32'h1 << w);
    wait_ops(w, 320, 6000);
    set_enable('0);
    wait_quiet();
    drain(32'h1 << w, 200);
    read_mask = '0;
    set_enable(32'h1 << w);
    wait_quiet(40);
    set_enable('0);
    wait_quiet();
    count = warp_ops[w];
    drain(32'h1 << w, 200);
    if (warp_ops[w] - count != 16)
      fail($sformatf("SR-4: buffer filled to %0d ops after repeated misses, expected 16", warp_ops[w] - count));

    say($sformatf("CASE DR-8: eight warps miss one line at once"));
    set_prefetch(1'b1);
    base = 48'h0000_0050_0000;
    line = longint'(base[47:7]);
    mask = '0;
    for (int k = 0; k < 8; k++) begin
      redirect(k, base + pc_t'(k) * 48'd16);
      mask[k] = 1'b1;
      start[k] = warp_ops[k];
    end
    wait_redirects();
    read_mask = mask;
    mark_ops();
    set_enable(mask);
    wait_marked(mask, 24, 2000);
    for (longint unsigned l = line; l <= line + 1; l++)
      if (!line_count.exists(l) || line_count[l] != 1)
        fail($sformatf("DR-8: line %h requested %0d times", l, line_count.exists(l) ? line_count[l] : 0));

    say($sformatf("CASE DR-13: fills interleaved with hits"));
    set_enable('0);
    wait_quiet();
    l2_lat_min = 2;
    l2_lat_max = 6;
    l2_ready_pct = 90;
    l2_gap_pct = 10;
    for (int k = 0; k < num_warps; k++) begin
      if (k < 16)
        redirect(k, 48'h0000_0020_0000 + pc_t'(k % 8) * 48'd512);
      else
        redirect(k, 48'h0000_0060_0000 + pc_t'(k - 16) * 48'd1024);
      start[k] = warp_ops[k];
    end
    wait_redirects();
    read_mask = '1;
    set_enable(warp_mask);
    step(800);
    for (int k = 0; k < num_warps; k++)
      if (warp_ops[k] - start[k] < 16)
        fail($sformatf("DR-13: warp %0d delivered only %0d ops in 800 cycles", k, warp_ops[k] - start[k]));

    // Prefetch is turned off once the next line has been asked for, so that the warp's later misses
    // leave no prefetch that the next round could find claimed and unwritten. Round 0 follows the
    // prefetches of the case before and may go unchecked. Round 9 starts in the last line, whose next
    // line is line 0, and rounds 10 and 11 find their next line cached.
    say($sformatf("CASE prefetch: a demand line on an idle link brings the next line, which the warp then claims"));
    set_enable('0);
    wait_quiet();
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    l2_lat_min = 2;
    l2_lat_max = 6;
    set_prefetch(1'b1);
    count = prefetch_checks;
    for (int k = 0; k < 12; k++) begin
      w = (k * 5 + 2) % num_warps;
      base = 48'h0000_0140_0000 + pc_t'(k) * 48'h1080 + ((k % 3 == 1) ? 48'd8 : 48'd0);
      if (k == 9)
        base = 48'hFFFF_FFFF_FF88;
      line = longint'(base[47:7]);
      next = line_after(line);
      if (k >= 10) begin
        set_prefetch(1'b0);
        warm({next[40:0], 7'b0}, 1);
        set_prefetch(1'b1);
      end
      wait_quiet(IDLE_GAP + 10);
      redirect(w, base);
      wait_redirects();
      read_mask = 32'h1 << w;
      set_enable(32'h1 << w);
      start_cycle = now;
      while (!(line_count.exists(next) && line_count[next] == ((k >= 10) ? 2 : 1))) begin
        step();
        if (now > start_cycle + 200)
          fail($sformatf("line %h was not prefetched after the demand for line %h", next, line));
      end
      void'(cfg_push(2'd1, 8'h00, 32'h0));
      wait_ops(w, 24, 600);
      set_enable('0);
      wait_quiet();
      drain(32'h1 << w, 300);
      set_prefetch(1'b1);
      if (!line_count.exists(next) || line_count[next] != ((k >= 10) ? 2 : 1) || !last_was_prefetch[next])
        fail($sformatf("line %h was requested other than once as a prefetch", next));
    end
    if (prefetch_checks - count < 11)
      fail($sformatf("bench: %0d of 12 demand lines were checked for their prefetch", prefetch_checks - count));
    read_mask = '0;
    l2_lat_min = 3;
    l2_lat_max = 3;

    say($sformatf("CASE refill: more missing lines than trackers on a slow L2, with warps on cached code"));
    set_enable('0);
    wait_quiet();
    l2_lat_min = 30;
    l2_lat_max = 60;
    base = 48'h0000_0150_0000;
    warm(base, 16);
    miss_storm(base, 48'h0000_0160_0000, 8, 400, count);
    say($sformatf("INFO 8 warps missing: warps on cached code delivered %0d ops in 400 cycles", count));
    // Every warp after the eight on cached code misses: 24 at NUM_WARPS 32.
    miss_storm(base, 48'h0000_0170_0000, num_warps - 8, 400, count);
    say($sformatf("INFO %0d warps missing: warps on cached code delivered %0d ops in 400 cycles", num_warps - 8, count));
    l2_lat_min = 3;
    l2_lat_max = 3;

    say($sformatf("CASE DR-1: configuration packets before lines, unclaimed prefetches, further misses"));
    set_enable('0);
    wait_quiet();
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    l2_lat_min = 3;
    l2_lat_max = 3;
    l2_cfg_mix_pct = 50;
    for (int k = 0; k < 10; k++) begin
      if (k % 3 == 2)
        void'(cfg_push(2'd2, 8'(k & 1), 32'h0));
      else if (k % 3 == 1)
        void'(cfg_push(2'd1, 8'h40, 32'hDEAD_0000 | k));
      else
        void'(cfg_push(2'd1, 8'h00, 32'h1));
    end
    for (int iteration = 0; iteration < 4; iteration++) begin
      w = iteration;
      base = 48'h0000_0070_0000 + pc_t'(iteration) * 48'h1000;
      read_mask = '0;
      redirect(w, base);
      wait_redirects();
      set_enable(32'h1 << w);
      wait_flags_low(32'h1 << w, 1000);
      wait_quiet(20);
      redirect(w, 48'h0000_0020_0000 + pc_t'(iteration) * 48'd128);
      w = 8 + iteration;
      redirect(w, 48'h0000_0080_0000 + pc_t'(iteration) * 48'h2000);
      wait_redirects();
      read_mask = (32'h1 << w) | (32'h1 << iteration);
      set_enable(read_mask);
      for (int k = 0; k < 3; k++) begin
        void'(cfg_push(2'd2, 8'h01, 32'h0));
        void'(cfg_push(2'd1, 8'h00, 32'h1));
      end
      wait_ops(w, 48, 3000);
      set_enable('0);
      wait_quiet();
      if (l2_credits != 4)
        fail($sformatf("DR-1: L2 holds %0d credits when the link is quiet", l2_credits));
    end

    // Warps a and d fill their buffers from line X, whose prefetch P = X + 1 is held at the L2. Warp b
    // takes the fill buffer for line Y, so warp c's line Q must wait for a buffer. When P's beats come,
    // Q takes the prefetch buffer and drops P, while warp d, redirected to P, misses on it. The cycle of
    // the drop is internal, so the redirect is swept over twelve cycles around P's beats. Where the miss
    // comes first or in the same cycle, P is requested once. Where the drop comes first, P may be
    // requested again, but only after Q.
    say($sformatf("CASE refill: a miss on a prefetched line in the cycle that a queued demand drops it"));
    set_enable('0);
    wait_quiet();
    set_prefetch(1'b1);
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    l2_lat_min = 3;
    l2_lat_max = 3;
    l2_cfg_mix_pct = 100;
    mask = (32'h1 << wa) | (32'h1 << wb) | (32'h1 << wc) | (32'h1 << wd);
    once = 0;
    again = 0;
    for (int j = -6; j <= 5; j++) begin
      base = 48'h0000_0190_0000 + pc_t'(j + 6) * 48'h4000;
      line = longint'(base[47:7]);
      y_pc = base + 48'h1000 + 48'd3 * 48'd128;
      q_pc = base + 48'h2000 + 48'd5 * 48'd128;
      wait_quiet(IDLE_GAP + 10);
      read_mask = '0;
      redirect(wa, base);
      redirect(wd, base);
      redirect(wb, y_pc);
      redirect(wc, q_pc);
      wait_redirects();
      set_enable((32'h1 << wa) | (32'h1 << wd));
      start_cycle = now;
      while (!(requested.exists(line + 1) && l2_lines.size() > 0 && l2_lines[0].line == line + 1)) begin
        step();
        if (now > start_cycle + 300)
          fail("bench: line X and its prefetch were not requested");
      end
      l2_lines_paused = 1'b1;
      if (l2_beat != 0)
        fail("bench: a beat of the prefetch went before the L2 was paused");
      step(20);
      set_enable((32'h1 << wa) | (32'h1 << wd) | (32'h1 << wb));
      while (!requested.exists(longint'(y_pc[47:7]))) begin
        step();
        if (now > start_cycle + 400)
          fail("bench: line Y was not requested");
      end
      set_enable(mask);
      step(12);
      if (requested.exists(longint'(q_pc[47:7])))
        fail("bench: line Q was requested while the fill and prefetch buffers were taken");
      resume = now + 8;
      while (now < resume + j || now < resume) begin
        if (now == resume - 1)
          l2_lines_paused = 1'b0;
        if (now == resume + j - 1)
          redirect(wd, base + 48'd128);
        step();
      end
      read_mask = mask;
      mark_ops();
      wait_marked(mask, 16, 1500);
      if (!line_count.exists(line + 1))
        fail("prefetched line lost from the request record");
      else if (line_count[line + 1] == 1)
        once++;
      else if (line_count[line + 1] == 2 && demand_at.exists(line + 1) && demand_at.exists(longint'(q_pc[47:7])) &&
               demand_at[longint'(q_pc[47:7])] < demand_at[line + 1])
        again++;
      else
        fail($sformatf("prefetched line %h requested %0d times, the last before line Q", line + 1,
                       line_count[line + 1]));
      say($sformatf("INFO redirect to the prefetched line in cycle %0d of its beats: line requested %0d times", j,
                    line_count[line + 1]));
      set_enable('0);
      wait_quiet();
      drain(mask, 500);
    end
    if (once == 0 || again == 0)
      fail($sformatf("bench: the sweep did not reach both sides of the drop (%0d once, %0d again)", once, again));
    l2_cfg_mix_pct = 50;
  endtask

  task automatic test_redirect();
    pc_t base;
    pc_t target;
    pc_t region;
    int worst;
    int w;
    int delay;
    int words;
    longint r0;
    longint q_first;
    longint q_second;
    longint sent;
    longint a;
    logic [31:0] mask;
    int start [32];
    base = 48'h0000_0090_0000;
    worst = -1;
    init_run();
    set_prefetch(1'b0);
    warm(base, 32);

    say($sformatf("CASE DR-2: redirect of a warp with a full buffer, latency to the fall of buf_empty"));
    for (int k = 0; k < 8; k++) begin
      w = (k * 9 + 1) % num_warps;
      set_enable('0);
      wait_quiet();
      read_mask = '0;
      redirect(w, base + pc_t'((k * 5) % 32) * 48'd128);
      wait_redirects();
      set_enable(32'h1 << w);
      wait_quiet(30);
      target = base + pc_t'((k * 7 + 3) % 32) * 48'd128 + pc_t'(k % 4) * 48'd16 + ((k % 2 == 1) ? 48'd8 : 48'd0);
      measure_redirect(w, target, worst);
      read_mask = 32'h1 << w;
      wait_ops(w, 24, 600);
      read_mask = '0;
    end
    if (worst < 0)
      fail("no redirect latency was measured on a hit");
    redirect_figure = worst;

    say($sformatf("CASE DR-5: redirects to odd targets in a loop"));
    set_enable('0);
    wait_quiet();
    mask = 32'h0000_00FF;
    for (int k = 0; k < 8; k++) begin
      redirect(k, base + pc_t'(k) * 48'd128 + 48'd8);
      start[k] = warp_ops[k];
    end
    wait_redirects();
    sched_policy = 1;
    read_mask = mask;
    set_enable(mask);
    for (int i = 0; i < 80; i++) begin
      w = int'(rnd(8));
      if (i % 5 == 0)
        target = base + pc_t'(rnd(32)) * 48'd128 + 48'd120;
      else
        target = base + pc_t'(rnd(32)) * 48'd128 + pc_t'(rnd(8)) * 48'd16 + 48'd8;
      redirect(w, target);
      step(1 + int'(rnd(30)));
    end
    step(100);
    for (int k = 0; k < 8; k++)
      if (warp_ops[k] - start[k] < 20)
        fail($sformatf("DR-5: warp %0d delivered only %0d ops", k, warp_ops[k] - start[k]));

    say($sformatf("CASE redirect: two redirects of one warp in consecutive cycles"));
    for (int k = 0; k < 4; k++) begin
      redirect(k, base + pc_t'(k + 10) * 48'd128);
      redirect(k, base + pc_t'(k + 20) * 48'd128 + 48'd8);
      wait_redirects();
      wait_ops(k, 12, 400);
    end

    // Counterexample of the fetch pipeline model: warp w misses at S3 in cycle t while S0 selects it
    // again, and is redirected in t, t + 1 and t + 2. Line L is missing and line L + 1 cached, so the
    // fetch selected in t (row 2 of L + 1) would hit and write old ops after the flush if its epoch
    // wrapped. The interface fixes the selection at c + 2 of the enabling write but not the depth
    // from S0 to S3, so the first redirect is swept over c + 3 to c + 8. The second pass takes the
    // complement of each warp number.
    say($sformatf("CASE redirect: three redirects in a row from the cycle the warp misses while selected again"));
    for (int i = 0; i < 12; i++) begin
      delay = 1 + i % 6;
      region = 48'h0000_00A8_0000 + pc_t'(i) * 48'h1080;
      warm(region + 48'd128, 1);
      w = (i < 6) ? (delay * 5 + 3) % 32 : 31 - (delay * 5 + 3) % 32;
      w = w % num_warps;
      set_enable('0);
      wait_quiet();
      read_mask = 32'h1 << w;
      redirect(w, region + 48'h70);
      wait_redirects();
      words = line_words;
      cfg_write(8'h01, 32'h1 << w, sent);
      r0 = sent + CONFIG_DELAY + delay;
      wait_cycle(r0 - 1);
      for (int k = 0; k < 3; k++)
        redirect(w, base + pc_t'((delay * 3 + k * 7) % 32) * 48'd128 + pc_t'(k) * 48'd16);
      step();
      if (last_redirect != r0)
        fail("bench: first of three redirects not in its planned cycle");
      wait_redirects();
      wait_ops(w, 16, 400);
      if (line_words != words)
        say($sformatf("INFO redirects of warp %0d from c + %0d, line L requested", w, r0 - sent));
      else
        say($sformatf("INFO redirects of warp %0d from c + %0d, line L not requested", w, r0 - sent));
      read_mask = '0;
    end

    // Patterns 0 and 1 keep to the flag rule in R-1 to R2, pattern 2 requests in R0 and R1. A request
    // made in R-1 or R0 must return bit 63 low, because its answer is at the port in R2 or R3 and no
    // new op is written before R5. Answers to requests in R1 and R2 go to the scoreboard.
    say($sformatf("CASE redirect: requests in R-1 to R2 of a redirect, within the flag rule, and in R0 and R1"));
    for (int pattern = 0; pattern < 3; pattern++) begin
      w = (16 + pattern * 5) % num_warps;
      set_enable('0);
      wait_quiet();
      read_mask = '0;
      redirect(w, base + pc_t'(pattern + 4) * 48'd128);
      wait_redirects();
      set_enable(32'h1 << w);
      wait_quiet(30);
      if (o_empty[w])
        fail("bench: warp has no ops before its redirect");
      r0 = now + 4;
      q_first = (pattern == 0) ? r0 - 1 : r0;
      q_second = (pattern == 1) ? r0 + 2 : r0 + 1;
      force_request(q_first, w);
      force_request(q_second, w);
      while (now < q_second + SCHED_LATENCY) begin
        if (now == r0 - 1)
          redirect(w, base + pc_t'(pattern + 24) * 48'd128 + pc_t'(pattern) * 48'd8);
        step();
        if (now == r0 && last_redirect != r0)
          fail("bench: redirect not in its planned cycle");
        if (now == q_first && !cur_req[w & 3].compliant)
          fail($sformatf("bench: request in R%0d broke the flag rule", q_first - r0));
        if (now == q_second && cur_req[w & 3].compliant != (pattern != 2))
          fail($sformatf("bench: request in R%0d not as planned against the flag rule", q_second - r0));
        if (now == q_first + SCHED_LATENCY && o_op[w & 3][63])
          fail($sformatf("request for warp %0d in R%0d of its redirect returned an op in R%0d", w, q_first - r0,
                         now - r0));
      end
      read_mask = 32'h1 << w;
      wait_ops(w, 16, 400);
      read_mask = '0;
    end

    say($sformatf("CASE DR-3: redirect with fetches in every stage and requests in R0 to R3"));
    for (int d = 5; d <= 10; d++) begin
      w = (d * 3) % num_warps;
      set_enable('0);
      wait_quiet();
      read_mask = '0;
      redirect(w, base + pc_t'(d) * 48'd128);
      wait_redirects();
      cfg_write(8'h01, 32'h1 << w, sent);
      a = sent + CONFIG_DELAY - 1;
      r0 = a + d;
      for (longint q = r0 - 3; q <= r0 + 3; q++)
        force_request(q, w);
      wait_cycle(r0 - 1);
      redirect(w, base + pc_t'(d + 12) * 48'd128 + ((d % 2 == 1) ? 48'd8 : 48'd0));
      step();
      if (last_redirect != r0)
        fail("bench: DR-3 redirect not in its planned cycle");
      step(12);
      read_mask = 32'h1 << w;
      wait_ops(w, 20, 400);
      read_mask = '0;
    end

    say($sformatf("CASE redirect: redirect of a warp that waits for a missing line, swept over the line's arrival"));
    set_enable('0);
    wait_quiet();
    l2_lat_min = 1;
    l2_lat_max = 1;
    for (int d = 1; d <= 16; d++) begin
      w = d % 8;
      read_mask = 32'h1 << w;
      set_enable(32'h1 << w);
      redirect_now(w, 48'h0000_00A0_0000 + pc_t'(d) * 48'h1000, r0);
      step(d + 3);
      redirect(w, base + pc_t'(rnd(32)) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
      wait_redirects();
      wait_ops(w, 8, 500);
      set_enable('0);
      wait_quiet();
    end
  endtask

  task automatic test_sched();
    pc_t base;
    pc_t target;
    logic [31:0] mask;
    int w;
    int count;
    int run [4];
    int ops_seen [4];
    bit started [4];
    bit ended [4];
    int id_on;
    int id_off;
    longint c_on;
    longint c_off;
    longint op_cycle;
    int start [32];
    pc_t region;
    int partner;
    int trio [$];
    int occupancy [$];
    base = 48'h0000_00B0_0000;
    init_run();
    set_prefetch(1'b0);
    warm(base, 16);

    say($sformatf("CASE sched: one op per cycle per scheduler by alternating two warps"));
    set_enable('0);
    wait_quiet();
    read_mask = '0;
    mask = 32'h0000_00FF;
    for (int k = 0; k < 8; k++)
      redirect(k, base + pc_t'(k) * 48'd128);
    wait_redirects();
    set_enable(mask);
    step(120);
    set_enable('0);
    wait_quiet();
    sched_policy = 1;
    read_mask = mask;
    for (int s = 0; s < 4; s++) begin
      run[s] = 0;
      ops_seen[s] = 0;
      started[s] = 1'b0;
      ended[s] = 1'b0;
    end
    for (int i = 0; i < 60; i++) begin
      step();
      for (int s = 0; s < 4; s++) begin
        if (o_op[s][63]) begin
          ops_seen[s]++;
          if (!ended[s]) begin
            started[s] = 1'b1;
            run[s]++;
          end
        end else if (started[s]) begin
          ended[s] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++)
      if (run[s] != 32 || ops_seen[s] != 32)
        fail($sformatf("scheduler %0d read %0d ops, %0d of them in one unbroken run, expected 32 in 32 cycles", s,
                       ops_seen[s], run[s]));

    say($sformatf("CASE DR-4: a warp with exactly one op, requested on every cycle the rule allows"));
    w = 9;
    target = base + 48'd3 * 48'd128 + 48'd5 * 48'd16 + 48'd8;
    read_mask = '0;
    wait_quiet();
    redirect(w, target);
    wait_redirects();
    count = warp_ops[w];
    l2_cfg_mix_pct = 100;
    id_on = cfg_push(2'd1, 8'h01, 32'h1 << w);
    id_off = cfg_push(2'd1, 8'h01, 32'h0);
    wait_sent(id_on, c_on);
    wait_sent(id_off, c_off);
    if (c_off != c_on + 1)
      fail("bench: DR-4 enable pulse not sent in consecutive beats");
    read_mask = 32'h1 << w;
    force_request(c_on + 9, w);
    force_request(c_on + 10, w);
    op_cycle = -1;
    while (now < c_on + 40) begin
      step();
      if (now == c_on + 6 && !o_empty[w])
        fail("DR-4: buf_empty fell before cycle c + 7 of the enabling write");
      if (now == c_on + 7 && o_empty[w])
        fail("DR-4: buf_empty did not fall in cycle c + 7 of the enabling write");
      if (now >= c_on + 9 && !o_empty[w])
        fail("DR-4: buf_empty not high in the cycle after the only op was requested");
      if (op_cycle < 0 && warp_ops[w] != count)
        op_cycle = now;
    end
    if (warp_ops[w] - count != 1)
      fail($sformatf("DR-4: warp delivered %0d ops from a one-cycle enable, expected 1", warp_ops[w] - count));
    if (op_cycle != c_on + 11)
      fail($sformatf("DR-4: the op reached the port in cycle c + %0d, expected c + 11", op_cycle - c_on));
    read_mask = '0;
    l2_cfg_mix_pct = 50;
    set_enable(32'h1 << w);
    read_mask = 32'h1 << w;
    wait_ops(w, 10, 300);

    say($sformatf("CASE sched: requests naming another scheduler's warp change nothing"));
    set_enable('0);
    wait_quiet();
    read_mask = '0;
    for (int k = 0; k < 8; k++)
      redirect(k, base + pc_t'(k + 8) * 48'd128);
    wait_redirects();
    set_enable(32'h0000_00FF);
    step(120);
    set_enable('0);
    wait_quiet();
    for (int k = 0; k < 8; k++)
      start[k] = warp_ops[k];
    for (int i = 0; i < 12; i++)
      for (int s = 0; s < 4; s++)
        force_q.push_back('{now + 2 + i, s, ((i & 1) << 2) | ((s + 1 + i % 3) & 3)});
    step(20);
    drain(32'h0000_00FF, 400);
    for (int k = 0; k < 8; k++)
      if (warp_ops[k] - start[k] != 16)
        fail($sformatf("warp %0d gave %0d ops after wrong-scheduler requests, expected 16", k,
                       warp_ops[k] - start[k]));

    say($sformatf("CASE sched: the warp in the lower occupancy grade is fetched first, every warp at each boundary"));
    region = 48'h0000_0400_0000;
    for (int w = 0; w < num_warps; w++) begin
      partner = (w + 5) % num_warps;
      grade_pair(w, 3, partner, 4, region);
      grade_pair(partner, 3, w, 4, region);
      grade_pair(w, 7, partner, 8, region);
      grade_pair(partner, 7, w, 8, region);
      grade_pair(w, 11, partner, 12, region);
      grade_pair(partner, 11, w, 12, region);
    end

    say($sformatf("CASE sched: warps of one grade are first fetched round-robin from the last winner"));
    for (int k = 0; k < 8; k++) begin
      trio = '{k, (k + 10) % num_warps, (k + 20) % num_warps};
      occupancy = '{4 * (k % 4), 4 * (k % 4) + 1, 4 * (k % 4)};
      grade_ring(trio, occupancy, (trio[k % 3] + num_warps - 1) % num_warps, region);
    end
    for (int k = 0; k < 4; k++)
      grade_ring('{(3 + 7 * k) % num_warps, (17 + 3 * k) % num_warps}, '{4 * k, 4 * k + 2},
                 ((k < 2) ? 2 + 7 * k : 16 + 3 * k) % num_warps, region);

    // The last round leaves one warp alone below grade 3, so that it is taken from S1 in grades 1 and 2.
    say($sformatf("CASE sched: one warp in each grade, PCs apart in bits 47:33, station and S1 between them"));
    for (int round = 0; round < 5; round++) begin
      occupancy.delete();
      for (int k = 0; k < 4; k++)
        occupancy.push_back((round < 4) ? 4 * ((k + round) % 4) + 1 : ((k == 0) ? 5 : 13));
      grade_ladder('{2 % num_warps, 7 % num_warps, 13 % num_warps, 22 % num_warps},
                   '{48'hAAAA_1357_9000, 48'h5554_2468_A080, 48'hF0F0_0ECA_8100, 48'h0F0E_7531_F180}, occupancy,
                   17 % num_warps, 48'h3C3C_6B2D_4200, 2 + round);
    end

    say($sformatf("CASE sched: every warp started at an odd PC fills its buffer to exactly 15 ops"));
    set_enable('0);
    wait_quiet();
    read_mask = '0;
    for (int k = 0; k < num_warps; k++)
      redirect(k, region + pc_t'(2 * k) * 48'd128 + 48'd8);
    region = region + pc_t'(2 * num_warps) * 48'd128;
    wait_redirects();
    set_enable(warp_mask);
    wait_flags_low(warp_mask, 3000);
    wait_quiet(40);
    // all warps share one fetch a cycle, eight each
    step(12 * num_warps);
    set_enable('0);
    wait_quiet();
    mark_ops();
    drain('1, 2000);
    for (int k = 0; k < num_warps; k++)
      if (warp_ops[k] - marks[k] != 15)
        fail($sformatf("warp %0d held %0d ops after filling from an odd PC, expected 15", k, warp_ops[k] - marks[k]));

    say($sformatf("CASE sched: requests against the rule, for empty warps and with random pauses"));
    set_prefetch(1'b1);
    junk_inputs = 1'b1;
    for (int k = 0; k < 16; k++) begin
      redirect(k, base + pc_t'(rnd(24)) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
      start[k] = warp_ops[k];
    end
    wait_redirects();
    sched_policy = 2;
    sched_pct = 70;
    against_pct = 20;
    wrong_pct = 3;
    idle_pct = 10;
    read_mask = '1;
    set_enable(32'h0000_FFFF);
    step(800);
    for (int k = 0; k < 16; k++)
      if (warp_ops[k] - start[k] < 16)
        fail($sformatf("warp %0d delivered only %0d ops", k, warp_ops[k] - start[k]));
    sched_policy = 1;
    against_pct = 0;
    wrong_pct = 0;
    idle_pct = 0;
  endtask

  task automatic test_config();
    logic [31:0] value;
    longint sent;
    longint c1;
    longint c2;
    int id1;
    int id2;
    int ids [4];
    int w;
    int count;
    int words;
    pc_t base;
    base = 48'h0000_00D0_0000;
    init_run();

    say($sformatf("CASE config: reset values and unused addresses"));
    cfg_read(8'h00, value);
    cfg_read(8'h01, value);
    cfg_read(8'h02, value);
    cfg_read(8'h80, value);
    cfg_read(8'hFF, value);

    say($sformatf("CASE DR-1: a run of configuration packets before any line"));
    void'(cfg_push(2'd1, 8'h00, 32'hFFFF_FFFE));
    void'(cfg_push(2'd2, 8'h00, 32'h0));
    void'(cfg_push(2'd1, 8'h00, 32'hFFFF_FFFF));
    void'(cfg_push(2'd2, 8'h00, 32'h0));
    void'(cfg_push(2'd1, 8'h33, 32'h1234_5678));
    void'(cfg_push(2'd2, 8'h33, 32'h0));
    void'(cfg_push(2'd1, 8'h01, 32'h0));
    void'(cfg_push(2'd2, 8'h01, 32'h0));
    void'(cfg_push(2'd1, 8'h00, 32'h1));
    void'(cfg_push(2'd1, 8'h00, 32'h1));
    cfg_read(8'h00, value);
    warm(base, 8);

    say($sformatf("CASE config: a read against a write in the next beat returns the old value"));
    wait_quiet();
    l2_cfg_mix_pct = 100;
    id1 = cfg_push(2'd2, 8'h00, 32'h0);
    id2 = cfg_push(2'd1, 8'h00, 32'h0);
    wait_sent(id1, c1);
    wait_sent(id2, c2);
    if (c2 != c1 + 1)
      fail("bench: read and write not in consecutive beats");
    wait_response(id1);
    if (cfg_resp[id1] != 32'h1)
      fail("read against a write in the next beat did not return the old value");
    cfg_write(8'h00, 32'h1, sent);
    cfg_read(8'h00, value);

    say($sformatf("CASE config: reads while the request link is stalled"));
    wait_quiet();
    ready_low_until = now + 60;
    for (int k = 0; k < 6; k++)
      void'(cfg_push(2'd2, 8'(k % 2), 32'h0));
    step(30);
    if (l2_cfg.size() != 2)
      fail($sformatf("the L2 sent %0d reads on four credits", 6 - l2_cfg.size()));
    wait_quiet();

    // The read-response queue holds four words, one for each credit. The cycle in which the fourth
    // read enters it is internal, so the rise of l2req_ready is swept over five cycles after its beat.
    say($sformatf("CASE config: four reads in a row, l2req_ready low until all four are queued"));
    l2_cfg_mix_pct = 100;
    for (int hold = 1; hold <= 5; hold++) begin
      wait_quiet();
      ready_low_until = 64'h7FFF_FFFF_FFFF;
      for (int k = 0; k < 4; k++)
        ids[k] = cfg_push(2'd2, 8'(k == 3 ? 8'h80 : k), 32'h0);
      wait_sent(ids[3], c2);
      wait_sent(ids[0], c1);
      if (c2 != c1 + 3)
        fail("bench: the four reads were not sent in consecutive beats");
      wait_cycle(c2 + hold - 1);
      if (o_credit || l2_credits != 0)
        fail("bench: a credit came back while the request link was stalled");
      ready_low_until = c2 + hold;
      for (int k = 0; k < 4; k++)
        wait_response(ids[k]);
    end
    wait_quiet();

    // A demand line on an idle link is followed, as the next line request, by a prefetch of the next
    // line. With l2req_ready low the demand word is held at the port and the prefetch waits behind it;
    // four reads are then queued. When ready rises, the demand moves first and, since both kinds then
    // wait, the words alternate: read, prefetch, read, and the last two reads.
    say($sformatf("CASE config: read responses and line requests alternate while both wait"));
    set_enable('0);
    wait_quiet();
    set_prefetch(1'b1);
    read_mask = '0;
    w = 10;
    redirect(w, 48'h0000_00D8_0000);
    wait_redirects();
    wait_quiet(IDLE_GAP + 10);
    ready_low_until = 64'h7FFF_FFFF_FFFF;
    set_enable(32'h1 << w);
    step(40);
    if (!o_req_valid || o_req_data[63:62] != 2'd0)
      fail($sformatf("bench: no demand line held at the stalled port (valid %b, word %h)", o_req_valid, o_req_data));
    for (int k = 0; k < 4; k++)
      ids[k] = cfg_push(2'd2, 8'(k % 2), 32'h0);
    wait_sent(ids[3], c2);
    wait_cycle(c2 + 10);
    kind_log.delete();
    kind_log_on = 1'b1;
    ready_low_until = now + 1;
    c1 = now;
    while (kind_log.size() < 6) begin
      step();
      if (now > c1 + 100)
        fail($sformatf("only %0d request words moved in 100 cycles after l2req_ready rose", kind_log.size()));
    end
    kind_log_on = 1'b0;
    if (!(kind_log[0] == 2'd0 && kind_log[1] == 2'd2 && kind_log[2] == 2'd1 && kind_log[3] == 2'd2 &&
          kind_log[4] == 2'd2 && kind_log[5] == 2'd2))
      fail($sformatf("with reads and lines waiting, request word kinds %0d %0d %0d %0d %0d %0d, expected 0 2 1 2 2 2",
                     kind_log[0], kind_log[1], kind_log[2], kind_log[3], kind_log[4], kind_log[5]));
    for (int k = 0; k < 4; k++)
      wait_response(ids[k]);
    set_enable('0);
    wait_quiet();

    say($sformatf("CASE config: a fetch enable takes effect for the selection two cycles after its beat"));
    l2_cfg_mix_pct = 50;
    for (int k = 0; k < 4; k++) begin
      w = 13 + k;
      set_enable('0);
      wait_quiet();
      read_mask = '0;
      redirect(w, base + pc_t'(k) * 48'd128 + pc_t'(k) * 48'd8);
      wait_redirects();
      words = line_words;
      cfg_write(8'h01, 32'h1 << w, c1);
      wait_cycle(c1 + 5);
      if (!o_empty[w])
        fail("buf_empty fell earlier than cycle c + 7 of the enabling write");
      step();
      if (!o_empty[w])
        fail("buf_empty fell earlier than cycle c + 7 of the enabling write");
      step();
      if (line_words == words && o_empty[w])
        fail("buf_empty did not fall in cycle c + 7 of the enabling write");
    end

    say($sformatf("CASE config: clearing a fetch enable stops fetch and keeps the buffered ops"));
    w = 14;
    set_enable('0);
    wait_quiet();
    redirect(w, base + 48'd4 * 48'd128);
    wait_redirects();
    read_mask = 32'h1 << w;
    set_enable(32'h1 << w);
    wait_ops(w, 40, 800);
    set_enable('0);
    drain(32'h1 << w, 300);
    count = warp_ops[w];
    step(100);
    if (warp_ops[w] != count || !o_empty[w])
      fail("a warp with its fetch disabled kept delivering ops");
    read_mask = '0;
    set_enable(32'h1 << w);
    wait_quiet(40);
    set_enable('0);
    wait_quiet();
    count = warp_ops[w];
    drain(32'h1 << w, 300);
    if (warp_ops[w] - count != 16)
      fail($sformatf("disabled warp held %0d ops, expected a full buffer of 16", warp_ops[w] - count));
    set_enable(32'h1 << w);
    read_mask = 32'h1 << w;
    wait_ops(w, 20, 400);

    say($sformatf("CASE config: prefetch enable off stops prefetch requests"));
    set_enable('0);
    wait_quiet();
    set_prefetch(1'b0);
    words = prefetch_words;
    count = demand_words;
    for (int k = 0; k < 4; k++)
      redirect(k, 48'h0000_00E0_0000 + pc_t'(k) * 48'h2000);
    wait_redirects();
    read_mask = 32'h0000_000F;
    mark_ops();
    set_enable(32'h0000_000F);
    wait_marked(32'h0000_000F, 40, 2000);
    set_enable('0);
    wait_quiet();
    if (prefetch_words != words)
      fail($sformatf("%0d prefetch requests with prefetch disabled", prefetch_words - words));
    if (demand_words - count < 8)
      fail("bench: too few misses with prefetch disabled");
    set_prefetch(1'b1);
    words = prefetch_words;
    for (int k = 0; k < 4; k++)
      redirect(k, 48'h0000_00E8_0000 + pc_t'(k) * 48'h2000);
    wait_redirects();
    mark_ops();
    set_enable(32'h0000_000F);
    wait_marked(32'h0000_000F, 40, 2000);
    if (prefetch_words == words)
      fail("no prefetch request with prefetch enabled");

    say($sformatf("CASE config: packets between and inside lines"));
    l2_cfg_mix_pct = 60;
    l2_gap_pct = 20;
    l2_lat_min = 2;
    l2_lat_max = 5;
    for (int k = 0; k < 8; k++)
      redirect(k, 48'h0000_00EC_0000 + pc_t'(k) * 48'h1000 + 48'd8);
    wait_redirects();
    read_mask = 32'h0000_00FF;
    mark_ops();
    set_enable(32'h0000_00FF);
    for (int i = 0; i < 24; i++) begin
      void'(cfg_push(2'd2, 8'(i % 3), 32'h0));
      if (i % 4 == 0)
        void'(cfg_push(2'd1, 8'h01, 32'h0000_00FF));
      step(10);
    end
    wait_marked(32'h0000_00FF, 16, 2000);
  endtask

  task automatic test_reset();
    pc_t f0;
    pc_t hot;
    int x;
    int lsel;
    int owed;
    int id;
    longint c;
    longint rise;
    longint unsigned line;
    logic [31:0] mask;
    f0 = 48'h0000_0110_0000;
    hot = 48'h0000_0118_0000;
    x = 5;
    line = longint'(f0[47:7]);
    ccf_mode = 0;
    init_run();
    say($sformatf("CASE ccf: random data in every cycle, through every reset of this run"));
    warm(hot, 16);

    say($sformatf("CASE reset: selection to line request latency before reset"));
    sched_policy = 1;
    read_mask = '0;
    redirect(x, f0);
    wait_redirects();
    cfg_write(8'h01, 32'h1 << x, c);
    while (!demand_at.exists(line)) begin
      step();
      if (now > c + 200)
        fail("reset: no line request for the first miss");
    end
    lsel = int'(demand_at[line] - (c + CONFIG_DELAY));
    say($sformatf("INFO selection in cycle c + 2 of the enable, line request %0d cycles later", lsel));
    wait_quiet(20);

    for (int round = 0; round < 2; round++) begin
      say($sformatf("CASE DR-7: reset %0d alone in mid-traffic, with a demand and a prefetch line owed", round + 1));
      set_enable('0);
      wait_quiet();
      set_prefetch(1'b1);
      l2_lat_min = 10;
      l2_lat_max = 14;
      mask = '0;
      for (int k = 0; k < 8; k++) begin
        redirect(k + 8, hot + pc_t'(k) * 48'd256);
        redirect(k + 16, 48'h0000_0120_0000 + pc_t'(round) * 48'h10_0000 + pc_t'(k) * 48'h1080);
        mask[k + 8] = 1'b1;
        mask[k + 16] = 1'b1;
      end
      wait_redirects();

      // line beats are held, so the first miss leaves its demand line and its prefetch owed
      l2_lines_paused = 1'b1;
      read_mask = mask;
      set_enable(mask | (32'h1 << x));
      c = now;
      owed = 0;
      while (!(l2_lines.size() >= 2 && owed > 0)) begin
        step();
        owed = 0;
        foreach (l2_lines[i])
          if (l2_lines[i].prefetch)
            owed++;
        if (now > c + 300)
          fail("bench: no demand and prefetch line owed before the reset");
      end
      step(20);
      owed = 4 * l2_lines.size();
      wait_cycle(l2_lines[0].ready_at);
      ready_low_until = 64'h7FFF_FFFF_FFFF;
      id = cfg_push(2'd2, 8'h00, 32'h0);
      wait_sent(id, c);
      step(2);
      say($sformatf("INFO reset with %0d line beats and %0d reads owed, L2 holding %0d credits", owed - l2_beat,
               owed_reads.size(), l2_credits));

      rise = now + (round == 0 ? 3 : 6) + 1;
      force_request(rise + 1, x);
      force_request(rise + 2, x);
      reset_mid(round == 0 ? 3 : 6);
      if (reset_rise != rise)
        fail("bench: reset rose in an unexpected cycle");
      redirect(x, f0);
      l2_lines_paused = 1'b0;
      l2_lat_min = 2;
      l2_lat_max = 4;
      l2_resync_lat = (round == 0) ? 1 : 5;
      ready_low_until = (round == 0) ? rise + RESYNC_OFFER : rise + 9;
      step();
      if (!(fill_sent_valid && fill_sent_kind == 2'd0))
        fail("bench: no owed line beat offered in cycle 2 after reset");
      if (last_redirect != rise + FIRST_ACCEPT)
        fail("bench: redirect not in cycle 2 after reset");
      while (resync_state != 2) begin
        step();
        if (now > rise + 40)
          fail("resynchronization word never taken");
      end
      id = cfg_push(2'd1, 8'h01, 32'h1 << x);
      wait_sent(id, c);
      if (c != resync_beat_cycle + 3)
        fail($sformatf("bench: enabling write in cycle s + %0d, expected s + 3", c - resync_beat_cycle));
      while (!demand_at.exists(line)) begin
        step();
        if (now > rise + 200)
          fail("reset: no line request for a line cached before reset");
      end
      if (demand_at[line] != rise + FIRST_SELECT + lsel)
        fail($sformatf("first selection after reset: line request in cycle %0d, expected %0d (selection in cycle %0d)",
                       demand_at[line] - rise, FIRST_SELECT + lsel, FIRST_SELECT));
      say($sformatf("INFO after reset: redirect in cycle 2, enable in cycle s + 3 = %0d, line request in cycle %0d",
                    c - rise, demand_at[line] - rise));
      read_mask = 32'h1 << x;
      wait_ops(x, 24, 400);

      say($sformatf("CASE reset: lines cached before reset must be requested again"));
      for (int k = 0; k < 8; k++) begin
        redirect(k + 8, hot + pc_t'(k) * 48'd256);
        redirect(k + 16, 48'h0000_0120_0000 + pc_t'(round) * 48'h10_0000 + pc_t'(k) * 48'h1080);
      end
      wait_redirects();
      read_mask = mask | (32'h1 << x);
      mark_ops();
      set_enable(mask | (32'h1 << x));
      wait_marked(mask, 24, 3000);
    end

    say($sformatf("CASE reset: a quiet reset with every credit at the L2"));
    set_enable('0);
    wait_quiet();
    reset_mid(3);
    wait_grant();
    for (int k = 0; k < 8; k++)
      redirect(k, hot + pc_t'(k) * 48'd256);
    wait_redirects();
    read_mask = 32'h0000_00FF;
    mark_ops();
    set_enable(32'h0000_00FF);
    wait_marked(32'h0000_00FF, 24, 3000);

    // The L2's answer to the first word reaches the port in cycle 2 after the second reset, and then in
    // cycle 3, in which the new word moves. Both are before the new word has moved, so the design must
    // drop the beat and grant its credits only after the beat that answers the new word.
    for (int late = 2; late <= 3; late++) begin
      say($sformatf("CASE reset: a second reset after the first resynchronization word moved, %s %0d %s",
                    "the first beat in cycle", late, "after the second reset"));
      set_enable('0);
      wait_quiet();
      l2_resync_lat = late + 4;
      reset_mid(3);
      step(2);
      if (!(resync_state == 2 && resync_word_cycle == reset_rise + RESYNC_OFFER))
        fail("bench: the first resynchronization word did not move in cycle 3");
      c = resync_word_cycle;
      id = stale_beats;
      reset_mid(3);
      if (reset_rise != c + 4)
        fail("bench: second reset rose in an unexpected cycle");
      wait_cycle(reset_rise + late);
      if (!(stale_beats == id + 1 && stale_beat_cycle == reset_rise + late))
        fail($sformatf("bench: the L2's first resynchronization beat was not at the port in cycle %0d", late));
      wait_cycle(reset_rise + RESYNC_OFFER);
      if (resync_word_cycle != reset_rise + RESYNC_OFFER)
        fail("bench: the second resynchronization word did not move in cycle 3");
      wait_grant();
      if (resync_beat_cycle != resync_word_cycle + l2_resync_lat)
        fail("bench: credits granted on a beat other than the answer to the second word");
      hot_traffic(hot);
    end

    // The L2 takes both words before it has answered either, so it drops the unsent beat of the first
    say($sformatf("CASE reset: two resets before the L2 answers either resynchronization word"));
    for (int gap = 1; gap <= 3; gap += 2) begin
      set_enable('0);
      wait_quiet();
      l2_resync_lat = 20;
      reset_mid(3);
      step(2);
      if (!(resync_state == 2 && resync_word_cycle == reset_rise + RESYNC_OFFER))
        fail("bench: the first resynchronization word did not move in cycle 3");
      c = resync_word_cycle;
      id = stale_beats;
      step(gap - 1);
      reset_mid(4);
      step(2);
      if (!(resync_state == 2 && resync_word_cycle == reset_rise + RESYNC_OFFER && resync_word_cycle < c + 20))
        fail("bench: the second resynchronization word did not move before the first was answered");
      wait_grant();
      if (stale_beats != id || resync_beat_cycle != resync_word_cycle + l2_resync_lat)
        fail("bench: the L2 answered the first word");
      hot_traffic(hot);
    end
    l2_resync_lat = 2;
  endtask

  // Eight warps on lines that the reset has cleared from the cache
  task automatic hot_traffic(pc_t hot);
    for (int k = 0; k < 8; k++)
      redirect(k, hot + pc_t'(k) * 48'd256);
    wait_redirects();
    read_mask = 32'h0000_00FF;
    mark_ops();
    set_enable(32'h0000_00FF);
    wait_marked(32'h0000_00FF, 24, 3000);
  endtask

  // Mixed traffic; a warp ends its run of straight-line code with a redirect, as a branch would
  task automatic traffic(pc_t base, int footprint_lines, int cycles, int redirect_pct, int odd_pct, int reset_chance);
    pc_t target;
    int w;
    longint back_on;
    back_on = -1;
    for (int i = 0; i < cycles; i++) begin
      if (int'(rnd(1000)) < redirect_pct * 10) begin
        w = int'(rnd(num_warps));
        target = base + pc_t'(rnd(footprint_lines)) * 48'd128 + pc_t'(rnd(8)) * 48'd16;
        if (int'(rnd(100)) < odd_pct)
          target = target + 48'd8;
        redirect(w, target);
      end
      if (rnd(250) == 0)
        void'(cfg_push(2'd2, 8'(rnd(3)), 32'h0));
      if (back_on < 0 && rnd(700) == 0) begin
        void'(cfg_push(2'd1, 8'h01, warp_mask & ~(32'h1 << rnd(num_warps))));
        back_on = now + 150;
      end else if (back_on >= 0 && now >= back_on) begin
        void'(cfg_push(2'd1, 8'h01, warp_mask));
        back_on = -1;
      end
      if (reset_chance > 0 && int'(rnd(100000)) < reset_chance) begin
        say($sformatf("CASE random: reset in mid-traffic at cycle %0d", now + 1));
        reset_mid(3 + int'(rnd(3)));
        wait_grant();
        for (int k = 0; k < num_warps; k++)
          redirect(k, base + pc_t'(rnd(footprint_lines)) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
        wait_redirects();
        void'(cfg_push(2'd1, 8'h01, warp_mask));
        back_on = -1;
      end
      step();
    end
  endtask

  task automatic test_workload();
    pc_t base;
    base = 48'h0000_0200_0000;
    init_run();
    say($sformatf("CASE workload: 32 warps over 24 KB of code, misses, refills, redirects and configuration"));
    set_prefetch(1'b1);
    l2_lat_min = 2;
    l2_lat_max = 8;
    l2_ready_pct = 95;
    l2_gap_pct = 5;
    l2_cfg_mix_pct = 30;
    sched_policy = 1;
    read_mask = '1;
    for (int w = 0; w < num_warps; w++)
      redirect(w, base + pc_t'(rnd(192)) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
    wait_redirects();
    set_enable(warp_mask);
    window_ops = 0;
    window_on = 1'b1;
    traffic(base, 192, 6000, 3, 30, 0);
    window_on = 1'b0;
    say($sformatf("INFO workload: %0.3f ops per cycle at the scheduler ports", real'(window_ops) / 6000.0));
  endtask

  task automatic test_random();
    pc_t base;
    int lines;
    int cycles;
    init_run();
    base = 48'h0000_1000_0000 + pc_t'(seed) * 48'h0010_0000;
    lines = 32 << rnd(4);
    l2_lat_min = 1 + int'(rnd(4));
    l2_lat_max = l2_lat_min + int'(rnd(12));
    l2_ready_pct = 60 + int'(rnd(41));
    l2_gap_pct = int'(rnd(30));
    l2_cfg_mix_pct = 10 + int'(rnd(60));
    l2_resync_lat = 1 + int'(rnd(6));
    sched_policy = 1 + int'(rnd(2));
    sched_pct = 50 + int'(rnd(51));
    idle_pct = int'(rnd(20));
    against_pct = int'(rnd(15));
    wrong_pct = int'(rnd(5));
    junk_inputs = 1'b1;
    cycles = 2400;
    say($sformatf("CASE random: seed %0d, %0d lines of code, L2 latency %0d to %0d, ready %0d%%, gaps %0d%%, policy %0d, against the rule %0d%%",
             seed, lines, l2_lat_min, l2_lat_max, l2_ready_pct, l2_gap_pct, sched_policy, against_pct));
    set_prefetch(rnd(3) != 0);
    read_mask = '1;
    for (int w = 0; w < num_warps; w++)
      redirect(w, base + pc_t'(rnd(lines)) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
    wait_redirects();
    set_enable(warp_mask);
    traffic(base, lines, cycles, 1 + int'(rnd(8)), int'(rnd(60)), 40);
  endtask

  // Every warp that misses gets its line within the bound

  task automatic print_waits(string label, int enabled);
    say($sformatf("INFO %s: B = %0d cycles for W = %0d, lambda = %0d, NUM_WARPS = %0d", label, miss_bound, enabled,
                  miss_latency, num_warps));
    if (miss_worst[0] >= 0)
      say($sformatf("INFO %s: worst wait after a redirect or enable %0d cycles (warp %0d, line %h)", label,
                    miss_worst[0], miss_worst_warp[0], miss_worst_line[0]));
    if (miss_worst[1] >= 0)
      say($sformatf("INFO %s: worst wait at a line crossing %0d cycles (warp %0d, line %h)", label, miss_worst[1],
                    miss_worst_warp[1], miss_worst_line[1]));
    say($sformatf("INFO %s: %0d waits ended within B", label, miss_judged));
  endtask

  task automatic watch_waits(logic [31:0] mask, int latency, int enabled = -1, bit lost_lines = 1'b0);
    int warps;
    warps = (enabled < 0) ? $countones(mask & warp_mask) : enabled;
    miss_mask = mask;
    miss_latency = latency;
    miss_bound = lost_lines ? lost_bound_for(warps, latency) : bound_for(warps, latency);
    miss_judged = 0;
    miss_worst = '{default: -1};
    for (int w = 0; w < 32; w++)
      miss_on[w] = 1'b0;
    miss_watch = 1'b1;
  endtask

  task automatic quiet_l2(int latency);
    l2_lat_min = latency;
    l2_lat_max = latency;
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    l2_cfg_mix_pct = 0;
  endtask

  // Warps 0 to 11 start together on cold code behind a slow L2
  task automatic cold_start(bit prefetch, pc_t base);
    logic [31:0] mask;
    longint sent;
    int low;
    int high;
    string label;
    label = prefetch ? "cold start, prefetch on" : "cold start, prefetch off";
    set_enable('0);
    wait_quiet();
    reset_mid(4);
    wait_grant();
    say($sformatf("CASE %s: warps 0 to 11 redirected one a cycle and enabled by one write, L2 latency 17", label));
    quiet_l2(17);
    set_prefetch(prefetch);
    mask = 32'h0000_0FFF;
    sched_policy = 1;
    read_mask = mask;
    watch_waits(mask, 17);
    // line starts far apart, in sets spread over the cache
    for (int k = 0; k < 12; k++)
      redirect(k, base + pc_t'(k * 37 + 5) * 48'h10_0000 + pc_t'(k * 8 / 3) * 48'd128);
    wait_redirects();
    mark_ops();
    cfg_write(8'h01, mask, sent);
    wait_cycle(sent + 5000);
    miss_watch = 1'b0;
    print_waits(label, 12);
    low = warp_ops[0] - marks[0];
    high = low;
    for (int k = 1; k < 12; k++) begin
      low = (warp_ops[k] - marks[k] < low) ? warp_ops[k] - marks[k] : low;
      high = (warp_ops[k] - marks[k] > high) ? warp_ops[k] - marks[k] : high;
    end
    say($sformatf("INFO %s: %0d to %0d ops per warp in 5000 cycles", label, low, high));
  endtask

  // Every warp is sent to a new cold line once two of its ops have reached the scheduler. The lines are
  // 33 lines apart, so that consecutive targets fall in consecutive sets and a warp that runs on into
  // the next line does not reach another warp's target.
  task automatic cold_branch(pc_t base);
    longint sent;
    int latency;
    int targets;
    int redirects;
    int low;
    set_enable('0);
    wait_quiet();
    latency = (num_warps == 32) ? 3 : 4;
    say($sformatf("CASE cold branch: every warp redirected to a cold line after two ops, L2 latency %0d, prefetch off",
                  latency));
    quiet_l2(latency);
    set_prefetch(1'b0);
    sched_policy = 1;
    read_mask = warp_mask;
    watch_waits(warp_mask, latency);
    targets = 0;
    for (int w = 0; w < num_warps; w++) begin
      redirect(w, base + pc_t'(33 * targets) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
      targets++;
    end
    wait_redirects();
    mark_ops();
    cfg_write(8'h01, warp_mask, sent);
    redirects = 0;
    while (now < sent + 12000) begin
      for (int w = 0; w < num_warps; w++)
        if (!redirect_queued[w] && warp_ops[w] - ops_at_redirect[w] >= 2) begin
          redirect(w, base + pc_t'(33 * targets) * 48'd128 + pc_t'(rnd(16)) * 48'd8);
          redirect_queued[w] = 1'b1;
          targets++;
          redirects++;
        end
      step();
    end
    miss_watch = 1'b0;
    print_waits("cold branch", num_warps);
    low = warp_ops[0] - marks[0];
    for (int w = 1; w < num_warps; w++)
      low = (warp_ops[w] - marks[w] < low) ? warp_ops[w] - marks[w] : low;
    say($sformatf("INFO cold branch: %0d redirects in 12000 cycles, at least %0d ops from every warp", redirects, low));
  endtask

  // Lines of cold code lie in sets 4 to 29, so that neither they nor the line after them can evict hot code
  function automatic pc_t cold_line(pc_t base, int k);
    return base + pc_t'(32 * k + 4 + k % 26) * 48'd128;
  endfunction

  // The owner holds 14 ops that its scheduler never reads and misses while all five trackers are busy, so
  // it is needy from then on. Eight hot warps loop over four cached lines and are read at once, so one of
  // them is eligible below grade 3 in every selecting cycle and the owner is never selected again. Only
  // the turn limit can then end its turns. The other warps branch to cold lines after two ops each. If the
  // owner's turn never ended, they would race for trackers 0 to 3 alone, and at this latency the same
  // warps lose every race.
  task automatic blocked_owner(pc_t base);
    localparam int LATENCY = 17;
    localparam logic [31:0] HOT = 32'h0000_00FF;
    localparam logic [31:0] FILLERS = 32'h0000_1F00;
    int owner;
    pc_t owner_pc;
    pc_t cold_base;
    logic [31:0] cold;
    longint unsigned held [$];
    longint start;
    int targets;
    int redirects;
    int owner_ops;
    int low;

    set_enable('0);
    wait_quiet();
    reset_mid(4);
    wait_grant();
    owner = num_warps - 1;
    say($sformatf("CASE blocked owner: warp %0d holds 14 unread ops while eight warps hit and the rest branch to cold lines, L2 latency %0d, prefetch off",
                  owner, LATENCY));
    quiet_l2(LATENCY);
    set_prefetch(1'b0);
    sched_policy = 1;
    read_mask = '0;
    owner_pc = base + pc_t'(30) * 48'd128;
    cold_base = base + 48'h0010_0000;
    cold = warp_mask & ~HOT & ~(32'h1 << owner);
    targets = 0;

    // hot lines in sets 0 to 3, the owner's line in set 30
    for (int k = 0; k < 4; k++)
      redirect(k, base + pc_t'(k) * 48'd128);
    redirect(4, owner_pc);
    wait_redirects();
    set_enable(32'h0000_001F);
    wait_flags_low(32'h0000_001F, 600);
    wait_quiet(40);
    set_enable('0);
    wait_quiet();

    // The L2 holds back its lines until the hot warps run, so that no tracker is freed and no turn opens
    // for the owner before then. The fifth filler finds trackers 0 to 3 busy and takes tracker 4 in its turn.
    l2_lines_paused = 1'b1;
    for (int w = 0; w < 32; w++)
      if (FILLERS[w]) begin
        redirect(w, cold_line(cold_base, targets));
        targets++;
      end
    wait_redirects();
    set_enable(FILLERS);
    step(100);

    // owner takes rows 1 to 7 and misses the next line
    redirect(owner, owner_pc + 48'd16);
    wait_redirects();
    set_enable(FILLERS | (32'h1 << owner));
    step(60);

    // hot warps, then every cold warp
    for (int w = 0; w < 32; w++)
      if (HOT[w])
        redirect(w, base);
    for (int w = 0; w < 32; w++)
      if (cold[w] && !FILLERS[w]) begin
        redirect(w, cold_line(cold_base, targets) + pc_t'(rnd(16)) * 48'd8);
        targets++;
      end
    wait_redirects();
    read_mask = warp_mask & ~(32'h1 << owner);
    set_enable(warp_mask);
    step(40);

    // L2 released
    foreach (l2_lines[i])
      held.push_back(l2_lines[i].line);
    l2_lines_paused = 1'b0;
    foreach (held[i])
      while (line_out[held[i]] < 0)
        step();

    // A line requested right behind the other one gets its first beat up to three cycles late, after the
    // other line's four beats, so we take B at a latency three cycles longer.
    watch_waits(warp_mask & ~(32'h1 << owner), LATENCY + 3, $countones(warp_mask));
    start = now;
    redirects = 0;
    mark_ops();
    // A hot warp goes back after 16 ops, when it has fetched at most 32 of the 64 hot instructions.
    while (now < start + 14000) begin
      for (int w = 0; w < 32; w++) begin
        if (redirect_queued[w] || !(HOT[w] || cold[w]))
          continue;
        if (HOT[w] && warp_ops[w] - ops_at_redirect[w] >= 16) begin
          redirect(w, base);
          redirect_queued[w] = 1'b1;
        end else if (cold[w] && warp_ops[w] - ops_at_redirect[w] >= 2) begin
          redirect(w, cold_line(cold_base, targets) + pc_t'(rnd(16)) * 48'd8);
          redirect_queued[w] = 1'b1;
          targets++;
          redirects++;
        end
      end
      step();
    end
    miss_watch = 1'b0;
    print_waits("blocked owner", $countones(warp_mask));
    low = -1;
    for (int w = 0; w < 32; w++)
      if (cold[w] && (low < 0 || warp_ops[w] - marks[w] < low))
        low = warp_ops[w] - marks[w];
    say($sformatf("INFO blocked owner: %0d redirects to cold lines in 14000 cycles, at least %0d ops from every cold warp",
                  redirects, low));

    // owner was never fetched again
    wait_redirects();
    set_enable('0);
    wait_quiet();
    owner_ops = warp_ops[owner];
    drain(32'h1 << owner, 400);
    if (warp_ops[owner] - owner_ops != 14)
      fail($sformatf("bench: owner warp %0d held %0d ops, not 14, so it was fetched again while the hot warps ran",
                     owner, warp_ops[owner] - owner_ops));
  endtask

  // Every warp starts on a line of one set, 4 KB apart, so that later writes of the set can replace a
  // warp's line before the round robin comes back to it. The phase ends once every warp has an op.
  task automatic one_set_start(bit prefetch, pc_t base);
    longint sent;
    longint limit;
    int pending;
    string label;
    label = prefetch ? "one set start, prefetch on" : "one set start, prefetch off";
    set_enable('0);
    wait_quiet();
    reset_mid(4);
    wait_grant();
    say($sformatf("CASE %s: warps 0 to %0d on lines of set %0d, redirected one a cycle and enabled by one write, L2 latency 1",
                  label, num_warps - 1, base[11:7]));
    quiet_l2(1);
    set_prefetch(prefetch);
    sched_policy = 1;
    read_mask = warp_mask;
    watch_waits(warp_mask, 1, -1, 1'b1);
    for (int w = 0; w < num_warps; w++)
      redirect(w, base + pc_t'(w) * 48'h1000);
    wait_redirects();
    mark_ops();
    cfg_write(8'h01, warp_mask, sent);
    limit = sent + miss_bound + 100;
    pending = num_warps;
    while (pending > 0) begin
      step();
      pending = 0;
      for (int w = 0; w < num_warps; w++)
        if (warp_ops[w] == marks[w])
          pending++;
      if (now > limit)
        fail($sformatf("%s: %0d warps have no op %0d cycles after the enabling beat", label, pending, now - sent));
    end
    miss_watch = 1'b0;
    print_waits(label, num_warps);
    say($sformatf("INFO %s: every warp had an op at its scheduler %0d cycles after the enabling beat", label,
                  now - sent));
  endtask

  // As cold_branch, but every target is a new line of one set. After the window no warp is redirected
  // again, and each wait still open must end.
  task automatic one_set_branch(pc_t base);
    localparam int WINDOW = 4000;
    longint sent;
    longint limit;
    int targets;
    int redirects;
    int open;
    int low;
    set_enable('0);
    wait_quiet();
    say($sformatf("CASE one set branch: every warp redirected to a cold line of set %0d after two ops, L2 latency 1, prefetch off",
                  base[11:7]));
    quiet_l2(1);
    set_prefetch(1'b0);
    sched_policy = 1;
    read_mask = warp_mask;
    watch_waits(warp_mask, 1, -1, 1'b1);
    targets = 0;
    for (int w = 0; w < num_warps; w++) begin
      redirect(w, base + pc_t'(targets) * 48'h1000 + pc_t'(rnd(16)) * 48'd8);
      targets++;
    end
    wait_redirects();
    mark_ops();
    cfg_write(8'h01, warp_mask, sent);
    redirects = 0;
    while (now < sent + WINDOW) begin
      for (int w = 0; w < num_warps; w++)
        if (!redirect_queued[w] && warp_ops[w] - ops_at_redirect[w] >= 2) begin
          redirect(w, base + pc_t'(targets) * 48'h1000 + pc_t'(rnd(16)) * 48'd8);
          redirect_queued[w] = 1'b1;
          targets++;
          redirects++;
        end
      step();
    end
    low = warp_ops[0] - marks[0];
    for (int w = 1; w < num_warps; w++)
      low = (warp_ops[w] - marks[w] < low) ? warp_ops[w] - marks[w] : low;

    // Queued redirects still start their waits, but no later redirect or line crossing does
    wait_redirects();
    miss_mask = '0;
    limit = now + miss_bound + 100;
    open = 1;
    while (open > 0) begin
      open = 0;
      for (int w = 0; w < 32; w++)
        if (miss_on[w])
          open++;
      if (open > 0)
        step();
      if (now > limit)
        fail($sformatf("one set branch: %0d waits still open %0d cycles after the window", open, now - sent - WINDOW));
    end
    miss_watch = 1'b0;
    print_waits("one set branch", num_warps);
    say($sformatf("INFO one set branch: %0d redirects in %0d cycles, at least %0d ops from every warp, last wait ended %0d cycles after the window",
                  redirects, WINDOW, low, now - sent - WINDOW));
  endtask

  task automatic one_set();
    one_set_start(1'b1, 48'h0000_B000_0000);
    one_set_start(1'b0, 48'h0000_C000_0000);
    one_set_branch(48'h0000_D000_0000);
  endtask

  task automatic test_line_wait();
    init_run();
    cold_start(1'b1, 48'h0000_3000_0000);
    cold_start(1'b0, 48'h0000_5000_0000);
    cold_branch(48'h0000_7000_0000);
    blocked_owner(48'h0000_9000_0000);
    one_set();
  endtask

  // Run selection

  initial begin
    int name_hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + int'(test_name[i]);
    rng = mix64(64'(seed) ^ (64'(name_hash) << 20) ^ 64'h1234_5678_9ABC_DEF1);
    mem_key = mix64(rng ^ 64'hA5A5_5A5A_0F0F_F0F0);
    for (int w = 0; w < 32; w++)
      for (int i = 0; i < 4; i++)
        redir_ring[w][i] = -100;
    for (int s = 0; s < 4; s++) begin
      cur_req[s] = '{1'b0, 0, 1'b0, 1'b0, -100, -100};
      prev_req[s] = '{1'b0, 0, 1'b0, 1'b0, -100, -100};
      for (int i = 0; i < 8; i++)
        req_log[s][i] = '{1'b0, 0, 1'b0, 1'b0, -100, -100};
    end
    say($sformatf("INFO test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (decode_op(64'h04A2_0202_0006_C005) != 64'h8328_8080_800E_3605)
      fail("decode reference does not reproduce the interface's worked example");

    case (test_name)
      "workload": begin
        max_cycles = 12000;
        test_workload();
      end
      "hits": begin
        max_cycles = 12000;
        test_hits();
      end
      "refill": begin
        max_cycles = 20000;
        test_refill();
      end
      "redirect": begin
        max_cycles = 20000;
        test_redirect();
      end
      "sched": begin
        max_cycles = 120000;
        test_sched();
      end
      "config": begin
        max_cycles = 20000;
        test_config();
      end
      "reset": begin
        max_cycles = 20000;
        test_reset();
      end
      "random": begin
        max_cycles = 12000;
        test_random();
      end
      "line_wait": begin
        max_cycles = 110000;
        test_line_wait();
      end
      "one_set": begin
        max_cycles = 70000;
        init_run();
        one_set();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
