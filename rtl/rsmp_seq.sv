// Sequencer: modes, frame synchronisation, video-in routing and status.
// A mode change waits for a frame boundary: the video-in lanes all stop at the
// first vin_tuser sample of a frame that no lane has begun, both passes finish
// their frames, and only then the mode in force switches. Leaving resampling
// goes through one cycle of off, so the pass logic is reset and the position
// sources are restarted on every entry. After a restart the lanes are brought
// to the same frame before any of them begins.

module rsmp_seq
  import rsmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_rst_n,
  input  logic             test_en,

  // configuration snapshot
  input  logic             cfg_valid,
  input  logic             cfg_fresh,
  input  logic             cfg_enable,
  input  logic             cfg_bypass,
  input  logic [LANES-1:0] cfg_lane_en,
  input  logic [27:0]      cfg_p1_size,
  input  logic [27:0]      cfg_p2_size,
  input  logic [16:0]      error_clear,

  // mode in force
  output logic [1:0]       mode_q,
  output logic [LANES-1:0] lane_mask_q,
  output logic [2:0]       lanes_on_q,
  output logic             run_q,
  output logic             pos1_restart_q,
  output logic             pos2_restart_q,

  // video in
  input  logic [LANES-1:0] vin_valid,
  input  logic [LANES-1:0] vin_user,
  input  logic [LANES-1:0] vin_last,
  output logic [LANES-1:0] vin_ready,
  input  logic [LANES-1:0] vin_port_ready,
  input  logic [LANES-1:0] vin_port_taken,
  output logic [LANES-1:0] vin_close,
  output logic [LANES-1:0] lane_smp_valid,
  input  logic [LANES-1:0] lane_smp_ready,
  output logic [LANES-1:0] bypass_valid,
  input  logic [LANES-1:0] vout_in_ready,
  input  logic [LANES-1:0] vout_empty,

  // pass 1
  output logic [11:0]      p1_width,
  output logic [11:0]      p1_height,
  output logic             p1_epoch_q,
  output logic             p1_start_q,
  input  logic [LANES-1:0] lane1_done,
  input  logic [LANES-1:0] lane1_error,
  input  logic             wr_idle,
  input  logic             wr_frame_sent,
  input  logic [LANES-1:0] wr_error,

  // pass 2
  input  logic [LANES-1:0] lane2_done,
  input  logic [LANES-1:0] lane2_error,
  input  logic             rd_idle,
  input  logic             rd_frame_start,
  input  logic             rd_frame_filled,
  input  logic             rd_order_error,
  output logic             rd_hold,
  output logic [11:0]      p2_width_q,
  output logic [6:0]       p2_rows_last_q,
  output logic [6:0]       p2_cols_last_q,
  output logic             p2_epoch_q,

  // status
  output logic [4:0]       stat_status,
  output logic [16:0]      stat_error,
  output logic [15:0]      stat_frames
);

  logic [1:0]       mode_wanted;
  logic             pending;
  logic             pending_q;
  logic             quiet;
  logic             change;
  logic [1:0]       mode_next;
  logic [2:0]       lanes_wanted;
  logic             p1_busy;
  logic             p2_busy;
  logic             p1_open_q;
  logic             p2_open;
  logic             p2_frame_done;
  logic [2:0]       p2_owed_q;
  logic [1:0]       begun_q [LANES];
  logic [1:0]       pass_begun_q;
  logic [LANES-1:0] begin_now;
  logic [LANES-1:0] fresh_frame;
  logic [LANES-1:0] seen_q;
  logic [LANES-1:0] drop_q;
  logic [LANES-1:0] dropping;
  logic [LANES-1:0] align_hold;
  logic [LANES-1:0] frame_start;
  logic [LANES-1:0] hold;
  logic             p1_start;
  logic [LANES-1:0] start_taken;
  logic [LANES-1:0] lane_ahead;
  logic [1:0]       ahead_q [LANES];
  logic             cg_en_q;
  logic             frame_clk;
  logic [11:0]      p1_width_q;
  logic [11:0]      p1_height_q;

  // Requested mode
  always_comb begin
    if (cfg_bypass) begin
      mode_wanted = MODE_BYPASS;
    end else if (cfg_enable) begin
      mode_wanted = MODE_RESAMPLE;
    end else begin
      mode_wanted = MODE_OFF;
    end
  end

  always_comb begin
    lanes_wanted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_wanted = lanes_wanted + 3'(cfg_lane_en[lane]);
    end
  end

  assign pending = cfg_valid && ((mode_wanted != mode_q) || ((mode_wanted == MODE_RESAMPLE) && (cfg_lane_en != lane_mask_q)));

  // Frame boundary reached in the mode in force
  assign p1_busy = p1_open_q || (|lane_ahead) || !wr_idle;
  assign p2_busy = p2_open || !rd_idle || ((p2_owed_q != 3'd0) && !p2_owed_q[2]);

  // A bypass lane is between frames when it holds the vin_tuser sample of a
  // frame that no lane has begun, or when its input has been idle for 31
  // cycles (see below), so that a short gap in a frame does not end it. Such
  // an idle lane is closed (vin_tready low) while a change waits, and counts
  // only once its ready is low, so no sample can enter the bypass stages
  // after the switch.
  localparam int IDLE_W = 14;

  logic [IDLE_W-1:0] idle_q [LANES];
  logic [LANES-1:0]  lane_idle;
  logic [LANES-1:0]  lane_stopped;
  logic [LANES-1:0]  lane_between;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        idle_q[lane] <= '1;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (mode_q != MODE_BYPASS) begin
          idle_q[lane] <= '1;
        end else begin
          if (vin_valid[lane] || vin_port_taken[lane]) begin
            idle_q[lane] <= '0;
          end else if (idle_q[lane] != '1) begin
            idle_q[lane] <= idle_q[lane] + 1'b1;
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    assign lane_idle[lane] = !vin_valid[lane] && ((idle_q[lane][IDLE_W-1:5] != '0) || (idle_q[lane][4:0] == '1));
    assign lane_stopped[lane] = !vin_valid[lane] && (idle_q[lane] == '1);
  end

  // An idle lane counts after 31 cycles if it has carried no frame since the
  // last change. One that has carried a frame counts only after 16,383 cycles,
  // because a rest between rows looks the same as the end of a frame, but
  // then whatever the other lanes carry, so that a source that has stopped
  // never holds a change.
  logic [LANES-1:0] idle_between;

  assign idle_between = (lane_idle & ~seen_q) | lane_stopped;
  assign vin_close = (pending_q && (mode_q == MODE_BYPASS)) ? idle_between : '0;
  assign lane_between = (vin_valid & vin_user & fresh_frame) | (idle_between & ~vin_port_ready);

  // The lane conditions come from the port slices at both edges of the die,
  // so we register them before they combine, and the change waits a cycle
  // longer. A lane found between frames with pending_q high stays so in the
  // next cycle: its held sample cannot leave and its closed port takes nothing,
  // so no push reaches its empty output slice either. A change clears the
  // flags, which describe the mode that was in force. In resampling a lane's
  // last output can enter video out in the cycle that ends its frame, so that
  // cycle does not count as empty.
  logic [LANES-1:0] between_q;
  logic             vout_empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between_q <= '0;
      vout_empty_q <= 1'b0;
    end else begin
      between_q <= (pending_q && (mode_q == MODE_BYPASS) && !change) ? (lane_between & vout_empty) : '0;
      vout_empty_q <= (&vout_empty) && !(|lane2_done);
    end
  end

  always_comb begin
    case (mode_q)
      MODE_BYPASS: quiet = &between_q;
      MODE_RESAMPLE: quiet = !p1_busy && !p2_busy && vout_empty_q;
      default: quiet = 1'b1;
    endcase
  end

  assign change = pending && pending_q && quiet;

  always_comb begin
    mode_next = mode_q;
    if (change) begin
      mode_next = (mode_q == MODE_RESAMPLE) ? MODE_OFF : mode_wanted;
    end
  end

  // Entering resampling, the restart lasts until two more configuration
  // snapshots have arrived, so that registers written together with the one
  // that caused the change are in force when the first frames start.
  logic [1:0] settle_q;
  logic [1:0] settle_next;
  logic       settled;
  logic       restart_end_q;

  assign settled = settle_q == 2'd2;

  always_comb begin
    settle_next = settle_q;
    if (!run_q) begin
      settle_next = '0;
    end else if (cfg_fresh && !settled) begin
      settle_next = settle_q + 2'd1;
    end
  end

  // The restart ends in the first cycle that is settled with the restart
  // still high. That cycle is flagged a cycle ahead, because it selects the
  // sizes that the tile buffers take across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
      restart_end_q <= 1'b0;
    end else begin
      settle_q <= settle_next;
      restart_end_q <= run_q && !settled && (settle_next == 2'd2) && (mode_next == MODE_RESAMPLE);
    end
  end

  // Mode in force
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_OFF;
      lane_mask_q <= '0;
      lanes_on_q <= '0;
      run_q <= 1'b0;
      pending_q <= 1'b0;
      pos1_restart_q <= 1'b1;
      pos2_restart_q <= 1'b1;
      // open during reset, so that the frame logic takes its reset
      cg_en_q <= 1'b1;
    end else begin
      pending_q <= pending;
      mode_q <= mode_next;
      run_q <= mode_next == MODE_RESAMPLE;
      cg_en_q <= mode_next == MODE_RESAMPLE;
      pos1_restart_q <= !(run_q && settled);
      pos2_restart_q <= !(run_q && settled);
      if (change) begin
        lane_mask_q <= cfg_lane_en;
        lanes_on_q <= lanes_wanted;
      end
    end
  end

  // Frames begun, per lane and by any lane, modulo 4. Lanes differ by one
  // frame at most, so a lane whose count equals the pass count stands at a
  // frame that no lane has begun. While a change waits, only such a lane
  // holds, and a frame that another lane has begun is finished first.

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fresh
    assign fresh_frame[lane] = begun_q[lane] == pass_begun_q;
  end

  always_comb begin
    begin_now = '0;
    if (mode_q == MODE_BYPASS) begin
      begin_now = vin_valid & vin_user & vin_ready;
    end else if (mode_q == MODE_RESAMPLE) begin
      begin_now = lane_smp_valid & lane_smp_ready & vin_user;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begun_q <= '0;
      seen_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        begun_q[lane] <= '0;
      end
    end else if (change) begin
      pass_begun_q <= '0;
      seen_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        begun_q[lane] <= '0;
      end
    end else begin
      seen_q <= seen_q | begin_now;
      if (|(begin_now & fresh_frame)) begin
        pass_begun_q <= pass_begun_q + 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        begun_q[lane] <= begun_q[lane] + 2'(begin_now[lane]);
      end
    end
  end

  // Video in: hold at a new frame while a change waits, drop up to the
  // frame that every lane begins after a restart
  assign frame_start = vin_valid & vin_user;
  assign hold = (pending_q ? (frame_start & fresh_frame) : '0) | align_hold;

  always_comb begin
    lane_smp_valid = '0;
    bypass_valid = '0;
    vin_ready = '0;
    case (mode_q)
      MODE_BYPASS: begin
        bypass_valid = vin_valid & ~hold;
        vin_ready = ~hold & vout_in_ready;
      end
      MODE_RESAMPLE: begin
        lane_smp_valid = vin_valid & lane_mask_q & ~hold & ~drop_q & {LANES{!pos1_restart_q}};
        vin_ready = (lane_smp_valid & lane_smp_ready) | dropping;
      end
      default: ;
    endcase
  end

  // A lane can take the next frame's first sample before its EOF run has
  // left, so each lane counts the frames it has begun and not finished. The
  // pass-1 frame starts once every lane has finished the last one and some
  // lane has begun the next.
  assign start_taken = lane_smp_valid & lane_smp_ready & vin_user;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign lane_ahead[lane] = ahead_q[lane] != 2'd0;
  end

  assign p1_start = !p1_open_q && ((|lane_ahead) || (|start_taken));

  // Frame logic runs on its own gated clock and is reset with the passes
  rsmp_clkgate u_cg (
    .clk     (clk),
    .en      (cg_en_q),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  // After a restart each lane drops up to its next vin_tuser and holds it,
  // counting the runs it drops. Lanes carry shares of a frame that differ by
  // up to a run a tile, which in frames of few rows is more than half a share,
  // so each count is first turned into a part of the lane's own share of a
  // frame of P1_SIZE, in steps of 1/1024. A lane whose part is smaller than
  // another's by more than a half was a frame behind when the restart began,
  // so it drops one frame more. Then every lane begins. A lane ahead drops at
  // most its share of a frame of P1_SIZE, the size a zoom has written for the
  // frame after the one under way. A lane that dropped more was in a larger
  // frame, so then no lane is behind.
  localparam int RUNS_W = 18;
  localparam int PART_W = 10;

  logic [RUNS_W-1:0] runs_q [LANES];
  logic [LANES-1:0]  skip_q;
  logic [LANES-1:0]  found;
  logic [LANES-1:0]  behind;
  logic              aligning_q;
  logic              judged_q;
  logic              all_found;
  logic              judge;
  logic              align_end;
  logic              sized;
  logic              summing_q;
  logic [6:0]        columns_left_q;
  logic [6:0]        full_rows;
  logic [5:0]        last_rows;
  logic [19:0]       share_q [LANES];
  logic [12:0]       lane_rows [LANES];
  logic              dividing_q;
  logic              divided_q;
  logic [3:0]        steps_left_q;
  logic [20:0]       rest_q [LANES];
  logic [PART_W+1:0] part_q [LANES];
  logic [PART_W+1:0] part_most;

  assign dropping = vin_valid & drop_q & (~vin_user | skip_q);
  assign found = ~drop_q & frame_start;
  assign all_found = ((found | ~lane_mask_q) == '1) && sized;
  assign align_hold = (aligning_q && (mode_q == MODE_RESAMPLE)) ? '1 : '0;

  // Rows of each lane in a frame of P1_SIZE: rows go to lanes in turn within
  // each tile row, so every tile row rounds on its own
  assign full_rows = 7'((p1_height_q - 12'd1) >> 5);
  assign last_rows = 6'(p1_height_q - {full_rows, 5'd0});

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rows
    logic [6:0] full_left;
    logic [6:0] last_left;
    logic [5:0] full_share;
    logic [5:0] last_share;

    // rows at or after this lane's first row of a tile row, rounded up
    assign full_left = 7'd32 - 7'(lane);
    assign last_left = (7'(last_rows) > 7'(lane)) ? 7'(last_rows) - 7'(lane) : 7'd0;

    always_comb begin
      case (lanes_on_q)
        3'd1: begin
          full_share = 6'(full_left);
          last_share = 6'(last_left);
        end
        3'd2: begin
          full_share = 6'((full_left + 7'd1) >> 1);
          last_share = 6'((last_left + 7'd1) >> 1);
        end
        3'd3: begin
          full_share = 6'((13'(full_left) + 13'd2) * 13'd43 >> 7);
          last_share = 6'((13'(last_left) + 13'd2) * 13'd43 >> 7);
        end
        default: begin
          full_share = 6'((full_left + 7'd3) >> 2);
          last_share = 6'((last_left + 7'd3) >> 2);
        end
      endcase
    end

    assign lane_rows[lane] = 13'(full_rows) * 13'(full_share) + 13'(last_share);
  end

  // Each lane's share of a frame, summed one tile column a cycle once the
  // restart has taken the sizes
  assign sized = summing_q && (columns_left_q == '0);

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      columns_left_q <= '0;
      summing_q <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        share_q[lane] <= '0;
      end
    end else if (!summing_q) begin
      if (!pos1_restart_q) begin
        summing_q <= 1'b1;
        columns_left_q <= 7'((13'(p1_width_q) + 13'd31) >> 5);
      end
    end else if (columns_left_q != '0) begin
      columns_left_q <= columns_left_q - 7'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        share_q[lane] <= share_q[lane] + 20'(lane_rows[lane]);
      end
    end
  end

  // Part of its share that each lane dropped, by restoring division once
  // every lane holds a vin_tuser sample. A count above the share reads as
  // the largest part.
  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      dividing_q <= 1'b0;
      divided_q <= 1'b0;
      steps_left_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        rest_q[lane] <= '0;
        part_q[lane] <= '0;
      end
    end else if (!dividing_q) begin
      if (aligning_q && all_found && !judged_q && !divided_q) begin
        dividing_q <= 1'b1;
        steps_left_q <= 4'(PART_W + 1);
        for (int lane = 0; lane < LANES; lane++) begin
          rest_q[lane] <= 21'(runs_q[lane]);
          part_q[lane] <= (20'(runs_q[lane]) > share_q[lane]) ? '1 : '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (part_q[lane] != '1) begin
          if (rest_q[lane] >= 21'(share_q[lane])) begin
            rest_q[lane] <= (rest_q[lane] - 21'(share_q[lane])) << 1;
            part_q[lane] <= {part_q[lane][PART_W:0], 1'b1};
          end else begin
            rest_q[lane] <= rest_q[lane] << 1;
            part_q[lane] <= {part_q[lane][PART_W:0], 1'b0};
          end
        end
      end
      steps_left_q <= steps_left_q - 4'd1;
      if (steps_left_q == 4'd1) begin
        dividing_q <= 1'b0;
        divided_q <= 1'b1;
      end
    end
  end

  always_comb begin
    part_most = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mask_q[lane] && (part_q[lane] > part_most)) begin
        part_most = part_q[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_behind
    assign behind[lane] = lane_mask_q[lane] && ((part_most - part_q[lane]) > (PART_W + 2)'(1 << (PART_W - 1)))
                          && (part_most <= (PART_W + 2)'(1 << PART_W));
  end

  // The lanes are judged once their parts are known, and again, without
  // parts, once the lanes found behind hold their next vin_tuser sample
  assign judge = aligning_q && all_found && (judged_q || divided_q);
  assign align_end = judge && (judged_q || (behind == '0));

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      drop_q <= '1;
      skip_q <= '0;
      aligning_q <= 1'b1;
      judged_q <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        runs_q[lane] <= '0;
      end
    end else begin
      drop_q <= drop_q & ~(frame_start & ~skip_q);
      skip_q <= skip_q & ~(dropping & vin_user);
      for (int lane = 0; lane < LANES; lane++) begin
        if (dropping[lane] && vin_last[lane] && !judged_q && (runs_q[lane] != '1)) begin
          runs_q[lane] <= runs_q[lane] + 1'b1;
        end
      end
      if (judge) begin
        if (align_end) begin
          aligning_q <= 1'b0;
        end else begin
          drop_q <= behind;
          skip_q <= behind;
        end
        judged_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ahead_q[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        ahead_q[lane] <= ahead_q[lane] + 2'(start_taken[lane]) - 2'(lane1_done[lane]);
      end
    end
  end

  // Pass-1 frame: open from its first run until every enabled lane is done.
  // The next frame starts, and takes its sizes, when every enabled lane has
  // finished. After a restart the sizes are taken at its end, for the lanes'
  // shares, and again when the lanes begin their first frame, since a lane
  // found behind drops a frame more. The tile buffer can set up the new
  // frame's first tile in the cycle of a take, so it is given the size being
  // taken.
  logic [LANES-1:0] p1_done_q;
  logic [LANES-1:0] p1_done_next;
  logic             p1_close;
  logic             p1_take;

  assign p1_done_next = p1_done_q | lane1_done;
  assign p1_close = p1_open_q && ((p1_done_next & lane_mask_q) == lane_mask_q);
  // While a change waits the passes keep their sizes, so that the frames of
  // the drain finish as configured
  assign p1_take = restart_end_q || ((align_end || p1_close) && !pending_q);
  assign p1_width = p1_take ? cfg_p1_size[11:0] : p1_width_q;
  assign p1_height = p1_take ? cfg_p1_size[27:16] : p1_height_q;

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p1_open_q <= 1'b0;
      p1_done_q <= '0;
      p1_epoch_q <= 1'b0;
      p1_width_q <= '0;
      p1_height_q <= '0;
      p1_start_q <= 1'b0;
    end else begin
      p1_start_q <= p1_start;
      if (p1_take) begin
        p1_width_q <= cfg_p1_size[11:0];
        p1_height_q <= cfg_p1_size[27:16];
      end
      if (p1_close) begin
        p1_epoch_q <= !p1_epoch_q;
      end
      if (p1_start) begin
        p1_open_q <= 1'b1;
        p1_done_q <= '0;
      end else if (p1_open_q) begin
        p1_done_q <= p1_done_next;
        if (p1_close) begin
          p1_open_q <= 1'b0;
        end
      end
    end
  end

  // Pass-2 frames in flight: one opens at word 0 of tile (0, 0) and closes
  // when every enabled lane has finished its last segment and the tile
  // buffer has taken the frame's last tile, so two can overlap
  logic [LANES-1:0] p2_done_q;
  logic [LANES-1:0] p2_done_next;
  logic [1:0]       p2_frames_q;
  logic             p2_filled_q;
  logic             p2_filled_next;

  assign p2_done_next = p2_done_q | lane2_done;
  assign p2_filled_next = p2_filled_q | rd_frame_filled;
  assign p2_frame_done = (p2_frames_q != 2'd0) && ((p2_done_next & lane_mask_q) == lane_mask_q) && p2_filled_next;
  assign p2_open = p2_frames_q != 2'd0;
  // While a change waits, pass 2 still starts every frame that pass 1 has
  // written, and no other. The count is signed, because pass 2 may start a
  // frame that was in the frame store before pass 1 wrote it.
  assign rd_hold = pending_q && ((p2_owed_q == 3'd0) || p2_owed_q[2]);

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p2_owed_q <= '0;
    end else if (wr_frame_sent && !rd_frame_start && (p2_owed_q != 3'd3)) begin
      p2_owed_q <= p2_owed_q + 3'd1;
    end else if (rd_frame_start && !wr_frame_sent && (p2_owed_q != 3'd4)) begin
      p2_owed_q <= p2_owed_q - 3'd1;
    end
  end

  // Pass-2 frame start: every enabled lane done, or after a restart the
  // first word that the tile buffer takes, since the frame store then skips
  // to its next whole frame. The lanes and the tile buffer take the last tile
  // row and column from registers here, and each keeps its own copy, so the
  // new values need two cycles to reach them. The epoch is delayed by the
  // same two cycles, and after a restart the tile buffer waits as long.
  logic [11:0] p2_height_q;
  logic [1:0]  p2_flip_q;
  logic        p2_first_q;

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p2_epoch_q <= 1'b0;
      p2_flip_q <= '0;
      p2_first_q <= 1'b1;
      p2_width_q <= '0;
      p2_height_q <= '0;
      p2_rows_last_q <= '1;
      p2_cols_last_q <= '1;
    end else begin
      if (rd_frame_start) begin
        p2_first_q <= 1'b0;
      end
      if (restart_end_q || (((p2_first_q && rd_frame_start) || p2_frame_done) && !pending_q)) begin
        p2_width_q <= cfg_p2_size[11:0];
        p2_height_q <= cfg_p2_size[27:16];
      end
      p2_rows_last_q <= 7'((p2_height_q - 12'd1) >> 5);
      p2_cols_last_q <= 7'((p2_width_q - 12'd1) >> 5);
      p2_flip_q <= {p2_flip_q[0], p2_frame_done};
      if (p2_flip_q[1]) begin
        p2_epoch_q <= !p2_epoch_q;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p2_frames_q <= '0;
      p2_done_q <= '0;
      p2_filled_q <= 1'b0;
    end else begin
      p2_done_q <= p2_frame_done ? '0 : p2_done_next;
      p2_filled_q <= p2_frame_done ? 1'b0 : p2_filled_next;
      if (rd_frame_start && !p2_frame_done) begin
        p2_frames_q <= p2_frames_q + 2'd1;
      end else if (p2_frame_done && !rd_frame_start) begin
        p2_frames_q <= p2_frames_q - 2'd1;
      end
    end
  end

  // Sticky errors and frame counts
  logic [16:0] error_new;
  logic [16:0] error_q;
  logic [7:0]  frames1_q;
  logic [7:0]  frames2_q;

  // The tile buffer's count error comes from the lane outputs through its
  // bank logic, so it is registered here first
  logic [LANES-1:0] wr_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_error_q <= '0;
    end else begin
      wr_error_q <= wr_error;
    end
  end

  always_comb begin
    error_new = '0;
    error_new[LANES-1:0] = lane1_error | wr_error_q;
    error_new[LANES+7:8] = lane2_error;
    error_new[16] = rd_order_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      frames1_q <= '0;
      frames2_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_new;
      if (wr_frame_sent) begin
        frames1_q <= frames1_q + 8'd1;
      end
      if (p2_frame_done && cg_en_q) begin
        frames2_q <= frames2_q + 8'd1;
      end
    end
  end

  assign stat_status = {pending_q, mode_q, p2_busy, p1_busy};
  assign stat_error = error_q;
  assign stat_frames = {frames2_q, frames1_q};

endmodule
