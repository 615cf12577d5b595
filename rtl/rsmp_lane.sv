// One resampling lane of either pass: position FIFO, front end, divider,
// engine, normalizer and output queue. The engine emits only with a credit
// from the output queue, which has room for every output still in the
// engine's stages and the normalizer, so the normalizer never has to stall.
module rsmp_lane
  import rsmp_pkg::*;
#(
  parameter int PASS = 1,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] lanes_on,
  input  logic [11:0] frame_w,
  input  logic [6:0] frame_rows_last,
  input  logic frame_epoch,

  input  logic smp_valid,
  output logic smp_ready,
  input  logic [191:0] smp_data,
  input  logic smp_last,
  input  logic smp_user,
  input  logic [3:0] smp_ctx,
  input  logic [6:0] smp_trow,
  input  logic smp_trow_last,

  input  logic pos_valid,
  output logic pos_ready,
  input  logic [POS_W-1:0] pos_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [SAMPLE_W-1:0] out_data,
  output logic out_last,
  output logic out_user,

  output logic wake,
  output logic idle,
  output logic err_run,
  output logic frame_done
);

  // The entry queue covers the divider and the credit return, and one entry
  // more for the cycle in which a run's first entry waits at the head while
  // its first sample is taken whole or primed. Without it a run opened by
  // FIRST loses a cycle. The output queue covers the engine's three stages,
  // the normalizer and the return.
  localparam int ENTRY_DEPTH = SRT_LATENCY + 3;
  localparam int OUT_DEPTH = NORM_LATENCY + 5;

  // ---------------------------------------------------------------------------
  // Position FIFO

  logic word_valid;
  logic word_ready;
  logic [POS_W-1:0] word_data;
  logic [8:0] fifo_level;
  logic fifo_full;
  logic fifo_empty;

  rsmp_posfifo u_posfifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pos_valid),
    .in_ready(pos_ready),
    .in_data(pos_data),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .out_data(word_data),
    .level(fifo_level),
    .full(fifo_full),
    .empty(fifo_empty)
  );

  // ---------------------------------------------------------------------------
  // Front end and divider

  logic f_valid;
  logic [EDGE_W-1:0] f_width;
  logic [11:0] f_es;
  logic [12:0] f_ef;
  logic f_tag;
  logic f_last;
  logic f_eof;
  logic f_segend;
  logic f_open;
  logic f_noedge;
  logic f_err;
  logic [11:0] f_ls;
  logic [11:0] f_lf;
  logic [3:0] f_ctx;
  logic ent_pop;
  logic front_moving;
  logic front_busy;

  rsmp_front #(
    .PASS(PASS),
    .LANE(LANE),
    .ENTRY_DEPTH(ENTRY_DEPTH)
  ) u_front (
    .clk(clk),
    .rst_n(rst_n),
    .lanes_on(lanes_on),
    .frame_w(frame_w),
    .frame_rows_last(frame_rows_last),
    .frame_epoch(frame_epoch),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .ent_valid(f_valid),
    .ent_width(f_width),
    .ent_es(f_es),
    .ent_ef(f_ef),
    .ent_tag(f_tag),
    .ent_last(f_last),
    .ent_eof(f_eof),
    .ent_segend(f_segend),
    .ent_open(f_open),
    .ent_noedge(f_noedge),
    .ent_err(f_err),
    .ent_ls(f_ls),
    .ent_lf(f_lf),
    .ent_ctx(f_ctx),
    .ent_pop(ent_pop),
    .moving(front_moving),
    .busy(front_busy)
  );

  logic r_valid;
  logic [RECIP_W-1:0] r_recip;
  logic [SHIFT_W-1:0] r_shift;

  // The entry itself waits in the engine's queue, so nothing rides along.
  logic r_payload;

  rsmp_srt_recip #(
    .PAYLOAD_W(1)
  ) u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(f_valid),
    .in_width(f_width),
    .in_payload(1'b0),
    .out_valid(r_valid),
    .out_recip(r_recip),
    .out_shift(r_shift),
    .out_payload(r_payload)
  );

  // ---------------------------------------------------------------------------
  // Engine

  logic sum_valid;
  logic [4*SUM_W-1:0] sum_data;
  logic [RECIP_W-1:0] sum_recip;
  logic [SHIFT_W-1:0] sum_shift;
  logic sum_last;
  logic sum_user;
  logic sum_eof;
  logic sum_marker;
  logic out_pop;
  logic engine_moving;
  logic engine_busy;

  rsmp_accum #(
    .PASS(PASS),
    .ENTRY_DEPTH(ENTRY_DEPTH),
    .OUT_DEPTH(OUT_DEPTH)
  ) u_accum (
    .clk(clk),
    .rst_n(rst_n),
    .ent_valid(f_valid),
    .ent_es(f_es),
    .ent_ef(f_ef),
    .ent_tag(f_tag),
    .ent_last(f_last),
    .ent_eof(f_eof),
    .ent_segend(f_segend),
    .ent_open(f_open),
    .ent_noedge(f_noedge),
    .ent_err(f_err),
    .ent_ls(f_ls),
    .ent_lf(f_lf),
    .ent_ctx(f_ctx),
    .rcp_valid(r_valid),
    .rcp_recip(r_recip),
    .rcp_shift(r_shift),
    .ent_pop(ent_pop),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .smp_user(smp_user),
    .smp_ctx(smp_ctx),
    .smp_trow(smp_trow),
    .smp_trow_last(smp_trow_last),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .sum_recip(sum_recip),
    .sum_shift(sum_shift),
    .sum_last(sum_last),
    .sum_user(sum_user),
    .sum_eof(sum_eof),
    .sum_marker(sum_marker),
    .out_pop(out_pop),
    .moving(engine_moving),
    .busy(engine_busy),
    .err_pulse(err_run)
  );

  // ---------------------------------------------------------------------------
  // Normalizer

  logic n_valid;
  logic [SAMPLE_W-1:0] n_sample;
  logic [3:0] n_flags;

  rsmp_norm #(
    .PAYLOAD_W(4)
  ) u_norm (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_valid),
    .in_sum(sum_data),
    .in_recip(sum_recip),
    .in_shift(sum_shift),
    .in_payload({sum_marker, sum_eof, sum_user, sum_last}),
    .out_valid(n_valid),
    .out_sample(n_sample),
    .out_payload(n_flags)
  );

  // Valid bits in flight through the divider and the normalizer
  logic [SRT_LATENCY-1:0] recip_flight;
  logic [NORM_LATENCY-1:0] norm_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_flight <= '0;
      norm_flight <= '0;
    end else begin
      recip_flight <= {recip_flight[SRT_LATENCY-2:0], f_valid};
      norm_flight <= {norm_flight[NORM_LATENCY-2:0], sum_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue

  localparam int OQ_W = SAMPLE_W + 4;

  logic [OQ_W-1:0] oq [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] oq_valid;
  logic [OUT_DEPTH-1:0] oq_kept;
  logic [OUT_DEPTH-1:0] oq_fill;
  logic head_marker;
  logic head_eof;

  assign head_marker = oq[0][SAMPLE_W + 3];
  assign head_eof = oq[0][SAMPLE_W + 2];
  assign out_valid = oq_valid[0] & !head_marker;
  assign out_data = oq[0][SAMPLE_W-1:0];
  assign out_last = oq_valid[0] & oq[0][SAMPLE_W];
  assign out_user = oq_valid[0] & oq[0][SAMPLE_W + 1];

  // A frame-end marker takes a place in the queue but never leaves the lane.
  assign out_pop = oq_valid[0] & (head_marker | out_ready);
  assign frame_done = out_pop & head_eof;

  always_comb begin
    for (int k = 0; k < OUT_DEPTH; k++) begin
      logic below;
      oq_kept[k] = out_pop ? ((k + 1 < OUT_DEPTH) ? oq_valid[(k + 1) % OUT_DEPTH] : 1'b0) : oq_valid[k];
      below = out_pop ? oq_valid[k] : oq_valid[(k + OUT_DEPTH - 1) % OUT_DEPTH];
      oq_fill[k] = n_valid & !oq_kept[k] & ((k == 0) | below);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oq_valid <= '0;
    end else begin
      oq_valid <= oq_kept | oq_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (oq_fill[k]) begin
        oq[k] <= {n_flags, n_sample};
      end else if (out_pop && k + 1 < OUT_DEPTH) begin
        oq[k] <= oq[(k + 1) % OUT_DEPTH];
      end
    end
  end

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

  a_out_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(n_valid && oq_valid[OUT_DEPTH-1] && !out_pop))
    else $error("output queue overflow");

  // ---------------------------------------------------------------------------
  // Clock enable request and status

  logic fifo_moving;

  assign fifo_moving = (pos_valid & pos_ready) | (!fifo_empty & (!word_valid | word_ready));

  assign wake = (smp_valid & smp_ready) | fifo_moving | front_moving | (recip_flight != '0) | engine_moving
              | (norm_flight != '0) | out_pop;

  assign idle = fifo_empty & !front_busy & (recip_flight == '0) & !engine_busy & (norm_flight == '0)
              & (oq_valid == '0);

endmodule
