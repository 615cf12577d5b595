// Smoke testbench of the rsmp top level

`timescale 1ns / 1ps

module top_smoke_tb;
  import rsmp_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LANE_EN = 12'h008;
  localparam logic [11:0] ADDR_P1_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_P2_SIZE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERROR = 12'h018;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h020;
  localparam int SAMPLES = 300;

  logic vclk = 1'b0;
  logic pclk = 1'b0;
  logic vrst_n = 1'b0;
  logic prst_n = 1'b0;

  always #3.367 vclk = !vclk;
  always #10 pclk = !pclk;

  logic [LANES-1:0]    vin_tvalid = '0;
  logic [LANES-1:0]    vin_tready;
  logic [48*LANES-1:0] vin_tdata = '0;
  logic [LANES-1:0]    vin_tlast = '0;
  logic [LANES-1:0]    vin_tuser = '0;
  logic [LANES-1:0]    pos1_valid = '0;
  logic [LANES-1:0]    pos1_ready;
  logic [32*LANES-1:0] pos1_data = '0;
  logic                pos1_restart;
  logic [LANES-1:0]    pos2_valid = '0;
  logic [LANES-1:0]    pos2_ready;
  logic [32*LANES-1:0] pos2_data = '0;
  logic                pos2_restart;
  logic                fs_wr_valid;
  logic                fs_wr_ready = 1'b1;
  logic [191:0]        fs_wr_data;
  logic [21:0]         fs_wr_addr;
  logic                fs_wr_last;
  logic                fs_rd_valid = 1'b0;
  logic                fs_rd_ready;
  logic [191:0]        fs_rd_data = '0;
  logic [21:0]         fs_rd_addr = '0;
  logic                fs_rd_last = 1'b0;
  logic [LANES-1:0]    vout_tvalid;
  logic [LANES-1:0]    vout_tready = '0;
  logic [48*LANES-1:0] vout_tdata;
  logic [LANES-1:0]    vout_tlast;
  logic [LANES-1:0]    vout_tuser;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                irq;
  logic [15:0]         scan_out;

  rsmp dut (
    .vin_tvalid   (vin_tvalid),
    .vin_tready   (vin_tready),
    .vin_tdata    (vin_tdata),
    .vin_tlast    (vin_tlast),
    .vin_tuser    (vin_tuser),
    .pos1_valid   (pos1_valid),
    .pos1_ready   (pos1_ready),
    .pos1_data    (pos1_data),
    .pos1_restart (pos1_restart),
    .pos2_valid   (pos2_valid),
    .pos2_ready   (pos2_ready),
    .pos2_data    (pos2_data),
    .pos2_restart (pos2_restart),
    .fs_wr_valid  (fs_wr_valid),
    .fs_wr_ready  (fs_wr_ready),
    .fs_wr_data   (fs_wr_data),
    .fs_wr_addr   (fs_wr_addr),
    .fs_wr_last   (fs_wr_last),
    .fs_rd_valid  (fs_rd_valid),
    .fs_rd_ready  (fs_rd_ready),
    .fs_rd_data   (fs_rd_data),
    .fs_rd_addr   (fs_rd_addr),
    .fs_rd_last   (fs_rd_last),
    .vout_tvalid  (vout_tvalid),
    .vout_tready  (vout_tready),
    .vout_tdata   (vout_tdata),
    .vout_tlast   (vout_tlast),
    .vout_tuser   (vout_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .vclk         (vclk),
    .vrst_n       (vrst_n),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Root clock gate enables
  logic [LANES-1:0] lane_gates;
  logic [3:0]       half_gates;

  for (genvar j = 0; j < LANES; j++) begin : g_probe
    assign lane_gates[j] = dut.g_lane1[j].cg_en_q || dut.g_lane2[j].cg_en_q;
  end

  assign half_gates = {dut.u_tbuf_rd.g_half[1].cg_en_q, dut.u_tbuf_rd.g_half[0].cg_en_q,
                       dut.u_tbuf_wr.g_half[1].cg_en_q, dut.u_tbuf_wr.g_half[0].cg_en_q};

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // APB3 master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b0, addr, 32'd0, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("read 0x%03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end else if (!expect_error && rdata !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("write 0x%03h <= 0x%08h: pslverr %b, expected %b", addr, wdata, slverr, expect_error));
    end
  endtask

  // A change from bypass waits up to 16,383 idle cycles once the lanes have
  // carried video, so a poll allows 4,000 STATUS reads
  task automatic wait_mode(input logic [1:0] mode);
    logic [31:0] rdata;
    logic        slverr;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, slverr);
      polls++;
    end while ((rdata[3:2] !== mode || rdata[4] !== 1'b0) && polls < 4000);
    if (polls >= 4000) begin
      fail($sformatf("mode %0d not reached, STATUS 0x%08h", mode, rdata));
    end
  endtask

  // Every vclk ready and valid must be low
  task automatic check_vclk_ports_quiet(input string when);
    if (vin_tready !== '0 || pos1_ready !== '0 || pos2_ready !== '0 || fs_rd_ready !== 1'b0 ||
        fs_wr_valid !== 1'b0 || vout_tvalid !== '0) begin
      fail($sformatf("%s: a vclk ready or valid is high", when));
    end
  endtask

  // Bypass stream check: what each video-in lane takes must leave its
  // video-out lane in order, with tlast and tuser
  // Sized for four lanes at every lane count, because Verilator mixes up
  // the entries of an array of three queues
  logic [49:0] sent [4][$];
  int          received [LANES];
  int          accepted [LANES];
  int          first_in_cycle;
  int          first_out_cycle;
  int          cycle = 0;
  logic        streaming = 1'b0;

  always @(posedge vclk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (vin_tvalid[lane] && vin_tready[lane]) begin
        sent[lane].push_back({vin_tuser[lane], vin_tlast[lane], vin_tdata[48*lane +: 48]});
        if (lane == 0 && accepted[0] == 0) begin
          first_in_cycle = cycle;
        end
        accepted[lane]++;
      end
      if (vout_tvalid[lane] && vout_tready[lane]) begin
        if (!streaming) begin
          fail($sformatf("lane %0d: output outside a stream", lane));
        end else if (sent[lane].size() == 0) begin
          fail($sformatf("lane %0d: output with nothing sent", lane));
        end else begin
          logic [49:0] expected;
          expected = sent[lane].pop_front();
          if ({vout_tuser[lane], vout_tlast[lane], vout_tdata[48*lane +: 48]} !== expected) begin
            fail($sformatf("lane %0d: output %0d is 0x%013h, expected 0x%013h", lane, received[lane],
                           {vout_tuser[lane], vout_tlast[lane], vout_tdata[48*lane +: 48]}, expected));
          end
          if (lane == 0 && received[0] == 0) begin
            first_out_cycle = cycle;
          end
          received[lane]++;
        end
      end
    end
  end

  // Drive one lane's samples with random gaps; the sink stalls at random
  task automatic drive_lane(input int lane);
    for (int index = 0; index < SAMPLES; index++) begin
      vin_tvalid[lane] <= 1'b1;
      vin_tdata[48*lane +: 48] <= {$urandom, $urandom};
      vin_tlast[lane] <= (index % 37) == 36;
      vin_tuser[lane] <= (index % 100) == 0;
      do begin
        @(posedge vclk);
      end while (!vin_tready[lane]);
      if (($urandom % 4) == 0) begin
        vin_tvalid[lane] <= 1'b0;
        repeat ($urandom % 3) @(posedge vclk);
      end
    end
    vin_tvalid[lane] <= 1'b0;
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      received[lane] = 0;
      accepted[lane] = 0;
    end

    // Reset: quiet ports, pready low, restarts high
    repeat (4) @(posedge vclk);
    vin_tvalid <= '1;
    pos1_valid <= '1;
    pos2_valid <= '1;
    fs_rd_valid <= 1'b1;
    repeat (6) @(posedge vclk);
    check_vclk_ports_quiet("vclk reset");
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high during pclk reset");
    end
    if (pos1_restart !== 1'b1 || pos2_restart !== 1'b1) begin
      fail("restart outputs low during reset");
    end

    // First cycle after the vclk reset: no transfer
    @(negedge vclk);
    vrst_n = 1'b1;
    @(posedge vclk);
    #1;
    check_vclk_ports_quiet("first cycle after vclk reset");
    prst_n = 1'b1;
    repeat (3) @(posedge vclk);
    check_vclk_ports_quiet("vclk side before the configuration arrives");
    vin_tvalid <= '0;
    pos1_valid <= '0;
    pos2_valid <= '0;
    fs_rd_valid <= 1'b0;

    // Register reset values
    apb_read(ADDR_ID, 32'h5253_4D00 + 32'(LANES), 1'b0);
    apb_read(ADDR_CTRL, 32'h0000_0002, 1'b0);
    apb_read(ADDR_LANE_EN, 32'((1 << LANES) - 1), 1'b0);
    apb_read(ADDR_P1_SIZE, 32'h0870_0F00, 1'b0);
    apb_read(ADDR_P2_SIZE, 32'h0870_0F00, 1'b0);
    apb_read(ADDR_ERROR, 32'h0, 1'b0);

    // Bypass is the default mode; the restart outputs stay high in it
    wait_mode(MODE_BYPASS);
    if (pos1_restart !== 1'b1 || pos2_restart !== 1'b1) begin
      fail("restart outputs low in bypass");
    end
    if (pos1_ready !== '0 || pos2_ready !== '0 || fs_rd_ready !== 1'b0) begin
      fail("position or frame-store ready high in bypass");
    end

    // Bypass: a frame of one sample on every lane, through two register
    // stages. The lanes carry the same frames, as a source's lanes do.
    vout_tready <= '1;
    streaming = 1'b1;
    @(posedge vclk);
    vin_tvalid <= '1;
    for (int lane = 0; lane < LANES; lane++) begin
      vin_tdata[48*lane +: 48] <= 48'h0123_4567_89AB + 48'(lane);
    end
    vin_tlast <= '0;
    vin_tuser <= '1;
    do begin
      @(posedge vclk);
    end while (vin_tready !== '1);
    vin_tvalid <= '0;
    repeat (4) @(posedge vclk);
    if (received[0] != 1) begin
      fail("bypass sample did not arrive");
    end else if (first_out_cycle - first_in_cycle != 2) begin
      fail($sformatf("bypass latency %0d cycles, expected 2", first_out_cycle - first_in_cycle));
    end

    // Bypass: streams on every lane with random stalls at both ends
    fork
      begin
        for (int index = 0; index < 4 * SAMPLES; index++) begin
          @(posedge vclk);
          for (int lane = 0; lane < LANES; lane++) begin
            vout_tready[lane] <= ($urandom % 3) != 0;
          end
        end
      end
      begin
        for (int lane = 0; lane < LANES; lane++) begin
          fork
            automatic int this_lane = lane;
            drive_lane(this_lane);
          join_none
        end
        wait fork;
      end
    join
    vout_tready <= '1;
    repeat (10) @(posedge vclk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (sent[lane].size() != 0 || received[lane] != accepted[lane]) begin
        fail($sformatf("lane %0d: %0d taken, %0d delivered", lane, accepted[lane], received[lane]));
      end
    end
    streaming = 1'b0;
    if (lane_gates !== '0 || half_gates !== '0 || dut.u_seq.cg_en_q !== 1'b0) begin
      fail("a root clock gate is open in bypass");
    end

    // Writable registers
    apb_write(ADDR_P1_SIZE, 32'h0040_0080, 1'b0);
    apb_read(ADDR_P1_SIZE, 32'h0040_0080, 1'b0);
    apb_write(ADDR_P2_SIZE, 32'h0100_0200, 1'b0);
    apb_read(ADDR_P2_SIZE, 32'h0100_0200, 1'b0);
    apb_write(ADDR_IRQ_MASK, 32'h0001_0000, 1'b0);
    apb_read(ADDR_IRQ_MASK, 32'h0001_0000, 1'b0);
    apb_write(ADDR_LANE_EN, 32'h1, 1'b0);
    apb_read(ADDR_LANE_EN, 32'h1, 1'b0);
    apb_write(ADDR_LANE_EN, 32'((1 << LANES) - 1), 1'b0);

    // Refused accesses leave the registers as they were
    apb_write(ADDR_LANE_EN, 32'h2, 1'b1);
    apb_write(ADDR_LANE_EN, 32'h0, 1'b1);
    apb_read(ADDR_LANE_EN, 32'((1 << LANES) - 1), 1'b0);
    apb_write(ADDR_P1_SIZE, 32'h0040_0000, 1'b1);
    apb_read(ADDR_P1_SIZE, 32'h0040_0080, 1'b0);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'h0, 1'b1);
    apb_read(12'h024, 32'h0, 1'b1);
    apb_write(12'h024, 32'h0, 1'b1);
    apb_read(12'h402, 32'h0, 1'b1);
    apb_read(12'h006, 32'h0, 1'b1);
    if (irq !== 1'b0) begin
      fail("irq without an error");
    end

    // Resampling: the restart outputs fall once the configuration has settled
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    apb_read(ADDR_CTRL, 32'h1, 1'b0);
    wait_mode(MODE_RESAMPLE);
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (pos1_restart === 1'b0 && pos2_restart === 1'b0) break;
      @(posedge vclk);
    end
    repeat (4) @(posedge vclk);
    if (pos1_restart !== 1'b0 || pos2_restart !== 1'b0) begin
      fail("restart outputs high in resampling");
    end
    if (pos1_ready !== '1 || pos2_ready !== '1 || fs_rd_ready !== 1'b1) begin
      fail("position or frame-store ready low in resampling");
    end
    if (vin_tready !== '1) begin
      fail("video-in ready low in resampling");
    end
    repeat (20) @(posedge vclk);
    if (lane_gates !== '0 || half_gates !== '0) begin
      fail("a lane or tile-buffer half is clocked with its streams stalled");
    end

    // Back to bypass: the restart outputs rise again
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    wait_mode(MODE_BYPASS);
    if (pos1_restart !== 1'b1 || pos2_restart !== 1'b1) begin
      fail("restart outputs low after leaving resampling");
    end

    // Off: nothing transfers
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    wait_mode(MODE_OFF);
    repeat (4) @(posedge vclk);
    check_vclk_ports_quiet("off mode");

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d samples through bypass", lane, received[lane]);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL (timeout)");
    $finish;
  end

endmodule
