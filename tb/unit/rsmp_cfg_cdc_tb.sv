// Unit testbench for rsmp_cfg_cdc: resets of either side at every phase of the handshake
`timescale 1ns / 1ps

module rsmp_cfg_cdc_tb;

  localparam int CFG_W = 8;
  localparam int STAT_W = 8;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime VCLK_HALF = 3.367;

  // Every value that the register side or the status side offers has its top
  // bit set, and the pclk side's register reset value is 0xA5. A snapshot with
  // a clear top bit was made by no write.
  localparam logic [CFG_W-1:0] CFG_RESET = 8'hA5;

  logic pclk = 1'b0;
  logic vclk = 1'b0;
  logic prst_port_n = 1'b0;
  logic vrst_port_n = 1'b0;
  logic prst_n;
  logic vrst_n;

  logic [CFG_W-1:0] p_cfg;
  logic [CFG_W-1:0] p_reg = 8'h80;
  logic writes_on = 1'b1;
  logic [16:0] p_error_clear = '0;
  logic [STAT_W-1:0] p_stat_q;
  logic [CFG_W-1:0] v_cfg_q;
  logic [16:0] v_error_clear;
  logic v_cfg_valid;
  logic v_cfg_fresh;
  logic [STAT_W-1:0] v_stat = 8'h80;

  int errors = 0;
  int captures = 0;
  int copies = 0;

  always #(PCLK_HALF) pclk = ~pclk;

  initial begin
    #1.3;
    forever #(VCLK_HALF) vclk = ~vclk;
  end

  // Both resets reach the handshake through their synchronisers, as in the block
  rsmp_rst_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_in  (prst_port_n),
    .test_mode (1'b0),
    .rst_n_out (prst_n)
  );

  rsmp_rst_sync u_vrst_sync (
    .clk       (vclk),
    .rst_n_in  (vrst_port_n),
    .test_mode (1'b0),
    .rst_n_out (vrst_n)
  );

  // The registers return to their reset value during a pclk reset
  assign p_cfg = prst_n ? p_reg : CFG_RESET;

  rsmp_cfg_cdc #(
    .CFG_W  (CFG_W),
    .STAT_W (STAT_W)
  ) dut (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .p_cfg         (p_cfg),
    .p_error_clear (p_error_clear),
    .p_stat_q      (p_stat_q),
    .vclk          (vclk),
    .vrst_n        (vrst_n),
    .v_cfg_q       (v_cfg_q),
    .v_error_clear (v_error_clear),
    .v_cfg_valid   (v_cfg_valid),
    .v_cfg_fresh   (v_cfg_fresh),
    .v_stat        (v_stat)
  );

  // Register writes and status changes
  always @(posedge pclk) begin
    if (prst_n && writes_on && $urandom_range(3) == 0) begin
      p_reg <= #2 8'h80 | 8'($urandom);
    end
  end

  always @(posedge vclk) begin
    v_stat <= #1 8'h80 | 8'($urandom);
  end

  // Snapshot checks
  always @(posedge vclk) begin
    if (vrst_n && v_cfg_fresh) begin
      captures++;
      if ($isunknown(v_cfg_q) || !v_cfg_q[CFG_W-1]) begin
        $error("vclk side took snapshot %h at %0t, which no register write made", v_cfg_q, $time);
        errors++;
      end
    end
  end

  logic [STAT_W-1:0] stat_seen = '0;

  always @(posedge pclk) begin
    #0.1;
    if (prst_n && p_stat_q !== stat_seen) begin
      copies++;
      if ($isunknown(p_stat_q) || !p_stat_q[STAT_W-1]) begin
        $error("pclk side took status %h at %0t, which the vclk side never offered", p_stat_q, $time);
        errors++;
      end
    end
    stat_seen = p_stat_q;
  end

  // No control output unknown out of reset
  always @(posedge vclk) begin
    if (vrst_n && $isunknown({v_cfg_valid, v_cfg_fresh, v_error_clear})) begin
      $error("unknown vclk control output at %0t", $time);
      errors++;
    end
    if (vrst_n && v_cfg_valid && $isunknown(v_cfg_q)) begin
      $error("unknown configuration marked valid at %0t", $time);
      errors++;
    end
  end

  always @(posedge pclk) begin
    if (prst_n && $isunknown({dut.p_req, p_stat_q})) begin
      $error("unknown pclk request or status at %0t", $time);
      errors++;
    end
  end

  initial begin
    #5ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

  // The handshake goes on after a reset: the vclk side takes a new snapshot
  task automatic expect_capture(string what);
    int earlier;
    earlier = captures;
    fork
      wait (captures > earlier + 1);
      #2000;
    join_any
    disable fork;
    if (captures <= earlier + 1) begin
      $error("no handshake after %s", what);
      errors++;
    end
  endtask

  // A reset pulse of the given width, starting a given time after the request rises
  task automatic pulse(bit pclk_side, realtime offset, realtime width);
    @(posedge dut.p_req);
    #(offset);
    if (pclk_side) begin
      prst_port_n = 1'b0;
      #(width);
      prst_port_n = 1'b1;
    end else begin
      vrst_port_n = 1'b0;
      #(width);
      vrst_port_n = 1'b1;
    end
    expect_capture(pclk_side ? "a pclk reset" : "a vclk reset");
  endtask

  // Reset pulses shorter than a vclk cycle, between one vclk and one pclk
  // cycle, and over two pclk cycles
  realtime widths [3] = '{1.0, 17.0, 43.0};

  initial begin
    #50;
    prst_port_n = 1'b1;
    vrst_port_n = 1'b1;
    expect_capture("power-up");

    // A handshake lasts about two pclk cycles and four vclk cycles each way,
    // so offsets of 0 to 200 ns in steps of 0.7 ns meet every phase.
    foreach (widths[w]) begin
      for (realtime offset = 0.0; offset < 200.0; offset += 0.7) begin
        pulse(1'b1, offset, widths[w]);
      end
    end
    $display("pclk resets: %0d snapshots taken, %0d status copies", captures, copies);
    foreach (widths[w]) begin
      for (realtime offset = 0.0; offset < 200.0; offset += 0.7) begin
        pulse(1'b0, offset, widths[w]);
      end
    end
    $display("vclk resets: %0d snapshots taken, %0d status copies", captures, copies);

    // Both sides at once
    for (realtime offset = 0.0; offset < 200.0; offset += 1.3) begin
      @(posedge dut.p_req);
      #(offset);
      prst_port_n = 1'b0;
      vrst_port_n = 1'b0;
      #(widths[$urandom_range(2)]);
      prst_port_n = 1'b1;
      #($urandom_range(30));
      vrst_port_n = 1'b1;
      expect_capture("both resets");
    end

    // The snapshot in force is the registers' once the writes stop
    @(posedge pclk);
    writes_on = 1'b0;
    p_reg <= 8'hC3;
    repeat (100) @(posedge pclk);
    if (v_cfg_q !== 8'hC3 || !v_cfg_valid) begin
      $error("configuration %h valid %0d after the writes stopped", v_cfg_q, v_cfg_valid);
      errors++;
    end

    $display("rsmp_cfg_cdc: %0d snapshots, %0d status copies, %0d errors", captures, copies, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
