// Pass-1 tile buffer: lanes write rows of a 32x32 tile into the filling half,
// and the draining half is read one address across its four banks, which
// gives four rows of one column, so the frame store receives the tile
// transposed. Each half keeps the count of outputs written per row and the
// drain reads every place at or beyond that count as zero. The halves swap in
// the cycle of the last write or of the last read, whichever is later, so the
// first write of the next tile and the first read of the filled one follow
// without a gap.

module rsmp_tbuf_wr
  import rsmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic [LANES-1:0]   lane_mask,
  input  logic [2:0]         lanes_on,
  input  logic [11:0]        frame_width,
  input  logic [11:0]        frame_height,
  input  logic               frame_start,

  // lane outputs, lane_valid already qualified by the lane clock enable
  input  logic [LANES-1:0]   lane_valid,
  output logic [LANES-1:0]   lane_ready,
  input  logic [LANES*48-1:0] lane_data,
  input  logic [LANES-1:0]   lane_last,

  // frame-store write words into the port slice
  output logic               fs_valid,
  output logic [191:0]       fs_data,
  output logic [21:0]        fs_addr,
  output logic               fs_last,
  input  logic               fs_accept,

  output logic               idle,
  output logic               frame_sent,
  output logic [LANES-1:0]   count_error
);

  // A read returns its credit five cycles later at the earliest (three of
  // pipeline, one in the slice, one to count it), so the port slice holds five
  // words to keep the drain at one word a cycle.
  localparam int SLICE_DEPTH = 5;

  // Tile geometry
  typedef struct packed {
    logic [6:0] row;
    logic [6:0] col;
    logic [5:0] width;
    logic [5:0] height;
    logic       last_col;
    logic       last;
  } tile_t;

  function automatic tile_t tile_at(input logic [6:0] row, input logic [6:0] col,
                                    input logic [11:0] width, input logic [11:0] height);
    tile_t      tile;
    logic [11:0] left;
    logic [11:0] top;
    left = width - {col, 5'd0};
    top = height - {row, 5'd0};
    tile.row = row;
    tile.col = col;
    tile.width = (left >= 12'd32) ? 6'd32 : left[5:0];
    tile.height = (top >= 12'd32) ? 6'd32 : top[5:0];
    tile.last_col = left <= 12'd32;
    tile.last = (left <= 12'd32) && (top <= 12'd32);
    return tile;
  endfunction

  logic        fill_half_q;
  logic        fill_active_q;
  tile_t       fill_tile_q;
  logic [11:0] frame_width_q;
  logic [11:0] frame_height_q;
  logic        start_pending_q;

  logic [4:0]  row_q [LANES];
  logic [5:0]  col_q [LANES];
  logic [LANES-1:0] lane_on_q;
  logic [LANES-1:0] lane_on_next;
  logic [5:0]  count_q [2][32];

  logic        drain_active_q;
  logic        drain_half_q;
  logic [7:0]  drain_word_q;
  tile_t       drain_tile_q;
  logic [2:0]  credit_q;
  logic [2:0]  credit_next;

  // Lane writes
  logic [LANES-1:0] fire;
  logic [LANES-1:0] in_range;
  logic [LANES-1:0] run_end;
  logic [LANES-1:0] source_valid;
  logic [1:0]       source_bank [LANES];
  logic [7:0]       source_addr [LANES];
  logic [47:0]      source_data [LANES];
  logic [LANES-1:0] grant;
  logic [LANES-1:0] hold_valid_q;
  logic [LANES-1:0] hold_valid_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign fire[lane] = lane_valid[lane] && lane_ready[lane];
    assign in_range[lane] = col_q[lane] < fill_tile_q.width;
    assign run_end[lane] = fire[lane] && lane_last[lane];
    assign count_error[lane] = fire[lane] && !in_range[lane];
  end

  // Row order: each lane takes rows lane, lane + L, ... of the tile
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_on_next[lane] = lane_on_q[lane];
      if (run_end[lane]) begin
        lane_on_next[lane] = (7'(row_q[lane]) + 7'(lanes_on)) < 7'(fill_tile_q.height);
      end
    end
  end

  if (LANES == 3) begin : g_hold
    // Three lanes can meet on one bank: the lowest lane writes, the others
    // keep their word here and stall until it is written.
    logic [1:0]  hold_bank_q [LANES];
    logic [7:0]  hold_addr_q [LANES];
    logic [47:0] hold_data_q [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_src
      assign lane_ready[lane] = fill_active_q && lane_on_q[lane] && !hold_valid_q[lane];
      assign source_valid[lane] = hold_valid_q[lane] || (fire[lane] && in_range[lane]);
      assign source_bank[lane] = hold_valid_q[lane] ? hold_bank_q[lane] : row_q[lane][1:0];
      assign source_addr[lane] = hold_valid_q[lane] ? hold_addr_q[lane] : {row_q[lane][4:2], col_q[lane][4:0]};
      assign source_data[lane] = hold_valid_q[lane] ? hold_data_q[lane] : lane_data[48*lane +: 48];
      assign hold_valid_next[lane] = source_valid[lane] && !grant[lane];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_valid_q[lane] <= 1'b0;
        end else begin
          hold_valid_q[lane] <= hold_valid_next[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (!hold_valid_q[lane] && hold_valid_next[lane]) begin
          hold_bank_q[lane] <= source_bank[lane];
          hold_addr_q[lane] <= source_addr[lane];
          hold_data_q[lane] <= source_data[lane];
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant[lane] = source_valid[lane];
        for (int other = 0; other < lane; other++) begin
          if (source_valid[other] && (source_bank[other] == source_bank[lane])) begin
            grant[lane] = 1'b0;
          end
        end
      end
    end
  end else begin : g_direct
    for (genvar lane = 0; lane < LANES; lane++) begin : g_src
      assign lane_ready[lane] = fill_active_q && lane_on_q[lane];
      assign source_valid[lane] = fire[lane] && in_range[lane];
      assign source_bank[lane] = row_q[lane][1:0];
      assign source_addr[lane] = {row_q[lane][4:2], col_q[lane][4:0]};
      assign source_data[lane] = lane_data[48*lane +: 48];
      assign grant[lane] = source_valid[lane];
      assign hold_valid_q[lane] = 1'b0;
      assign hold_valid_next[lane] = 1'b0;
    end
  end

  // Bank write ports of the filling half
  logic [3:0]  bank_write;
  logic [7:0]  bank_addr [4];
  logic [47:0] bank_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_addr[bank] = '0;
      bank_data[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (grant[lane] && (source_bank[lane] == 2'(bank))) begin
          bank_write[bank] = 1'b1;
          bank_addr[bank] = source_addr[lane];
          bank_data[bank] = source_data[lane];
        end
      end
    end
  end

  // Swap
  logic  fill_complete;
  logic  drain_read;
  logic  drain_free;
  logic  swap;
  logic  start_now;
  logic  setup;
  logic  setup_half;
  logic  setup_first;
  tile_t setup_tile;
  tile_t next_tile;

  assign fill_complete = fill_active_q && (lane_on_next == '0) && (hold_valid_next == '0);
  assign drain_read = drain_active_q && (credit_q != 3'd0);
  assign drain_free = !drain_active_q || (drain_read && (drain_word_q == 8'd255));
  assign swap = fill_complete && drain_free;
  assign start_now = start_pending_q || frame_start;

  always_comb begin
    if (fill_tile_q.last_col) begin
      next_tile = tile_at(fill_tile_q.row + 7'd1, 7'd0, frame_width_q, frame_height_q);
    end else begin
      next_tile = tile_at(fill_tile_q.row, fill_tile_q.col + 7'd1, frame_width_q, frame_height_q);
    end
  end

  // A tile is set up at a swap within a frame, or at a frame start once a
  // half is free
  always_comb begin
    setup = 1'b0;
    setup_first = 1'b0;
    setup_half = fill_half_q;
    if (swap) begin
      setup_half = !fill_half_q;
      if (!fill_tile_q.last) begin
        setup = 1'b1;
      end else if (start_now) begin
        setup = 1'b1;
        setup_first = 1'b1;
      end
    end else if (!fill_active_q && start_now) begin
      setup = 1'b1;
      setup_first = 1'b1;
    end
  end

  assign setup_tile = setup_first ? tile_at(7'd0, 7'd0, frame_width, frame_height) : next_tile;

  // Lanes with a row in the new tile. The first tile of a frame compares the
  // frame height directly, because that height can arrive late in the cycle.
  logic [LANES-1:0] setup_lane_on;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (setup_first) begin
        setup_lane_on[lane] = lane_mask[lane] && (12'(lane) < frame_height);
      end else begin
        setup_lane_on[lane] = lane_mask[lane] && (6'(lane) < next_tile.height);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half_q <= 1'b0;
      fill_active_q <= 1'b0;
      fill_tile_q <= '0;
      frame_width_q <= '0;
      frame_height_q <= '0;
      start_pending_q <= 1'b0;
      lane_on_q <= '0;
    end else begin
      fill_half_q <= setup_half;
      lane_on_q <= lane_on_next;
      if (swap) begin
        fill_active_q <= 1'b0;
      end
      if (frame_start) begin
        start_pending_q <= 1'b1;
      end
      if (setup) begin
        fill_active_q <= 1'b1;
        fill_tile_q <= setup_tile;
        lane_on_q <= setup_lane_on;
        if (setup_tile.row == 7'd0 && setup_tile.col == 7'd0) begin
          start_pending_q <= 1'b0;
          frame_width_q <= frame_width;
          frame_height_q <= frame_height;
        end
      end
    end
  end

  // Row and column of each lane's current output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        row_q[lane] <= '0;
        col_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (setup) begin
          row_q[lane] <= 5'(lane);
          col_q[lane] <= '0;
        end else if (run_end[lane]) begin
          row_q[lane] <= row_q[lane] + 5'(lanes_on);
          col_q[lane] <= '0;
        end else if (fire[lane] && in_range[lane]) begin
          col_q[lane] <= col_q[lane] + 6'd1;
        end
      end
    end
  end

  // Outputs written per row; a row without a run keeps zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        for (int row = 0; row < 32; row++) begin
          count_q[half][row] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (run_end[lane]) begin
          count_q[fill_half_q][row_q[lane]] <= in_range[lane] ? col_q[lane] + 6'd1 : fill_tile_q.width;
        end
      end
      if (setup) begin
        for (int row = 0; row < 32; row++) begin
          count_q[setup_half][row] <= '0;
        end
      end
    end
  end

  // Drain: word w holds rows 4q..4q+3 of column x, w = 8x + q
  logic [7:0] read_addr;
  logic [3:0] read_keep;

  assign read_addr = {drain_word_q[2:0], drain_word_q[7:3]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_keep[bank] = {1'b0, drain_word_q[7:3]} < count_q[drain_half_q][{drain_word_q[2:0], 2'(bank)}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_half_q <= 1'b0;
      drain_word_q <= '0;
      drain_tile_q <= '0;
      credit_q <= 3'(SLICE_DEPTH);
    end else begin
      credit_q <= credit_next;
      if (drain_read) begin
        drain_word_q <= drain_word_q + 8'd1;
        if (drain_word_q == 8'd255) begin
          drain_active_q <= 1'b0;
        end
      end
      if (swap) begin
        drain_active_q <= 1'b1;
        drain_half_q <= fill_half_q;
        drain_word_q <= '0;
        drain_tile_q <= fill_tile_q;
      end
    end
  end

  assign frame_sent = drain_read && (drain_word_q == 8'd255) && drain_tile_q.last;

  // Read pipeline: bank request flops, SRAM access, capture flop beside the
  // macro
  logic        read1_valid_q;
  logic        read1_half_q;
  logic [3:0]  read1_keep_q;
  logic [21:0] read1_addr_q;
  logic        read2_valid_q;
  logic        read2_half_q;
  logic [3:0]  read2_keep_q;
  logic [21:0] read2_addr_q;
  logic        read3_valid_q;
  logic        read3_half_q;
  logic [3:0]  read3_keep_q;
  logic [21:0] read3_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid_q <= 1'b0;
      read1_half_q <= 1'b0;
      read1_keep_q <= '0;
      read1_addr_q <= '0;
      read2_valid_q <= 1'b0;
      read2_half_q <= 1'b0;
      read2_keep_q <= '0;
      read2_addr_q <= '0;
      read3_valid_q <= 1'b0;
      read3_half_q <= 1'b0;
      read3_keep_q <= '0;
      read3_addr_q <= '0;
    end else begin
      read1_valid_q <= drain_read;
      if (drain_read) begin
        read1_half_q <= drain_half_q;
        read1_keep_q <= read_keep;
        read1_addr_q <= {drain_tile_q.row, drain_tile_q.col, drain_word_q};
      end
      read2_valid_q <= read1_valid_q;
      if (read1_valid_q) begin
        read2_half_q <= read1_half_q;
        read2_keep_q <= read1_keep_q;
        read2_addr_q <= read1_addr_q;
      end
      read3_valid_q <= read2_valid_q;
      if (read2_valid_q) begin
        read3_half_q <= read2_half_q;
        read3_keep_q <= read2_keep_q;
        read3_addr_q <= read2_addr_q;
      end
    end
  end

  // Banks, two halves of four, each half on its own gated clock. Every SRAM
  // input comes from a flop, so the access follows the write or the read by
  // one cycle, and so do the half clocks.
  logic [1:0]  half_wake;
  logic [1:0]  half_clk;
  logic [1:0]  reading;
  logic [47:0] bank_data_q [4];
  logic [47:0] captured [2][4];

  assign credit_next = credit_q - 3'(drain_read) + 3'(fs_accept);

  // The fill half wakes on any offered lane word rather than on the grant, to
  // keep the arbitration off the gate enable. A stalled drain lets its half
  // sleep.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic cg_en_q;

    assign reading[half] = drain_read && (drain_half_q == 1'(half));
    assign half_wake[half] = (fill_active_q && (fill_half_q == 1'(half)) && ((|lane_valid) || (|hold_valid_q)))
                             || reading[half] || (read1_valid_q && (read1_half_q == 1'(half)));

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

  // Write data, shared by the two banks of a row
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (bank_write[row]) begin
        bank_data_q[row] <= bank_data[row];
      end
    end
  end

  // Bank b holds rows b mod 4 of half b div 4
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int HALF = bank / 4;
    localparam int ROW = bank % 4;

    logic        writing;
    logic        bank_en_q;
    logic        bank_wr_q;
    logic [7:0]  bank_addr_q;
    logic [47:0] rd_data;
    logic [47:0] rd_data_q;

    assign writing = fill_active_q && (fill_half_q == 1'(HALF)) && bank_write[ROW];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_en_q <= 1'b0;
        bank_wr_q <= 1'b0;
        bank_addr_q <= '0;
      end else begin
        bank_en_q <= writing || reading[HALF];
        bank_wr_q <= writing;
        if (writing || reading[HALF]) begin
          bank_addr_q <= writing ? bank_addr[ROW] : read_addr;
        end
      end
    end

    rsmp_sram_tile u_bank (
      .clk     (half_clk[HALF]),
      .en      (bank_en_q),
      .wr      (bank_wr_q),
      .addr    (bank_addr_q),
      .wr_data (bank_data_q[ROW]),
      .rd_data (rd_data)
    );

    always_ff @(posedge half_clk[HALF]) begin
      rd_data_q <= rd_data;
    end

    assign captured[HALF][ROW] = rd_data_q;
  end

  // Zero masking and the port word
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fs_data[48*bank +: 48] = read3_keep_q[bank] ? captured[read3_half_q][bank] : 48'd0;
    end
  end

  assign fs_valid = read3_valid_q;
  assign fs_addr = read3_addr_q;
  assign fs_last = read3_addr_q[7:0] == 8'd255;

  assign idle = !fill_active_q && !drain_active_q && !start_pending_q && (credit_q == 3'(SLICE_DEPTH));

endmodule
