// RSMP two-pass area-accumulating resampler, top level

module rsmp
  import rsmp_pkg::*;
(
  // video in
  input  logic [LANES-1:0]    vin_tvalid,
  output logic [LANES-1:0]    vin_tready,
  input  logic [48*LANES-1:0] vin_tdata,
  input  logic [LANES-1:0]    vin_tlast,
  input  logic [LANES-1:0]    vin_tuser,

  // positions
  input  logic [LANES-1:0]    pos1_valid,
  output logic [LANES-1:0]    pos1_ready,
  input  logic [32*LANES-1:0] pos1_data,
  output logic                pos1_restart,
  input  logic [LANES-1:0]    pos2_valid,
  output logic [LANES-1:0]    pos2_ready,
  input  logic [32*LANES-1:0] pos2_data,
  output logic                pos2_restart,

  // frame store
  output logic                fs_wr_valid,
  input  logic                fs_wr_ready,
  output logic [191:0]        fs_wr_data,
  output logic [21:0]         fs_wr_addr,
  output logic                fs_wr_last,
  input  logic                fs_rd_valid,
  output logic                fs_rd_ready,
  input  logic [191:0]        fs_rd_data,
  input  logic [21:0]         fs_rd_addr,
  input  logic                fs_rd_last,

  // video out
  output logic [LANES-1:0]    vout_tvalid,
  input  logic [LANES-1:0]    vout_tready,
  output logic [48*LANES-1:0] vout_tdata,
  output logic [LANES-1:0]    vout_tlast,
  output logic [LANES-1:0]    vout_tuser,

  // registers
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                irq,

  // clocks, resets, test
  input  logic                vclk,
  input  logic                vrst_n,
  input  logic                pclk,
  input  logic                prst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic vrst_sync_n;
  logic prst_sync_n;
  logic run_q;
  logic run_rst_n;

  rsmp_rst_sync u_vrst_sync (
    .clk       (vclk),
    .rst_n_in  (vrst_n),
    .test_mode (test_mode),
    .rst_n_out (vrst_sync_n)
  );

  rsmp_rst_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_in  (prst_n),
    .test_mode (test_mode),
    .rst_n_out (prst_sync_n)
  );

  // We hold the lanes, tile buffers and their ports in reset outside
  // resampling mode, which also empties the position FIFOs at every restart.
  // In test mode the reset port alone controls them. Each of these units
  // releases run_rst_n through its own synchroniser placed beside it, so the
  // release is a short local path. It comes two cycles after run_q rises, and
  // the restart outputs fall later than that, because settling takes two
  // configuration handshakes and each of those passes two synchroniser flops.
  assign run_rst_n = vrst_sync_n && (run_q || test_mode);

  // Registers and the configuration handshake
  localparam int CFG_W = 2 + LANES + 56;
  localparam int STAT_W = 5 + 17 + 16;

  logic             cfg_enable;
  logic             cfg_bypass;
  logic [LANES-1:0] cfg_lane_en;
  logic [27:0]      cfg_p1_size;
  logic [27:0]      cfg_p2_size;
  logic [16:0]      p_error_clear;
  logic [4:0]       p_status;
  logic [16:0]      p_error;
  logic [15:0]      p_frames;

  logic             v_enable;
  logic             v_bypass;
  logic [LANES-1:0] v_lane_en;
  logic [27:0]      v_p1_size;
  logic [27:0]      v_p2_size;
  logic [16:0]      v_error_clear;
  logic             v_cfg_valid;
  logic             v_cfg_fresh;
  logic [4:0]       v_status;
  logic [16:0]      v_error;
  logic [15:0]      v_frames;

  rsmp_apb u_apb (
    .clk          (pclk),
    .rst_n        (prst_sync_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .cfg_enable   (cfg_enable),
    .cfg_bypass   (cfg_bypass),
    .cfg_lane_en  (cfg_lane_en),
    .cfg_p1_size  (cfg_p1_size),
    .cfg_p2_size  (cfg_p2_size),
    .error_clear  (p_error_clear),
    .stat_status  (p_status),
    .stat_error   (p_error),
    .stat_frames  (p_frames)
  );

  rsmp_cfg_cdc #(
    .CFG_W  (CFG_W),
    .STAT_W (STAT_W)
  ) u_cfg_cdc (
    .pclk          (pclk),
    .prst_n        (prst_sync_n),
    .p_cfg         ({cfg_p2_size, cfg_p1_size, cfg_lane_en, cfg_bypass, cfg_enable}),
    .p_error_clear (p_error_clear),
    .p_stat_q      ({p_frames, p_error, p_status}),
    .vclk          (vclk),
    .vrst_n        (vrst_sync_n),
    .v_cfg_q       ({v_p2_size, v_p1_size, v_lane_en, v_bypass, v_enable}),
    .v_error_clear (v_error_clear),
    .v_cfg_valid   (v_cfg_valid),
    .v_cfg_fresh   (v_cfg_fresh),
    .v_stat        ({v_frames, v_error, v_status})
  );

  // Sequencer
  logic [1:0]       mode_q;
  logic [LANES-1:0] lane_mask_q;
  logic [2:0]       lanes_on_q;
  logic             restart1_q;
  logic             restart2_q;
  logic [LANES-1:0] vin_head_valid;
  logic [LANES-1:0] vin_head_ready;
  logic [LANES-1:0] vin_head_last;
  logic [LANES-1:0] vin_head_user;
  logic [47:0]      vin_head_data [LANES];
  logic [LANES-1:0] lane1_smp_valid;
  logic [LANES-1:0] lane1_smp_taken;
  logic [LANES-1:0] vin_close;
  logic [LANES-1:0] bypass_valid;
  logic [LANES-1:0] vout_in_ready;
  logic [LANES-1:0] vout_empty;
  logic [11:0]      p1_width;
  logic [11:0]      p1_height;
  logic             p1_epoch;
  logic             p1_start;
  logic [LANES-1:0] lane1_done;
  logic [LANES-1:0] lane1_error;
  logic [LANES-1:0] lane2_done;
  logic [LANES-1:0] lane2_error;
  logic             wr_idle;
  logic             wr_frame_sent;
  logic [LANES-1:0] wr_error;
  logic             rd_idle;
  logic             rd_frame_start;
  logic             rd_frame_filled;
  logic             rd_order_error;
  logic             rd_hold;
  logic [11:0]      p2_width;
  logic [6:0]       p2_rows_last;
  logic [6:0]       p2_cols_last;
  logic             p2_epoch;

  rsmp_seq u_seq (
    .clk            (vclk),
    .rst_n          (vrst_sync_n),
    .run_rst_n      (run_rst_n),
    .test_en        (scan_en),
    .cfg_valid      (v_cfg_valid),
    .cfg_fresh      (v_cfg_fresh),
    .cfg_enable     (v_enable),
    .cfg_bypass     (v_bypass),
    .cfg_lane_en    (v_lane_en),
    .cfg_p1_size    (v_p1_size),
    .cfg_p2_size    (v_p2_size),
    .error_clear    (v_error_clear),
    .mode_q         (mode_q),
    .lane_mask_q    (lane_mask_q),
    .lanes_on_q     (lanes_on_q),
    .run_q          (run_q),
    .pos1_restart_q (restart1_q),
    .pos2_restart_q (restart2_q),
    .vin_valid      (vin_head_valid),
    .vin_user       (vin_head_user),
    .vin_last       (vin_head_last),
    .vin_ready      (vin_head_ready),
    .vin_port_ready (vin_tready),
    .vin_port_taken (vin_tvalid & vin_tready),
    .vin_close      (vin_close),
    .lane_smp_valid (lane1_smp_valid),
    .lane_smp_ready (lane1_smp_taken),
    .bypass_valid   (bypass_valid),
    .vout_in_ready  (vout_in_ready),
    .vout_empty     (vout_empty),
    .p1_width       (p1_width),
    .p1_height      (p1_height),
    .p1_epoch_q     (p1_epoch),
    .p1_start_q     (p1_start),
    .lane1_done     (lane1_done),
    .lane1_error    (lane1_error),
    .wr_idle        (wr_idle),
    .wr_frame_sent  (wr_frame_sent),
    .wr_error       (wr_error),
    .lane2_done     (lane2_done),
    .lane2_error    (lane2_error),
    .rd_idle        (rd_idle),
    .rd_frame_start (rd_frame_start),
    .rd_frame_filled (rd_frame_filled),
    .rd_order_error (rd_order_error),
    .rd_hold        (rd_hold),
    .p2_width_q     (p2_width),
    .p2_rows_last_q (p2_rows_last),
    .p2_cols_last_q (p2_cols_last),
    .p2_epoch_q     (p2_epoch),
    .stat_status    (v_status),
    .stat_error     (v_error),
    .stat_frames    (v_frames)
  );

  assign pos1_restart = restart1_q;
  assign pos2_restart = restart2_q;

  // Video in and pass-1 lanes
  logic [LANES-1:0]    lane1_out_valid;
  logic [LANES-1:0]    lane1_out_ready;
  logic [LANES*48-1:0] lane1_out_data;
  logic [LANES-1:0]    lane1_out_last;

  for (genvar j = 0; j < LANES; j++) begin : g_vin
    logic [49:0] head;

    rsmp_in_slice #(
      .WIDTH (50)
    ) u_slice (
      .clk       (vclk),
      .rst_n     (vrst_sync_n),
      .allow     (((mode_q == MODE_BYPASS) && !vin_close[j]) || ((mode_q == MODE_RESAMPLE) && lane_mask_q[j])),
      .in_valid  (vin_tvalid[j]),
      .in_ready  (vin_tready[j]),
      .in_data   ({vin_tuser[j], vin_tlast[j], vin_tdata[48*j +: 48]}),
      .out_valid (vin_head_valid[j]),
      .out_ready (vin_head_ready[j]),
      .out_data  (head)
    );

    assign {vin_head_user[j], vin_head_last[j], vin_head_data[j]} = head;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_pos1
    logic        slice_rst_n;
    logic        valid;
    logic        ready;
    logic [31:0] data;

    rsmp_rst_sync u_rst_sync (
      .clk       (vclk),
      .rst_n_in  (run_rst_n),
      .test_mode (test_mode),
      .rst_n_out (slice_rst_n)
    );

    rsmp_in_slice #(
      .WIDTH (32)
    ) u_slice (
      .clk       (vclk),
      .rst_n     (slice_rst_n),
      .allow     (run_q && !restart1_q && lane_mask_q[j]),
      .in_valid  (pos1_valid[j]),
      .in_ready  (pos1_ready[j]),
      .in_data   (pos1_data[32*j +: 32]),
      .out_valid (valid),
      .out_ready (ready),
      .out_data  (data)
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane1
    logic lane_rst_n;
    logic cg_en_q;
    logic lane_clk;
    logic smp_ready;
    logic pos_ready;
    logic out_valid;
    logic wake;
    logic idle;
    logic err_run;
    logic frame_done;

    rsmp_rst_sync u_rst_sync (
      .clk       (vclk),
      .rst_n_in  (run_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n)
    );

    // Root gate enable, a cycle ahead of the lane's work. The gate is held
    // open during a vclk reset, so the lane's flops also see that reset at
    // clock edges and not only at an edge of lane_rst_n, which a power-up
    // state with lane_rst_n already low never gives.
    always_ff @(posedge vclk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        cg_en_q <= 1'b1;
      end else begin
        cg_en_q <= wake && lane_rst_n;
      end
    end

    rsmp_clkgate u_cg (
      .clk     (vclk),
      .en      (cg_en_q),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    // The frame epoch and the error pulse are registered beside the lane on
    // the free-running clock, because both cross the die to or from the
    // sequencer. The lane starts a frame a cycle later, and its sticky error
    // is set a cycle later.
    logic epoch_q;
    logic error_q;

    always_ff @(posedge vclk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        epoch_q <= 1'b0;
      end else begin
        epoch_q <= p1_epoch;
      end
    end

    always_ff @(posedge vclk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        error_q <= 1'b0;
      end else begin
        error_q <= err_run && cg_en_q;
      end
    end

    rsmp_lane #(
      .PASS (1),
      .LANE (j)
    ) u_lane (
      .clk           (lane_clk),
      .rst_n         (lane_rst_n),
      .lanes_on      (lanes_on_q),
      .frame_w       (12'd0),
      .frame_rows_last (7'd0),
      .frame_epoch   (epoch_q),
      .smp_valid     (lane1_smp_valid[j]),
      .smp_ready     (smp_ready),
      .smp_data      ({144'd0, vin_head_data[j]}),
      .smp_last      (vin_head_last[j]),
      .smp_user      (vin_head_user[j]),
      .smp_ctx       (4'd0),
      .smp_trow      (7'd0),
      .smp_trow_last (1'b0),
      .pos_valid     (g_pos1[j].valid),
      .pos_ready     (pos_ready),
      .pos_data      (g_pos1[j].data),
      .out_valid     (out_valid),
      .out_ready     (lane1_out_ready[j]),
      .out_data      (lane1_out_data[48*j +: 48]),
      .out_last      (lane1_out_last[j]),
      .out_user      (),
      .wake          (wake),
      .idle          (idle),
      .err_run       (err_run),
      .frame_done    (frame_done)
    );

    // Transfers and the lane's pulses count only in cycles that end in a
    // lane clock edge
    assign lane1_smp_taken[j] = smp_ready && cg_en_q;
    assign g_pos1[j].ready = pos_ready && cg_en_q;
    assign lane1_out_valid[j] = out_valid && cg_en_q;
    assign lane1_done[j] = frame_done && cg_en_q;
    assign lane1_error[j] = error_q;
  end

  // Pass-1 tile buffer and the frame-store write port
  logic         fswr_valid;
  logic         fswr_ready;
  logic [191:0] fswr_data;
  logic [21:0]  fswr_addr;
  logic         fswr_last;
  logic         wr_rst_n;
  logic         fswr_rst_n;

  rsmp_rst_sync u_wr_rst_sync (
    .clk       (vclk),
    .rst_n_in  (run_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_rst_n)
  );

  rsmp_tbuf_wr u_tbuf_wr (
    .clk          (vclk),
    .rst_n        (wr_rst_n),
    .test_en      (scan_en),
    .lane_mask    (lane_mask_q),
    .lanes_on     (lanes_on_q),
    .frame_width  (p1_width),
    .frame_height (p1_height),
    .frame_start  (p1_start),
    .lane_valid   (lane1_out_valid),
    .lane_ready   (lane1_out_ready),
    .lane_data    (lane1_out_data),
    .lane_last    (lane1_out_last),
    .fs_valid     (fswr_valid),
    .fs_data      (fswr_data),
    .fs_addr      (fswr_addr),
    .fs_last      (fswr_last),
    .fs_accept    (fs_wr_valid && fs_wr_ready),
    .idle         (wr_idle),
    .frame_sent   (wr_frame_sent),
    .count_error  (wr_error)
  );

  rsmp_rst_sync u_fswr_rst_sync (
    .clk       (vclk),
    .rst_n_in  (run_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fswr_rst_n)
  );

  // The tile buffer counts its own credits, so the slice never overflows
  rsmp_out_slice #(
    .WIDTH (215),
    .DEPTH (5)
  ) u_fswr_slice (
    .clk       (vclk),
    .rst_n     (fswr_rst_n),
    .in_valid  (fswr_valid),
    .in_ready  (fswr_ready),
    .in_data   ({fswr_last, fswr_addr, fswr_data}),
    .out_valid (fs_wr_valid),
    .out_ready (fs_wr_ready),
    .out_data  ({fs_wr_last, fs_wr_addr, fs_wr_data})
  );

  // The checks wait for a flag that is clear at power-up and set by the first
  // reset, so they skip the arbitrary state ahead of that reset. The flag feeds
  // only the checks, and synthesis drops it.
  logic checks_on = 1'b0;

  always_ff @(posedge vclk or negedge fswr_rst_n) begin
    if (!fswr_rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  a_fswr_slice_room: assert property (@(posedge vclk) disable iff (!wr_rst_n || !fswr_rst_n || !checks_on) fswr_valid |-> fswr_ready)
    else $error("frame-store write slice overrun");

  // Frame-store read port and the pass-2 tile buffer
  logic         fsrd_valid;
  logic         fsrd_ready;
  logic [191:0] fsrd_data;
  logic [21:0]  fsrd_addr;
  logic         fsrd_last;
  logic         fsrd_rst_n;
  logic         rd_rst_n;

  rsmp_rst_sync u_fsrd_rst_sync (
    .clk       (vclk),
    .rst_n_in  (run_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fsrd_rst_n)
  );

  rsmp_in_slice #(
    .WIDTH (215)
  ) u_fsrd_slice (
    .clk       (vclk),
    .rst_n     (fsrd_rst_n),
    .allow     (run_q && !restart2_q),
    .in_valid  (fs_rd_valid),
    .in_ready  (fs_rd_ready),
    .in_data   ({fs_rd_last, fs_rd_addr, fs_rd_data}),
    .out_valid (fsrd_valid),
    .out_ready (fsrd_ready),
    .out_data  ({fsrd_last, fsrd_addr, fsrd_data})
  );

  logic [LANES-1:0]     lane2_smp_valid;
  logic [LANES-1:0]     lane2_smp_taken;
  logic [LANES*192-1:0] lane2_smp_data;
  logic [LANES-1:0]     lane2_smp_last;
  logic [LANES-1:0]     lane2_smp_user;
  logic [LANES*4-1:0]   lane2_smp_ctx;
  logic [LANES*7-1:0]   lane2_smp_trow;
  logic [LANES-1:0]     lane2_smp_trow_last;

  rsmp_rst_sync u_rd_rst_sync (
    .clk       (vclk),
    .rst_n_in  (run_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_rst_n)
  );

  rsmp_tbuf_rd u_tbuf_rd (
    .clk            (vclk),
    .rst_n          (rd_rst_n),
    .test_en        (scan_en),
    .lane_mask      (lane_mask_q),
    .lanes_on       (lanes_on_q),
    .frame_width    (p2_width),
    .frame_rows_last (p2_rows_last),
    .frame_cols_last (p2_cols_last),
    .frame_epoch    (p2_epoch),
    .hold_start     (rd_hold),
    .restart        (restart2_q),
    .fs_valid       (fsrd_valid),
    .fs_ready       (fsrd_ready),
    .fs_data        (fsrd_data),
    .fs_addr        (fsrd_addr),
    .fs_last        (fsrd_last),
    .lane_valid     (lane2_smp_valid),
    .lane_ready     (lane2_smp_taken),
    .lane_data      (lane2_smp_data),
    .lane_last      (lane2_smp_last),
    .lane_user      (lane2_smp_user),
    .lane_ctx       (lane2_smp_ctx),
    .lane_trow      (lane2_smp_trow),
    .lane_trow_last (lane2_smp_trow_last),
    .idle           (rd_idle),
    .frame_start    (rd_frame_start),
    .frame_filled   (rd_frame_filled),
    .order_error    (rd_order_error)
  );

  // Pass-2 lanes and video out
  for (genvar j = 0; j < LANES; j++) begin : g_pos2
    logic        slice_rst_n;
    logic        valid;
    logic        ready;
    logic [31:0] data;

    rsmp_rst_sync u_rst_sync (
      .clk       (vclk),
      .rst_n_in  (run_rst_n),
      .test_mode (test_mode),
      .rst_n_out (slice_rst_n)
    );

    rsmp_in_slice #(
      .WIDTH (32)
    ) u_slice (
      .clk       (vclk),
      .rst_n     (slice_rst_n),
      .allow     (run_q && !restart2_q && lane_mask_q[j]),
      .in_valid  (pos2_valid[j]),
      .in_ready  (pos2_ready[j]),
      .in_data   (pos2_data[32*j +: 32]),
      .out_valid (valid),
      .out_ready (ready),
      .out_data  (data)
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane2
    logic        lane_rst_n;
    logic        cg_en_q;
    logic        lane_clk;
    logic        smp_ready;
    logic        pos_ready;
    logic        out_valid;
    logic [47:0] out_data;
    logic        out_last;
    logic        out_user;
    logic        wake;
    logic        idle;
    logic        err_run;
    logic        frame_done;

    rsmp_rst_sync u_rst_sync (
      .clk       (vclk),
      .rst_n_in  (run_rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n)
    );

    always_ff @(posedge vclk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        cg_en_q <= 1'b1;
      end else begin
        cg_en_q <= wake && lane_rst_n;
      end
    end

    rsmp_clkgate u_cg (
      .clk     (vclk),
      .en      (cg_en_q),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    // The lane keeps its own copy of the frame width and last tile row
    logic        epoch_q;
    logic        error_q;
    logic [11:0] width_q;
    logic [6:0]  rows_last_q;

    always_ff @(posedge vclk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        epoch_q <= 1'b0;
        width_q <= '0;
        rows_last_q <= '1;
      end else begin
        epoch_q <= p2_epoch;
        width_q <= p2_width;
        rows_last_q <= p2_rows_last;
      end
    end

    always_ff @(posedge vclk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        error_q <= 1'b0;
      end else begin
        error_q <= err_run && cg_en_q;
      end
    end

    rsmp_lane #(
      .PASS (2),
      .LANE (j)
    ) u_lane (
      .clk           (lane_clk),
      .rst_n         (lane_rst_n),
      .lanes_on      (lanes_on_q),
      .frame_w       (width_q),
      .frame_rows_last (rows_last_q),
      .frame_epoch   (epoch_q),
      .smp_valid     (lane2_smp_valid[j]),
      .smp_ready     (smp_ready),
      .smp_data      (lane2_smp_data[192*j +: 192]),
      .smp_last      (lane2_smp_last[j]),
      .smp_user      (lane2_smp_user[j]),
      .smp_ctx       (lane2_smp_ctx[4*j +: 4]),
      .smp_trow      (lane2_smp_trow[7*j +: 7]),
      .smp_trow_last (lane2_smp_trow_last[j]),
      .pos_valid     (g_pos2[j].valid),
      .pos_ready     (pos_ready),
      .pos_data      (g_pos2[j].data),
      .out_valid     (out_valid),
      .out_ready     (g_vout[j].in_ready),
      .out_data      (out_data),
      .out_last      (out_last),
      .out_user      (out_user),
      .wake          (wake),
      .idle          (idle),
      .err_run       (err_run),
      .frame_done    (frame_done)
    );

    assign lane2_smp_taken[j] = smp_ready && cg_en_q;
    assign g_pos2[j].ready = pos_ready && cg_en_q;
    assign lane2_done[j] = frame_done && cg_en_q;
    assign lane2_error[j] = error_q;
  end

  // Video out: bypass takes video in through its slice and this one
  for (genvar j = 0; j < LANES; j++) begin : g_vout
    logic        in_valid;
    logic        in_ready;
    logic [49:0] in_data;
    logic [49:0] out_data;

    always_comb begin
      if (mode_q == MODE_BYPASS) begin
        in_valid = bypass_valid[j];
        in_data = {vin_head_user[j], vin_head_last[j], vin_head_data[j]};
      end else begin
        in_valid = (mode_q == MODE_RESAMPLE) && g_lane2[j].out_valid && g_lane2[j].cg_en_q;
        in_data = {g_lane2[j].out_user, g_lane2[j].out_last, g_lane2[j].out_data};
      end
    end

    rsmp_out_slice #(
      .WIDTH (50),
      .DEPTH (2)
    ) u_slice (
      .clk       (vclk),
      .rst_n     (vrst_sync_n),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (vout_tvalid[j]),
      .out_ready (vout_tready[j]),
      .out_data  (out_data)
    );

    assign {vout_tuser[j], vout_tlast[j], vout_tdata[48*j +: 48]} = out_data;
    assign vout_in_ready[j] = in_ready;
    assign vout_empty[j] = !vout_tvalid[j];
  end

endmodule
