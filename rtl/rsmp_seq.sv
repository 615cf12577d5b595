// Sequencer: modes, frame synchronisation, video-in routing and status.
// A mode change waits for a frame boundary: each video-in lane holds its next
// vin_tuser sample, both passes finish their frames, and only then the mode in
// force switches. Leaving resampling goes through one cycle of off, so the pass
// logic is reset and the position sources are restarted on every entry.

module rsmp_seq
  import rsmp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_rst_n,
  input  logic             test_en,

  // configuration snapshot
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic             cfg_bypass,
  input  logic [LANES-1:0] cfg_lane_en,
  input  logic [27:0]      cfg_p1_size,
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
  output logic [LANES-1:0] vin_ready,
  output logic [LANES-1:0] lane_smp_valid,
  input  logic [LANES-1:0] lane_smp_ready,
  output logic [LANES-1:0] bypass_valid,
  input  logic [LANES-1:0] vout_in_ready,
  input  logic [LANES-1:0] vout_empty,

  // pass 1
  output logic [11:0]      p1_width_q,
  output logic [11:0]      p1_height_q,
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
  input  logic             rd_order_error,
  output logic             rd_hold,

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
  logic [LANES-1:0] drop_q;
  logic [LANES-1:0] frame_start;
  logic [LANES-1:0] hold;
  logic             p1_start;
  logic [LANES-1:0] start_taken;
  logic [LANES-1:0] lane_ahead;
  logic [1:0]       ahead_q [LANES];
  logic             cg_en_q;
  logic             frame_clk;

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
  assign p2_busy = p2_open || !rd_idle;

  always_comb begin
    case (mode_q)
      MODE_BYPASS: quiet = &(vout_empty & (~vin_valid | vin_user));
      MODE_RESAMPLE: quiet = !p1_busy && !p2_busy && (&vout_empty);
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
      cg_en_q <= 1'b0;
    end else begin
      pending_q <= pending;
      mode_q <= mode_next;
      run_q <= mode_next == MODE_RESAMPLE;
      cg_en_q <= mode_next == MODE_RESAMPLE;
      pos1_restart_q <= !run_q;
      pos2_restart_q <= !run_q;
      if (change) begin
        lane_mask_q <= cfg_lane_en;
        lanes_on_q <= lanes_wanted;
      end
    end
  end

  // Video in: hold at a frame start while a change waits, drop up to the
  // first frame start after entering resampling
  assign frame_start = vin_valid & vin_user;
  assign hold = pending_q ? frame_start : '0;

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
        lane_smp_valid = vin_valid & lane_mask_q & ~hold & (~drop_q | vin_user);
        vin_ready = (lane_smp_valid & lane_smp_ready) | (vin_valid & drop_q & ~vin_user);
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

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      drop_q <= '1;
    end else begin
      drop_q <= drop_q & ~frame_start;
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

  // Pass-1 frame: opens at the first run, sizes taken then
  logic [LANES-1:0] p1_done_q;
  logic [LANES-1:0] p1_done_next;

  assign p1_done_next = p1_done_q | lane1_done;

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p1_open_q <= 1'b0;
      p1_done_q <= '0;
      p1_width_q <= '0;
      p1_height_q <= '0;
      p1_start_q <= 1'b0;
    end else begin
      p1_start_q <= p1_start;
      if (p1_start) begin
        p1_open_q <= 1'b1;
        p1_done_q <= '0;
        p1_width_q <= cfg_p1_size[11:0];
        p1_height_q <= cfg_p1_size[27:16];
      end else if (p1_open_q) begin
        p1_done_q <= p1_done_next;
        if ((p1_done_next & lane_mask_q) == lane_mask_q) begin
          p1_open_q <= 1'b0;
        end
      end
    end
  end

  // Pass-2 frames in flight: one opens at word 0 of tile (0, 0) and closes
  // when every enabled lane has finished its EOF run, so two can overlap
  logic [LANES-1:0] p2_done_q;
  logic [LANES-1:0] p2_done_next;
  logic [1:0]       p2_frames_q;

  assign p2_done_next = p2_done_q | lane2_done;
  assign p2_frame_done = (p2_frames_q != 2'd0) && ((p2_done_next & lane_mask_q) == lane_mask_q);
  assign p2_open = p2_frames_q != 2'd0;
  assign rd_hold = pending_q;

  always_ff @(posedge frame_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      p2_frames_q <= '0;
      p2_done_q <= '0;
    end else begin
      p2_done_q <= p2_frame_done ? '0 : p2_done_next;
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

  always_comb begin
    error_new = '0;
    error_new[LANES-1:0] = lane1_error | wr_error;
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
