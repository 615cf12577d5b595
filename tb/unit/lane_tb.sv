// Lane unit testbench: a pass-1 lane and a pass-2 lane against an exact reference
`timescale 1ns / 1ps

module lane_tb #(
  parameter int P2_LANE = 0
);
  import rsmp_pkg::*;

  localparam int UNIT = 4096;
  localparam int PART_LANES = (LANES == 4) ? 2 : 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  typedef struct packed {
    logic [47:0] data;
    logic last;
    logic user;
  } out_t;

  typedef struct packed {
    logic [191:0] data;
    logic last;
    logic user;
    logic [3:0] ctx;
    logic [6:0] trow;
    logic trow_last;
  } smp_t;

  int errors = 0;

  // Each lane runs on a gated clock enabled by its own wake request of the
  // cycle before, and a transfer counts only in a cycle in which it is clocked.
  logic wake1;
  logic wake2;
  logic enable1 = 1'b0;
  logic enable2 = 1'b0;
  logic gate1;
  logic gate2;
  logic gclk1;
  logic gclk2;

  // Gates open during reset, as at the top level
  always @(posedge clk) begin
    enable1 <= wake1 || !rst_n;
    enable2 <= wake2 || !rst_n;
  end

  // Each lane is alone in its pass, so its own frame end starts the next frame
  logic epoch1 = 1'b0;
  logic epoch2 = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch1 <= 1'b0;
      epoch2 <= 1'b0;
    end else begin
      if (enable1 && done1) epoch1 <= !epoch1;
      if (enable2 && done2) epoch2 <= !epoch2;
    end
  end

  always @(*) begin
    if (!clk) begin
      gate1 = enable1;
      gate2 = enable2;
    end
  end

  assign gclk1 = clk & gate1;
  assign gclk2 = clk & gate2;

  // ---------------------------------------------------------------------------
  // Lanes

  logic [2:0] p2_lanes_on;
  logic [11:0] p2_frame_w;
  logic [11:0] p2_frame_h;

  smp_t s1_q[$];
  smp_t s2_q[$];
  logic [31:0] w1_q[$];
  logic [31:0] w2_q[$];
  out_t e1_q[$];
  out_t e2_q[$];

  int valid_pct = 100;
  int ready_pct = 100;

  logic s1_valid;
  logic s1_ready;
  smp_t s1_cur;
  logic w1_valid;
  logic w1_ready;
  logic [31:0] w1_cur;
  logic o1_valid;
  logic o1_ready;
  logic [47:0] o1_data;
  logic o1_last;
  logic o1_user;
  logic idle1;
  logic err1;
  logic done1;

  logic s2_valid;
  logic s2_ready;
  smp_t s2_cur;
  logic w2_valid;
  logic w2_ready;
  logic [31:0] w2_cur;
  logic o2_valid;
  logic o2_ready;
  logic [47:0] o2_data;
  logic o2_last;
  logic o2_user;
  logic idle2;
  logic err2;
  logic done2;

  rsmp_lane #(
    .PASS(1),
    .LANE(0)
  ) u_lane1 (
    .clk(gclk1),
    .rst_n(rst_n),
    .lanes_on(3'd1),
    .frame_w(12'd32),
    .frame_rows_last(7'd0),
    .frame_epoch(epoch1),
    .smp_valid(s1_valid),
    .smp_ready(s1_ready),
    .smp_data(s1_cur.data),
    .smp_last(s1_cur.last),
    .smp_user(s1_cur.user),
    .smp_ctx(4'd0),
    .smp_trow(7'd0),
    .smp_trow_last(1'b0),
    .pos_valid(w1_valid),
    .pos_ready(w1_ready),
    .pos_data(w1_cur),
    .out_valid(o1_valid),
    .out_ready(o1_ready),
    .out_data(o1_data),
    .out_last(o1_last),
    .out_user(o1_user),
    .wake(wake1),
    .idle(idle1),
    .err_run(err1),
    .frame_done(done1)
  );

  rsmp_lane #(
    .PASS(2),
    .LANE(P2_LANE)
  ) u_lane2 (
    .clk(gclk2),
    .rst_n(rst_n),
    .lanes_on(p2_lanes_on),
    .frame_w(p2_frame_w),
    .frame_rows_last(7'((p2_frame_h - 12'd1) >> 5)),
    .frame_epoch(epoch2),
    .smp_valid(s2_valid),
    .smp_ready(s2_ready),
    .smp_data(s2_cur.data),
    .smp_last(s2_cur.last),
    .smp_user(s2_cur.user),
    .smp_ctx(s2_cur.ctx),
    .smp_trow(s2_cur.trow),
    .smp_trow_last(s2_cur.trow_last),
    .pos_valid(w2_valid),
    .pos_ready(w2_ready),
    .pos_data(w2_cur),
    .out_valid(o2_valid),
    .out_ready(o2_ready),
    .out_data(o2_data),
    .out_last(o2_last),
    .out_user(o2_user),
    .wake(wake2),
    .idle(idle2),
    .err_run(err2),
    .frame_done(done2)
  );

  // ---------------------------------------------------------------------------
  // Stream drivers

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      w1_valid <= 1'b0;
      s2_valid <= 1'b0;
      w2_valid <= 1'b0;
      o1_ready <= 1'b0;
      o2_ready <= 1'b0;
    end else begin
      if (!s1_valid || (s1_ready && gate1)) begin
        if (s1_q.size() > 0 && $urandom_range(99) < valid_pct) begin
          s1_cur <= s1_q.pop_front();
          s1_valid <= 1'b1;
        end else begin
          s1_valid <= 1'b0;
        end
      end
      if (!w1_valid || (w1_ready && gate1)) begin
        if (w1_q.size() > 0 && $urandom_range(99) < valid_pct) begin
          w1_cur <= w1_q.pop_front();
          w1_valid <= 1'b1;
        end else begin
          w1_valid <= 1'b0;
        end
      end
      if (!s2_valid || (s2_ready && gate2)) begin
        if (s2_q.size() > 0 && $urandom_range(99) < valid_pct) begin
          s2_cur <= s2_q.pop_front();
          s2_valid <= 1'b1;
        end else begin
          s2_valid <= 1'b0;
        end
      end
      if (!w2_valid || (w2_ready && gate2)) begin
        if (w2_q.size() > 0 && $urandom_range(99) < valid_pct) begin
          w2_cur <= w2_q.pop_front();
          w2_valid <= 1'b1;
        end else begin
          w2_valid <= 1'b0;
        end
      end
      o1_ready <= ($urandom_range(99) < ready_pct);
      o2_ready <= ($urandom_range(99) < ready_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks

  int err1_seen = 0;
  int err2_seen = 0;
  int done1_seen = 0;
  int done2_seen = 0;
  int err1_want = 0;
  int err2_want = 0;
  int done1_want = 0;
  int done2_want = 0;
  int out1_count = 0;
  int out2_count = 0;

  task automatic give_up();
    if (errors > 20) begin
      $display("UNIT FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endtask

  task automatic check_out(int pass, out_t got, out_t want, bit none);
    if (none) begin
      $error("pass %0d: unexpected output %h last %0d user %0d", pass, got.data, got.last, got.user);
      errors++;
    end else if (got !== want) begin
      $error("pass %0d: output %h last %0d user %0d, expected %h last %0d user %0d", pass, got.data, got.last,
             got.user, want.data, want.last, want.user);
      errors++;
    end
    give_up();
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (o1_valid && o1_ready && gate1) begin
        out_t got;
        out_t want;
        bit none;
        got.data = o1_data;
        got.last = o1_last;
        got.user = o1_user;
        want = '0;
        none = (e1_q.size() == 0);
        if (!none) want = e1_q.pop_front();
        check_out(1, got, want, none);
        out1_count++;
      end
      if (o2_valid && o2_ready && gate2) begin
        out_t got;
        out_t want;
        bit none;
        got.data = o2_data;
        got.last = o2_last;
        got.user = o2_user;
        want = '0;
        none = (e2_q.size() == 0);
        if (!none) want = e2_q.pop_front();
        check_out(2, got, want, none);
        out2_count++;
      end
      if (err1 && gate1) err1_seen++;
      if (err2 && gate2) err2_seen++;
      if (done1 && gate1) done1_seen++;
      if (done2 && gate2) done2_seen++;
    end
  end

  // Engine cases seen
  int seen_split1 = 0;
  int seen_hold1 = 0;
  int seen_skip1 = 0;
  int seen_split2 = 0;
  int seen_hold2 = 0;
  int seen_left_only2 = 0;
  int seen_empty2 = 0;
  int seen_prime1 = 0;
  int seen_prime2 = 0;

  always @(posedge clk) begin
    if (gate1 && u_lane1.u_accum.emit && u_lane1.u_accum.pop_s) seen_split1++;
    if (gate1 && u_lane1.u_accum.emit && !u_lane1.u_accum.pop_s) seen_hold1++;
    if (gate1 && u_lane1.u_accum.pop_s && !u_lane1.u_accum.take && !u_lane1.u_accum.emit) seen_skip1++;
    if (gate2 && u_lane2.u_accum.emit && u_lane2.u_accum.pop_s) seen_split2++;
    if (gate2 && u_lane2.u_accum.emit && !u_lane2.u_accum.pop_s) seen_hold2++;
    if (gate2 && u_lane2.u_accum.pop_h && u_lane2.u_accum.h_noedge && u_lane2.u_accum.h_open) seen_left_only2++;
    if (gate2 && u_lane2.u_accum.pop_h && u_lane2.u_accum.h_noedge && !u_lane2.u_accum.h_open) seen_empty2++;
    if (gate1 && u_lane1.u_accum.prime) seen_prime1++;
    if (gate2 && u_lane2.u_accum.prime) seen_prime2++;
  end

  // No control output is unknown once out of reset
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({s1_ready, w1_ready, o1_valid, o1_last, o1_user, wake1, idle1, err1, done1})) begin
        $error("pass 1: unknown control output");
        errors++;
        give_up();
      end
      if ($isunknown({s2_ready, w2_ready, o2_valid, o2_last, o2_user, wake2, idle2, err2, done2})) begin
        $error("pass 2: unknown control output");
        errors++;
        give_up();
      end
    end
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

  // Sustained rate: with a sample and an entry waiting and the output ready,
  // the engine takes a sample or emits an output in every cycle.
  logic rate_check = 1'b0;
  logic rate_check2 = 1'b0;
  int rate_cycles2 = 0;
  int rate_samples2 = 0;
  int rate_idle2 = 0;
  int rate_cycles = 0;
  int rate_samples = 0;
  int rate_outputs = 0;
  int rate_idle = 0;

  // Engine cycles with a sample and an entry waiting that neither take a
  // sample nor emit an output
  logic stall_check = 1'b0;
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (stall_check && gate1 && u_lane1.u_accum.s_valid && u_lane1.u_accum.h_valid && !u_lane1.u_accum.pop_s
        && !u_lane1.u_accum.emit) begin
      stall_cycles++;
    end
  end

  always @(posedge clk) begin
    if (rate_check) begin
      rate_cycles++;
      if (s1_valid && s1_ready && gate1) rate_samples++;
      if (o1_valid && o1_ready && gate1) rate_outputs++;
      if (!u_lane1.u_accum.pop_s && !u_lane1.u_accum.emit) rate_idle++;
      if (u_lane1.u_accum.s_valid && u_lane1.u_accum.h_valid && !u_lane1.u_accum.pop_s && !u_lane1.u_accum.emit && !u_lane1.u_accum.prime) begin
        $error("pass 1: engine neither took a sample nor emitted an output at %0t", $time);
        errors++;
        give_up();
      end
    end
    if (rate_check2) begin
      rate_cycles2++;
      if (u_lane2.u_accum.pop_s) rate_samples2++;
      if (!u_lane2.u_accum.pop_s && !u_lane2.u_accum.emit) rate_idle2++;
      if (u_lane2.u_accum.s_valid && u_lane2.u_accum.h_valid && !u_lane2.u_accum.pop_s && !u_lane2.u_accum.emit && !u_lane2.u_accum.prime) begin
        $error("pass 2: engine neither took a sample nor emitted an output at %0t", $time);
        errors++;
        give_up();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference

  function automatic int lzc24(int unsigned w);
    int n = 0;
    for (int k = 23; k >= 0; k--) begin
      if (w[k]) return n;
      n++;
    end
    return 24;
  endfunction

  // One output over [a, b) of the samples in smp (12.12 edges)
  function automatic logic [47:0] ref_out(input logic [47:0] smp[$], input int unsigned a, input int unsigned b);
    longint unsigned sum [4];
    longint unsigned recip;
    longint unsigned y;
    int unsigned w;
    int n;
    logic [47:0] result;
    for (int k = 0; k < 4; k++) sum[k] = 0;
    for (int unsigned i = a / UNIT; i * UNIT < b; i++) begin
      int unsigned lo;
      int unsigned hi;
      lo = (a > i * UNIT) ? a : i * UNIT;
      hi = (b < (i + 1) * UNIT) ? b : (i + 1) * UNIT;
      if (i < smp.size()) begin
        for (int k = 0; k < 4; k++) sum[k] += longint'(smp[i][12*k +: 12]) * longint'(hi - lo);
      end
    end
    w = b - a;
    n = lzc24(w);
    recip = (64'd1 << 40) / (longint'(w) << n);
    for (int k = 0; k < 4; k++) begin
      y = (((sum[k] << n) >> 12) * recip + (64'd1 << 27)) >> 28;
      result[12*k +: 12] = (y > 4095) ? 12'd4095 : y[11:0];
    end
    return result;
  endfunction

  function automatic int unsigned pick_width(int mean);
    int r;
    r = $urandom_range(99);
    if (r < 4) return $urandom_range(3, 1);
    if (r < 8) return $urandom_range(3 * UNIT, 1);
    return $urandom_range(mean + mean / 2, mean - mean / 2 + 1);
  endfunction

  function automatic logic [47:0] rand_sample();
    logic [47:0] s;
    for (int k = 0; k < 4; k++) begin
      case ($urandom_range(9))
        0: s[12*k +: 12] = 12'd0;
        1: s[12*k +: 12] = 12'd4095;
        default: s[12*k +: 12] = 12'($urandom);
      endcase
    end
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass 1 runs

  localparam int KIND_NORMAL = 0;
  localparam int KIND_NOT_RISING = 1;
  localparam int KIND_SHORT = 2;
  localparam int KIND_LONG = 3;

  logic p1_frame_first = 1'b1;
  logic p1_frame_open = 1'b0;

  task automatic p1_expect(logic [47:0] data, logic last, logic eof);
    e1_q.push_back('{data, last, p1_frame_first});
    p1_frame_first = eof;
  endtask

  task automatic p1_run(int n, int mean, int kind, bit use_start, bit eof);
    logic [47:0] smp[$];
    int unsigned edges[$];
    int unsigned left;
    int unsigned limit;
    int unsigned e;
    int bad;
    int keep;

    smp.delete();
    edges.delete();
    for (int i = 0; i < n; i++) smp.push_back(rand_sample());

    // edges
    limit = (kind == KIND_SHORT) ? (n + 1 + $urandom_range(40)) * UNIT : n * UNIT;
    if (limit > 24'hffffff) limit = 24'hffffff;
    left = use_start ? 0 : $urandom_range((n > 3 ? 3 : n - 1) * UNIT + UNIT - 1);
    if (kind == KIND_SHORT && $urandom_range(9) == 0) left = n * UNIT + $urandom_range(UNIT);
    e = left;
    forever begin
      int unsigned w;
      w = pick_width(mean);
      if (e + w > limit) break;
      e += w;
      edges.push_back(e);
    end
    if (edges.size() == 0 || edges[edges.size() - 1] != limit) begin
      if ($urandom_range(3) == 0 || edges.size() == 0 || kind != KIND_NORMAL) edges.push_back(limit);
    end
    if (kind == KIND_SHORT && edges[edges.size() - 1] <= n * UNIT) edges.push_back(n * UNIT + 1);

    bad = -1;
    if (kind == KIND_NOT_RISING) begin
      bad = use_start ? $urandom_range(edges.size() - 1, 1) : $urandom_range(edges.size() - 1);
      if (edges.size() < 2 && use_start) begin
        edges.push_back(edges[0]);
        bad = 1;
      end else begin
        int unsigned prior;
        prior = (bad == 0) ? left : edges[bad - 1];
        edges[bad] = prior - $urandom_range(prior > 100 ? 100 : prior);
      end
    end

    // position words
    // a word with both FIRST and START counts as FIRST
    if (!use_start) w1_q.push_back(32'(left) | (32'd1 << POS_FIRST) | (32'($urandom_range(3) == 0) << POS_START));
    foreach (edges[k]) begin
      logic [31:0] word;
      word = 32'(edges[k]);
      if (k == 0 && use_start) word[POS_START] = 1'b1;
      if (k == edges.size() - 1) begin
        word[POS_LAST] = 1'b1;
        word[POS_EOF] = eof;
      end
      w1_q.push_back(word);
    end

    // samples
    foreach (smp[i]) begin
      smp_t s;
      s = '0;
      s.data[47:0] = smp[i];
      s.last = (i == n - 1);
      s.user = (i == 0) && !p1_frame_open;
      s1_q.push_back(s);
    end
    p1_frame_open = !eof;

    // expected outputs
    case (kind)
      KIND_NORMAL, KIND_LONG: begin
        foreach (edges[k]) begin
          p1_expect(ref_out(smp, (k == 0) ? left : edges[k - 1], edges[k]), k == edges.size() - 1,
                    eof && k == edges.size() - 1);
        end
        if (eof) done1_want++;
      end
      KIND_NOT_RISING: begin
        for (int k = 0; k < bad; k++) p1_expect(ref_out(smp, (k == 0) ? left : edges[k - 1], edges[k]), 1'b0, 1'b0);
        p1_expect('0, 1'b1, eof);
        if (eof) done1_want++;
        err1_want++;
      end
      default: begin
        keep = 0;
        foreach (edges[k]) begin
          if (edges[k] <= n * UNIT) keep = k + 1;
        end
        for (int k = 0; k < keep; k++) p1_expect(ref_out(smp, (k == 0) ? left : edges[k - 1], edges[k]), 1'b0, 1'b0);
        p1_expect('0, 1'b1, eof);
        if (eof) done1_want++;
        err1_want++;
      end
    endcase
  endtask

  // A pass-1 run with given edges, random samples
  task automatic p1_fixed(int n, int unsigned left, bit use_start, int unsigned edges[$]);
    logic [47:0] smp[$];
    smp.delete();
    for (int i = 0; i < n; i++) begin
      smp.push_back(rand_sample());
      s1_q.push_back('{data: 192'(smp[i]), last: (i == n - 1), user: 1'b0, default: '0});
    end
    if (!use_start) w1_q.push_back(32'(left) | (32'd1 << POS_FIRST));
    foreach (edges[k]) begin
      logic [31:0] word;
      word = 32'(edges[k]);
      word[POS_START] = use_start && (k == 0);
      word[POS_LAST] = (k == edges.size() - 1);
      w1_q.push_back(word);
      p1_expect(ref_out(smp, (k == 0) ? left : edges[k - 1], edges[k]), k == edges.size() - 1, 1'b0);
    end
  endtask

  // A START run over samples of one value
  task automatic p1_level(int n, logic [47:0] value, int unsigned edges[$]);
    logic [47:0] smp[$];
    smp.delete();
    for (int i = 0; i < n; i++) begin
      smp.push_back(value);
      s1_q.push_back('{data: 192'(value), last: (i == n - 1), user: 1'b0, default: '0});
    end
    foreach (edges[k]) begin
      logic [31:0] word;
      word = 32'(edges[k]);
      word[POS_START] = (k == 0);
      word[POS_LAST] = (k == edges.size() - 1);
      w1_q.push_back(word);
      p1_expect(ref_out(smp, (k == 0) ? 0 : edges[k - 1], edges[k]), k == edges.size() - 1, 1'b0);
    end
  endtask

  // Runs of 8 samples from a left edge in sample 0 to 2, first right edge
  // in the same sample or the next, then steps of 1.5 to 2 samples. Returns
  // the number of runs whose left edge has a fraction and whose first right
  // edge lies in the same sample.
  task automatic p1_left_edges(int runs, int kind, output int same);
    same = 0;
    for (int r = 0; r < runs; r++) begin
      int unsigned edges[$];
      int unsigned left;
      int unsigned e;
      int unsigned lf;
      lf = (kind == 1) ? 0 : $urandom_range(UNIT - 2, 1);
      left = $urandom_range(2) * UNIT + lf;
      if (kind == 2) begin
        e = (left / UNIT + 1) * UNIT + $urandom_range(UNIT - 1, 1);
      end else begin
        e = left + $urandom_range(UNIT - lf, 1);
        if (lf != 0) same++;
      end
      edges.delete();
      while (e <= 8 * UNIT) begin
        edges.push_back(e);
        e += $urandom_range(2 * UNIT, UNIT + UNIT / 2);
      end
      p1_fixed(8, left, 1'b0, edges);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pass 2 frames

  localparam int P2_OK = 0;
  localparam int P2_OUTSIDE = 1;
  localparam int P2_OPEN = 2;
  localparam int P2_NOT_RISING = 3;

  logic p2_frame_first = 1'b1;

  task automatic p2_frame(int lanes, int dw, int sh, bit with_errors);
    int tr;
    int tc;
    int groups;
    logic first_word;

    // the pass-2 lane under test must be one of the enabled lanes
    if (lanes <= P2_LANE) lanes = LANES;
    tr = (sh + 31) / 32;
    tc = (dw + 31) / 32;
    groups = LANES / lanes;
    first_word = 1'b1;
    p2_lanes_on = 3'(lanes);
    p2_frame_w = 12'(dw);
    p2_frame_h = 12'(sh);

    for (int c = 0; c < tc; c++) begin
      for (int g = 0; g < groups; g++) begin
        int cols[$];
        logic [47:0] smp [CONTEXTS][128];
        int unsigned edges [CONTEXTS][2048];
        int edge_count [CONTEXTS];
        logic [47:0] column[$];
        int unsigned left [CONTEXTS];
        bit use_start [CONTEXTS];
        int mode [CONTEXTS];
        int bad_row [CONTEXTS];
        int next_edge [CONTEXTS];
        int bad_edge [CONTEXTS];
        bit failed [CONTEXTS];
        bit last_group;

        cols.delete();
        for (int j = 0; j < CONTEXTS; j++) begin
          int rel;
          rel = g * lanes * CONTEXTS + P2_LANE + j * lanes;
          if (rel < 32 && rel < (g + 1) * lanes * CONTEXTS && 32 * c + rel < dw) cols.push_back(32 * c + rel);
        end
        for (int j = 0; j < CONTEXTS; j++) begin
          edge_count[j] = 0;
        end
        if (cols.size() == 0) continue;
        last_group = (c == tc - 1);
        for (int g2 = g + 1; g2 < groups; g2++) begin
          if (g2 * lanes * CONTEXTS + P2_LANE < 32 && 32 * c + g2 * lanes * CONTEXTS + P2_LANE < dw) last_group = 1'b0;
        end

        // column data and edges
        foreach (cols[j]) begin
          int unsigned e;
          int unsigned final_edge;
          int mean;
          for (int r = 0; r < 32 * tr; r++) smp[j][r] = (r < sh) ? rand_sample() : 48'd0;
          case ($urandom_range(7))
            0: mean = 512;
            1: mean = 1365;
            2: mean = UNIT;
            3: mean = 3 * UNIT;
            4: mean = 9 * UNIT;
            5: mean = 65536;
            6: mean = 40 * UNIT;
            default: mean = 70 * UNIT;
          endcase
          mode[j] = P2_OK;
          if (with_errors && j == 0 && tr > 1) mode[j] = P2_OUTSIDE;
          if (with_errors && j == 1 && tr > 1) mode[j] = P2_OPEN;
          if (with_errors && j == 2) mode[j] = P2_NOT_RISING;
          use_start[j] = ($urandom_range(2) == 0);
          left[j] = use_start[j] ? 0 : $urandom_range(((sh > 80) ? 40 : sh / 2) * UNIT);
          final_edge = sh * UNIT - $urandom_range(UNIT / 2);
          if (final_edge <= 32 * (tr - 1) * UNIT) final_edge = 32 * (tr - 1) * UNIT + 1;
          if (mode[j] == P2_OPEN) final_edge = 32 * (tr - 1) * UNIT - $urandom_range(UNIT);
          e = left[j];
          forever begin
            int unsigned w;
            w = pick_width(mean);
            if (e + w >= final_edge) break;
            e += w;
            edges[j][edge_count[j]] = e;
            edge_count[j]++;
          end
          if (mode[j] != P2_OPEN || edge_count[j] == 0) begin
            edges[j][edge_count[j]] = final_edge;
            edge_count[j]++;
          end

          // START implies a left edge at 0.0 in tile row 0, so it is usable only
          // where the first right edge lies in that row too
          if (use_start[j] && edges[j][0] > 32 * UNIT) use_start[j] = 1'b0;
          next_edge[j] = 0;
          failed[j] = 1'b0;
          bad_edge[j] = -1;
          if (mode[j] == P2_NOT_RISING && edge_count[j] > 2) begin
            bad_edge[j] = $urandom_range(edge_count[j] - 2, 1);
            edges[j][bad_edge[j]] = edges[j][bad_edge[j] - 1];
          end
          bad_row[j] = -1;
          if (mode[j] == P2_OUTSIDE) begin
            // the first edge of a later tile row is sent one row early
            for (int k = 0; k < edge_count[j]; k++) begin
              int t_e;
              t_e = (edges[j][k] - 1) / (32 * UNIT);
              if (bad_row[j] < 0 && k < edge_count[j] - 1 && t_e >= 1 && left[j] < 32 * (t_e - 1) * UNIT) begin
                bad_row[j] = t_e;
              end
            end
            if (bad_row[j] < 0) mode[j] = P2_OK;
          end
        end

        // segments in lane order
        for (int t = 0; t < tr; t++) begin
          foreach (cols[j]) begin
            logic [31:0] words[$];
            bit lowered;
            words.delete();
            lowered = 1'b0;
            if (!use_start[j] && left[j] >= 32 * t * UNIT && left[j] < 32 * (t + 1) * UNIT) begin
              words.push_back(32'(left[j]) | (32'd1 << POS_FIRST));
            end
            while (next_edge[j] < edge_count[j]) begin
              int unsigned e;
              int te;
              logic [31:0] word;
              e = edges[j][next_edge[j]];
              te = (e - 1) / (32 * UNIT);
              if (te > t && !(mode[j] == P2_OUTSIDE && te == bad_row[j] && t == bad_row[j] - 1 && !lowered)) break;
              if (te > t) lowered = 1'b1;
              word = 32'(e);
              if (next_edge[j] == 0 && use_start[j]) word[POS_START] = 1'b1;
              if (next_edge[j] == edge_count[j] - 1 && mode[j] != P2_OPEN) begin
                word[POS_LAST] = 1'b1;
                word[POS_EOF] = last_group && (j == cols.size() - 1);
              end
              words.push_back(word);
              if (!failed[j]) begin
                out_t o;
                if (lowered || next_edge[j] == bad_edge[j]) begin
                  o = '{48'd0, 1'b1, p2_frame_first};
                  failed[j] = 1'b1;
                  err2_want++;
                end else begin
                  column.delete();
                  for (int r = 0; r < 32 * tr; r++) column.push_back(smp[j][r]);
                  o = '{ref_out(column, (next_edge[j] == 0) ? left[j] : edges[j][next_edge[j] - 1], e),
                        word[POS_LAST], p2_frame_first};
                end
                e2_q.push_back(o);
                p2_frame_first = word[POS_EOF];
              end else if (word[POS_EOF]) begin
                // the frame still ends where a failed column drops its EOF word
                p2_frame_first = 1'b1;
              end
              if (word[POS_EOF]) done2_want++;
              next_edge[j]++;
            end
            if (words.size() == 0) begin
              words.push_back(32'd1 << POS_EMPTY);
            end else begin
              words[words.size() - 1][POS_SEGEND] = 1'b1;
            end
            foreach (words[k]) w2_q.push_back(words[k]);

            // a column still in a run at the end of the group fails
            if (t == tr - 1 && mode[j] == P2_OPEN && !failed[j]) begin
              e2_q.push_back('{48'd0, 1'b1, p2_frame_first});
              p2_frame_first = 1'b0;
              err2_want++;
            end

            // eight words of four rows
            for (int q = 0; q < 8; q++) begin
              smp_t s;
              s = '0;
              for (int k = 0; k < 4; k++) s.data[48*k +: 48] = smp[j][32 * t + 4 * q + k];
              s.last = (q == 7);
              s.user = first_word;
              s.ctx = 4'(j);
              s.trow = 7'(t);
              s.trow_last = (t == tr - 1);
              first_word = 1'b0;
              s2_q.push_back(s);
            end
          end
        end
      end
    end
  endtask

  // Directed pass-2 frame of the lane's first columns, context j holding
  // column P2_LANE + j LANES. Each word is sent in the segment that it names,
  // whether or not its edge lies there, and names the output that it gives.
  typedef struct packed {
    logic [31:0] word;
    logic [6:0] segment;
    logic emits;
    logic last;
    logic [47:0] data;
  } p2_word_t;

  logic [47:0] d2_smp [CONTEXTS][4096];
  p2_word_t d2_words [CONTEXTS][$];

  task automatic d2_clear(int sh);
    for (int j = 0; j < CONTEXTS; j++) begin
      d2_words[j].delete();
      for (int r = 0; r < 4096; r++) d2_smp[j][r] = (r < sh) ? rand_sample() : 48'd0;
    end
  endtask

  // One word that gives no output, or the exact output over [a, b)
  task automatic d2_word(int j, logic [31:0] word, int segment);
    d2_words[j].push_back('{word, 7'(segment), 1'b0, 1'b0, 48'd0});
  endtask

  task automatic d2_edge(int j, logic [31:0] word, int unsigned a, int tr);
    logic [47:0] column[$];
    int unsigned b;
    b = word[23:0];
    column.delete();
    for (int r = 0; r < 32 * tr; r++) column.push_back(d2_smp[j][r]);
    d2_words[j].push_back('{word, 7'((b - 1) / (32 * UNIT)), 1'b1, word[POS_LAST], ref_out(column, a, b)});
  endtask

  task automatic d2_send(int columns, int sh);
    int tr;
    logic first_word;
    tr = (sh + 31) / 32;
    first_word = 1'b1;
    p2_lanes_on = 3'(LANES);
    p2_frame_w = 12'(P2_LANE + (columns - 1) * LANES + 1);
    p2_frame_h = 12'(sh);
    for (int t = 0; t < tr; t++) begin
      for (int j = 0; j < columns; j++) begin
        logic [31:0] words[$];
        words.delete();
        for (int k = 0; k < d2_words[j].size(); k++) begin
          p2_word_t w;
          w = d2_words[j][k];
          if (w.segment != t) continue;
          words.push_back(w.word);
          if (w.emits) begin
            e2_q.push_back('{w.data, w.last, p2_frame_first});
            p2_frame_first = w.word[POS_EOF];
          end
          if (w.word[POS_EOF]) done2_want++;
        end
        if (words.size() == 0) begin
          words.push_back(32'd1 << POS_EMPTY);
        end else begin
          words[words.size() - 1][POS_SEGEND] = 1'b1;
        end
        foreach (words[k]) w2_q.push_back(words[k]);
        for (int q = 0; q < 8; q++) begin
          smp_t s;
          s = '0;
          for (int k = 0; k < 4; k++) s.data[48*k +: 48] = d2_smp[j][32 * t + 4 * q + k];
          s.last = (q == 7);
          s.user = first_word;
          s.ctx = 4'(j);
          s.trow = 7'(t);
          s.trow_last = (t == tr - 1);
          first_word = 1'b0;
          s2_q.push_back(s);
        end
      end
    end
  endtask

  // Pass-2 runs whose last edge lies in row 4095 of a 4095-row frame
  task automatic p2_top_rows(int columns);
    d2_clear(4095);
    for (int j = 0; j < columns; j++) begin
      int unsigned e;
      int unsigned final_edge;
      logic [31:0] word;
      final_edge = (j % 3 == 0) ? 24'hfff800 : (j % 3 == 1) ? 24'hfff001 : 24'hffffff;
      e = 0;
      while (e + 4 * 32 * UNIT < final_edge) begin
        int unsigned next;
        next = e + $urandom_range(4 * 32 * UNIT, UNIT);
        word = 32'(next);
        word[POS_START] = (e == 0);
        d2_edge(j, word, e, 128);
        e = next;
      end
      word = 32'(final_edge - 1 - $urandom_range(UNIT));
      d2_edge(j, word, e, 128);
      e = word[23:0];
      word = 32'(final_edge) | (32'd1 << POS_LAST) | (32'(j == columns - 1) << POS_EOF);
      d2_edge(j, word, e, 128);
    end
    d2_send(columns, 4095);
  endtask

  // Columns of a 19 x 117 frame that fail in tile row 1 (an edge outside its
  // segment, or one that does not rise) and start again in tile row 2 or 3.
  // A START gives a zero first output, because its left edge lies in samples
  // that the failed run consumed, and exact outputs after it. A FIRST gives
  // exact outputs from its left edge.
  task automatic p2_restarts();
    int columns;
    columns = (19 - P2_LANE + LANES - 1) / LANES;
    d2_clear(117);
    for (int j = 0; j < columns; j++) begin
      int unsigned left;
      int unsigned e;
      int unsigned limit;
      int unsigned final_edge;
      int mean;
      int kind;
      bit use_start;
      logic [31:0] word;

      // the run that fails
      mean = (j % 2 == 0) ? 3 * UNIT : UNIT / 3;
      use_start = $urandom_range(1);
      left = use_start ? 0 : $urandom_range(20 * UNIT);
      if (!use_start) d2_word(j, 32'(left) | (32'd1 << POS_FIRST), 0);
      limit = $urandom_range(62 * UNIT, 36 * UNIT);
      e = left;
      do begin
        int unsigned next;
        next = e + pick_width(mean);
        if (next > limit) next = limit;
        word = 32'(next);
        word[POS_START] = use_start && (e == left);
        d2_edge(j, word, e, 4);
        e = next;
      end while (e < limit);
      if (j % 4 == 3) begin
        d2_words[j].push_back('{32'(e), 7'd1, 1'b1, 1'b1, 48'd0});
      end else begin
        d2_words[j].push_back('{32'($urandom_range(110 * UNIT, 65 * UNIT)), 7'd1, 1'b1, 1'b1, 48'd0});
      end
      err2_want++;

      // the run that follows
      kind = j % 4;
      final_edge = 117 * UNIT - $urandom_range(UNIT / 2);
      if (kind == 3) begin
        // a START that is also LAST
        word = 32'($urandom_range(116 * UNIT, 97 * UNIT)) | (32'd1 << POS_START) | (32'd1 << POS_LAST)
               | (32'(j == columns - 1) << POS_EOF);
        d2_words[j].push_back('{word, 7'd3, 1'b1, 1'b1, 48'd0});
        continue;
      end
      if (kind == 2) begin
        left = $urandom_range(95 * UNIT, 64 * UNIT);
        d2_word(j, 32'(left) | (32'd1 << POS_FIRST), 2);
        e = left;
      end else begin
        // first right edge at a sample boundary or not, and with the next
        // edge in the same sample or a later one
        e = ($urandom_range(1) == 0) ? $urandom_range(96, 65) * UNIT : $urandom_range(96 * UNIT, 64 * UNIT + 1);
        word = 32'(e) | (32'd1 << POS_START);
        d2_words[j].push_back('{word, 7'd2, 1'b1, 1'b0, 48'd0});
        if (kind == 1 && (e % UNIT) != 0 && (e % UNIT) < UNIT - 1) begin
          int unsigned next;
          next = e + $urandom_range(UNIT - 1 - (e % UNIT), 1);
          d2_edge(j, 32'(next), e, 4);
          e = next;
        end
      end
      while (e < final_edge) begin
        int unsigned next;
        next = e + pick_width(UNIT + UNIT / 2);
        if (next >= final_edge) next = final_edge;
        word = 32'(next);
        word[POS_LAST] = (next == final_edge);
        word[POS_EOF] = (next == final_edge) && (j == columns - 1);
        d2_edge(j, word, e, 4);
        e = next;
      end
    end
    d2_send(columns, 117);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while ((s1_q.size() || w1_q.size() || e1_q.size() || s2_q.size() || w2_q.size() || e2_q.size()
            || !idle1 || !idle2) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (cycles >= limit) begin
      $error("timeout: %0d %0d %0d pass-1 queues, %0d %0d %0d pass-2 queues, idle %0d %0d", s1_q.size(), w1_q.size(),
             e1_q.size(), s2_q.size(), w2_q.size(), e2_q.size(), idle1, idle2);
      errors++;
    end
  endtask

  initial begin
    p2_lanes_on = 3'(LANES);
    p2_frame_w = 12'd64;
    p2_frame_h = 12'd64;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // a few samples of a frame already under way are dropped after reset
    for (int i = 0; i < 5; i++) s1_q.push_back('{data: 192'(rand_sample()), last: (i == 4), user: 1'b0, default: '0});

    // pass 1, random ratios and phases, random stalls
    valid_pct = 70;
    ready_pct = 70;
    begin
      int means[8];
      means = '{512, 1000, 2731, 4096, 4097, 9000, 30000, 65536};
      for (int r = 0; r < 150; r++) begin
        p1_run($urandom_range(48, 1), means[$urandom_range(7)], KIND_NORMAL, $urandom_range(1), (r % 20) == 19);
      end
      p1_run(32, 1, KIND_NORMAL, 1'b0, 1'b0);
      p1_run(200, 800000, KIND_NORMAL, 1'b0, 1'b0);
      p1_run(5, 20000, KIND_NORMAL, 1'b0, 1'b1);
    end
    wait_drained(200000);
    $display("pass 1 random runs: %0d outputs", out1_count);

    // With the output blocked, the lanes must stop asking for a clock
    for (int r = 0; r < 10; r++) p1_run($urandom_range(32, 8), 2000 + $urandom_range(6000), KIND_NORMAL, 1'b1, 1'b0);
    p2_frame(LANES, 20, 20, 1'b0);
    ready_pct = 0;
    repeat (800) @(posedge clk);
    if (wake1 || wake2) begin
      $error("a lane still asks for a clock with its output blocked: %0d %0d", wake1, wake2);
      errors++;
    end
    ready_pct = 70;
    wait_drained(200000);
    $display("blocked output: lanes asleep, then drained");

    // pass 1 errors
    for (int r = 0; r < 48; r++) begin
      p1_run($urandom_range(40, 2), 3000 + $urandom_range(8000), KIND_NOT_RISING + (r % 2), $urandom_range(1), 1'b0);
      p1_run($urandom_range(40, 1), 2000 + $urandom_range(20000), KIND_NORMAL, $urandom_range(1), (r % 8) == 7);
    end
    p1_run(12, 3000, KIND_SHORT, 1'b0, 1'b1);
    p1_run(4100, 65536, KIND_LONG, 1'b1, 1'b0);
    p1_run(20, 3000, KIND_NORMAL, 1'b1, 1'b1);
    wait_drained(200000);
    $display("pass 1 with errors: %0d outputs, %0d run errors", out1_count, err1_seen);

    // Right edges in sample 4095, up to 0xFFFFFF, with and without samples
    // after it
    begin
      int errors_before;
      errors_before = err1_seen;
      p1_level(4096, 48'hffffffffffff, '{1024 * UNIT, 2048 * UNIT, 3072 * UNIT, 24'hfff800});
      p1_level(4096, 48'hffffffffffff, '{1024 * UNIT, 2048 * UNIT, 3072 * UNIT, 24'hfff001});
      p1_level(4096, 48'hffffffffffff, '{1024 * UNIT, 2048 * UNIT, 3072 * UNIT, 24'hfff000});
      p1_fixed(4096, 0, 1'b1, '{4095 * UNIT - 7, 4095 * UNIT + 1, 4095 * UNIT + 2, 24'hffffff});
      p1_fixed(4099, 4095 * UNIT + 100, 1'b0, '{4095 * UNIT + 200, 4095 * UNIT + 3000, 24'hfffffe});
      p1_fixed(4100, 4000 * UNIT + 5, 1'b0, '{4094 * UNIT + 9, 24'hfff800});
      wait_drained(200000);
      $display("pass 1 edges in sample 4095: %0d outputs, %0d run errors", out1_count, err1_seen - errors_before);
      if (err1_seen != errors_before) begin
        $error("pass 1: run error on a run that closes in sample 4095");
        errors++;
      end
    end

    // A narrow first output followed by a whole-sample take, from a left edge
    // with a fraction, from a left edge at 1.0 and from START
    valid_pct = 100;
    ready_pct = 100;
    p1_fixed(5, 1024, 1'b0, '{2048, 3 * UNIT, 5 * UNIT});
    p1_fixed(5, UNIT, 1'b0, '{UNIT + 100, 3 * UNIT + 7, 5 * UNIT});
    p1_fixed(5, 0, 1'b1, '{1, 2 * UNIT, 4 * UNIT + 1, 4 * UNIT + 2});
    p1_fixed(5, 4095, 1'b0, '{UNIT, 2 * UNIT + 4095, 3 * UNIT, 3 * UNIT + 1});
    wait_drained(20000);

    // A left edge with a fraction and the first right edge in the same
    // sample cost exactly one cycle each. Other left edges cost none.
    for (int kind = 0; kind < 3; kind++) begin
      int same;
      stall_cycles = 0;
      stall_check = 1'b1;
      p1_left_edges(16, kind, same);
      wait_drained(20000);
      stall_check = 1'b0;
      $display("pass 1 left edges, kind %0d: %0d runs with one extra cycle expected, %0d stall cycles", kind, same,
               stall_cycles);
      if (stall_cycles != same) begin
        $error("pass 1: %0d stall cycles for %0d runs that need one", stall_cycles, same);
        errors++;
      end
    end
    $display("pass 1 directed runs: %0d outputs", out1_count);

    // pass 1 sustained rate, 1:1 aligned, 4:1 and 1:8
    valid_pct = 100;
    ready_pct = 100;
    for (int r = 0; r < 8; r++) p1_run(32, UNIT, KIND_NORMAL, 1'b1, 1'b0);
    repeat (30) @(posedge clk);
    begin
      int mix[3];
      mix = '{UNIT, 4 * UNIT, UNIT / 8};
      for (int m = 0; m < 3; m++) begin
        int unsigned edge_count;
        edge_count = (m == 2) ? 256 : (m == 1) ? 8 : 32;
        for (int r = 0; r < 12; r++) begin
          // exact widths, START runs
          logic [47:0] smp[$];
          smp.delete();
          for (int i = 0; i < 32; i++) begin
            smp.push_back(rand_sample());
            s1_q.push_back('{data: 192'(smp[i]), last: (i == 31), user: 1'b0, default: '0});
          end
          for (int unsigned k = 1; k <= edge_count; k++) begin
            logic [31:0] word;
            word = 32'(k * mix[m]);
            word[POS_START] = (k == 1);
            word[POS_LAST] = (k == edge_count);
            w1_q.push_back(word);
            p1_expect(ref_out(smp, (k - 1) * mix[m], k * mix[m]), k == edge_count, 1'b0);
          end
        end
      end
    end
    while (!(o1_valid && o1_ready && gate1)) @(posedge clk);
    @(negedge clk);
    rate_check = 1'b1;
    while (s1_q.size() != 0) @(posedge clk);
    @(negedge clk);
    rate_check = 1'b0;
    wait_drained(20000);
    $display("pass 1 sustained: %0d cycles, %0d samples, %0d outputs, %0d engine cycles idle", rate_cycles, rate_samples,
             rate_outputs, rate_idle);
    if (rate_idle > 0) begin
      $error("pass 1: the engine was idle in %0d cycles of sustained traffic", rate_idle);
      errors++;
    end

    // pass 2, all lanes on, then one lane with errors
    valid_pct = 80;
    ready_pct = 80;
    p2_frame(LANES, 40, 70, 1'b0);
    wait_drained(200000);
    $display("pass 2 frame, %0d lanes: %0d outputs", LANES, out2_count);
    p2_frame(1, 45, 100, 1'b1);
    wait_drained(200000);
    $display("pass 2 frame, 1 lane, errors: %0d outputs, %0d run errors", out2_count, err2_seen);
    valid_pct = 100;
    ready_pct = 100;
    // Fewer lanes than built: half of a four-lane build, else one
    p2_frame(PART_LANES, 70, 20, 1'b0);
    wait_drained(200000);
    $display("pass 2 frame, %0d lanes, one tile row: %0d outputs", PART_LANES, out2_count);
    p2_frame(LANES, 33, 96, 1'b0);
    while (!(o2_valid && o2_ready && gate2)) @(posedge clk);
    @(negedge clk);
    rate_check2 = 1'b1;
    while (s2_q.size() != 0) @(posedge clk);
    @(negedge clk);
    rate_check2 = 1'b0;
    wait_drained(200000);
    $display("pass 2 sustained: %0d cycles, %0d samples, %0d engine cycles idle", rate_cycles2, rate_samples2, rate_idle2);
    $display("pass 2 frame, %0d lanes, no stalls: %0d outputs", LANES, out2_count);

    // Pass-2 edges in the frame's last sample row, 4095
    valid_pct = 80;
    ready_pct = 80;
    begin
      int errors_before;
      errors_before = err2_seen;
      p2_top_rows(3);
      wait_drained(400000);
      $display("pass 2 edges in row 4095: %0d outputs, %0d run errors", out2_count, err2_seen - errors_before);
      if (err2_seen != errors_before) begin
        $error("pass 2: run error on a run that closes in row 4095");
        errors++;
      end
    end

    // Pass-2 columns that fail and start again
    for (int f = 0; f < 4; f++) begin
      p2_restarts();
      wait_drained(200000);
    end
    $display("pass 2 runs after failed runs: %0d outputs, %0d run errors", out2_count, err2_seen);

    // Reset in mid-traffic. The sources restart, pass 1 drops samples up to
    // the next frame start, and neither lane takes a transfer during reset
    // or in the first cycle after it.
    valid_pct = 80;
    ready_pct = 80;
    for (int r = 0; r < 6; r++) p1_run($urandom_range(32, 8), 2000 + $urandom_range(9000), KIND_NORMAL, 1'b0, r == 5);
    p2_frame(LANES, 40, 64, 1'b0);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    s1_q.delete();
    w1_q.delete();
    e1_q.delete();
    s2_q.delete();
    w2_q.delete();
    e2_q.delete();
    err1_want = err1_seen;
    err2_want = err2_seen;
    done1_want = done1_seen;
    done2_want = done2_seen;
    p1_frame_first = 1'b1;
    p1_frame_open = 1'b0;
    p2_frame_first = 1'b1;
    repeat (3) @(posedge clk);
    if (s1_ready || w1_ready || s2_ready || w2_ready || o1_valid || o2_valid) begin
      $error("a lane port is active during reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 3; i++) s1_q.push_back('{data: 192'(rand_sample()), last: (i == 2), user: 1'b0, default: '0});
    for (int r = 0; r < 6; r++) p1_run($urandom_range(32, 8), 2000 + $urandom_range(9000), KIND_NORMAL, 1'b1, r == 5);
    p2_frame(LANES, 40, 64, 1'b0);
    @(posedge clk);
    if (s1_ready || w1_ready || s2_ready || w2_ready) begin
      $error("a lane takes a transfer in the first cycle after reset");
      errors++;
    end
    wait_drained(200000);
    $display("reset in traffic: pass 1 %0d outputs, pass 2 %0d outputs", out1_count, out2_count);

    if (err1_seen != err1_want || err2_seen != err2_want) begin
      $error("run errors: pass 1 %0d of %0d, pass 2 %0d of %0d", err1_seen, err1_want, err2_seen, err2_want);
      errors++;
    end
    if (done1_seen != done1_want || done2_seen != done2_want) begin
      $error("frame ends: pass 1 %0d of %0d, pass 2 %0d of %0d", done1_seen, done1_want, done2_seen, done2_want);
      errors++;
    end
    $display("pass 1 engine: %0d splits, %0d holds, %0d samples dropped, %0d left edges primed", seen_split1, seen_hold1,
             seen_skip1, seen_prime1);
    $display("pass 2 engine: %0d splits, %0d holds, %0d left edges alone, %0d empty segments, %0d left edges primed",
             seen_split2, seen_hold2, seen_left_only2, seen_empty2, seen_prime2);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
