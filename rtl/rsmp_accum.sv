// Accumulate-and-emit engine of one lane. Each cycle it compares the head
// entry's right edge with the head sample and takes the sample whole, splits it
// between the closing output and the next one, or emits and holds it. The
// coverages are registered, multiplied by the sample in the next stage and
// added into the open sums with clear-on-emit in the third, so only the
// decision and the 36-bit add are loops. Pass 2 keeps the open sums and the run
// state for each column context.
module rsmp_accum
  import rsmp_pkg::*;
#(
  parameter int PASS = 1,
  parameter int ENTRY_DEPTH = 9,
  parameter int OUT_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  // entries from the front end, and their reciprocals from the divider
  input  logic ent_valid,
  input  logic [11:0] ent_es,
  input  logic [12:0] ent_ef,
  input  logic ent_tag,
  input  logic ent_last,
  input  logic ent_eof,
  input  logic ent_segend,
  input  logic ent_open,
  input  logic ent_noedge,
  input  logic ent_err,
  input  logic [11:0] ent_ls,
  input  logic [11:0] ent_lf,
  input  logic [3:0] ent_ctx,
  input  logic rcp_valid,
  input  logic [RECIP_W-1:0] rcp_recip,
  input  logic [SHIFT_W-1:0] rcp_shift,
  output logic ent_pop,

  // samples
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [191:0] smp_data,
  input  logic smp_last,
  input  logic smp_user,
  input  logic [3:0] smp_ctx,
  input  logic [6:0] smp_trow,
  input  logic smp_trow_last,

  // emitted sums towards the normalizer
  output logic sum_valid,
  output logic [4*SUM_W-1:0] sum_data,
  output logic [RECIP_W-1:0] sum_recip,
  output logic [SHIFT_W-1:0] sum_shift,
  output logic sum_last,
  output logic sum_user,
  output logic sum_eof,
  output logic sum_marker,
  input  logic out_pop,

  // status
  output logic moving,
  output logic busy,
  output logic err_pulse
);

  localparam int CTX = (PASS == 1) ? 1 : CONTEXTS;
  localparam int CTX_W = (CTX > 1) ? $clog2(CTX) : 1;
  localparam int SQ_DEPTH = (PASS == 1) ? 2 : 8;
  localparam int CREDIT_W = $clog2(OUT_DEPTH + 1);

  // Entry queue layout, pass-2 fields on top
  localparam int E_ES = 0;
  localparam int E_EF = 12;
  localparam int E_TAG = 25;
  localparam int E_LAST = 26;
  localparam int E_EOF = 27;
  localparam int E_OPEN = 28;
  localparam int E_ERR = 29;
  localparam int E_LS = 30;
  localparam int E_LF = 42;
  localparam int E_SEGEND = 54;
  localparam int E_NOEDGE = 55;
  localparam int E_CTX = 56;
  localparam int E_W = (PASS == 1) ? 54 : 56 + CTX_W;
  localparam int R_W = RECIP_W + SHIFT_W;

  // Sample queue layout: pass 1 keeps vin_tlast, pass 2 the segment position
  localparam int S_LAST = 48;
  localparam int S_CTX = 48;
  localparam int S_IDX = S_CTX + CTX_W;
  localparam int S_TROW = S_IDX + 5;
  localparam int S_TROW_LAST = S_TROW + 7;
  localparam int S_W = (PASS == 1) ? 49 : S_TROW_LAST + 1;

  // ---------------------------------------------------------------------------
  // Entry queue

  logic [E_W-1:0] eq [ENTRY_DEPTH];
  logic [ENTRY_DEPTH-1:0] eq_valid;
  logic [E_W-1:0] ent_word;
  logic pop_h;

  assign ent_word = E_W'({ent_ctx[CTX_W-1:0], ent_noedge, ent_segend, ent_lf, ent_ls, ent_err, ent_open, ent_eof,
                          ent_last, ent_tag, ent_ef, ent_es});

  // An entry is written when the front end issues it, and its reciprocal
  // joins it from the divider in order a fixed time later. Both queues shift
  // towards slot 0 on a pop, so the head is always a flop and a pop is a
  // two-way select per slot.
  logic [R_W-1:0] rq [ENTRY_DEPTH];
  logic [ENTRY_DEPTH-1:0] rq_valid;
  logic [ENTRY_DEPTH-1:0] eq_kept;
  logic [ENTRY_DEPTH-1:0] eq_fill;
  logic [ENTRY_DEPTH-1:0] rq_kept;
  logic [ENTRY_DEPTH-1:0] rq_fill;

  always_comb begin
    for (int k = 0; k < ENTRY_DEPTH; k++) begin
      logic below;
      eq_kept[k] = pop_h ? ((k + 1 < ENTRY_DEPTH) ? eq_valid[(k + 1) % ENTRY_DEPTH] : 1'b0) : eq_valid[k];
      below = pop_h ? eq_valid[k] : eq_valid[(k + ENTRY_DEPTH - 1) % ENTRY_DEPTH];
      eq_fill[k] = ent_valid & !eq_kept[k] & ((k == 0) | below);
      rq_kept[k] = pop_h ? ((k + 1 < ENTRY_DEPTH) ? rq_valid[(k + 1) % ENTRY_DEPTH] : 1'b0) : rq_valid[k];
      below = pop_h ? rq_valid[k] : rq_valid[(k + ENTRY_DEPTH - 1) % ENTRY_DEPTH];
      rq_fill[k] = rcp_valid & !rq_kept[k] & ((k == 0) | below);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= '0;
      rq_valid <= '0;
    end else begin
      eq_valid <= eq_kept | eq_fill;
      rq_valid <= rq_kept | rq_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRY_DEPTH; k++) begin
      if (eq_fill[k]) begin
        eq[k] <= ent_word;
      end else if (pop_h && k + 1 < ENTRY_DEPTH) begin
        eq[k] <= eq[(k + 1) % ENTRY_DEPTH];
      end
      if (rq_fill[k]) begin
        rq[k] <= {rcp_shift, rcp_recip};
      end else if (pop_h && k + 1 < ENTRY_DEPTH) begin
        rq[k] <= rq[(k + 1) % ENTRY_DEPTH];
      end
    end
  end

  assign ent_pop = pop_h;

  logic h_valid;
  logic [11:0] h_es;
  logic [12:0] h_ef;
  logic h_tag;
  logic h_last;
  logic h_eof;
  logic h_segend;
  logic h_open;
  logic h_noedge;
  logic h_err;
  logic [11:0] h_ls;
  logic [11:0] h_lf;
  logic [CTX_W-1:0] h_ctx;
  logic [RECIP_W-1:0] h_recip;
  logic [SHIFT_W-1:0] h_shift;

  assign h_valid = rq_valid[0];
  assign h_es = eq[0][E_ES +: 12];
  assign h_ef = eq[0][E_EF +: 13];
  assign h_tag = eq[0][E_TAG];
  assign h_last = eq[0][E_LAST];
  assign h_eof = eq[0][E_EOF];
  assign h_open = eq[0][E_OPEN];
  assign h_err = eq[0][E_ERR];
  assign h_ls = eq[0][E_LS +: 12];
  assign h_lf = eq[0][E_LF +: 12];
  assign h_recip = rq[0][RECIP_W-1:0];
  assign h_shift = rq[0][RECIP_W +: SHIFT_W];

  // ---------------------------------------------------------------------------
  // Sample queue

  logic [S_W-1:0] sq [SQ_DEPTH];
  logic [3:0] sq_count;
  logic pop_s;
  logic push_s;
  logic [S_W-1:0] push_word [4];
  logic [2:0] push_count;
  logic synced;
  logic [2:0] word_index;

  if (PASS == 1) begin : g_in1
    // After reset, samples are dropped up to the first one of a frame.
    assign push_s = smp_valid & smp_ready & (synced | smp_user);
    assign push_count = 3'd1;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        push_word[k] = '0;
      end
      push_word[0] = {smp_last, smp_data[47:0]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        synced <= 1'b0;
      end else if (smp_valid && smp_ready && smp_user) begin
        synced <= 1'b1;
      end
    end

    assign word_index = '0;
  end else begin : g_in2
    assign push_s = smp_valid & smp_ready;
    assign push_count = 3'd4;
    assign synced = 1'b1;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        push_word[k] = S_W'({smp_trow_last, smp_trow, word_index, 2'(k), smp_ctx[CTX_W-1:0], smp_data[48*k +: 48]});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_index <= '0;
      end else if (push_s) begin
        word_index <= smp_last ? 3'd0 : word_index + 3'd1;
      end
    end
  end

  // Ready from a flop, low during reset
  logic [3:0] sq_count_next;
  logic smp_ready_next;

  assign sq_count_next = sq_count - 4'(pop_s) + (push_s ? 4'(push_count) : 4'd0);
  assign smp_ready_next = (sq_count_next <= 4'(SQ_DEPTH) - 4'(push_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_count <= '0;
      smp_ready <= 1'b0;
    end else begin
      sq_count <= sq_count_next;
      smp_ready <= smp_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SQ_DEPTH; k++) begin
      logic [3:0] base;
      logic [3:0] slot;
      base = sq_count - 4'(pop_s);
      slot = 4'(k) - base;
      if (push_s && 4'(k) >= base && slot < 4'(push_count)) begin
        sq[k] <= push_word[slot[1:0]];
      end else if (pop_s && k + 1 < SQ_DEPTH) begin
        sq[k] <= sq[(k + 1) % SQ_DEPTH];
      end
    end
  end

  logic s_valid;
  logic [47:0] s_data;
  logic s_last;
  logic [CTX_W-1:0] s_ctx;
  logic [4:0] s_idx;
  logic [6:0] s_trow;
  logic s_trow_last;
  logic s_seglast;

  assign s_valid = (sq_count != 4'd0);
  assign s_data = sq[0][47:0];
  if (PASS == 1) begin : g_head1
    assign s_last = sq[0][S_LAST];
    assign s_ctx = '0;
    assign s_idx = '0;
    assign s_trow = '0;
    assign s_trow_last = 1'b0;
    assign h_segend = 1'b0;
    assign h_noedge = 1'b0;
    assign h_ctx = '0;
  end else begin : g_head2
    logic [S_W-1:0] head;
    logic [E_W-1:0] entry;
    assign head = sq[0];
    assign entry = eq[0];
    assign s_last = 1'b0;
    assign s_ctx = head[S_CTX +: CTX_W];
    assign s_idx = head[S_IDX +: 5];
    assign s_trow = head[S_TROW +: 7];
    assign s_trow_last = head[S_TROW_LAST];
    assign h_segend = entry[E_SEGEND];
    assign h_noedge = entry[E_NOEDGE];
    assign h_ctx = entry[E_CTX +: CTX_W];
  end
  assign s_seglast = (s_idx == 5'd31);

  // ---------------------------------------------------------------------------
  // Output credits

  logic [CREDIT_W-1:0] credits;
  logic credit_ok;
  logic emit;
  logic zemit;
  logic marker;

  assign credit_ok = (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(out_pop) - CREDIT_W'(emit || zemit || marker);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision

  logic take;
  logic [12:0] cov_close;
  logic [12:0] cov_rem;
  logic emit_last;
  logic emit_eof;
  logic [CTX_W-1:0] work_ctx;
  logic fail;

  logic [12:0] f;
  logic [12:0] f_next;
  logic frame_first;
  logic zpend;
  logic zpend_next;
  logic zpend_eof;
  logic zpend_eof_next;
  logic [CTX_W-1:0] zpend_ctx;
  logic [CTX_W-1:0] zpend_ctx_next;

  logic [12:0] f_eff;
  logic fin;
  logic [12:0] cov_whole;
  logic [12:0] cov_part;
  logic [12:0] cov_rest;

  logic pass_idle;

  if (PASS == 1) begin : g_dec1
    logic [11:0] index;
    logic [11:0] index_next;
    logic opened;
    logic opened_next;
    logic sdrop;
    logic sdrop_next;

    assign f_eff = opened ? f : {1'b0, h_lf};
    assign fin = (h_es == index);
    assign cov_whole = 13'd4096 - f_eff;
    assign cov_part = h_ef - f_eff;
    assign cov_rest = 13'd4096 - h_ef;
    assign work_ctx = '0;

    always_comb begin
      pop_h = 1'b0;
      pop_s = 1'b0;
      take = 1'b0;
      emit = 1'b0;
      zemit = 1'b0;
      marker = 1'b0;
      emit_last = 1'b0;
      emit_eof = 1'b0;
      cov_close = cov_whole;
      cov_rem = '0;
      fail = 1'b0;
      index_next = index;
      opened_next = opened;
      sdrop_next = sdrop;
      f_next = f;
      zpend_next = zpend;
      zpend_eof_next = zpend_eof;
      zpend_ctx_next = '0;

      if (zpend) begin
        // zero output for a run that failed on its samples
        if (credit_ok) begin
          zemit = 1'b1;
          emit_last = 1'b1;
          emit_eof = zpend_eof;
          zpend_next = 1'b0;
          zpend_eof_next = 1'b0;
        end
      end else if (sdrop) begin
        // samples after the LAST edge or after an error, up to vin_tlast
        if (s_valid) begin
          pop_s = 1'b1;
          if (s_last) begin
            sdrop_next = 1'b0;
            index_next = '0;
          end
        end
      end else if (h_valid && h_err && (opened || h_open)) begin
        // edge that does not rise
        if (credit_ok) begin
          zemit = 1'b1;
          emit_last = 1'b1;
          emit_eof = h_eof;
          pop_h = 1'b1;
          opened_next = 1'b0;
          sdrop_next = 1'b1;
          fail = 1'b1;
        end
      end else if (h_valid && !opened && !h_open) begin
        // words up to the next FIRST or START
        if (!h_eof || credit_ok) begin
          pop_h = 1'b1;
          marker = h_eof;
          emit_eof = h_eof;
        end
      end else if (h_valid && s_valid) begin
        if (index == 12'd4095) begin
          // the run's 4096th sample
          if (credit_ok) begin
            zemit = 1'b1;
            emit_last = 1'b1;
            emit_eof = h_eof;
            pop_h = 1'b1;
            opened_next = 1'b0;
            sdrop_next = 1'b1;
            fail = 1'b1;
          end
        end else if (!opened && index != h_ls) begin
          // before the left edge
          pop_s = 1'b1;
          index_next = index + 12'd1;
          f_next = '0;
          if (s_last) begin
            zpend_next = 1'b1;
            zpend_eof_next = h_eof;
            pop_h = 1'b1;
            index_next = '0;
            fail = 1'b1;
          end
        end else if (!fin) begin
          // take whole
          take = 1'b1;
          pop_s = 1'b1;
          index_next = index + 12'd1;
          f_next = '0;
          opened_next = 1'b1;
          if (s_last) begin
            zpend_next = 1'b1;
            zpend_eof_next = h_eof;
            pop_h = 1'b1;
            opened_next = 1'b0;
            index_next = '0;
            fail = 1'b1;
          end
        end else if (credit_ok) begin
          emit = 1'b1;
          emit_last = h_last;
          emit_eof = h_eof;
          cov_close = cov_part;
          pop_h = 1'b1;
          opened_next = !h_last;
          if (h_tag) begin
            // split
            pop_s = 1'b1;
            f_next = '0;
            index_next = index + 12'd1;
            cov_rem = h_last ? 13'd0 : cov_rest;
            if (h_last && s_last) begin
              index_next = '0;
            end else if (h_last) begin
              sdrop_next = 1'b1;
            end else if (s_last) begin
              zpend_next = 1'b1;
              zpend_eof_next = 1'b0;
              opened_next = 1'b0;
              index_next = '0;
              fail = 1'b1;
            end
          end else begin
            // emit and hold
            f_next = h_ef;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
        opened <= 1'b0;
        sdrop <= 1'b0;
      end else begin
        index <= index_next;
        opened <= opened_next;
        sdrop <= sdrop_next;
      end
    end

    assign pass_idle = !opened && !sdrop;
  end else begin : g_dec2
    // Sized to the whole index range, so that no read falls outside
    localparam int FLAGS = 2 ** CTX_W;
    logic [FLAGS-1:0] opened;
    logic [FLAGS-1:0] opened_next;
    logic [FLAGS-1:0] failed;
    logic [FLAGS-1:0] failed_next;
    logic seg_done;
    logic seg_done_next;
    logic flush;
    logic flush_next;
    logic [CTX_W-1:0] hc;
    logic [CTX_W-1:0] sc;
    logic [11:0] index;
    logic h_opened;
    logic h_failed;
    logic s_opened;
    logic s_failed;
    logic entry_only;
    logic is_empty;
    logic opening;

    assign hc = h_ctx;
    assign sc = s_ctx;
    assign index = {s_trow, s_idx};
    assign h_opened = opened[hc];
    assign h_failed = failed[hc];
    assign s_opened = opened[sc];
    assign s_failed = failed[sc];
    assign is_empty = h_noedge & !h_open;
    assign entry_only = h_valid & !seg_done & !is_empty & (h_err | (!h_open & (h_failed | !h_opened)));

    assign opening = h_open & !s_opened;
    assign f_eff = opening ? {1'b0, h_lf} : f;
    assign fin = !h_noedge & (h_es == index);
    assign cov_whole = 13'd4096 - f_eff;
    assign cov_part = h_ef - f_eff;
    assign cov_rest = 13'd4096 - h_ef;

    always_comb begin
      logic open_after;
      logic zero_done;
      pop_h = 1'b0;
      pop_s = 1'b0;
      take = 1'b0;
      emit = 1'b0;
      zemit = 1'b0;
      marker = 1'b0;
      emit_last = 1'b0;
      emit_eof = 1'b0;
      cov_close = cov_whole;
      cov_rem = '0;
      fail = 1'b0;
      work_ctx = sc;
      opened_next = opened;
      failed_next = failed;
      seg_done_next = seg_done;
      flush_next = flush;
      f_next = f;
      zpend_next = zpend;
      zpend_eof_next = zpend_eof;
      zpend_ctx_next = zpend_ctx;
      open_after = 1'b0;
      zero_done = 1'b0;

      if (zpend) begin
        work_ctx = zpend_ctx;
        if (credit_ok) begin
          zemit = 1'b1;
          emit_last = 1'b1;
          emit_eof = zpend_eof;
          zpend_next = 1'b0;
          zpend_eof_next = 1'b0;
        end
      end else if (flush) begin
        // rest of a failed segment's words
        if (h_valid && (!h_eof || credit_ok)) begin
          pop_h = 1'b1;
          marker = h_eof;
          emit_eof = h_eof;
          if (h_segend) begin
            flush_next = 1'b0;
          end
        end
      end else if (entry_only) begin
        work_ctx = hc;
        if (h_err && !h_failed && (h_opened || h_open)) begin
          // edge outside its segment, or not rising
          if (credit_ok) begin
            zemit = 1'b1;
            emit_last = 1'b1;
            emit_eof = h_eof;
            pop_h = 1'b1;
            opened_next[hc] = 1'b0;
            failed_next[hc] = 1'b1;
            seg_done_next = h_segend;
            fail = 1'b1;
          end
        end else if (!h_eof || credit_ok) begin
          // words of a failed or closed column
          pop_h = 1'b1;
          marker = h_eof;
          emit_eof = h_eof;
          seg_done_next = h_segend;
          if (h_err) begin
            failed_next[hc] = 1'b1;
          end
        end
      end else if (s_valid && (seg_done || (h_valid && is_empty))) begin
        // samples after the segment's last edge, or of an EMPTY segment
        if (!seg_done) begin
          pop_h = 1'b1;
        end
        pop_s = 1'b1;
        f_next = '0;
        take = s_opened & !s_failed;
        cov_close = 13'd4096 - f;
        seg_done_next = !s_seglast;
        open_after = s_opened & !s_failed;
      end else if (h_valid && s_valid) begin
        if (opening && index != h_ls) begin
          // before the left edge
          pop_s = 1'b1;
          f_next = '0;
          if (s_seglast) begin
            zpend_next = 1'b1;
            zpend_eof_next = 1'b0;
            zpend_ctx_next = sc;
            failed_next[sc] = 1'b1;
            flush_next = 1'b1;
            zero_done = 1'b1;
            fail = 1'b1;
          end
        end else if (!fin) begin
          // take whole
          take = 1'b1;
          pop_s = 1'b1;
          f_next = '0;
          opened_next[sc] = 1'b1;
          failed_next[sc] = 1'b0;
          open_after = 1'b1;
          if (h_noedge) begin
            pop_h = 1'b1;
            seg_done_next = !s_seglast;
          end else if (s_seglast) begin
            // the edge should have closed inside this segment
            zpend_next = 1'b1;
            zpend_eof_next = 1'b0;
            zpend_ctx_next = sc;
            opened_next[sc] = 1'b0;
            failed_next[sc] = 1'b1;
            flush_next = 1'b1;
            open_after = 1'b0;
            zero_done = 1'b1;
            fail = 1'b1;
          end
        end else if (credit_ok) begin
          emit = 1'b1;
          emit_last = h_last;
          emit_eof = h_eof;
          cov_close = cov_part;
          pop_h = 1'b1;
          opened_next[sc] = !h_last;
          failed_next[sc] = 1'b0;
          open_after = !h_last;
          if (h_tag) begin
            pop_s = 1'b1;
            f_next = '0;
            cov_rem = h_last ? 13'd0 : cov_rest;
            if (!s_seglast) begin
              seg_done_next = h_segend;
            end else if (!h_segend) begin
              // words left over at the segment end
              flush_next = 1'b1;
              if (!h_last) begin
                zpend_next = 1'b1;
                zpend_eof_next = 1'b0;
                zpend_ctx_next = sc;
                opened_next[sc] = 1'b0;
                failed_next[sc] = 1'b1;
                open_after = 1'b0;
                zero_done = 1'b1;
                fail = 1'b1;
              end
            end
          end else begin
            f_next = h_ef;
          end
        end
      end

      // A column still in a run at the end of its last tile row fails, and
      // every context is cleared for the next group of columns.
      if (pop_s && s_seglast && s_trow_last) begin
        if (open_after && !zero_done) begin
          zpend_next = 1'b1;
          zpend_eof_next = 1'b0;
          zpend_ctx_next = sc;
          fail = 1'b1;
        end
        opened_next[sc] = 1'b0;
        failed_next[sc] = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        opened <= '0;
        failed <= '0;
        seg_done <= 1'b0;
        flush <= 1'b0;
      end else begin
        opened <= opened_next;
        failed <= failed_next;
        seg_done <= seg_done_next;
        flush <= flush_next;
      end
    end

    assign pass_idle = (opened == '0) && !seg_done && !flush;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f <= '0;
      zpend <= 1'b0;
      zpend_eof <= 1'b0;
      zpend_ctx <= '0;
      frame_first <= 1'b1;
    end else begin
      f <= f_next;
      zpend <= zpend_next;
      zpend_eof <= zpend_eof_next;
      zpend_ctx <= zpend_ctx_next;
      if (emit_eof && (emit || zemit || marker)) begin
        frame_first <= 1'b1;
      end else if (emit || zemit) begin
        frame_first <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coverage register

  logic d_valid;
  logic [3:0] d_emit;
  logic d_zero;
  logic d_marker;
  logic [12:0] d_cov_close;
  logic [12:0] d_cov_rem;
  logic [47:0] d_sample;
  logic [CTX_W-1:0] d_ctx;
  logic [RECIP_W-1:0] d_recip;
  logic [SHIFT_W-1:0] d_shift;
  logic d_last;
  logic d_user;
  logic d_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_emit <= '0;
      d_zero <= 1'b0;
      d_marker <= 1'b0;
    end else begin
      d_valid <= take | emit | zemit | marker;
      d_emit <= {4{emit | zemit | marker}};
      d_zero <= zemit | marker;
      d_marker <= marker;
    end
  end

  always_ff @(posedge clk) begin
    if (take || emit || zemit || marker) begin
      d_cov_close <= (take || emit) ? cov_close : 13'd0;
      d_cov_rem <= cov_rem;
      d_sample <= s_data;
      d_ctx <= work_ctx;
      d_recip <= h_recip;
      d_shift <= h_shift;
      d_last <= emit_last;
      d_user <= frame_first & (emit | zemit);
      d_eof <= emit_eof;
    end
  end

  // ---------------------------------------------------------------------------
  // Products

  logic m_valid;
  logic [3:0] m_emit;
  logic m_zero;
  logic m_marker;
  logic [24:0] m_close [4];
  logic [24:0] m_rem [4];
  logic [CTX_W-1:0] m_ctx;
  logic [RECIP_W-1:0] m_recip;
  logic [SHIFT_W-1:0] m_shift;
  logic m_last;
  logic m_user;
  logic m_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_emit <= '0;
      m_zero <= 1'b0;
      m_marker <= 1'b0;
    end else begin
      m_valid <= d_valid;
      m_emit <= d_valid ? d_emit : 4'd0;
      m_zero <= d_zero;
      m_marker <= d_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      for (int k = 0; k < 4; k++) begin
        m_close[k] <= d_sample[12*k +: 12] * d_cov_close;
        m_rem[k] <= d_sample[12*k +: 12] * d_cov_rem;
      end
      m_ctx <= d_ctx;
      m_recip <= d_recip;
      m_shift <= d_shift;
      m_last <= d_last;
      m_user <= d_user;
      m_eof <= d_eof;
    end
  end

  // ---------------------------------------------------------------------------
  // Open sums

  logic [SUM_W-1:0] acc [CTX][4];
  logic [SUM_W-1:0] acc_close [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SUM_W-1:0] open_sum;
      open_sum = acc[0][k];
      for (int c = 1; c < CTX; c++) begin
        if (m_ctx == CTX_W'(c)) begin
          open_sum = acc[c][k];
        end
      end
      acc_close[k] = open_sum + SUM_W'(m_close[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CTX; c++) begin
        for (int k = 0; k < 4; k++) begin
          acc[c][k] <= '0;
        end
      end
    end else if (m_valid && !m_marker) begin
      for (int c = 0; c < CTX; c++) begin
        if (CTX == 1 || m_ctx == CTX_W'(c)) begin
          for (int k = 0; k < 4; k++) begin
            if (m_emit[k]) begin
              acc[c][k] <= m_zero ? '0 : SUM_W'(m_rem[k]);
            end else begin
              acc[c][k] <= acc_close[k];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= m_valid & m_emit[0];
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && m_emit[0]) begin
      for (int k = 0; k < 4; k++) begin
        sum_data[SUM_W*k +: SUM_W] <= m_zero ? '0 : acc_close[k];
      end
      sum_recip <= m_recip;
      sum_shift <= m_shift;
      sum_last <= m_last;
      sum_user <= m_user;
      sum_eof <= m_eof;
      sum_marker <= m_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ent_valid && eq_valid[ENTRY_DEPTH-1] && !pop_h))
        else $error("entry queue overflow");
      assert (!(rcp_valid && (rq_valid & ~eq_valid) != '0))
        else $error("reciprocal without its entry");
      assert (!(pop_h && pop_s && h_ctx != s_ctx))
        else $error("entry and sample of different columns");
      assert (!(push_s && sq_count > 4'(SQ_DEPTH) - 4'(push_count)))
        else $error("sample queue overflow");
    end
  end

  // ---------------------------------------------------------------------------
  // Status

  // The clock request is taken from flops, so that it reaches the root gate
  // early. The engine's decision only changes after it moved, or after an
  // event that the lane already counts (a sample, a reciprocal, a credit),
  // so its last move stands for it.
  logic moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= pop_h | pop_s | emit | zemit | marker;
    end
  end

  assign moving = moved | d_valid | m_valid | sum_valid | (smp_ready != (sq_count <= 4'(SQ_DEPTH) - 4'(push_count)));
  assign busy = (eq_valid != '0) || (rq_valid != '0) || (sq_count != 4'd0) || !pass_idle || zpend || d_valid || m_valid || sum_valid;
  assign err_pulse = fail;

endmodule
