// Configuration and status handshake between pclk and vclk

module rsmp_cfg_cdc #(
  parameter int CFG_W = 1,
  parameter int STAT_W = 1
) (
  input  logic              pclk,
  input  logic              prst_n,
  input  logic [CFG_W-1:0]  p_cfg,
  input  logic [16:0]       p_error_clear,
  output logic [STAT_W-1:0] p_stat_q,

  input  logic              vclk,
  input  logic              vrst_n,
  output logic [CFG_W-1:0]  v_cfg_q,
  output logic [16:0]       v_error_clear,
  output logic              v_cfg_valid,
  output logic              v_cfg_fresh,
  input  logic [STAT_W-1:0] v_stat
);

  // Only p_req with p_cfg_q, and v_ack with v_stat_q, cross between the
  // clocks. Each snapshot is held while its handshake signal is seen. The
  // snapshots have no reset, because the other side may be capturing one when
  // its own side is reset. Each side resets into the end of a handshake, with
  // the acknowledge seen or given, and waits for the other side to finish
  // before the next one starts.
  logic              p_req;
  logic              p_ack_seen;
  logic [CFG_W+16:0] p_cfg_q;
  logic [16:0]       p_clear_acc;
  logic              v_req_seen;
  logic              v_ack;
  logic [STAT_W-1:0] v_stat_q;

  // pclk side
  rsmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .in_async (v_ack),
    .out_sync (p_ack_seen)
  );

  // Four-phase loop: load a snapshot and raise the request, capture the
  // status when the acknowledge arrives, drop the request, start again
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      p_req <= 1'b0;
      p_clear_acc <= '0;
      p_stat_q <= '0;
    end else begin
      if (!p_req && !p_ack_seen) begin
        p_req <= 1'b1;
        p_clear_acc <= '0;
      end else begin
        p_clear_acc <= p_clear_acc | p_error_clear;
        if (p_req && p_ack_seen) begin
          p_req <= 1'b0;
          p_stat_q <= v_stat_q;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!p_req && !p_ack_seen) begin
      p_cfg_q <= {p_clear_acc | p_error_clear, p_cfg};
    end
  end

  // vclk side
  rsmp_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (vclk),
    .rst_n    (vrst_n),
    .in_async (p_req),
    .out_sync (v_req_seen)
  );

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      v_ack <= 1'b1;
      v_cfg_q <= '0;
      v_error_clear <= '0;
      v_cfg_valid <= 1'b0;
      v_cfg_fresh <= 1'b0;
    end else begin
      v_error_clear <= '0;
      v_cfg_fresh <= 1'b0;
      if (v_req_seen && !v_ack) begin
        v_cfg_fresh <= 1'b1;
        v_ack <= 1'b1;
        v_cfg_q <= p_cfg_q[CFG_W-1:0];
        v_error_clear <= p_cfg_q[CFG_W+16:CFG_W];
        v_cfg_valid <= 1'b1;
      end else if (!v_req_seen && v_ack) begin
        v_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge vclk) begin
    if (v_req_seen && !v_ack) begin
      v_stat_q <= v_stat;
    end
  end

endmodule
