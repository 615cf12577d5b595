// Accumulate-and-emit engine of one lane. Each cycle it compares the head
// entry's right edge with the head sample and takes the sample whole, splits it
// between the closing output and the next one, or emits and holds it. Each
// component keeps A, the open output's sum up to the left edge of the current
// sample less the part of that sample before the output's left edge, so every
// step needs one product: the emitted sum is A + s k and the new A is A + s 4096,
// s 4096 - s k or -s k. Pass 2 keeps A and the run state for each column context.
module rsmp_accum
  import rsmp_pkg::*;
#(
  parameter int PASS = 1,
  parameter int ENTRY_DEPTH = 8,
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
  localparam int PRODUCT_W = 24;

  // Entry queue layout, pass-2 fields on top. The edge fraction is kept in 12
  // bits, with 0 standing for a whole sample (4096).
  localparam int E_ES = 0;
  localparam int E_EF = 12;
  localparam int E_TAG = 24;
  localparam int E_LAST = 25;
  localparam int E_EOF = 26;
  localparam int E_OPEN = 27;
  localparam int E_ERR = 28;
  localparam int E_LS = 29;
  localparam int E_LF = 41;
  localparam int E_SEGEND = 53;
  localparam int E_NOEDGE = 54;
  localparam int E_CTX = 55;
  localparam int E_W = (PASS == 1) ? 53 : 55 + CTX_W;
  localparam int R_W = RECIP_W + SHIFT_W;

  // ---------------------------------------------------------------------------
  // Entry queue

  logic [E_W-1:0] eq [ENTRY_DEPTH];
  logic [E_W-1:0] ent_word;
  logic pop_h;

  assign ent_word = E_W'({ent_ctx[CTX_W-1:0], ent_noedge, ent_segend, ent_lf, ent_ls, ent_err, ent_open, ent_eof,
                          ent_last, ent_tag, ent_ef[11:0], ent_es});

  // An entry is written when the front end issues it, and its reciprocal
  // joins it from the divider in order a fixed time later. Both share one
  // read select, so the slots never move.
  localparam int PTR_W = (ENTRY_DEPTH > 1) ? $clog2(ENTRY_DEPTH) : 1;
  localparam int COUNT_W = $clog2(ENTRY_DEPTH + 1);

  logic [R_W-1:0] rq [ENTRY_DEPTH];
  logic [PTR_W-1:0] eq_write;
  logic [PTR_W-1:0] rq_write;
  logic [ENTRY_DEPTH-1:0] read_select;
  logic [COUNT_W-1:0] eq_count;
  logic [COUNT_W-1:0] rq_count;

  function automatic logic [PTR_W-1:0] advance(logic [PTR_W-1:0] pointer);
    return (32'(pointer) == ENTRY_DEPTH - 1) ? '0 : pointer + PTR_W'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_write <= '0;
      rq_write <= '0;
      read_select <= ENTRY_DEPTH'(1);
      eq_count <= '0;
      rq_count <= '0;
    end else begin
      if (ent_valid) begin
        eq_write <= advance(eq_write);
      end
      if (rcp_valid) begin
        rq_write <= advance(rq_write);
      end
      if (pop_h) begin
        read_select <= ENTRY_DEPTH'({read_select, read_select[ENTRY_DEPTH-1]});
      end
      eq_count <= eq_count + COUNT_W'(ent_valid) - COUNT_W'(pop_h);
      rq_count <= rq_count + COUNT_W'(rcp_valid) - COUNT_W'(pop_h);
    end
  end

  always_ff @(posedge clk) begin
    if (ent_valid) begin
      eq[eq_write] <= ent_word;
    end
    if (rcp_valid) begin
      rq[rq_write] <= {rcp_shift, rcp_recip};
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

  logic [E_W-1:0] h_entry;
  logic [R_W-1:0] h_rcp;
  logic [E_W-1:0] next_entry;
  logic [ENTRY_DEPTH-1:0] next_select;
  logic [ENTRY_DEPTH-1:0] write_select;
  logic write_at_head;
  logic write_at_next;

  // The read pointer is kept one-hot, so each flop enables a single slot
  // instead of steering every bit of the multiplexer.
  assign next_select = ENTRY_DEPTH'({read_select, read_select[ENTRY_DEPTH-1]});

  always_comb begin
    next_entry = '0;
    h_rcp = '0;
    for (int slot = 0; slot < ENTRY_DEPTH; slot++) begin
      write_select[slot] = (32'(eq_write) == slot);
      if (next_select[slot]) begin
        next_entry = next_entry | eq[slot];
      end
      if (read_select[slot]) begin
        h_rcp = h_rcp | rq[slot];
      end
    end
  end

  // Head entry prefetch. The decision reads the head from a register that
  // follows the queue slot under read_select, so a pop only selects the next
  // entry. A word written into the slot that becomes the head is taken from the
  // input, and a slot not yet written is only read while h_valid is low.
  assign write_at_head = ent_valid & ((write_select & read_select) != '0);
  assign write_at_next = ent_valid & ((write_select & next_select) != '0);

  always_ff @(posedge clk) begin
    if (pop_h) begin
      h_entry <= write_at_next ? ent_word : next_entry;
    end else if (write_at_head) begin
      h_entry <= ent_word;
    end
  end
  assign h_valid = (rq_count != '0);
  assign h_es = h_entry[E_ES +: 12];
  assign h_ef = {h_entry[E_EF +: 12] == 12'd0, h_entry[E_EF +: 12]};
  assign h_tag = h_entry[E_TAG];
  assign h_last = h_entry[E_LAST];
  assign h_eof = h_entry[E_EOF];
  assign h_open = h_entry[E_OPEN];
  assign h_err = h_entry[E_ERR];
  assign h_ls = h_entry[E_LS +: 12];
  assign h_lf = h_entry[E_LF +: 12];
  assign h_recip = h_rcp[RECIP_W-1:0];
  assign h_shift = h_rcp[RECIP_W +: SHIFT_W];

  // ---------------------------------------------------------------------------
  // Sample queue

  logic [3:0] sq_count;
  logic pop_s;
  logic push_s;
  logic [2:0] push_count;

  logic s_valid;
  logic [47:0] s_data;
  logic s_last;
  logic [CTX_W-1:0] s_ctx;
  logic [4:0] s_idx;
  logic [6:0] s_trow;
  logic s_trow_last;
  logic s_seglast;

  if (PASS == 1) begin : g_in1
    logic [48:0] sq [2];
    logic synced;

    // After reset, samples are dropped up to the first one of a frame.
    assign push_s = smp_valid & smp_ready & (synced | smp_user);
    assign push_count = 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        synced <= 1'b0;
      end else if (smp_valid && smp_ready && smp_user) begin
        synced <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push_s && sq_count - 4'(pop_s) == 4'd0) begin
        sq[0] <= {smp_last, smp_data[47:0]};
      end else if (pop_s) begin
        sq[0] <= sq[1];
      end
      if (push_s) begin
        sq[1] <= {smp_last, smp_data[47:0]};
      end
    end

    assign s_data = sq[0][47:0];
    assign s_last = sq[0][48];
    assign s_ctx = '0;
    assign s_idx = '0;
    assign s_trow = '0;
    assign s_trow_last = 1'b0;
    assign h_segend = 1'b0;
    assign h_noedge = 1'b0;
    assign h_ctx = '0;
  end else begin : g_in2
    // Two words of four samples, with the segment position kept once a word.
    // The head sample is picked from word 0 by its place in the word.
    // The samples stay in the slot they were written to, and a head pointer
    // names word 0, so their write enables depend on the push alone. Only the
    // narrow position fields shift. The data select uses its own copy of the
    // place, because the shared one is on the pop path.
    logic [191:0] wq_data [2];
    logic [CTX_W-1:0] wq_ctx [2];
    logic [2:0] wq_index [2];
    logic [6:0] wq_trow [2];
    logic wq_trow_last [2];
    logic [1:0] wq_valid;
    logic [1:0] place;
    logic [1:0] data_place;
    logic data_head;
    logic data_tail;
    logic [2:0] word_index;
    logic head_done;
    logic [1:0] kept;
    logic to_second;

    assign push_s = smp_valid & smp_ready;
    assign push_count = 3'd4;
    assign head_done = pop_s & (place == 2'd3);
    assign kept = head_done ? {1'b0, wq_valid[1]} : wq_valid;
    assign to_second = kept[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_index <= '0;
        wq_valid <= '0;
        place <= '0;
        data_place <= '0;
        data_head <= 1'b0;
        data_tail <= 1'b0;
      end else begin
        if (push_s) begin
          word_index <= smp_last ? 3'd0 : word_index + 3'd1;
          data_tail <= !data_tail;
        end
        wq_valid <= kept | {push_s & to_second, push_s & !to_second};
        if (pop_s) begin
          place <= place + 2'd1;
          data_place <= data_place + 2'd1;
        end
        if (head_done) begin
          data_head <= !data_head;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_s) begin
        wq_data[data_tail] <= smp_data;
      end
    end

    always_ff @(posedge clk) begin
      if (push_s && !to_second) begin
        wq_ctx[0] <= smp_ctx[CTX_W-1:0];
        wq_index[0] <= word_index;
        wq_trow[0] <= smp_trow;
        wq_trow_last[0] <= smp_trow_last;
      end else if (head_done) begin
        wq_ctx[0] <= wq_ctx[1];
        wq_index[0] <= wq_index[1];
        wq_trow[0] <= wq_trow[1];
        wq_trow_last[0] <= wq_trow_last[1];
      end
      if (push_s && to_second) begin
        wq_ctx[1] <= smp_ctx[CTX_W-1:0];
        wq_index[1] <= word_index;
        wq_trow[1] <= smp_trow;
        wq_trow_last[1] <= smp_trow_last;
      end
    end

    assign s_data = wq_data[data_head][48*data_place +: 48];
    assign s_last = 1'b0;
    assign s_ctx = wq_ctx[0];
    assign s_idx = {wq_index[0], place};
    assign s_trow = wq_trow[0];
    assign s_trow_last = wq_trow_last[0];
    assign h_segend = h_entry[E_SEGEND];
    assign h_noedge = h_entry[E_NOEDGE];
    assign h_ctx = h_entry[E_CTX +: CTX_W];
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

  assign s_valid = (sq_count != 4'd0);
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

  // A run whose left edge has a fraction and whose first right edge lies in
  // the same sample takes one extra cycle (prime), in which A becomes -s lf
  // and the sample stays. The close then follows as usual.
  logic take;
  logic prime;
  logic start;
  logic lead;
  logic emit_last;
  logic emit_eof;
  logic [CTX_W-1:0] work_ctx;
  logic fail;

  logic frame_first;
  logic zpend;
  logic zpend_next;
  logic zpend_eof;
  logic zpend_eof_next;
  logic [CTX_W-1:0] zpend_ctx;
  logic [CTX_W-1:0] zpend_ctx_next;

  logic fin;
  logic pass_idle;

  if (PASS == 1) begin : g_dec1
    // Edges end at 0xFFFFFF, so no run needs a sample past index 4095
    logic [11:0] index;
    logic [11:0] index_next;
    logic opened;
    logic opened_next;
    logic sdrop;
    logic sdrop_next;

    assign fin = (h_es == index);
    assign work_ctx = '0;

    always_comb begin
      pop_h = 1'b0;
      pop_s = 1'b0;
      take = 1'b0;
      prime = 1'b0;
      start = 1'b0;
      emit = 1'b0;
      zemit = 1'b0;
      marker = 1'b0;
      emit_last = 1'b0;
      emit_eof = 1'b0;
      fail = 1'b0;
      lead = 1'b0;
      index_next = index;
      opened_next = opened;
      sdrop_next = sdrop;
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
        if (!opened && index != h_ls) begin
          // before the left edge
          pop_s = 1'b1;
          index_next = index + 12'd1;
          if (s_last) begin
            zpend_next = 1'b1;
            zpend_eof_next = h_eof;
            pop_h = 1'b1;
            index_next = '0;
            fail = 1'b1;
          end
        end else if (!opened && h_lf != 12'd0 && fin) begin
          prime = 1'b1;
          opened_next = 1'b1;
        end else if (!fin) begin
          // take whole
          take = 1'b1;
          start = !opened;
          pop_s = 1'b1;
          index_next = index + 12'd1;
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
          start = !opened;
          emit_last = h_last;
          emit_eof = h_eof;
          pop_h = 1'b1;
          opened_next = !h_last;
          if (h_tag) begin
            // split
            pop_s = 1'b1;
            index_next = index + 12'd1;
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
    logic [FLAGS-1:0] fresh;
    logic [FLAGS-1:0] fresh_next;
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
    logic s_fresh;
    logic carried;
    logic entry_only;
    logic is_empty;
    logic opening;
    logic eof_wait;
    logic eof_wait_next;
    logic restart;

    assign hc = h_ctx;
    assign sc = s_ctx;
    assign index = {s_trow, s_idx};
    assign h_opened = opened[hc];
    assign h_failed = failed[hc];
    assign s_opened = opened[sc];
    assign s_failed = failed[sc];
    assign is_empty = h_noedge & !h_open;
    assign entry_only = h_valid & !seg_done & !is_empty & (h_err | (!h_open & (h_failed | !h_opened)));

    // A column takes its samples from row 0 until its first word arrives,
    // because a START run has its left edge at 0.0 and its START word can come
    // after EMPTY segments. A left edge at 0.0 then finds A already summed.
    assign s_fresh = fresh[sc];
    assign carried = s_fresh & (h_ls == 12'd0) & (h_lf == 12'd0) & (index != 12'd0);
    assign opening = h_open & !s_opened & !carried;

    // A START after a failed run has its left edge, 0.0, in samples that
    // the failed run consumed. Its first output is emitted as zero, and the
    // samples up to its first right edge are skipped.
    assign restart = opening & s_failed & (h_ls == 12'd0) & (h_lf == 12'd0) & (index != 12'd0);
    assign fin = !h_noedge & (h_es == index);

    // The frame ends with the lane's last segment. Where that segment's
    // column is still open, its zero output at the end of the last tile row
    // is the frame's last output, so the end waits for it (eof_wait).
    always_comb begin
      logic open_after;
      logic zero_done;
      pop_h = 1'b0;
      pop_s = 1'b0;
      take = 1'b0;
      prime = 1'b0;
      start = 1'b0;
      emit = 1'b0;
      zemit = 1'b0;
      marker = 1'b0;
      emit_last = 1'b0;
      emit_eof = 1'b0;
      fail = 1'b0;
      lead = 1'b0;
      work_ctx = sc;
      opened_next = opened;
      failed_next = failed;
      fresh_next = fresh;
      seg_done_next = seg_done;
      flush_next = flush;
      zpend_next = zpend;
      zpend_eof_next = zpend_eof;
      zpend_ctx_next = zpend_ctx;
      eof_wait_next = eof_wait;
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
          fresh_next[hc] = 1'b0;
          marker = h_eof;
          emit_eof = h_eof;
          seg_done_next = h_segend;
          if (h_err) begin
            failed_next[hc] = 1'b1;
          end
        end
      end else if (s_valid && (seg_done || (h_valid && is_empty))
                   && (seg_done || !h_eof || (s_opened && !s_failed) || credit_ok)) begin
        // samples after the segment's last edge, or of an EMPTY segment
        if (!seg_done) begin
          pop_h = 1'b1;
          if (h_eof) begin
            if (s_opened && !s_failed) begin
              eof_wait_next = 1'b1;
            end else begin
              marker = 1'b1;
              emit_eof = 1'b1;
            end
          end
        end
        pop_s = 1'b1;
        take = (s_opened & !s_failed) | s_fresh;
        lead = s_fresh & (index == 12'd0);
        seg_done_next = !s_seglast;
        open_after = s_opened & !s_failed;
      end else if (h_valid && s_valid) begin
        if (opening && index != h_ls && !(restart && fin)) begin
          // before the left edge
          pop_s = 1'b1;
          if (s_seglast) begin
            zpend_next = 1'b1;
            zpend_eof_next = 1'b0;
            zpend_ctx_next = sc;
            failed_next[sc] = 1'b1;
            flush_next = 1'b1;
            zero_done = 1'b1;
            fail = 1'b1;
          end
        end else if (opening && h_lf != 12'd0 && fin) begin
          prime = 1'b1;
          opened_next[sc] = 1'b1;
          failed_next[sc] = 1'b0;
        end else if (!fin) begin
          // take whole
          take = 1'b1;
          start = opening;
          pop_s = 1'b1;
          opened_next[sc] = 1'b1;
          failed_next[sc] = 1'b0;
          open_after = 1'b1;
          if (h_noedge) begin
            pop_h = 1'b1;
            seg_done_next = !s_seglast;
            eof_wait_next = eof_wait | h_eof;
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
          zemit = restart;
          start = opening;
          emit_last = h_last;
          emit_eof = h_eof & h_last;
          eof_wait_next = eof_wait | (h_eof & !h_last);
          pop_h = 1'b1;
          opened_next[sc] = !h_last;
          failed_next[sc] = 1'b0;
          open_after = !h_last;
          if (h_tag) begin
            pop_s = 1'b1;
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
          end
        end
      end

      fresh_next = fresh_next & ~(opened_next | failed_next);

      // A column still in a run at the end of its last tile row fails, and
      // every context is cleared for the next group of columns.
      if (pop_s && s_seglast && s_trow_last) begin
        if (open_after && !zero_done) begin
          zpend_next = 1'b1;
          zpend_eof_next = eof_wait_next;
          zpend_ctx_next = sc;
          eof_wait_next = 1'b0;
          fail = 1'b1;
        end
        opened_next[sc] = 1'b0;
        failed_next[sc] = 1'b0;
        fresh_next[sc] = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        opened <= '0;
        failed <= '0;
        fresh <= '1;
        seg_done <= 1'b0;
        flush <= 1'b0;
        eof_wait <= 1'b0;
      end else begin
        opened <= opened_next;
        failed <= failed_next;
        fresh <= fresh_next;
        seg_done <= seg_done_next;
        flush <= flush_next;
        eof_wait <= eof_wait_next;
      end
    end

    assign pass_idle = (opened == '0) && !seg_done && !flush && !eof_wait;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zpend <= 1'b0;
      zpend_eof <= 1'b0;
      zpend_ctx <= '0;
      frame_first <= 1'b1;
    end else begin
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
  // Decision register

  // A step either adds s 4096 (k = 4096) or loads base - s k, with base s 4096
  // or zero. A run that opens on a left edge with a fraction loads with
  // k = lf. One that opens at a sample boundary loads s 4096 (k = 0), or emits
  // s k alone, so A never needs clearing.
  logic step;
  logic step_add;
  logic step_load;
  logic step_fresh;
  logic step_hold;
  logic [12:0] step_k;

  assign step = take | prime | emit | zemit | marker;
  assign step_add = take & !start & !lead;
  assign step_load = (take & start) | lead | prime | emit;
  assign step_fresh = start & (h_lf == 12'd0);
  assign step_hold = prime | (emit & !h_tag);

  always_comb begin
    step_k = 13'd4096;
    if (prime || (start && h_lf != 12'd0)) begin
      step_k = {1'b0, h_lf};
    end else if (emit) begin
      step_k = h_ef;
    end else if (lead || (take && start)) begin
      step_k = 13'd0;
    end
  end

  logic d_valid;
  logic d_emit;
  logic d_zero;
  logic d_marker;
  logic d_add;
  logic d_load;
  logic d_fresh;
  logic d_hold;
  logic [12:0] d_k;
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
      d_emit <= 1'b0;
      d_add <= 1'b0;
      d_load <= 1'b0;
      d_zero <= 1'b0;
      d_marker <= 1'b0;
    end else begin
      d_valid <= step;
      d_emit <= emit | zemit | marker;
      d_add <= step_add;
      d_load <= step_load;
      d_zero <= zemit | marker;
      d_marker <= marker;
    end
  end

  // Data stages carry no enable, since only a valid step reads them
  always_ff @(posedge clk) begin
    d_fresh <= step_fresh;
    d_hold <= step_hold;
    d_k <= step_k;
    d_sample <= s_data;
    d_ctx <= work_ctx;
    d_recip <= h_recip;
    d_shift <= h_shift;
    d_last <= emit_last;
    d_user <= frame_first & (emit | zemit);
    d_eof <= emit_eof;
  end

  // ---------------------------------------------------------------------------
  // Products

  logic m_valid;
  logic m_emit;
  logic m_zero;
  logic m_marker;
  logic m_add;
  logic m_load;
  logic m_fresh;
  logic [PRODUCT_W-1:0] m_product [4];
  logic [11:0] m_base [4];
  logic [RECIP_W-1:0] m_recip;
  logic [SHIFT_W-1:0] m_shift;
  logic m_last;
  logic m_user;
  logic m_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_emit <= 1'b0;
      m_add <= 1'b0;
      m_load <= 1'b0;
      m_zero <= 1'b0;
      m_marker <= 1'b0;
    end else begin
      m_valid <= d_valid;
      m_emit <= d_valid & d_emit;
      m_add <= d_valid & d_add;
      m_load <= d_valid & d_load;
      m_zero <= d_zero;
      m_marker <= d_marker;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      m_product[k] <= PRODUCT_W'(d_sample[12*k +: 12] * d_k);
      m_base[k] <= d_hold ? 12'd0 : d_sample[12*k +: 12];
    end
    m_fresh <= d_fresh;
    m_recip <= d_recip;
    m_shift <= d_shift;
    m_last <= d_last;
    m_user <= d_user;
    m_eof <= d_eof;
  end

  // ---------------------------------------------------------------------------
  // Open sums

  // A wraps modulo 2^36. Every emitted sum A + s k is exact and below 2^36,
  // so A needs no sign bit.
  logic [SUM_W-1:0] acc [4];
  logic [SUM_W-1:0] acc_sum [4];
  logic [SUM_W-1:0] acc_rest [4];
  logic [SUM_W-1:0] acc_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      acc_sum[k] = acc[k] + SUM_W'(m_product[k]);
      acc_rest[k] = SUM_W'({m_base[k], 12'd0}) - SUM_W'(m_product[k]);
    end
  end

  if (PASS == 1) begin : g_sum1
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        acc_next[k] = m_add ? acc_sum[k] : m_load ? acc_rest[k] : acc[k];
      end
    end

    always_ff @(posedge clk) begin
      acc <= acc_next;
    end
  end else begin : g_sum2
    // The working copy in acc is the only one that the loop touches. A step
    // for another column swaps contexts one cycle ahead, while it is in the
    // product stage: the step now in the add stage finishes into the array
    // and the new column's A is read from it.
    logic [4*SUM_W-1:0] saved [CTX];
    logic [CTX_W-1:0] acc_ctx;
    logic swap;
    logic [4*SUM_W-1:0] loaded;

    assign swap = d_valid & (d_add | d_load) & (d_ctx != acc_ctx);
    assign loaded = saved[d_ctx];

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        acc_next[k] = m_add ? acc_sum[k] : m_load ? acc_rest[k] : acc[k];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_ctx <= '0;
      end else if (swap) begin
        acc_ctx <= d_ctx;
      end
    end

    always_ff @(posedge clk) begin
      if (swap) begin
        saved[acc_ctx] <= {acc_next[3], acc_next[2], acc_next[1], acc_next[0]};
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        acc[k] <= swap ? loaded[SUM_W*k +: SUM_W] : acc_next[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= m_emit;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (m_zero) begin
        sum_data[SUM_W*k +: SUM_W] <= '0;
      end else if (m_fresh) begin
        sum_data[SUM_W*k +: SUM_W] <= SUM_W'(m_product[k]);
      end else begin
        sum_data[SUM_W*k +: SUM_W] <= acc_sum[k];
      end
    end
    sum_recip <= m_recip;
    sum_shift <= m_shift;
    sum_last <= m_last;
    sum_user <= m_user;
    sum_eof <= m_eof;
    sum_marker <= m_marker;
  end

  // ---------------------------------------------------------------------------
  // Checks

  // The checks wait for a flag that is clear at power-up and set by the first
  // reset, so they skip the arbitrary state ahead of that reset. The flag feeds
  // only the checks, and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  a_entry_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(ent_valid && 32'(eq_count) == ENTRY_DEPTH && !pop_h))
    else $error("entry queue overflow");
  a_recip_order: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) rq_count <= eq_count)
    else $error("reciprocal without its entry");
  a_same_column: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop_h && pop_s && h_ctx != s_ctx))
    else $error("entry and sample of different columns");
  a_sample_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(push_s && sq_count > 4'(SQ_DEPTH) - 4'(push_count)))
    else $error("sample queue overflow");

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
      moved <= pop_h | pop_s | prime | emit | zemit | marker;
    end
  end

  assign moving = moved | d_valid | m_valid | sum_valid | (smp_ready != (sq_count <= 4'(SQ_DEPTH) - 4'(push_count)));
  assign busy = (eq_count != '0) || (rq_count != '0) || (sq_count != 4'd0) || !pass_idle || zpend || d_valid || m_valid || sum_valid;
  assign err_pulse = fail;

endmodule
