// Position front end of one lane. Each right edge becomes an entry with its
// width, the sample it falls in, its fraction and the split-or-hold tag. The
// tag needs the next edge, so each word waits in a hold register until its
// successor arrives. In pass 2 it follows the segment order of the columns,
// keeps each column's last edge and checks that every edge lies in its segment.
module rsmp_front
  import rsmp_pkg::*;
#(
  parameter int PASS = 1,
  parameter int LANE = 0,
  parameter int ENTRY_DEPTH = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] lanes_on,
  input  logic [11:0] frame_w,
  input  logic [6:0] frame_rows_last,
  input  logic frame_epoch,

  // position words from the FIFO
  input  logic word_valid,
  output logic word_ready,
  input  logic [POS_W-1:0] word_data,

  // entries towards the divider
  output logic ent_valid,
  output logic [EDGE_W-1:0] ent_width,
  output logic [11:0] ent_es,
  output logic [12:0] ent_ef,
  output logic ent_tag,
  output logic ent_last,
  output logic ent_eof,
  output logic ent_segend,
  output logic ent_open,
  output logic ent_noedge,
  output logic ent_err,
  output logic [11:0] ent_ls,
  output logic [11:0] ent_lf,
  output logic [3:0] ent_ctx,
  input  logic ent_pop,

  output logic moving,
  output logic busy
);

  localparam int CTX = (PASS == 1) ? 1 : CONTEXTS;
  localparam int CTX_W = (CTX > 1) ? $clog2(CTX) : 1;
  localparam int CREDIT_W = $clog2(ENTRY_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Word register

  logic w_valid;
  logic [EDGE_W-1:0] w_edge;
  logic w_first;
  logic w_start;
  logic w_last;
  logic w_eof;
  logic w_segend;
  logic w_empty;
  logic [11:0] w_es;
  logic [12:0] w_ef;
  logic w_used;
  logic seek;
  logic epoch_q;
  logic park;
  logic frame_end;
  logic last_segment;

  assign word_ready = !w_valid | w_used;

  // At the end of its frame the lane parks the next frame's words until the
  // pass starts that frame, which also brings the frame's sizes. Pass 1 ends
  // a frame on its EOF word. Pass 2 ends it after the lane's last segment,
  // because EMPTY words and tiles of other groups can follow the EOF word.
  assign park = epoch_q != frame_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else if (frame_end) begin
      epoch_q <= !epoch_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (word_ready) begin
      w_valid <= word_valid;
    end
  end

  // A right edge e falls in sample ceil(e) - 1, which is (e - 1) >> 12.
  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      w_edge <= word_data[EDGE_W-1:0];
      w_first <= word_data[POS_FIRST];
      w_start <= word_data[POS_START] & !word_data[POS_FIRST];
      w_last <= word_data[POS_LAST];
      w_eof <= word_data[POS_EOF];
      w_segend <= (PASS == 2) & word_data[POS_SEGEND];
      w_empty <= (PASS == 2) & word_data[POS_EMPTY];
      w_es <= word_data[23:12] - 12'(word_data[11:0] == 12'd0);
      w_ef <= (word_data[11:0] == 12'd0) ? 13'd4096 : {1'b0, word_data[11:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register and credits

  logic h1_valid;
  logic [11:0] h1_es;
  logic [12:0] h1_ef;
  logic [EDGE_W-1:0] h1_width;
  logic h1_last;
  logic h1_eof;
  logic h1_segend;
  logic h1_open;
  logic h1_noedge;
  logic h1_err;
  logic [11:0] h1_ls;
  logic [11:0] h1_lf;
  logic [3:0] h1_ctx;
  logic h1_alone;

  logic [CREDIT_W-1:0] credits;
  logic issue;

  assign issue = h1_valid & (credits != '0) & (h1_alone | w_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(ENTRY_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(ent_pop) - CREDIT_W'(issue);
    end
  end

  assign w_used = w_valid & (!h1_valid | issue) & !seek & !park;

  assign ent_valid = issue;
  assign ent_width = h1_width;
  assign ent_es = h1_es;
  assign ent_ef = h1_ef;
  assign ent_tag = h1_alone | w_first | w_start | w_empty | (w_es > h1_es);
  assign ent_last = h1_last;
  assign ent_eof = h1_eof;
  assign ent_segend = h1_segend;
  assign ent_open = h1_open;
  assign ent_noedge = h1_noedge;
  assign ent_err = h1_err;
  assign ent_ls = h1_ls;
  assign ent_lf = h1_lf;
  assign ent_ctx = h1_ctx;

  // ---------------------------------------------------------------------------
  // Edge checks and widths

  logic left_pending;
  logic left_bad;
  logic [11:0] left_ls;
  logic [11:0] left_lf;
  logic [EDGE_W-1:0] prev [CTX];
  logic [CTX_W-1:0] column;
  logic [6:0] tile_row;
  logic segment_end;

  logic [EDGE_W-1:0] prev_edge;
  logic opening;
  logic bad_segment;
  logic absorb;

  always_comb begin
    prev_edge = prev[column];
    if (w_start) begin
      prev_edge = '0;
    end
  end

  assign opening = w_start | left_pending;
  assign bad_segment = (PASS == 2) & (w_es[11:5] != tile_row);
  assign absorb = w_first & !w_segend;
  assign segment_end = w_used & (w_segend | w_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      left_pending <= 1'b0;
      left_bad <= 1'b0;
    end else begin
      if (w_used) begin
        h1_valid <= !absorb;
        left_pending <= absorb;
        left_bad <= absorb & (PASS == 2) & (w_edge[23:17] != tile_row);
      end else if (issue) begin
        h1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_used) begin
      h1_ctx <= 4'(column);
      h1_eof <= (PASS == 1) ? w_eof : ((w_segend | w_empty) & last_segment);
      h1_segend <= w_segend | w_empty;
      if (w_empty) begin
        h1_noedge <= 1'b1;
        h1_open <= 1'b0;
        h1_err <= 1'b0;
        h1_last <= 1'b0;
        h1_alone <= 1'b1;
      end else if (w_first) begin
        // pass 2 only: a left edge that ends its segment
        h1_noedge <= 1'b1;
        h1_open <= 1'b1;
        h1_err <= (w_edge[23:17] != tile_row);
        h1_last <= 1'b0;
        h1_alone <= 1'b1;
        h1_ls <= w_edge[23:12];
        h1_lf <= w_edge[11:0];
      end else begin
        h1_noedge <= 1'b0;
        h1_open <= opening;
        h1_err <= (w_edge <= prev_edge) | bad_segment | (left_pending & left_bad);
        h1_last <= w_last;
        h1_alone <= w_last | w_segend | (w_edge <= prev_edge) | bad_segment;
        h1_es <= w_es;
        h1_ef <= w_ef;
        h1_width <= w_edge - prev_edge;
        h1_ls <= w_start ? 12'd0 : left_ls;
        h1_lf <= w_start ? 12'd0 : left_lf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_used && absorb) begin
      left_ls <= w_edge[23:12];
      left_lf <= w_edge[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CTX; c++) begin
        prev[c] <= '0;
      end
    end else if (w_used && !w_empty) begin
      prev[column] <= w_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment order

  if (PASS == 1) begin : g_order1
    assign column = '0;
    assign tile_row = '0;
    assign seek = 1'b0;
    assign last_segment = 1'b0;
    assign frame_end = w_used & w_eof;
  end else begin : g_order2
    // Column of context j, counted from the left of the tile: group_base +
    // LANE + j * L. The sums stay small, so 8 bits hold every case.
    logic [3:0] context_index;
    logic [6:0] row;
    logic [7:0] col;
    logic [7:0] group_base;
    logic [12:0] tile_x;
    logic seeking;
    logic [7:0] group_size;
    logic [7:0] group_end;
    logic [7:0] col_next;
    logic more_columns;
    logic col_valid;
    logic last_group;
    logic last_tile_column;
    logic later_group;
    logic later_tile_column;
    logic wrap;

    assign group_size = 8'(lanes_on) * 8'(CONTEXTS);
    assign group_end = group_base + group_size;
    assign col_next = col + 8'(lanes_on);
    assign more_columns = (32'(context_index) + 1 < CONTEXTS) & (col_next < 8'd32) & (col_next < group_end)
                          & ((tile_x + 13'(col_next)) < {1'b0, frame_w});
    assign col_valid = (col < 8'd32) & (col < group_end) & ((tile_x + 13'(col)) < {1'b0, frame_w});
    assign last_group = (group_end >= 8'd32);
    assign last_tile_column = ((tile_x + 13'd32) >= {1'b0, frame_w});

    // The lane's last segment of the frame: its last column in the last
    // tile row, with no column of its own in a later group or tile column
    assign later_group = !last_group & ((tile_x + 13'(group_end) + 13'(LANE)) < {1'b0, frame_w});
    assign later_tile_column = (tile_x + 13'd32 + 13'(LANE)) < {1'b0, frame_w};
    assign last_segment = (row == frame_rows_last) & !more_columns & !later_group & !later_tile_column;

    assign wrap = (segment_end && !more_columns && row == frame_rows_last && last_group && last_tile_column)
                | (!segment_end && seeking && !col_valid && last_group && last_tile_column);
    assign frame_end = wrap;

    assign column = CTX_W'(context_index);
    assign tile_row = row;
    assign seek = seeking;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_index <= '0;
        row <= '0;
        col <= 8'(LANE);
        group_base <= '0;
        tile_x <= '0;
        seeking <= 1'b0;
      end else if (segment_end && more_columns) begin
        context_index <= context_index + 4'd1;
        col <= col_next;
      end else if (segment_end && row != frame_rows_last) begin
        context_index <= '0;
        row <= row + 7'd1;
        col <= group_base + 8'(LANE);
      end else if (segment_end || (seeking && !col_valid)) begin
        // next group of columns, next tile column, or the next frame
        context_index <= '0;
        row <= '0;
        if (!last_group) begin
          group_base <= group_end;
          col <= group_end + 8'(LANE);
          seeking <= 1'b1;
        end else if (!last_tile_column) begin
          group_base <= '0;
          col <= 8'(LANE);
          tile_x <= tile_x + 13'd32;
          seeking <= 1'b1;
        end else begin
          group_base <= '0;
          col <= 8'(LANE);
          tile_x <= '0;
          seeking <= 1'b0;
        end
      end else if (seeking) begin
        seeking <= 1'b0;
      end
    end
  end

  assign moving = w_used | issue | (word_valid & word_ready) | seek | (w_valid & park);
  assign busy = w_valid | h1_valid | left_pending | (credits != CREDIT_W'(ENTRY_DEPTH));

endmodule
