// Pass-2 tile buffer: each frame-store word is written across the four banks
// of the filling half at its word index, and a round-robin reader hands one
// word a cycle to a lane with room, each lane taking its columns in context
// order. The fill side checks every address against the expected sequence
// (tile column, group, tile row, word). On a mismatch it takes the tile as
// complete and drops words up to a word 0 of a later tile of the frame, taking
// the tiles in between as complete too, and after the frame's last tile up to
// the next frame's first word, which word 255 of the last tile or word 1 of
// tile (0, 0) after it marks.
// The halves swap in the cycle of the last write or the last read, whichever
// is later.

module rsmp_tbuf_rd
  import rsmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic [LANES-1:0]     lane_mask,
  input  logic [2:0]           lanes_on,
  input  logic [11:0]          frame_width,
  input  logic [6:0]           frame_rows_last,
  input  logic [6:0]           frame_cols_last,
  input  logic                 frame_epoch,
  input  logic                 hold_start,
  input  logic                 restart,

  // frame-store read words from the port slice
  input  logic                 fs_valid,
  output logic                 fs_ready,
  input  logic [191:0]         fs_data,
  input  logic [21:0]          fs_addr,
  input  logic                 fs_last,

  // words to the lanes, lane_ready already qualified by the lane clock enable
  output logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_ready,
  output logic [LANES*192-1:0] lane_data,
  output logic [LANES-1:0]     lane_last,
  output logic [LANES-1:0]     lane_user,
  output logic [LANES*4-1:0]   lane_ctx,
  output logic [LANES*7-1:0]   lane_trow,
  output logic [LANES-1:0]     lane_trow_last,

  output logic                 idle,
  output logic                 frame_start,
  output logic                 frame_filled,
  output logic                 order_error
);

  localparam int TAG_W = 4 + 7 + 1 + 1 + 1;

  typedef enum logic [1:0] {
    SEEK_START,
    FILL,
    SEEK_NEXT,
    SEEK_FRAME
  } fill_mode_t;

  typedef struct packed {
    logic [6:0] row;
    logic [6:0] col;
    logic [1:0] group;
    logic       row_last;
    logic       last;
  } tile_t;

  // Group geometry: G = LANES / L groups of L * C columns
  logic [5:0] group_width;
  logic [1:0] group_last;

  always_comb begin
    group_width = 6'(32'(lanes_on) * CONTEXTS);
    group_last = '0;
    if (lanes_on == 3'd1) begin
      group_last = 2'(LANES - 1);
    end else if ((LANES == 4) && (lanes_on == 3'd2)) begin
      group_last = 2'd1;
    end
  end

  // Fill side
  fill_mode_t  fill_mode_q;
  logic        restarted_q;
  logic        fill_half_q;
  logic        fill_full_q;
  logic [7:0]  fill_word_q;
  tile_t       fill_tile_q;
  tile_t       fill_now;
  tile_t       next_tile;
  logic        fill_epoch_q;
  logic        fill_first;
  logic [6:0]  rows_last;
  logic [6:0]  cols_last;

  // The sizes are those of the frame that pass 2 has started. The first tile
  // of the next frame can fill before that, so the flags that depend on the
  // sizes are formed here, and that tile is not swapped in until the frame
  // has started (frame_epoch). The sizes come from the sequencer across the
  // die, so we keep a copy here. The sequencer delays the epoch until the
  // copy has been taken.
  logic [11:0] width_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= '0;
      rows_last <= '1;
      cols_last <= '1;
    end else begin
      width_q <= frame_width;
      rows_last <= frame_rows_last;
      cols_last <= frame_cols_last;
    end
  end

  always_comb begin
    fill_now = fill_tile_q;
    fill_now.row_last = fill_tile_q.row == rows_last;
    fill_now.last = fill_now.row_last && (fill_tile_q.group == group_last) && (fill_tile_q.col == cols_last);
  end

  assign fill_first = (fill_tile_q.row == 7'd0) && (fill_tile_q.col == 7'd0) && (fill_tile_q.group == 2'd0);

  always_comb begin
    next_tile = fill_now;
    if (!fill_now.row_last) begin
      next_tile.row = fill_tile_q.row + 7'd1;
    end else begin
      next_tile.row = '0;
      if (fill_tile_q.group != group_last) begin
        next_tile.group = fill_tile_q.group + 2'd1;
      end else begin
        next_tile.group = '0;
        next_tile.col = fill_tile_q.col + 7'd1;
      end
    end
    next_tile.row_last = next_tile.row == rows_last;
    next_tile.last = next_tile.row_last && (next_tile.group == group_last) && (next_tile.col == cols_last);
  end

  // Address check
  tile_t      expect_tile;
  logic [7:0] expect_word;
  logic       match;
  logic       start_match;
  logic       word0;
  logic       later;
  logic       frame_end_word;
  logic       accept;
  logic       drop;
  logic       skip;
  logic       mismatch;
  logic       broken_start;
  logic       broken_end;
  logic       completing;
  logic       write_word;
  logic [1:0] restart_q;
  logic       after_end_q;
  logic       column_end_q;
  logic [6:0] end_column_q;
  logic       held_q;
  logic       hold_first;
  logic       confirm;
  logic       second_match;
  logic       start_dropped_q;
  logic       taken_q;
  logic       place_left;
  logic       cut;
  logic       cut_start;
  logic [1:0] settle_q;

  assign expect_tile = fill_full_q ? next_tile : fill_tile_q;
  assign expect_word = (fill_mode_q == FILL) ? fill_word_q : {7'd0, confirm};
  // fs_last must sit on word 255 alone
  assign match = (fs_addr == {expect_tile.row, expect_tile.col, expect_word}) && (fs_last == (expect_word == 8'd255));
  assign start_match = (fs_addr == 22'd0) && !fs_last;
  assign second_match = (fs_addr == 22'd1) && !fs_last;
  assign word0 = (fs_addr[7:0] == 8'd0) && !fs_last;
  assign frame_end_word = (fs_addr == {rows_last, cols_last, 8'd255}) && fs_last;

  // A word 0 of a tile still to come in this frame: a later tile column, a
  // later row of this tile column, or a later group's copy of it. A copy
  // begins only after word 255 of the column's last tile, so that a broken
  // address inside a copy cannot put the fill side a group off.
  assign later = word0 && (fs_addr[21:15] <= rows_last) && (fs_addr[14:8] <= cols_last)
                 && ((fs_addr[14:8] > fill_tile_q.col)
                     || ((fs_addr[14:8] == fill_tile_q.col)
                         && ((fs_addr[21:15] > fill_tile_q.row)
                             || ((fill_tile_q.group != group_last) && column_end_q
                                 && (end_column_q == fill_tile_q.col)))));

  // A frame cut short: a dropped word 0 of tile (0, 0) followed by word 1,
  // where the frame has taken a word in order after its first, begins the
  // next frame with word 1 as a broken first word. Before that, the two
  // words may be the frame's real start after a broken first word, or a
  // repeated word 0.
  // Nor is tile column 0 with column groups, where they may begin a group's
  // copy of tile (0, 0) whose place the fill side has passed.
  assign place_left = (fill_tile_q.col == 7'd0) && ((group_last != 2'd0) || (fill_tile_q.row == 7'd0));
  assign cut = second_match && start_dropped_q && taken_q && !place_left;

  // After a restart the sizes reach this copy two cycles after the restart
  // ends, so the port waits that long. The sequencer takes them again with
  // the first word, so the port and the swap wait another two cycles after
  // it (settle_q). The frame store restarts with us, so
  // its first word is a frame's first word, and any other first word is a
  // broken one like that of any frame. The positions then stay paired with
  // the frame that the store has begun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= '1;
    end else begin
      restart_q <= {restart_q[0], restart};
    end
  end

  always_comb begin
    accept = 1'b0;
    drop = 1'b0;
    skip = 1'b0;
    mismatch = 1'b0;
    broken_start = 1'b0;
    hold_first = 1'b0;
    confirm = 1'b0;
    cut_start = 1'b0;
    if (fs_valid && (restart_q == 2'b00) && (settle_q == 2'd0)) begin
      case (fill_mode_q)
        // The failing word is dropped with the error, so a broken address
        // that names the next tile's word 0 cannot take that tile's place
        SEEK_START: begin
          if (!fill_full_q && !hold_start) begin
            accept = start_match;
            drop = !start_match;
            mismatch = !start_match;
            broken_start = !start_match;
          end
        end
        // A word 0 of tile (0, 0) that fails in the frame's last tile may
        // begin the next frame, so it waits for the search that follows
        FILL: begin
          accept = match && !fill_full_q;
          drop = !match && !fill_full_q && !(fill_now.last && start_match);
          mismatch = !match && !fill_full_q;
        end
        SEEK_NEXT: begin
          // Skipped tiles are taken as complete one by one while the word
          // waits. A word that names tile (0, 0) ends the frame only after
          // word 255 of the frame's last tile, so one broken address never
          // ends it early.
          accept = match && !fill_full_q;
          skip = !match && !fill_full_q && (later || (start_match && after_end_q) || cut);
          drop = !match && !fill_full_q && !later && !(start_match && after_end_q) && !cut;
        end
        // After a broken last tile: the word after word 255 of the last tile
        // is the next frame's first word, broken or not. Elsewhere a word 0
        // of tile (0, 0) is written ahead and begins the frame only if word 1
        // follows it, unless the frame took nothing after its first word, as
        // in a one-tile frame begun by a stray word.
        default: begin
          if (!fill_full_q) begin
            if (second_match && start_dropped_q && !held_q) begin
              cut_start = !hold_start;
              broken_start = !hold_start;
              drop = !hold_start;
            end else if (after_end_q && !held_q) begin
              accept = start_match && !hold_start;
              broken_start = !start_match && !hold_start;
              drop = broken_start;
              mismatch = broken_start;
            end else if (taken_q) begin
              confirm = held_q && second_match && !hold_start;
              hold_first = !(held_q && second_match) && start_match && !hold_start;
              accept = confirm || hold_first;
              drop = !(held_q && second_match) && !start_match;
            end else begin
              drop = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_end_q <= 1'b0;
      column_end_q <= 1'b0;
      end_column_q <= '0;
      held_q <= 1'b0;
      start_dropped_q <= 1'b0;
    end else if (fs_ready) begin
      // a failing word 255 is no frame end
      after_end_q <= frame_end_word && !mismatch;
      start_dropped_q <= drop && start_match;
      column_end_q <= (fs_addr[21:15] == rows_last) && (fs_addr[7:0] == 8'd255) && fs_last;
      end_column_q <= fs_addr[14:8];
      held_q <= hold_first;
    end
  end

  assign fs_ready = accept || drop;
  assign write_word = accept;
  assign frame_start = ((accept && !hold_first) || broken_start) && ((fill_mode_q == SEEK_START) || (fill_mode_q == SEEK_FRAME));
  assign order_error = mismatch;
  assign broken_end = (fill_mode_q == SEEK_NEXT) || mismatch;
  assign completing = (accept && (fill_mode_q == FILL) && (fill_word_q == 8'd255)) || (mismatch && (fill_mode_q == FILL))
                      || broken_start || skip;

  // Swap
  logic drain_active_q;
  logic drain_free;
  logic swap;
  logic fill_complete;

  assign fill_complete = fill_full_q || completing;
  // A broken first word starts the frame with tile (0, 0) taken as complete;
  // its swap waits a cycle, until the fill side names that tile.
  assign swap = fill_complete && drain_free && !broken_start && (!fill_first || (fill_epoch_q == frame_epoch))
                && (settle_q == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_mode_q <= SEEK_START;
      restarted_q <= 1'b1;
      taken_q <= 1'b0;
      settle_q <= '0;
      fill_epoch_q <= 1'b0;
      fill_half_q <= 1'b0;
      fill_full_q <= 1'b0;
      fill_word_q <= '0;
      fill_tile_q <= '0;
    end else begin
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end

      if (frame_start) begin
        restarted_q <= 1'b0;
        taken_q <= 1'b0;
        if (restarted_q) begin
          settle_q <= 2'd2;
        end
        fill_epoch_q <= restarted_q ? 1'b0 : !fill_epoch_q;
        fill_tile_q <= '0;
        fill_mode_q <= broken_start ? SEEK_NEXT : FILL;
        fill_word_q <= confirm ? 8'd2 : 8'd1;
      end else if (accept && !hold_first) begin
        taken_q <= 1'b1;
        fill_mode_q <= FILL;
        fill_word_q <= fill_word_q + 8'd1;
      end

      if (completing) begin
        fill_full_q <= 1'b1;
        if (mismatch) begin
          fill_mode_q <= SEEK_NEXT;
        end
      end

      if (swap) begin
        fill_full_q <= 1'b0;
        fill_half_q <= !fill_half_q;
        fill_word_q <= '0;
        fill_tile_q <= next_tile;
        if (fill_now.last) begin
          fill_mode_q <= broken_end ? SEEK_FRAME : SEEK_START;
        end
      end
    end
  end

  // Reader
  logic        drain_half_q;
  tile_t       drain_tile_q;
  logic        drain_first_q;
  logic [5:0]  drain_limit_q;
  logic [5:0]  limit;
  logic [5:0]  group_base;
  logic [11:0] cols_left;

  logic [5:0]  column_q [LANES];
  logic [3:0]  context_q [LANES];
  logic [2:0]  quad_q [LANES];
  logic [LANES-1:0] done_q;
  logic [LANES-1:0] done_next;
  logic [1:0]  credit_q [LANES];
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] rr_q;
  logic        read_start;
  logic [7:0]  read_addr;
  logic [TAG_W-1:0] read_tag;
  logic [LANES-1:0] lane_take;

  // Columns of the group that lie inside the frame
  always_comb begin
    group_base = 6'(32'(fill_tile_q.group) * 32'(group_width));
    cols_left = width_q - {fill_tile_q.col, 5'd0};
    limit = 6'd32;
    if ((7'(group_base) + 7'(group_width)) < 7'(limit)) begin
      limit = group_base + group_width;
    end
    if (cols_left < 12'(limit)) begin
      limit = cols_left[5:0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cand
    assign candidate[lane] = drain_active_q && !done_q[lane] && (credit_q[lane] != 2'd0);
  end

  // Round robin: the first candidate after the last lane served
  always_comb begin
    pick = '0;
    for (int step = 1; step <= LANES; step++) begin
      for (int last = 0; last < LANES; last++) begin
        if (rr_q[last] && candidate[(last + step) % LANES] && (pick == '0)) begin
          pick[(last + step) % LANES] = 1'b1;
        end
      end
    end
  end

  assign read_start = |pick;

  always_comb begin
    read_addr = '0;
    read_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        read_addr = {column_q[lane][4:0], quad_q[lane]};
        read_tag = {context_q[lane], drain_tile_q.row, drain_tile_q.row_last, quad_q[lane] == 3'd7,
                    drain_first_q && (context_q[lane] == 4'd0) && (quad_q[lane] == 3'd0)};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      done_next[lane] = done_q[lane];
      if (pick[lane] && (quad_q[lane] == 3'd7)) begin
        done_next[lane] = (column_q[lane] + 6'(lanes_on)) >= drain_limit_q;
      end
    end
  end

  assign drain_free = !drain_active_q || (&done_next);
  assign frame_filled = swap && fill_now.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_half_q <= 1'b0;
      drain_tile_q <= '0;
      drain_first_q <= 1'b0;
      drain_limit_q <= '0;
      rr_q <= 1;
      done_q <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        column_q[lane] <= '0;
        context_q[lane] <= '0;
        quad_q[lane] <= '0;
      end
    end else begin
      done_q <= done_next;
      if (read_start) begin
        rr_q <= pick;
      end
      if (drain_active_q && (&done_next)) begin
        drain_active_q <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (pick[lane]) begin
          quad_q[lane] <= quad_q[lane] + 3'd1;
          if (quad_q[lane] == 3'd7) begin
            column_q[lane] <= column_q[lane] + 6'(lanes_on);
            context_q[lane] <= context_q[lane] + 4'd1;
          end
        end
      end
      if (swap) begin
        drain_active_q <= 1'b1;
        drain_half_q <= fill_half_q;
        drain_tile_q <= fill_now;
        drain_limit_q <= limit;
        drain_first_q <= fill_first;
        for (int lane = 0; lane < LANES; lane++) begin
          column_q[lane] <= group_base + 6'(lane);
          context_q[lane] <= '0;
          quad_q[lane] <= '0;
          done_q[lane] <= !lane_mask[lane] || ((group_base + 6'(lane)) >= limit);
        end
      end
    end
  end

  // Read pipeline: bank request flops, SRAM access, capture flop beside the
  // macro, lane buffer
  logic             read1_valid_q;
  logic             read1_half_q;
  logic [LANES-1:0] read1_lane_q;
  logic [TAG_W-1:0] read1_tag_q;
  logic             read2_valid_q;
  logic             read2_half_q;
  logic [LANES-1:0] read2_lane_q;
  logic [TAG_W-1:0] read2_tag_q;
  logic             read3_valid_q;
  logic             read3_half_q;
  logic [LANES-1:0] read3_lane_q;
  logic [TAG_W-1:0] read3_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read1_half_q <= 1'b0;
      read1_lane_q <= '0;
      read1_tag_q <= '0;
      read2_valid_q <= 1'b0;
      read2_half_q <= 1'b0;
      read2_lane_q <= '0;
      read2_tag_q <= '0;
      read3_valid_q <= 1'b0;
      read3_half_q <= 1'b0;
      read3_lane_q <= '0;
      read3_tag_q <= '0;
    end else begin
      read1_valid_q <= read_start;
      read1_half_q <= drain_half_q;
      read1_lane_q <= pick;
      read1_tag_q <= read_tag;
      read2_valid_q <= read1_valid_q;
      read2_half_q <= read1_half_q;
      read2_lane_q <= read1_lane_q;
      read2_tag_q <= read1_tag_q;
      read3_valid_q <= read2_valid_q;
      read3_half_q <= read2_half_q;
      read3_lane_q <= read2_lane_q;
      read3_tag_q <= read2_tag_q;
    end
  end

  // Credits: two words per lane, in flight or waiting in its buffer. A lane
  // takes a word every fourth cycle, and a credit that it returns comes back
  // as a word within seven cycles (three of round robin, three of reading and
  // one to take it), so two credits keep it busy.
  logic [LANES-1:0] credit_left;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [1:0] credit_next;

    assign credit_next = credit_q[lane] - 2'(pick[lane]) + 2'(lane_take[lane]);
    assign credit_left[lane] = credit_next != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[lane] <= 2'd2;
      end else begin
        credit_q[lane] <= credit_next;
      end
    end
  end

  // Banks. Every SRAM input comes from a flop, so the access follows the
  // pick or the accepted word by one cycle, and so do the half clocks.
  logic [1:0]   writing;
  logic [1:0]   reading;
  logic [1:0]   bank_en_q;
  logic [1:0]   bank_wr_q;
  logic [7:0]   bank_addr_q [2];
  logic [191:0] bank_data_q;
  logic [1:0]   half_wake;
  logic [1:0]   half_clk;
  logic [47:0]  captured [2][4];
  logic [191:0] read_word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic cg_en_q;

    assign writing[half] = write_word && (fill_half_q == 1'(half));
    assign reading[half] = read_start && (drain_half_q == 1'(half));
    assign half_wake[half] = writing[half] || reading[half] || (read1_valid_q && (read1_half_q == 1'(half)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_en_q[half] <= 1'b0;
        bank_wr_q[half] <= 1'b0;
        bank_addr_q[half] <= '0;
      end else begin
        bank_en_q[half] <= writing[half] || reading[half];
        bank_wr_q[half] <= writing[half];
        if (writing[half] || reading[half]) begin
          bank_addr_q[half] <= writing[half] ? expect_word : read_addr;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cg_en_q <= 1'b0;
      end else begin
        cg_en_q <= half_wake[half];
      end
    end

    rsmp_clkgate u_cg (
      .clk     (clk),
      .en      (cg_en_q),
      .test_en (test_en),
      .gclk    (half_clk[half])
    );
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      bank_data_q <= fs_data;
    end
  end

  // Bank b holds rows 4q + b mod 4 of half b div 4
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int HALF = bank / 4;
    localparam int ROW = bank % 4;

    logic [47:0] rd_data;
    logic [47:0] rd_data_q;

    rsmp_sram_tile u_bank (
      .clk     (half_clk[HALF]),
      .en      (bank_en_q[HALF]),
      .wr      (bank_wr_q[HALF]),
      .addr    (bank_addr_q[HALF]),
      .wr_data (bank_data_q[48*ROW +: 48]),
      .rd_data (rd_data)
    );

    always_ff @(posedge half_clk[HALF]) begin
      rd_data_q <= rd_data;
    end

    assign captured[HALF][ROW] = rd_data_q;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_word[48*bank +: 48] = captured[read3_half_q][bank];
    end
  end

  // Lane buffers
  logic [LANES-1:0] buffer_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    logic [192+TAG_W-1:0] head;
    logic                 unused_ready;

    rsmp_out_slice #(
      .WIDTH (192 + TAG_W),
      .DEPTH (2)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (read3_valid_q && read3_lane_q[lane]),
      .in_ready  (unused_ready),
      .in_data   ({read3_tag_q, read_word}),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_ready[lane]),
      .out_data  (head)
    );

    assign lane_take[lane] = lane_valid[lane] && lane_ready[lane];
    assign lane_data[192*lane +: 192] = head[191:0];
    assign {lane_ctx[4*lane +: 4], lane_trow[7*lane +: 7], lane_trow_last[lane], lane_last[lane], lane_user[lane]} = head[192 +: TAG_W];
    assign buffer_empty[lane] = credit_q[lane] == 2'd2;
  end

  assign idle = ((fill_mode_q == SEEK_START) || (fill_mode_q == SEEK_FRAME)) && !fill_full_q && !drain_active_q && (&buffer_empty);

endmodule
