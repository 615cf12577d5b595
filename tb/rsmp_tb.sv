// RSMP top-level testbench
`timescale 1ns/1ps

module rsmp_tb;
  import rsmp_pkg::*;

  localparam int L = LANES;
  localparam int LANE_DEPTH = 1 << 17;
  localparam int FS_DEPTH = 1 << 17;
  localparam int TIME_DEPTH = 1 << 19;
  localparam logic [31:0] LANE_MASK = (32'd1 << L) - 1;
  localparam logic [31:0] ERROR_MASK = LANE_MASK | (LANE_MASK << 8) | 32'h0001_0000;

  // Register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_LANE_EN = 12'h008;
  localparam logic [11:0] A_P1_SIZE = 12'h00C;
  localparam logic [11:0] A_P2_SIZE = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_ERROR = 12'h018;
  localparam logic [11:0] A_FRAMES = 12'h01C;
  localparam logic [11:0] A_IRQ_MASK = 12'h020;

  localparam logic [31:0] SIZE_RESET = 32'h0870_0F00;
  localparam logic [31:0] STATUS_OFF = 32'h0;
  localparam logic [31:0] STATUS_BYPASS = 32'h4;
  localparam logic [31:0] STATUS_RESAMPLE = 32'h8;

  // One sample per lane per cycle at 6.734 ns (148.5 Msample/s), less 1% for a
  // finite window. The busiest lane holds CONTEXTS of a tile's 32 rows or
  // columns, so three lanes carry 32/11 samples a cycle rather than 3.
  localparam real SUSTAINED_MSPS = 147.0 * 32.0 / real'(CONTEXTS);

  // Pipeline allowance of the throughput check, in vclk cycles
  localparam int FILL_ALLOWANCE = 40;
  localparam int TILE_ALLOWANCE = 4;

  // Clocks
  real vclk_period = 6.734;
  logic vclk = 1'b0;
  logic pclk = 1'b0;
  logic vrst_n = 1'b0;
  logic prst_n = 1'b0;

  // Ports
  logic [L-1:0] vin_tvalid;
  logic [L-1:0] vin_tready;
  logic [48*L-1:0] vin_tdata;
  logic [L-1:0] vin_tlast;
  logic [L-1:0] vin_tuser;
  logic [L-1:0] pos1_valid;
  logic [L-1:0] pos1_ready;
  logic [32*L-1:0] pos1_data;
  logic pos1_restart;
  logic [L-1:0] pos2_valid;
  logic [L-1:0] pos2_ready;
  logic [32*L-1:0] pos2_data;
  logic pos2_restart;
  logic fs_wr_valid;
  logic fs_wr_ready;
  logic [191:0] fs_wr_data;
  logic [21:0] fs_wr_addr;
  logic fs_wr_last;
  logic fs_rd_valid;
  logic fs_rd_ready;
  logic [191:0] fs_rd_data;
  logic [21:0] fs_rd_addr;
  logic fs_rd_last;
  logic [L-1:0] vout_tvalid;
  logic [L-1:0] vout_tready;
  logic [48*L-1:0] vout_tdata;
  logic [L-1:0] vout_tlast;
  logic [L-1:0] vout_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rsmp dut (
    .vclk(vclk),
    .vrst_n(vrst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .vin_tvalid(vin_tvalid),
    .vin_tready(vin_tready),
    .vin_tdata(vin_tdata),
    .vin_tlast(vin_tlast),
    .vin_tuser(vin_tuser),
    .pos1_valid(pos1_valid),
    .pos1_ready(pos1_ready),
    .pos1_data(pos1_data),
    .pos1_restart(pos1_restart),
    .pos2_valid(pos2_valid),
    .pos2_ready(pos2_ready),
    .pos2_data(pos2_data),
    .pos2_restart(pos2_restart),
    .fs_wr_valid(fs_wr_valid),
    .fs_wr_ready(fs_wr_ready),
    .fs_wr_data(fs_wr_data),
    .fs_wr_addr(fs_wr_addr),
    .fs_wr_last(fs_wr_last),
    .fs_rd_valid(fs_rd_valid),
    .fs_rd_ready(fs_rd_ready),
    .fs_rd_data(fs_rd_data),
    .fs_rd_addr(fs_rd_addr),
    .fs_rd_last(fs_rd_last),
    .vout_tvalid(vout_tvalid),
    .vout_tready(vout_tready),
    .vout_tdata(vout_tdata),
    .vout_tlast(vout_tlast),
    .vout_tuser(vout_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );


  logic [L-1:0] vin_tready_s;
  logic [L-1:0] pos1_ready_s;
  logic [L-1:0] pos2_ready_s;
  logic pos1_restart_s;
  logic pos2_restart_s;
  logic fs_wr_valid_s;
  logic [191:0] fs_wr_data_s;
  logic [21:0] fs_wr_addr_s;
  logic fs_wr_last_s;
  logic fs_rd_ready_s;
  logic [L-1:0] vout_tvalid_s;
  logic [48*L-1:0] vout_tdata_s;
  logic [L-1:0] vout_tlast_s;
  logic [L-1:0] vout_tuser_s;
  logic [31:0] apb_prdata_s;
  logic apb_pready_s;
  logic apb_pslverr_s;
  logic irq_s;

  always @(vclk_sample) begin
    vin_tready_s = vin_tready;
    pos1_ready_s = pos1_ready;
    pos2_ready_s = pos2_ready;
    pos1_restart_s = pos1_restart;
    pos2_restart_s = pos2_restart;
    fs_wr_valid_s = fs_wr_valid;
    fs_wr_data_s = fs_wr_data;
    fs_wr_addr_s = fs_wr_addr;
    fs_wr_last_s = fs_wr_last;
    fs_rd_ready_s = fs_rd_ready;
    vout_tvalid_s = vout_tvalid;
    vout_tdata_s = vout_tdata;
    vout_tlast_s = vout_tlast;
    vout_tuser_s = vout_tuser;
  end

  always @(pclk_sample) begin
    apb_prdata_s = apb_prdata;
    apb_pready_s = apb_pready;
    apb_pslverr_s = apb_pslverr;
    irq_s = irq;
  end

  // Run bookkeeping
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint pcycle = 0;
  real first_edge_ns = 0.0;
  longint cycle_limit = 64'd4_000_000;
  longint last_progress = 0;
  bit stall_expected = 1'b0;

  function automatic real cycle_ns(longint c);
    return first_edge_ns + real'(c) * vclk_period;
  endfunction

  bit stop_now = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL t=%0.3f ns cycle=%0d: %s", $realtime, cycle, message);
    errors++;
  endtask

  task automatic abort(string message);
    $display("BENCH FAIL t=%0.3f ns cycle=%0d: %s", $realtime, cycle, message);
    if (errors == 0) $display("streams at the first failure: %s", progress());
    errors++;
    stop_now = 1'b1;
  endtask

  always @(errors) begin
    if (errors == 1 && !stop_now) $display("streams at the first failure: %s", progress());
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      stop_now = 1'b1;
    end
  end

  always @(posedge stop_now) $fatal(1, "bench stopped after %0d errors", errors);

  function automatic int unsigned seed_from_args(int unsigned salt);
    int unsigned value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return (value * 32'h85EB_CA6B) ^ salt;
  endfunction

  function automatic bit roll(inout int unsigned state, input int percent);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (state % 100) < percent;
  endfunction

  function automatic logic [47:0] random48(inout int unsigned state);
    logic [47:0] value;
    void'(roll(state, 0));
    value[31:0] = state;
    void'(roll(state, 0));
    value[47:32] = state[15:0];
    return value;
  endfunction

  // Outputs are sampled just before the rising edge and inputs change 1 ns after it, so gated
  // clocks inside the block never race the bench
  localparam real DRIVE_NS = 1.0;
  localparam real APB_DRIVE_NS = 2.0;
  localparam real SAMPLE_NS = 0.05;
  event vclk_sample;
  event pclk_sample;

  // Clock generation
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) vclk_period = period;
    #(vclk_period / 2.0);
    first_edge_ns = $realtime;
    forever begin
      vclk = 1'b1;
      #(vclk_period / 2.0);
      vclk = 1'b0;
      #(vclk_period / 2.0 - SAMPLE_NS);
      -> vclk_sample;
      #(SAMPLE_NS);
    end
  end

  // pclk is the nominal 20 ns with an offset, so the two edges slide past each other
  initial begin
    #3.17;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #(10.0 - SAMPLE_NS);
      -> pclk_sample;
      #(SAMPLE_NS);
    end
  end

  always @(posedge vclk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  always @(posedge vclk) begin
    if (cycle > cycle_limit) abort($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // ------------------------------------------------------------------
  // Stream memories

  logic [49:0] vin_mem [L][LANE_DEPTH];
  logic [31:0] pos1_mem [L][LANE_DEPTH];
  logic [31:0] pos2_mem [L][LANE_DEPTH];
  logic [49:0] vout_mem [L][LANE_DEPTH];
  logic [214:0] fswr_mem [FS_DEPTH];
  logic [214:0] fsrd_mem [FS_DEPTH];
  int vin_n [L];
  int vin_ptr [L];
  int pos1_n [L];
  int pos1_ptr [L];
  int pos2_n [L];
  int pos2_ptr [L];
  int vout_n [L];
  int vout_ptr [L];
  int fswr_n = 0;
  int fswr_ptr = 0;
  int fsrd_n = 0;
  int fsrd_ptr = 0;

  logic [49:0] load50 [LANE_DEPTH + 1];
  logic [31:0] load32 [LANE_DEPTH + 1];
  logic [214:0] load215 [FS_DEPTH + 1];
  logic [31:0] meta_mem [8];

  // Source and sink controls
  bit vin_go = 1'b0;
  bit pos_go = 1'b0;
  bit fs_go = 1'b0;
  bit pos_wait_restart = 1'b1;
  bit source_hold = 1'b0;
  bit sample_hold = 1'b0;
  bit sink_hold = 1'b0;
  int gap_percent = 0;
  int stall_percent = 0;
  int pos_pause = 0;
  bit checks_on = 1'b0;

  // The frame store answers frame k of pass 2 only after frame k of pass 1 was written
  bit fs_gated = 1'b0;
  int rd_base = 0;
  int rd_per_frame = 1;
  int wr_base = 0;
  int wr_per_frame = 1;
  int fsrd_bad_index = -1;
  int vout_lax_low [L];
  int vout_lax_high [L];

  // Frames of the frame store: reads of [start, end) wait for fswr_ptr to reach wr_end
  int gate_rd_start [64];
  int gate_rd_end [64];
  int gate_wr_end [64];
  int gate_count = 0;

  // Sources stop before these indices until the sequence moves them on
  int vin_stop [L];
  int fsrd_stop = FS_DEPTH;

  // fs_rd words sent with a changed fs_rd_last and address ({last, addr} XOR), and outputs
  // whose value is not compared
  int fsrd_break_index [4];
  logic [22:0] fsrd_break_xor [4];
  bit vout_lax_bit [L][LANE_DEPTH];

  // vout taken and counted but not compared, where the specification leaves the outputs open
  bit vout_free = 1'b0;

  // The frame store sends frame k + 1 only once every enabled lane has sent frame k's outputs
  bit fs_wait_vout = 1'b0;

  // Video sources rest after each line below rest_end
  int rest_cycles = 0;
  int rest_end [L];

  // Bypass latency check
  bit latency_check = 1'b0;
  int bypass_vin_base [L];
  int bypass_vout_base [L];
  longint vin_cycle [L][LANE_DEPTH];
  longint vin_last_cycle [L];

  // Transfer times for the throughput figures
  longint vin_times [TIME_DEPTH];
  int vin_time_count = 0;
  longint fsrd_times [FS_DEPTH];

  // Per-frame transfer windows of the current case
  longint vin_first_f [L][8];
  longint vin_last_f [L][8];
  longint vout_first_f [L][8];
  longint vout_last_f [L][8];
  int vin_frames_seen [L];
  int vout_frames_seen [L];
  int vin_frame0_end [L];
  int vout_frame0_end [L];
  int case_vin_base [L];
  int case_pos1_base [L];
  int case_pos2_base [L];
  int case_vout_base [L];

  // Current case
  string case_name;
  int case_lane_en;
  int case_p1;
  int case_p2;
  int case_frames;
  int case_flags;
  logic [31:0] case_error = '0;

  // Per-frame sizes of the current case (sizes.hex, else the size in meta.hex), and where
  // each appended frame starts in the stream memories
  localparam int MAX_FRAMES = 16;
  logic [31:0] case_size [MAX_FRAMES];
  logic [31:0] size_load [MAX_FRAMES + 1];
  bit case_sizes_vary = 1'b0;
  int case_first = 0;
  int loaded_frames = 0;
  int frame_vin_start [L][MAX_FRAMES];
  int frame_pos2_start [L][MAX_FRAMES];
  int frame_vout_start [L][MAX_FRAMES];
  int frame_rd_start [MAX_FRAMES];

  // Register shadows
  logic [31:0] shadow_ctrl = 32'h2;
  logic [31:0] shadow_lane_en = LANE_MASK;
  logic [31:0] shadow_p1 = SIZE_RESET;
  logic [31:0] shadow_p2 = SIZE_RESET;
  logic [31:0] shadow_mask = 32'h0;
  bit mask_settled = 1'b1;

  // ------------------------------------------------------------------
  // Video in sources

  logic vin_valid_q [L];
  logic [49:0] vin_word_q [L];

  for (genvar j = 0; j < L; j++) begin : g_video_source
    int unsigned rng;
    int rest;
    bit fire;

    assign vin_tvalid[j] = vin_valid_q[j];
    assign vin_tuser[j] = vin_word_q[j][49];
    assign vin_tlast[j] = vin_word_q[j][48];
    assign vin_tdata[48*j +: 48] = vin_word_q[j][47:0];

    initial begin
      vin_valid_q[j] = 1'b0;
      vin_word_q[j] = '0;
      rest = 0;
      rng = seed_from_args(32'h9E37_79B9 ^ (32'd7919 * (j + 1)));
    end

    always @(posedge vclk) begin
      fire = vin_valid_q[j] && vin_tready_s[j];
      if (fire) begin
        vin_cycle[j][vin_ptr[j]] = cycle;
        vin_last_cycle[j] = cycle;
        vin_ptr[j]++;
        last_progress = cycle;
        if (vin_word_q[j][49] && vin_frames_seen[j] < 8) begin
          vin_first_f[j][vin_frames_seen[j]] = cycle;
          vin_frames_seen[j]++;
        end
        if (vin_frames_seen[j] > 0) vin_last_f[j][vin_frames_seen[j] - 1] = cycle;
        if (vin_time_count < TIME_DEPTH) begin
          vin_times[vin_time_count] = cycle;
          vin_time_count++;
        end
        if (vin_word_q[j][48] && vin_ptr[j] <= rest_end[j]) rest = rest_cycles;
      end else if (rest > 0) begin
        rest--;
      end
      if (!vin_valid_q[j] || fire) begin
        if (vin_go && !source_hold && !sample_hold && vin_ptr[j] < vin_n[j] && vin_ptr[j] < vin_stop[j]
            && rest == 0 && !roll(rng, gap_percent)) begin
          vin_valid_q[j] <= #(DRIVE_NS) 1'b1;
          vin_word_q[j] <= #(DRIVE_NS) vin_mem[j][vin_ptr[j]];
        end else begin
          vin_valid_q[j] <= #(DRIVE_NS) 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Position sources

  logic pos1_valid_q [L];
  logic [31:0] pos1_word_q [L];
  logic pos2_valid_q [L];
  logic [31:0] pos2_word_q [L];

  for (genvar j = 0; j < L; j++) begin : g_position_source
    int unsigned rng;
    int pause1;
    int pause2;
    bit fire1;
    bit fire2;

    assign pos1_valid[j] = pos1_valid_q[j];
    assign pos1_data[32*j +: 32] = pos1_word_q[j];
    assign pos2_valid[j] = pos2_valid_q[j];
    assign pos2_data[32*j +: 32] = pos2_word_q[j];

    initial begin
      pos1_valid_q[j] = 1'b0;
      pos1_word_q[j] = '0;
      pos2_valid_q[j] = 1'b0;
      pos2_word_q[j] = '0;
      pause1 = 0;
      pause2 = 0;
      rng = seed_from_args(32'h7F4A_7C15 ^ (32'd104729 * (j + 1)));
    end

    // A source whose restart is high holds its words back
    always @(posedge vclk) begin
      fire1 = pos1_valid_q[j] && pos1_ready_s[j];
      if (fire1) begin
        pos1_ptr[j]++;
        last_progress = cycle;
        pause1 = pos_pause;
      end else if (pause1 > 0 && !pos1_valid_q[j]) begin
        pause1--;
      end
      if (!pos1_valid_q[j] || fire1) begin
        if (pos_go && !source_hold && pause1 == 0 && !(pos_wait_restart && pos1_restart_s)
            && pos1_ptr[j] < pos1_n[j] && !roll(rng, gap_percent)) begin
          pos1_valid_q[j] <= #(DRIVE_NS) 1'b1;
          pos1_word_q[j] <= #(DRIVE_NS) pos1_mem[j][pos1_ptr[j]];
        end else begin
          pos1_valid_q[j] <= #(DRIVE_NS) 1'b0;
        end
      end

      fire2 = pos2_valid_q[j] && pos2_ready_s[j];
      if (fire2) begin
        pos2_ptr[j]++;
        last_progress = cycle;
        pause2 = pos_pause;
      end else if (pause2 > 0 && !pos2_valid_q[j]) begin
        pause2--;
      end
      if (!pos2_valid_q[j] || fire2) begin
        if (pos_go && !source_hold && pause2 == 0 && !(pos_wait_restart && pos2_restart_s)
            && pos2_ptr[j] < pos2_n[j] && !roll(rng, gap_percent)) begin
          pos2_valid_q[j] <= #(DRIVE_NS) 1'b1;
          pos2_word_q[j] <= #(DRIVE_NS) pos2_mem[j][pos2_ptr[j]];
        end else begin
          pos2_valid_q[j] <= #(DRIVE_NS) 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame store: write sink and read source

  logic fs_rd_valid_q = 1'b0;
  logic [214:0] fs_rd_word_q = '0;
  logic fs_wr_ready_q = 1'b0;
  logic fs_wr_hold = 1'b0;
  logic [214:0] fs_wr_held = '0;
  int unsigned fs_rng = 32'h2545_F491;

  assign fs_rd_valid = fs_rd_valid_q;
  assign fs_rd_last = fs_rd_word_q[214];
  assign fs_rd_addr = fs_rd_word_q[213:192];
  assign fs_rd_data = fs_rd_word_q[191:0];
  assign fs_wr_ready = fs_wr_ready_q;

  function automatic bit fs_rd_allowed(int index);
    if (fs_wait_vout)
      for (int f = loaded_frames - 1; f > 0; f--)
        if (index >= frame_rd_start[f]) begin
          for (int j = 0; j < L; j++)
            if (case_lane_en[j] && vout_ptr[j] < frame_vout_start[j][f]) return 1'b0;
          break;
        end
    if (!fs_gated) return 1'b1;
    for (int e = gate_count - 1; e >= 0; e--)
      if (index >= gate_rd_start[e] && index < gate_rd_end[e]) return fswr_ptr >= gate_wr_end[e];
    return 1'b1;
  endfunction

  always @(posedge vclk) begin : fs_rd_source
    bit fire;
    logic [214:0] word;
    fire = fs_rd_valid_q && fs_rd_ready_s;
    if (fire) begin
      fsrd_times[fsrd_ptr] = cycle;
      fsrd_ptr++;
      last_progress = cycle;
    end
    if (!fs_rd_valid_q || fire) begin
      if (fs_go && !source_hold && !sample_hold && !(pos_wait_restart && pos2_restart_s)
          && fsrd_ptr < fsrd_n && fsrd_ptr < fsrd_stop && fs_rd_allowed(fsrd_ptr) && !roll(fs_rng, gap_percent)) begin
        word = fsrd_mem[fsrd_ptr];
        if (fsrd_ptr == fsrd_bad_index) word[213:192] = word[213:192] ^ 22'h000011;
        for (int e = 0; e < 4; e++)
          if (fsrd_ptr == fsrd_break_index[e]) word[214:192] = word[214:192] ^ fsrd_break_xor[e];
        fs_rd_valid_q <= #(DRIVE_NS) 1'b1;
        fs_rd_word_q <= #(DRIVE_NS) word;
      end else begin
        fs_rd_valid_q <= #(DRIVE_NS) 1'b0;
      end
    end
  end

  always @(posedge vclk) begin : fs_wr_sink
    logic [214:0] word;
    word = {fs_wr_last_s, fs_wr_addr_s, fs_wr_data_s};
    if (checks_on && vrst_n) begin
      if ($isunknown(fs_wr_valid_s)) fail("fs_wr_valid unknown");
      if (fs_wr_hold && (fs_wr_valid_s !== 1'b1 || word !== fs_wr_held))
        fail("fs_wr dropped or changed a word that was not taken");
      if (fs_wr_valid_s && fs_wr_ready_q) begin
        if (fswr_ptr >= fswr_n) begin
          fail($sformatf("fs_wr word %0d not expected: addr %06h last %0d", fswr_ptr, fs_wr_addr_s, fs_wr_last_s));
        end else if (word !== fswr_mem[fswr_ptr]) begin
          fail($sformatf("fs_wr word %0d: seen addr %06h last %0d data %048h, expected addr %06h last %0d data %048h",
                         fswr_ptr, fs_wr_addr_s, fs_wr_last_s, fs_wr_data_s, fswr_mem[fswr_ptr][213:192],
                         fswr_mem[fswr_ptr][214], fswr_mem[fswr_ptr][191:0]));
        end
        fswr_ptr++;
        last_progress = cycle;
      end
      fs_wr_hold = fs_wr_valid_s && !fs_wr_ready_q;
      fs_wr_held = word;
    end else begin
      fs_wr_hold = 1'b0;
    end
    fs_wr_ready_q <= #(DRIVE_NS) !sink_hold && !roll(fs_rng, stall_percent);
  end

  // ------------------------------------------------------------------
  // Video out sinks

  logic vout_ready_q [L];
  int vout_free_count [L];

  for (genvar j = 0; j < L; j++) begin : g_video_sink
    int unsigned rng;
    logic hold;
    logic [49:0] held;
    logic [49:0] word;
    logic [49:0] expected;
    bit lax;
    longint latency;

    assign vout_tready[j] = vout_ready_q[j];

    initial begin
      vout_ready_q[j] = 1'b0;
      hold = 1'b0;
      rng = seed_from_args(32'hB5AD_4ECE ^ (32'd15485863 * (j + 1)));
    end

    always @(posedge vclk) begin
      word = {vout_tuser_s[j], vout_tlast_s[j], vout_tdata_s[48*j +: 48]};
      if (checks_on && vrst_n) begin
        if ($isunknown(vout_tvalid_s[j])) fail($sformatf("vout_tvalid[%0d] unknown", j));
        if (hold && (vout_tvalid_s[j] !== 1'b1 || word !== held))
          fail($sformatf("vout lane %0d dropped or changed an output that was not taken", j));
        if (vout_tvalid_s[j] && vout_ready_q[j] && vout_free) begin
          vout_free_count[j]++;
          last_progress = cycle;
        end else if (vout_tvalid_s[j] && vout_ready_q[j]) begin
          if (vout_ptr[j] >= vout_n[j]) begin
            fail($sformatf("vout lane %0d output %0d not expected: user %0d last %0d data %012h",
                           j, vout_ptr[j], word[49], word[48], word[47:0]));
          end else begin
            expected = vout_mem[j][vout_ptr[j]];
            lax = (vout_ptr[j] >= vout_lax_low[j] && vout_ptr[j] < vout_lax_high[j]) || vout_lax_bit[j][vout_ptr[j]];
            if (lax ? (word[49:48] !== expected[49:48]) : (word !== expected))
              fail($sformatf("vout lane %0d output %0d: seen user %0d last %0d data %012h, expected user %0d last %0d data %012h",
                             j, vout_ptr[j], word[49], word[48], word[47:0], expected[49], expected[48], expected[47:0]));
            if (latency_check && vout_ptr[j] >= bypass_vout_base[j]) begin
              latency = cycle - vin_cycle[j][vout_ptr[j] - bypass_vout_base[j] + bypass_vin_base[j]];
              if (latency != 2)
                fail($sformatf("bypass lane %0d output %0d left %0d cycles after its input, expected 2",
                               j, vout_ptr[j], latency));
            end
          end
          vout_ptr[j]++;
          last_progress = cycle;
          if (word[49] && vout_frames_seen[j] < 8) begin
            vout_first_f[j][vout_frames_seen[j]] = cycle;
            vout_frames_seen[j]++;
          end
          if (vout_frames_seen[j] > 0) vout_last_f[j][vout_frames_seen[j] - 1] = cycle;
        end
        hold = vout_tvalid_s[j] && !vout_ready_q[j];
        held = word;
      end else begin
        hold = 1'b0;
      end
      vout_ready_q[j] <= #(DRIVE_NS) !sink_hold && !roll(rng, stall_percent);
    end
  end

  // ------------------------------------------------------------------
  // Reset and restart checks

  int vrst_low_edges = 0;
  int vrst_high_edges = 0;
  bit restart_must_stay_low = 1'b0;
  bit restart_seen_high = 1'b0;

  always @(posedge vclk) begin : vclk_reset_checks
    if (!vrst_n) begin
      vrst_low_edges++;
      vrst_high_edges = 0;
    end else begin
      vrst_high_edges++;
      vrst_low_edges = 0;
    end

    // Asynchronous assertion has acted by the second edge of a reset
    if ((!vrst_n && vrst_low_edges >= 2) || (vrst_n && vrst_high_edges <= 2 && cycle > 2)) begin
      if (vin_tready_s !== '0 || pos1_ready_s !== '0 || pos2_ready_s !== '0 || fs_rd_ready_s !== 1'b0)
        fail($sformatf("ready high in or right after vclk reset: vin %b pos1 %b pos2 %b fs_rd %b",
                       vin_tready_s, pos1_ready_s, pos2_ready_s, fs_rd_ready_s));
      if (vout_tvalid_s !== '0 || fs_wr_valid_s !== 1'b0)
        fail($sformatf("valid high in or right after vclk reset: vout %b fs_wr %b", vout_tvalid_s, fs_wr_valid_s));
      if (pos1_restart_s !== 1'b1 || pos2_restart_s !== 1'b1)
        fail($sformatf("restart low in or right after vclk reset: pos1 %b pos2 %b", pos1_restart_s, pos2_restart_s));
    end

    if (checks_on && vrst_n) begin
      if ($isunknown({vin_tready_s, pos1_ready_s, pos2_ready_s, fs_rd_ready_s, pos1_restart_s, pos2_restart_s}))
        fail("ready or restart unknown");
      if (pos1_restart_s && pos1_ready_s !== '0) fail("pos1_ready high while pos1_restart is high");
      if (pos2_restart_s && pos2_ready_s !== '0) fail("pos2_ready high while pos2_restart is high");
      if (pos2_restart_s && fs_rd_ready_s !== 1'b0) fail("fs_rd_ready high while pos2_restart is high");
      if (restart_must_stay_low && (pos1_restart_s || pos2_restart_s))
        fail($sformatf("restart rose in mid-frame: pos1 %b pos2 %b", pos1_restart_s, pos2_restart_s));
      if (pos1_restart_s || pos2_restart_s) restart_seen_high = 1'b1;
    end
  end

  // Progress watchdog
  always @(posedge vclk) begin
    if (!work_done() && !stall_expected && vrst_n && cycle - last_progress > 40000)
      abort("no transfer on any port for 40000 cycles with work outstanding");
  end

  int prst_low_edges = 0;
  int prst_high_edges = 0;

  always @(posedge pclk) begin : pclk_reset_checks
    if (!prst_n) begin
      prst_low_edges++;
      prst_high_edges = 0;
    end else begin
      prst_high_edges++;
      prst_low_edges = 0;
    end
    if ((!prst_n && prst_low_edges >= 2) || (prst_n && prst_high_edges == 1 && pcycle > 2)) begin
      if (apb_pready_s !== 1'b0) fail("apb_pready high in or right after pclk reset");
    end
    if (prst_n && prst_high_edges > 4 && $isunknown({apb_pready_s, irq_s}))
      fail("apb_pready or irq unknown");
  end

  // irq is the OR of ERROR and IRQ_MASK, so it stays low while the mask is clear
  always @(posedge pclk) begin
    if (checks_on && prst_n && prst_high_edges > 4 && shadow_mask == 0 && mask_settled && irq_s !== 1'b0)
      fail("irq high while IRQ_MASK is zero");
  end

  // ------------------------------------------------------------------
  // APB master

  bit apb_lock = 1'b0;

  // One process runs the bus and the tasks below hand it their accesses, which keeps the
  // compiled bench small
  bit apb_request = 1'b0;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic response_error;

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_request);
      @(posedge pclk);
      apb_psel <= #(APB_DRIVE_NS) 1'b1;
      apb_penable <= #(APB_DRIVE_NS) 1'b0;
      apb_pwrite <= #(APB_DRIVE_NS) request_write;
      apb_paddr <= #(APB_DRIVE_NS) request_addr;
      apb_pwdata <= #(APB_DRIVE_NS) request_wdata;
      @(posedge pclk);
      apb_penable <= #(APB_DRIVE_NS) 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready_s === 1'b1) break;
        waits++;
        if (waits > 2000) abort($sformatf("APB access to %03h never completed", request_addr));
      end
      response_rdata = apb_prdata_s;
      response_error = apb_pslverr_s;
      apb_psel <= #(APB_DRIVE_NS) 1'b0;
      apb_penable <= #(APB_DRIVE_NS) 1'b0;
      apb_pwrite <= #(APB_DRIVE_NS) 1'b0;
      apb_request = 1'b0;
    end
  end

  // Background polling steps aside while another access waits, so that the waiting access
  // gets the bus at the next pclk edge
  int apb_waiting = 0;

  task automatic apb_yield();
    while (apb_waiting > 0) @(posedge pclk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_waiting++;
    while (apb_lock) @(posedge pclk);
    apb_waiting--;
    apb_lock = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = response_rdata;
    error = response_error;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit refused = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, data, rdata, error);
    if (error !== refused)
      fail($sformatf("APB write %08h to %03h: pslverr %b, expected %b", data, addr, error, refused));
    if (!refused) begin
      case (addr)
        A_CTRL: shadow_ctrl = data & 32'h3;
        A_LANE_EN: shadow_lane_en = data;
        A_P1_SIZE: shadow_p1 = data & 32'h0FFF_0FFF;
        A_P2_SIZE: shadow_p2 = data & 32'h0FFF_0FFF;
        A_IRQ_MASK: shadow_mask = data & ERROR_MASK;
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit refused = 1'b0);
    logic error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (error !== refused)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", addr, error, refused));
    if (!refused && $isunknown(data)) fail($sformatf("APB read of %03h returned unknown bits %08h", addr, data));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read of %03h: %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  // STATUS, ERROR and FRAMES are copies a few handshakes old, so they are polled
  task automatic apb_wait_for_body(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, int limit_ns,
                              string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(addr, data);
      if ((data & mask) === (expected & mask)) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h) within %0d ns",
                       what, addr, data, expected, mask, limit_ns));
        break;
      end
    end
  endtask

  // A change is known to be seen once STATUS shows it pending or done; only then may the next frame start
  task automatic apb_wait_change(logic [31:0] mode, bit must_pend);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(A_STATUS, data);
      if (must_pend && data[3:2] == mode[3:2] && !data[4])
        fail($sformatf("STATUS %08h: the change to mode %0d took effect with no pending state seen", data, mode[3:2]));
      if (data[4] || data[3:2] == mode[3:2]) break;
      if ($realtime - start > 20000) begin
        fail($sformatf("mode change to %0d never showed in STATUS (%08h)", mode[3:2], data));
        break;
      end
    end
  endtask

  task automatic check_registers_body();
    apb_expect(A_ID, 32'h5253_4D00 + L);
    apb_expect(A_CTRL, shadow_ctrl);
    apb_expect(A_LANE_EN, shadow_lane_en);
    apb_expect(A_P1_SIZE, shadow_p1);
    apb_expect(A_P2_SIZE, shadow_p2);
    apb_expect(A_IRQ_MASK, shadow_mask);
  endtask

  // Background register traffic
  bit apb_live = 1'b0;
  int apb_live_count = 0;
  bit status_watch = 1'b0;
  bit status_watch_busy = 1'b0;
  logic [31:0] status_seen = '0;

  initial begin
    logic [31:0] data;
    forever begin
      wait (status_watch);
      status_watch_busy = 1'b1;
      while (status_watch) begin
        apb_yield();
        apb_read(A_STATUS, data);
        status_seen |= data;
      end
      status_watch_busy = 1'b0;
    end
  end

  // A pass-2 frame is done once every lane has finished its EOF run, so when FRAMES
  // shows it, no more than the port slice of each lane may still hold its outputs
  localparam int SLICE_SLACK = 4;
  bit frames_watch = 1'b0;
  bit frames_watch_busy = 1'b0;
  logic [31:0] frames_base = '0;

  initial begin
    logic [31:0] data;
    forever begin
      wait (frames_watch);
      frames_watch_busy = 1'b1;
      while (frames_watch) begin
        apb_yield();
        apb_read(A_FRAMES, data);
        if (data[15:8] != frames_base[15:8]) begin
          for (int j = 0; j < L; j++)
            if (vout_ptr[j] + SLICE_SLACK < vout_frame0_end[j])
              fail($sformatf("FRAMES %08h counts pass-2 frame 0 done, but lane %0d has sent %0d of its %0d outputs",
                             data, j, vout_ptr[j] - case_vout_base[j], vout_frame0_end[j] - case_vout_base[j]));
          break;
        end
      end
      frames_watch_busy = 1'b0;
      wait (!frames_watch);
    end
  end

  initial begin
    forever begin
      wait (apb_live);
      while (apb_live) begin
        apb_yield();
        check_registers_body();
        apb_live_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Case loading

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // A case keeps each lane count's files in its folder lanesN, and the files
  // that every lane count shares in the case folder itself
  function automatic string case_file(string name, string file);
    string path;
    path = $sformatf("tests/cases/%s/lanes%0d/%s", name, L, file);
    if (file_exists(path)) return path;
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic read_meta(string name);
    string path;
    int unsigned value;
    path = $sformatf("tests/cases/%s/lanes%0d/meta.hex", name, L);
    if (!file_exists(path)) begin
      abort($sformatf("case %s has no files for %0d lanes", name, L));
      return;
    end
    meta_mem[7] = '0;
    $readmemh(path, meta_mem);
    case_name = name;
    case_lane_en = int'(meta_mem[1]);
    case_p1 = int'(meta_mem[2]);
    case_p2 = int'(meta_mem[3]);
    case_frames = int'(meta_mem[4]);
    case_flags = int'(meta_mem[5]);
    case_error = meta_mem[7];
    if ($value$plusargs("error=%h", value)) case_error = value;
    if (int'(meta_mem[6]) != L)
      abort($sformatf("case %s was made for %0d lanes, the design has %0d", name, meta_mem[6], L));
    for (int f = 0; f < MAX_FRAMES; f++) case_size[f] = case_p1;
    path = case_file(name, "sizes.hex");
    case_sizes_vary = file_exists(path);
    if (case_sizes_vary) begin
      $readmemh(path, size_load);
      for (int f = 0; f < int'(size_load[0]) && f < MAX_FRAMES; f++) case_size[f] = size_load[f + 1];
    end
    $display("case %s: LANE_EN %0h P1_SIZE %08h P2_SIZE %08h frames %0d flags %0d ERROR %08h",
             name, case_lane_en, case_p1, case_p2, case_frames, case_flags, case_error);
  endtask

  function automatic int tile_count(logic [31:0] size);
    return ((int'(size[11:0]) + 31) / 32) * ((int'(size[27:16]) + 31) / 32);
  endfunction

  // A lane has one pass-2 segment for each column that it holds and each tile row
  localparam int CONTEXT_COUNT = (32 + L - 1) / L;

  function automatic int lane_segments(int lane, logic [31:0] size, int lane_en);
    int enabled;
    int offset;
    int count;
    enabled = count_ones(lane_en);
    count = 0;
    for (int c = 0; c < (int'(size[11:0]) + 31) / 32; c++)
      for (int g = 0; g < L / enabled; g++)
        for (int k = 0; k < CONTEXT_COUNT; k++) begin
          offset = g * enabled * CONTEXT_COUNT + lane + k * enabled;
          if (offset < 32 && 32 * c + offset < int'(size[11:0])) count += (int'(size[27:16]) + 31) / 32;
        end
    return count;
  endfunction

  // Streams that an append fills: vin, pos1, pos2, vout, fs_wr, fs_rd from bit 0
  int append_parts = 6'b111111;

  // Appends frames [first, first + frames) of a case behind whatever the streams already hold
  task automatic append_case_body(string name, int frames = -1, int first = 0);
    string path;
    int count;
    int frame;
    int segments;
    bit frame_begun;
    int taken;
    int skipped;
    int per_frame;
    read_meta(name);
    if (frames < 0 || first + frames > case_frames) frames = case_frames - first;
    case_first = first;
    loaded_frames = frames;

    for (int j = 0; j < L; j++) begin
      case_vin_base[j] = vin_n[j];
      case_pos1_base[j] = pos1_n[j];
      case_pos2_base[j] = pos2_n[j];
      case_vout_base[j] = vout_n[j];
      for (int f = 0; f < MAX_FRAMES; f++) begin
        frame_vin_start[j][f] = vin_n[j];
        frame_pos2_start[j][f] = pos2_n[j];
        frame_vout_start[j][f] = vout_n[j];
      end

      path = case_file(name, $sformatf("vin_%0d.hex", j));
      if ((case_flags[1] || case_flags == 0) && append_parts[0] && file_exists(path)) begin
        $readmemh(path, load50);
        count = int'(load50[0]);
        frame = -1;
        for (int i = 1; i <= count; i++) begin
          if (load50[i][49]) begin
            frame++;
            if (frame >= first && frame < first + frames) frame_vin_start[j][frame - first] = vin_n[j];
          end
          if (frame >= first + frames) break;
          if (frame < first) continue;
          vin_mem[j][vin_n[j]] = load50[i];
          vin_n[j]++;
        end
      end

      path = case_file(name, $sformatf("pos1_%0d.hex", j));
      if (case_flags[1] && append_parts[1] && file_exists(path)) begin
        $readmemh(path, load32);
        count = int'(load32[0]);
        frame = 0;
        for (int i = 1; i <= count && frame < first + frames; i++) begin
          if (frame >= first) begin
            pos1_mem[j][pos1_n[j]] = load32[i];
            pos1_n[j]++;
          end
          if (load32[i][POS_EOF]) frame++;
        end
      end

      // A pass-2 frame ends with the lane's last segment, which may follow its EOF word
      path = case_file(name, $sformatf("pos2_%0d.hex", j));
      if (case_flags[0] && append_parts[2] && file_exists(path)) begin
        $readmemh(path, load32);
        count = int'(load32[0]);
        frame = 0;
        segments = 0;
        frame_begun = 1'b0;
        taken = 0;
        for (int i = 1; i <= count && frame < first + frames; i++) begin
          if (frame >= first) begin
            if (!frame_begun) frame_pos2_start[j][frame - first] = pos2_n[j];
            frame_begun = 1'b1;
            pos2_mem[j][pos2_n[j]] = load32[i];
            pos2_n[j]++;
          end
          taken = i;
          if (load32[i][POS_SEGEND] || load32[i][POS_EMPTY]) begin
            segments++;
            if (segments == lane_segments(j, case_size[frame], case_lane_en)) begin
              frame++;
              segments = 0;
              frame_begun = 1'b0;
            end
          end
        end
        if (count > 0 && first + frames == case_frames && (taken != count || frame != case_frames))
          abort($sformatf("case %s: lane %0d has %0d pass-2 words, its segments end after %0d", name, j, count, taken));
      end

      path = case_file(name, $sformatf("vout_%0d.hex", j));
      if ((case_flags[0] || case_flags == 0) && append_parts[3] && file_exists(path)) begin
        $readmemh(path, load50);
        count = int'(load50[0]);
        frame = -1;
        for (int i = 1; i <= count; i++) begin
          if (load50[i][49]) begin
            frame++;
            if (frame >= first && frame < first + frames) frame_vout_start[j][frame - first] = vout_n[j];
          end
          if (frame >= first + frames) break;
          if (frame < first) continue;
          vout_lax_bit[j][vout_n[j]] = 1'b0;
          vout_mem[j][vout_n[j]] = load50[i];
          vout_n[j]++;
        end
      end
    end

    // Frame-store words by frame: TC x TR tiles written, each tile column read once per group
    wr_base = fswr_n;
    rd_base = fsrd_n;
    fs_gated = 1'b1;
    path = case_file(name, "fswr.hex");
    if (case_flags[1] && append_parts[4]) begin
      if (!file_exists(path)) abort($sformatf("case %s has no fswr.hex", name));
      $readmemh(path, load215);
      skipped = 0;
      for (int f = 0; f < first; f++) skipped += 256 * tile_count(case_size[f]);
      wr_per_frame = 256 * tile_count(case_size[first]);
      taken = 0;
      for (int f = first; f < first + frames; f++) taken += 256 * tile_count(case_size[f]);
      for (int i = skipped + 1; i <= skipped + taken; i++) begin
        fswr_mem[fswr_n] = load215[i];
        fswr_n++;
      end
    end
    path = case_file(name, "fsrd.hex");
    if (case_flags[0] && append_parts[5]) begin
      if (!file_exists(path)) abort($sformatf("case %s has no fsrd.hex", name));
      $readmemh(path, load215);
      per_frame = 256 * (L / count_ones(case_lane_en));
      skipped = 0;
      for (int f = 0; f < first; f++) skipped += per_frame * tile_count(case_size[f]);
      rd_per_frame = per_frame * tile_count(case_size[first]);
      taken = wr_base;
      for (int f = first; f < first + frames; f++) begin
        frame_rd_start[f - first] = fsrd_n;
        taken += 256 * tile_count(case_size[f]);
        for (int i = 0; i < per_frame * tile_count(case_size[f]); i++) begin
          fsrd_mem[fsrd_n] = load215[skipped + 1 + i];
          fsrd_n++;
        end
        skipped += per_frame * tile_count(case_size[f]);
        if (case_flags[1] && append_parts[4] && gate_count < 64) begin
          gate_rd_start[gate_count] = frame_rd_start[f - first];
          gate_rd_end[gate_count] = fsrd_n;
          gate_wr_end[gate_count] = taken;
          gate_count++;
        end
      end
    end
  endtask

  // Random bypass frames: the same samples are expected on video out
  task automatic append_bypass(int frames, int lines, int samples, int unsigned salt);
    int unsigned state;
    logic [49:0] word;
    for (int j = 0; j < L; j++) begin
      state = seed * 32'h0101_0101 + salt * 32'd977 + j * 32'd131 + 32'd1;
      bypass_vin_base[j] = vin_n[j];
      bypass_vout_base[j] = vout_n[j];
      for (int f = 0; f < frames; f++)
        for (int y = 0; y < lines; y++)
          for (int x = 0; x < samples; x++) begin
            word = {(y == 0 && x == 0), (x == samples - 1), random48(state)};
            vin_mem[j][vin_n[j]] = word;
            vin_n[j]++;
            vout_mem[j][vout_n[j]] = word;
            vout_n[j]++;
          end
    end
  endtask

  function automatic bit work_done();
    if (fswr_ptr != fswr_n || fsrd_ptr != fsrd_n) return 1'b0;
    for (int j = 0; j < L; j++) begin
      if (vin_ptr[j] != vin_n[j] || pos1_ptr[j] != pos1_n[j] || pos2_ptr[j] != pos2_n[j]) return 1'b0;
      if (vout_ptr[j] != vout_n[j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string progress();
    string text;
    text = $sformatf("fs_wr %0d/%0d fs_rd %0d/%0d", fswr_ptr, fswr_n, fsrd_ptr, fsrd_n);
    for (int j = 0; j < L; j++)
      text = {text, $sformatf(" | lane %0d vin %0d/%0d pos1 %0d/%0d pos2 %0d/%0d vout %0d/%0d", j,
                              vin_ptr[j], vin_n[j], pos1_ptr[j], pos1_n[j], pos2_ptr[j], pos2_n[j],
                              vout_ptr[j], vout_n[j])};
    return text;
  endfunction

  task automatic wait_done_body(longint limit, string what);
    longint start;
    start = cycle;
    forever begin
      @(negedge vclk);
      if (work_done()) break;
      if (cycle - start > limit) abort($sformatf("%s not finished after %0d cycles: %s", what, limit, progress()));
    end
    repeat (64) @(negedge vclk);
    $display("%s done at cycle %0d (%0d cycles)", what, cycle, cycle - start);
  endtask

  // Drops everything the streams hold, as the sources do when the block is reset
  task automatic clear_streams();
    for (int j = 0; j < L; j++) begin
      vin_n[j] = 0;
      vin_ptr[j] = 0;
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      vin_valid_q[j] = 1'b0;
      pos1_valid_q[j] = 1'b0;
      pos2_valid_q[j] = 1'b0;
      vout_lax_low[j] = 0;
      vout_lax_high[j] = 0;
    end
    fswr_n = 0;
    fswr_ptr = 0;
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    fsrd_bad_index = -1;
    fs_gated = 1'b0;
    gate_count = 0;
    release_stops();
    for (int e = 0; e < 4; e++) fsrd_break_index[e] = -1;
  endtask

  task automatic release_stops();
    for (int j = 0; j < L; j++) begin
      vin_stop[j] = LANE_DEPTH;
      rest_end[j] = -1;
    end
    fsrd_stop = FS_DEPTH;
  endtask

  task automatic clear_statistics();
    vin_time_count = 0;
    for (int j = 0; j < L; j++) begin
      vin_frames_seen[j] = 0;
      vout_frames_seen[j] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequences

  task automatic reset_both();
    vrst_n = 1'b0;
    prst_n = 1'b0;
    checks_on = 1'b0;
    repeat (6) @(posedge pclk);
    #1.3;
    prst_n = 1'b1;
    repeat (3) @(posedge vclk);
    #2.1;
    vrst_n = 1'b1;
    checks_on = 1'b1;
    @(negedge vclk);
  endtask

  // Writes the case's configuration, enters resampling and waits for the restarts to fall
  task automatic enter_resampling_body(int lane_en, int p1, int p2);
    if (shadow_lane_en != lane_en) apb_write(A_LANE_EN, lane_en);
    if (shadow_p1 != p1) apb_write(A_P1_SIZE, p1);
    if (shadow_p2 != p2) apb_write(A_P2_SIZE, p2);
    apb_write(A_CTRL, 32'h1);
    #1500;
    apb_wait_for_body(A_STATUS, STATUS_RESAMPLE, 32'h1C, 200000, "entering resampling");
    wait_restart_low();
  endtask

  task automatic wait_restart_low();
    longint start;
    start = cycle;
    while (pos1_restart_s !== 1'b0 || pos2_restart_s !== 1'b0) begin
      @(negedge vclk);
      if (cycle - start > 100000) abort("restart outputs never fell");
    end
  endtask

  task automatic expect_idle_body(logic [31:0] status, logic [31:0] frames_before, int pass1_frames,
                             int pass2_frames, logic [31:0] error_value = 32'h0);
    logic [31:0] frames_expected;
    frames_expected[7:0] = frames_before[7:0] + 8'(pass1_frames);
    frames_expected[15:8] = frames_before[15:8] + 8'(pass2_frames);
    frames_expected[31:16] = 16'h0;
    apb_wait_for_body(A_FRAMES, frames_expected, 32'hFFFF_FFFF, 20000, "frame count");
    apb_wait_for_body(A_STATUS, status, 32'hFFFF_FFFF, 20000, "idle status");
    apb_wait_for_body(A_ERROR, error_value, 32'hFFFF_FFFF, 20000, "error bits");
  endtask

  task automatic start_sources();
    @(negedge vclk);
    restart_must_stay_low = 1'b0;
    vin_go = 1'b1;
    pos_go = 1'b1;
    fs_go = 1'b1;
  endtask

  // Plays one whole case from a clean resampling start and checks every output
  task automatic play_case_body(string name, int frames = -1, longint limit = 2_000_000);
    logic [31:0] frames_before;
    read_meta(name);
    enter_resampling_body(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    clear_statistics();
    append_case_body(name, frames);
    if (frames < 0 || frames > case_frames) frames = case_frames;
    mark_frame0();
    frames_base = frames_before;
    if (case_sizes_vary) write_sizes_by_frame();
    start_sources();
    restart_must_stay_low = 1'b1;
    status_seen = '0;
    status_watch = 1'b1;
    frames_watch = case_flags[0];
    wait_done_body(limit, name);
    status_watch = 1'b0;
    frames_watch = 1'b0;
    wait (!status_watch_busy && !frames_watch_busy);
    restart_must_stay_low = 1'b0;

    // While a case streams STATUS shows both passes busy at some point and never another mode
    $display("STATUS bits seen while %s streamed: %08h", name, status_seen);
    if (status_seen[1:0] != 2'(case_flags))
      fail($sformatf("busy bits seen while %s streamed: %02b, expected %02b", name, status_seen[1:0], 2'(case_flags)));
    if ((status_seen & 32'hFFFF_FFFC) != STATUS_RESAMPLE)
      fail($sformatf("STATUS while %s streamed: bits %08h seen", name, status_seen));
    expect_idle_body(STATUS_RESAMPLE, frames_before, case_flags[1] ? frames : 0, case_flags[0] ? frames : 0,
                     case_error);
  endtask

  // Each pass takes its size at its frame start. The next frame's sizes are written while
  // each pass is held inside the frame before: every lane short of its last sample, and
  // fs_rd short of the frame's last word, until the write has crossed to vclk.
  bit sizes_pass1 = 1'b0;
  bit sizes_pass2 = 1'b0;

  task automatic write_sizes_by_frame();
    if (loaded_frames < 2) return;
    if (case_flags[1]) begin
      for (int j = 0; j < L; j++)
        if (case_lane_en[j]) vin_stop[j] = frame_vin_start[j][1] - 1;
      sizes_pass1 = 1'b1;
    end
    if (case_flags[0]) begin
      fsrd_stop = frame_rd_start[1] - 1;
      sizes_pass2 = 1'b1;
    end
  endtask

  function automatic bit lanes_at_stops();
    for (int j = 0; j < L; j++)
      if (case_lane_en[j] && vin_ptr[j] < vin_stop[j]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin : pass1_sizes
    forever begin
      wait (sizes_pass1);
      for (int f = 0; f + 1 < loaded_frames; f++) begin
        for (int j = 0; j < L; j++)
          if (case_lane_en[j]) vin_stop[j] = frame_vin_start[j][f + 1] - 1;
        while (!lanes_at_stops()) @(negedge vclk);
        apb_write(A_P1_SIZE, case_size[case_first + f + 1]);
        #1000;
        for (int j = 0; j < L; j++) vin_stop[j] = LANE_DEPTH;
      end
      sizes_pass1 = 1'b0;
    end
  end

  initial begin : pass2_sizes
    forever begin
      wait (sizes_pass2);
      for (int f = 0; f + 1 < loaded_frames; f++) begin
        fsrd_stop = frame_rd_start[f + 1] - 1;
        while (fsrd_ptr < fsrd_stop) @(negedge vclk);
        apb_write(A_P2_SIZE, case_size[case_first + f + 1]);
        #1000;
        fsrd_stop = FS_DEPTH;
      end
      sizes_pass2 = 1'b0;
    end
  end

  // Outputs of a frame whose interval touches a tile are not compared. The walk follows each
  // enabled lane's pass-2 words of the frame in stream order, one output for each right edge,
  // which holds for a case without failing columns.
  task automatic mark_unspecified(int frame, int tile_row, int tile_column, int group = -1);
    int enabled;
    int width;
    int index;
    int output_index;
    int offset;
    int column;
    int marked;
    string counts;
    logic [31:0] size;
    logic [31:0] word;
    logic [23:0] previous [4096];
    size = case_size[case_first + frame];
    width = int'(size[11:0]);
    enabled = count_ones(case_lane_en);
    counts = "";
    for (int j = 0; j < L; j++) begin
      if (!case_lane_en[j]) continue;
      marked = 0;
      index = frame_pos2_start[j][frame];
      output_index = frame_vout_start[j][frame];
      for (int c = 0; c < (width + 31) / 32; c++)
        for (int g = 0; g < L / enabled; g++)
          for (int t = 0; t < (int'(size[27:16]) + 31) / 32; t++)
            for (int k = 0; k < CONTEXT_COUNT; k++) begin
              offset = g * enabled * CONTEXT_COUNT + j + k * enabled;
              column = 32 * c + offset;
              if (offset >= 32 || column >= width) continue;
              forever begin
                word = pos2_mem[j][index];
                index++;
                if (word[POS_EMPTY]) break;
                if (word[POS_FIRST]) begin
                  previous[column] = word[23:0];
                end else begin
                  if (word[POS_START]) previous[column] = '0;
                  if (c == tile_column && (group < 0 || g == group) && tile_row >= int'(previous[column] >> 17)
                      && tile_row <= int'((word[23:0] - 24'd1) >> 17)) begin
                    vout_lax_bit[j][output_index] = 1'b1;
                    marked++;
                  end
                  output_index++;
                  previous[column] = word[23:0];
                end
                if (word[POS_SEGEND]) break;
              end
            end
      counts = {counts, $sformatf(" lane %0d %0d", j, marked)};
    end
    $display("frame %0d tile (%0d, %0d) group %0d, outputs not compared:%s", frame, tile_row, tile_column, group, counts);
  endtask

  // ------------------------------------------------------------------
  // Throughput figures

  // Both passes stream from pass 2's first read to the earlier of the two ends
  task automatic report_sustained();
    longint start;
    longint stop;
    longint p1_end;
    longint p2_end;
    int vin_in_window;
    int rd_in_window;
    real pass1_msps;
    real pass2_msps;
    real slower;
    real bound;
    p1_end = vin_times[vin_time_count - 1];
    p2_end = fsrd_times[fsrd_n - 1];
    start = fsrd_times[0];
    stop = p1_end < p2_end ? p1_end : p2_end;
    if (stop - start < 1000) begin
      fail($sformatf("the passes overlap for %0d cycles only, too few to measure", stop - start));
      return;
    end
    vin_in_window = 0;
    rd_in_window = 0;
    for (int i = 0; i < vin_time_count; i++)
      if (vin_times[i] >= start && vin_times[i] < stop) vin_in_window++;
    for (int i = 0; i < fsrd_n; i++)
      if (fsrd_times[i] >= start && fsrd_times[i] < stop) rd_in_window++;
    pass1_msps = real'(vin_in_window) * 1000.0 / (real'(stop - start) * vclk_period);
    pass2_msps = 4.0 * real'(rd_in_window) * 1000.0 / (real'(stop - start) * vclk_period);
    slower = pass1_msps < pass2_msps ? pass1_msps : pass2_msps;
    bound = SUSTAINED_MSPS * 6.734 / vclk_period;
    $display("steady window: cycles %0d to %0d", start, stop);
    $display("pass 1: %0d vin transfers, %.1f Msample/s", vin_in_window, pass1_msps);
    $display("pass 2: %0d fs_rd transfers, %.1f Msample/s", rd_in_window, pass2_msps);
    $display("FIGURE sustained_msps %.1f", slower);
    $display("FIGURE full_from_ns %.1f", cycle_ns(start));
    $display("FIGURE full_to_ns %.1f", cycle_ns(stop));
    $display("sustained bound at %0d lanes: %.1f Msample/s", L, bound);
    if (slower < bound)
      fail($sformatf("sustained rate %.1f Msample/s is under 99%% of one sample per lane per cycle (%.1f)",
                     slower, bound));
  endtask

  // Cycles a lane needs: one for each sample or each closing edge of a run or segment, whichever is more.
  // The lanes of a pass swap tile-buffer halves together, so each lane keeps
  // the pace of the busiest one (at three lanes, lane 2 holds 10 of a tile's
  // 32 rows or columns and lanes 0 and 1 hold 11).
  task automatic check_lane_rate();
    int need1 [L][8];
    int need2 [L][8];
    int runs1 [L][8];
    int runs2 [L][8];
    int pace1 [8];
    int pace2 [8];
    int samples;
    int outputs;
    int frame;
    int run_samples [$];
    int run_outputs [$];
    int run_frame [$];
    int run_primed [$];
    int primed;
    int tiles;
    int bound;
    longint seen;
    logic [31:0] word;
    tiles = ((case_p1[11:0] + 31) / 32) * ((case_p1[27:16] + 31) / 32);
    for (int f = 0; f < 8; f++) begin
      pace1[f] = 0;
      pace2[f] = 0;
    end

    for (int j = 0; j < L; j++) begin
      for (int f = 0; f < 8; f++) begin
        need1[j][f] = 0;
        runs1[j][f] = 0;
        need2[j][f] = 0;
        runs2[j][f] = 0;
      end
      if (!case_lane_en[j]) continue;

      // Pass 1: runs end at vin_tlast and at LAST
      run_samples.delete();
      run_outputs.delete();
      run_primed.delete();
      run_frame.delete();
      samples = 0;
      frame = -1;
      for (int i = case_vin_base[j]; i < vin_n[j]; i++) begin
        if (vin_mem[j][i][49]) frame++;
        samples++;
        if (vin_mem[j][i][48]) begin
          run_samples.push_back(samples);
          run_frame.push_back(frame);
          samples = 0;
        end
      end
      // The front end takes one position word a cycle, FIRST words included.
      // A left edge with a fraction whose first right edge falls in the same
      // sample costs the engine one more cycle on top of that, the one extra
      // cycle a run that the specification allows.
      outputs = 0;
      primed = 0;
      for (int i = case_pos1_base[j]; i < pos1_n[j]; i++) begin
        word = pos1_mem[j][i];
        outputs++;
        if (word[POS_FIRST] && word[11:0] != 12'h0 && i + 1 < pos1_n[j]
            && word[23:12] == 12'((pos1_mem[j][i + 1][23:0] - 24'd1) >> 12))
          primed = 1;
        if (word[POS_LAST]) begin
          run_outputs.push_back(outputs);
          run_primed.push_back(primed);
          outputs = 0;
          primed = 0;
        end
      end
      for (int r = 0; r < run_samples.size() && r < run_outputs.size(); r++) begin
        if (run_frame[r] < 0 || run_frame[r] >= 8) continue;
        need1[j][run_frame[r]] += (run_samples[r] > run_outputs[r] ? run_samples[r] : run_outputs[r]) + run_primed[r];
        runs1[j][run_frame[r]]++;
      end

      // Pass 2: a segment of 32 samples ends at SEGEND or EMPTY, a frame with the lane's last segment
      outputs = 0;
      frame = 0;
      for (int i = case_pos2_base[j]; i < pos2_n[j] && frame < 8; i++) begin
        word = pos2_mem[j][i];
        if (!word[POS_EMPTY]) outputs++;
        if (word[POS_SEGEND] || word[POS_EMPTY]) begin
          need2[j][frame] += outputs > 32 ? outputs : 32;
          runs2[j][frame]++;
          outputs = 0;
          if (runs2[j][frame] == lane_segments(j, case_size[case_first + frame], case_lane_en)) frame++;
        end
      end

      for (int f = 0; f < 8; f++) begin
        if (need1[j][f] > pace1[f]) pace1[f] = need1[j][f];
        if (need2[j][f] > pace2[f]) pace2[f] = need2[j][f];
      end
    end

    for (int j = 0; j < L; j++) begin
      if (!case_lane_en[j]) continue;
      for (int f = 0; f < vin_frames_seen[j] && f < 8; f++) begin
        bound = pace1[f] + FILL_ALLOWANCE + TILE_ALLOWANCE * tiles;
        seen = vin_last_f[j][f] - vin_first_f[j][f] + 1;
        $display("lane %0d pass 1 frame %0d: %0d runs need %0d cycles (busiest lane %0d), took %0d (bound %0d)",
                 j, f, runs1[j][f], need1[j][f], pace1[f], seen, bound);
        if (seen > bound)
          fail($sformatf("pass-1 lane %0d took %0d cycles for frame %0d, bound %0d", j, seen, f, bound));
      end
      for (int f = 0; f < vout_frames_seen[j] && f < 8; f++) begin
        bound = pace2[f] + FILL_ALLOWANCE + TILE_ALLOWANCE * tiles * (L / count_ones(case_lane_en));
        seen = vout_last_f[j][f] - vout_first_f[j][f] + 1;
        $display("lane %0d pass 2 frame %0d: %0d segments need %0d cycles (busiest lane %0d), took %0d (bound %0d)",
                 j, f, runs2[j][f], need2[j][f], pace2[f], seen, bound);
        if (seen > bound)
          fail($sformatf("pass-2 lane %0d took %0d cycles for frame %0d, bound %0d", j, seen, f, bound));
      end
    end
  endtask

  function automatic int count_ones(int value);
    int count;
    count = 0;
    for (int b = 0; b < 32; b++) count += value[b];
    return count;
  endfunction

  // Index one past frame 0 on each lane of the current case
  task automatic mark_frame0();
    for (int j = 0; j < L; j++) begin
      vin_frame0_end[j] = vin_n[j];
      vout_frame0_end[j] = vout_n[j];
      for (int i = case_vin_base[j] + 1; i < vin_n[j]; i++)
        if (vin_mem[j][i][49]) begin
          vin_frame0_end[j] = i;
          break;
        end
      for (int i = case_vout_base[j] + 1; i < vout_n[j]; i++)
        if (vout_mem[j][i][49]) begin
          vout_frame0_end[j] = i;
          break;
        end
    end
  endtask

  // Run sequences hand their long steps to one process, so each step is compiled once
  typedef enum {
    COMMAND_NONE,
    COMMAND_PLAY,
    COMMAND_APPEND,
    COMMAND_ENTER,
    COMMAND_IDLE,
    COMMAND_WAIT_DONE,
    COMMAND_REGISTERS,
    COMMAND_WAIT_FOR
  } command_t;

  command_t command = COMMAND_NONE;
  string command_name;
  logic [31:0] command_word [5];
  longint command_long;

  initial begin : command_server
    forever begin
      wait (command != COMMAND_NONE);
      case (command)
        COMMAND_PLAY: play_case_body(command_name, int'(command_word[0]), command_long);
        COMMAND_APPEND: append_case_body(command_name, int'(command_word[0]), int'(command_word[1]));
        COMMAND_ENTER: enter_resampling_body(command_word[0], command_word[1], command_word[2]);
        COMMAND_IDLE: expect_idle_body(command_word[0], command_word[1], command_word[2], command_word[3],
                                       command_word[4]);
        COMMAND_WAIT_DONE: wait_done_body(command_long, command_name);
        COMMAND_REGISTERS: check_registers_body();
        COMMAND_WAIT_FOR: apb_wait_for_body(command_word[0][11:0], command_word[1], command_word[2],
                                            int'(command_word[3]), command_name);
        default: ;
      endcase
      command = COMMAND_NONE;
    end
  end

  task automatic run_command(command_t which);
    command = which;
    wait (command == COMMAND_NONE);
  endtask

  task automatic play_case(string name, int frames = -1, longint limit = 2_000_000);
    command_name = name;
    command_word[0] = frames;
    command_long = limit;
    run_command(COMMAND_PLAY);
  endtask

  task automatic append_case(string name, int frames = -1, int first = 0);
    command_name = name;
    command_word[0] = frames;
    command_word[1] = first;
    run_command(COMMAND_APPEND);
  endtask

  task automatic enter_resampling(int lane_en, int p1, int p2);
    command_word[0] = lane_en;
    command_word[1] = p1;
    command_word[2] = p2;
    run_command(COMMAND_ENTER);
  endtask

  task automatic expect_idle(logic [31:0] status, logic [31:0] frames_before, int pass1_frames,
                             int pass2_frames, logic [31:0] error_value = 32'h0);
    command_word[0] = status;
    command_word[1] = frames_before;
    command_word[2] = pass1_frames;
    command_word[3] = pass2_frames;
    command_word[4] = error_value;
    run_command(COMMAND_IDLE);
  endtask

  task automatic wait_done(longint limit, string what);
    command_long = limit;
    command_name = what;
    run_command(COMMAND_WAIT_DONE);
  endtask

  task automatic check_registers();
    run_command(COMMAND_REGISTERS);
  endtask

  task automatic apb_wait_for(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, int limit_ns,
                              string what);
    command_word[0] = addr;
    command_word[1] = expected;
    command_word[2] = mask;
    command_word[3] = limit_ns;
    command_name = what;
    run_command(COMMAND_WAIT_FOR);
  endtask

  // ------------------------------------------------------------------
  // Steps that start from a reset of both domains. +step=NAME runs one of them alone.

  string step_name = "";
  bit step_matched = 1'b0;

  function automatic bit want(string name);
    if (step_name == name) step_matched = 1'b1;
    return step_name == "" || step_name == name;
  endfunction

  task automatic fresh_start(string name);
    $display("step %s at cycle %0d", name, cycle);
    vin_go = 1'b0;
    pos_go = 1'b0;
    fs_go = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    pos_pause = 0;
    source_hold = 1'b0;
    sample_hold = 1'b0;
    sink_hold = 1'b0;
    pos_wait_restart = 1'b1;
    restart_must_stay_low = 1'b0;
    latency_check = 1'b0;
    stall_expected = 1'b0;
    append_parts = 6'b111111;
    vout_free = 1'b0;
    fs_wait_vout = 1'b0;
    rest_cycles = 0;
    clear_streams();
    clear_statistics();
    reset_both();
    shadow_ctrl = 32'h2;
    shadow_lane_en = LANE_MASK;
    shadow_p1 = SIZE_RESET;
    shadow_p2 = SIZE_RESET;
    shadow_mask = 32'h0;
    last_progress = cycle;
    apb_expect(A_ID, 32'h5253_4D00 + L);
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after reset");
  endtask

  // Lane 0 stops inside the 400 samples that follow its last LAST edge of frame 0 (case
  // sync), every other lane four samples into frame 1
  task automatic straddle_stops(int frame0_end_lane0, int frame1_start [L]);
    vin_stop[0] = frame0_end_lane0 - 200;
    for (int j = 1; j < L; j++)
      if (case_lane_en[j]) vin_stop[j] = frame1_start[j] + 4;
  endtask

  // Waits until each enabled lane has reached its stop or has not moved for 300 cycles, and
  // checks that the other lanes have taken frame 1's vin_tuser sample while lane 0 has not
  task automatic wait_straddle(int frame1_start [L]);
    longint start;
    longint since;
    bit done;
    start = cycle;
    forever begin
      @(negedge vclk);
      done = 1'b1;
      for (int j = 0; j < L; j++) begin
        since = vin_last_cycle[j] > start ? vin_last_cycle[j] : start;
        if (case_lane_en[j] && vin_ptr[j] < vin_stop[j] && cycle - since < 300) done = 1'b0;
      end
      if (done) break;
      if (cycle - start > 400000) abort("lanes never reached their stops");
    end
    for (int j = 0; j < L; j++)
      $display("lane %0d holds at vin word %0d, frame 1 starts at %0d", j, vin_ptr[j], frame1_start[j]);
    if (vin_ptr[0] >= frame1_start[0]) abort("lane 0 reached frame 1 before its stop");
    for (int j = 1; j < L; j++)
      if (case_lane_en[j] && vin_ptr[j] <= frame1_start[j])
        abort($sformatf("lane %0d did not take frame 1's vin_tuser sample while lane 0 was in frame 0", j));
  endtask

  // The frame that every lane must begin after a restart. Each lane drops video to its next
  // vin_tuser and counts the runs it drops, as a part of its own share of a frame of P1_SIZE:
  // TC times the rows that it carries in each tile row (row r goes to lane r mod L). A lane
  // was a frame behind if another lane dropped a part larger than its own by over one half,
  // and that other lane dropped no more than its share. A lane behind drops one frame more.
  task automatic resync_frame(output int result);
    int next_frame [L];
    int dropped [L];
    int share [L];
    int enabled;
    int tile_columns;
    int height;
    int rows;
    bit behind;
    enabled = count_ones(case_lane_en);
    tile_columns = (int'(shadow_p1[11:0]) + 31) / 32;
    height = int'(shadow_p1[27:16]);
    for (int j = 0; j < L; j++) begin
      int index;
      share[j] = 0;
      if (!case_lane_en[j]) continue;
      for (int row = 0; row < height; row += 32) begin
        rows = height - row < 32 ? height - row : 32;
        if (j < rows) share[j] += tile_columns * ((rows - j + enabled - 1) / enabled);
      end
      index = vin_ptr[j];
      dropped[j] = 0;
      while (index < vin_n[j] && !vin_mem[j][index][49]) begin
        if (vin_mem[j][index][48]) dropped[j]++;
        index++;
      end
      next_frame[j] = -1;
      for (int f = 0; f < loaded_frames; f++)
        if (frame_vin_start[j][f] == index) next_frame[j] = f;
    end
    result = -1;
    for (int j = 0; j < L; j++) begin
      if (!case_lane_en[j]) continue;
      behind = 1'b0;
      for (int k = 0; k < L; k++)
        if (case_lane_en[k] && share[j] > 0 && dropped[k] <= share[k]
            && 2 * (longint'(dropped[k]) * share[j] - longint'(dropped[j]) * share[k]) > longint'(share[j]) * share[k])
          behind = 1'b1;
      if (behind) next_frame[j]++;
      $display("lane %0d drops %0d of its %0d runs of a frame after the restart and begins frame %0d",
               j, dropped[j], share[j], next_frame[j]);
      if (result < 0) result = next_frame[j];
      if (next_frame[j] != result || next_frame[j] < 0)
        abort("the lanes straddle the frames further than the resynchronisation covers");
    end
  endtask

  // A mode change while lane 0 is in frame 0 and the others have begun frame 1: frame 1 is
  // finished on every lane and in both passes, then bypass video flows from frame 2
  task automatic step_change_straddle();
    logic [31:0] frames_before;
    int frame1_start [L];
    fresh_start("change");
    read_meta("sync");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("sync", 2);
    for (int j = 0; j < L; j++) frame1_start[j] = frame_vin_start[j][1];
    append_bypass(1, 2, 40, 21);
    straddle_stops(frame1_start[0], frame1_start);
    start_sources();
    wait_straddle(frame1_start);
    apb_write(A_CTRL, 32'h2);
    apb_wait_change(STATUS_BYPASS, 1'b1);
    release_stops();
    wait_done(300_000, "sync frames 0 and 1 across a change to bypass");
    expect_idle(STATUS_BYPASS, frames_before, 2, 2);
  endtask

  // A vclk reset with the lanes on two frames and the video source running on: every lane
  // begins the frame that resync_frame gives, and fs_wr and vout are exact from there
  task automatic step_reset_straddle();
    int frame1_start [L];
    int first;
    fresh_start("reset");
    read_meta("sync");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("sync");
    for (int j = 0; j < L; j++) frame1_start[j] = frame_vin_start[j][1];
    straddle_stops(frame1_start[0], frame1_start);
    start_sources();
    wait_straddle(frame1_start);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    resync_frame(first);
    for (int j = 0; j < L; j++) begin
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos1_valid_q[j] = 1'b0;
      pos2_valid_q[j] = 1'b0;
    end
    fswr_n = 0;
    fswr_ptr = 0;
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    gate_count = 0;
    append_parts = 6'b111110;
    append_case("sync", -1, first);
    append_parts = 6'b111111;
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    wait_done(300_000, $sformatf("sync from frame %0d after a vclk reset", first));
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after vclk reset");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after vclk reset");
  endtask

  // Leaving bypass while lane 0 is in bypass frame 0 and the others have begun frame 1:
  // frame 1 passes on every lane, and resampling begins with the frame after it
  task automatic step_leave_bypass();
    logic [31:0] frames_before;
    int frame1_start [L];
    fresh_start("bypass_exit");
    read_meta("sync");
    apb_write(A_LANE_EN, case_lane_en);
    apb_write(A_P1_SIZE, case_p1);
    apb_write(A_P2_SIZE, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_bypass(2, 2, 40, 22);
    for (int j = 0; j < L; j++) frame1_start[j] = bypass_vin_base[j] + 80;
    append_case("sync", 2);
    vin_stop[0] = frame1_start[0] - 10;
    for (int j = 1; j < L; j++) vin_stop[j] = frame1_start[j] + 4;
    vin_go = 1'b1;
    pos_go = 1'b1;
    fs_go = 1'b1;
    wait_straddle(frame1_start);
    apb_write(A_CTRL, 32'h1);
    #2000;
    apb_expect(A_STATUS, 32'h14, 32'h1C);
    release_stops();
    wait_done(300_000, "bypass frames 0 and 1, then sync frames 0 and 1");
    expect_idle(STATUS_RESAMPLE, frames_before, 2, 2);
  endtask

  // A pclk reset early in pass 1's frame 1 while pass 2 is in frame 0: both frames come out
  // as configured before the reset, then the default bypass takes over
  task automatic step_pclk_drain();
    fresh_start("drain");
    read_meta("magnify");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("magnify");
    append_bypass(1, 2, 30, 23);
    start_sources();
    for (int j = 0; j < L; j++)
      if (case_lane_en[j]) wait (vin_ptr[j] > frame_vin_start[j][1] + 20);
    if (fsrd_ptr >= frame_rd_start[1]) abort("pass 2 had left frame 0 before the pclk reset");
    $display("pclk reset with fs_rd at word %0d of frame 0", fsrd_ptr - frame_rd_start[0]);
    #3.3;
    prst_n = 1'b0;
    shadow_ctrl = 32'h2;
    shadow_lane_en = LANE_MASK;
    shadow_p1 = SIZE_RESET;
    shadow_p2 = SIZE_RESET;
    shadow_mask = 32'h0;
    repeat (5) @(posedge pclk);
    #2.2;
    prst_n = 1'b1;
    check_registers();
    wait_done(300_000, "magnify frames 0 and 1 across a pclk reset, then bypass");
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after the drain");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the drain");
  endtask

  // A vclk reset inside group 0 of frame 0 with one lane of several. The frame store restarts
  // with pos2_restart and sends from word 0 of frame 1's tile (0, 0), the position source from
  // frame 1, and pass 2 gives frames 1 and 2 exactly.
  localparam int GROUP_RESET_WORDS = 92;

  task automatic step_group_restart(string name, string source_case);
    fresh_start(name);
    read_meta(source_case);
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case(source_case);
    fsrd_stop = GROUP_RESET_WORDS;
    start_sources();
    wait (fsrd_ptr >= GROUP_RESET_WORDS);
    repeat (5) @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    for (int j = 0; j < L; j++) begin
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos2_valid_q[j] = 1'b0;
    end
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    append_parts = 6'b101100;
    append_case(source_case, -1, 1);
    append_parts = 6'b111111;
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    wait_done(300_000, $sformatf("%s frames 1 and 2 after a vclk reset in frame 0", source_case));
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'h1E, 20000, "status after vclk reset");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after vclk reset");
  endtask

  // The same reset in a frame of one tile column, with a frame store that goes on with the rest
  // of frame 0. The first word taken after the restart is not word 0 of tile (0, 0), so the
  // order error must be set. The outputs that follow are left open: the sources send all they
  // have, then a second vclk reset starts the case again, which must come out exactly.
  task automatic step_group_broken();
    longint start;
    fresh_start("groups_bad");
    read_meta("groups_narrow");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("groups_narrow");
    fsrd_stop = GROUP_RESET_WORDS;
    start_sources();
    wait (fsrd_ptr >= GROUP_RESET_WORDS);
    repeat (5) @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    for (int j = 0; j < L; j++) begin
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos2_valid_q[j] = 1'b0;
      vout_free_count[j] = 0;
    end
    append_parts = 6'b000100;
    append_case("groups_narrow", -1, 1);
    append_parts = 6'b111111;
    vout_free = 1'b1;
    stall_expected = 1'b1;
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;

    // Until every source has sent all it has, or no port has moved for 2000 cycles
    start = cycle;
    forever begin
      @(negedge vclk);
      if (work_done() || cycle - last_progress > 2000) break;
      if (cycle - start > 200_000) abort("the sources never finished after the frame store went on with frame 0");
    end
    $display("frame store went on with frame 0: %s, outputs taken unchecked: %0d on lane 0",
             progress(), vout_free_count[0]);
    apb_wait_for(A_ERROR, 32'h0001_0000, 32'h0001_0000, 20000, "order error after fs_rd went on with frame 0");

    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    clear_streams();
    vout_free = 1'b0;
    stall_expected = 1'b0;
    append_case("groups_narrow");
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    last_progress = cycle;
    wait_done(300_000, "groups_narrow after a second vclk reset");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the second vclk reset");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the second vclk reset");
  endtask

  // Lanes held two to four runs short of the end of frame 0 (143 x 32), with P1_SIZE and
  // P2_SIZE already at the small size of the frames after it, then a vclk reset. Every lane
  // must begin frame 1, the first frame that no lane had begun, and fs_wr and vout are exact
  // from there.
  task automatic step_zoom();
    int first;
    int count;
    int short_runs [4];
    longint start;
    short_runs = '{4, 2, 3, 2};
    fresh_start("zoom");
    read_meta("zoom");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("zoom");
    for (int j = 0; j < L; j++) begin
      if (!case_lane_en[j]) continue;
      count = 0;
      for (int i = frame_vin_start[j][1] - 1; i >= frame_vin_start[j][0]; i--)
        if (vin_mem[j][i][48]) begin
          if (count == short_runs[j]) begin
            vin_stop[j] = i + 1;
            break;
          end
          count++;
        end
    end
    start_sources();
    wait (vin_ptr[0] > case_vin_base[0] + 64);
    apb_write(A_P1_SIZE, case_size[1]);
    apb_write(A_P2_SIZE, case_size[1]);
    start = cycle;
    while (!lanes_at_stops()) begin
      @(negedge vclk);
      if (cycle - start > 200_000) abort("lanes never reached their stops in frame 0");
    end
    repeat (20) @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    resync_frame(first);
    if (first != 1) fail($sformatf("the restart rule gives frame %0d as the first frame, expected 1", first));
    for (int j = 0; j < L; j++) begin
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos1_valid_q[j] = 1'b0;
      pos2_valid_q[j] = 1'b0;
    end
    fswr_n = 0;
    fswr_ptr = 0;
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    gate_count = 0;
    append_parts = 6'b111110;
    append_case("zoom", -1, first);
    append_parts = 6'b111111;
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    wait_done(300_000, $sformatf("zoom from frame %0d after a vclk reset", first));
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after vclk reset");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after vclk reset");
  endtask

  // Bypass frames of 23 lines of 34 samples, and the configuration of case rest
  localparam int REST_LINES = 23;
  localparam int REST_SAMPLES = 34;

  task automatic bypass_for_rest(output logic [31:0] frames_before);
    read_meta("rest");
    apb_write(A_LANE_EN, case_lane_en);
    apb_write(A_P1_SIZE, case_p1);
    apb_write(A_P2_SIZE, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
  endtask

  // The video source rests 200 cycles after every line. CTRL = 0x1 comes in a rest ten lines
  // into bypass frame 1, which must still pass whole; resampling begins with the next frame.
  task automatic step_rest();
    logic [31:0] frames_before;
    int frame1_start;
    fresh_start("rest");
    bypass_for_rest(frames_before);
    append_bypass(2, REST_LINES, REST_SAMPLES, 25);
    for (int j = 0; j < L; j++) rest_end[j] = vin_n[j];
    rest_cycles = 200;
    frame1_start = bypass_vin_base[0] + REST_LINES * REST_SAMPLES;
    append_case("rest");
    vin_go = 1'b1;
    pos_go = 1'b1;
    fs_go = 1'b1;
    wait (vin_ptr[0] >= frame1_start + 10 * REST_SAMPLES);
    apb_write(A_CTRL, 32'h1);
    #2000;
    if (vin_ptr[0] >= frame1_start + REST_LINES * REST_SAMPLES) fail("bypass frame 1 ended before STATUS was read");
    apb_expect(A_STATUS, 32'h14, 32'h1C);
    wait_done(300_000, "bypass frames 0 and 1 with rests, then case rest");
    expect_idle(STATUS_RESAMPLE, frames_before, 1, 1);
  endtask

  // Every lane's source stops in bypass, lane j 5 j cycles after lane 0, either after frame 1
  // or five lines into it. A lane that has carried a frame counts as stopped only after 16,383
  // idle cycles, so the change must stay pending until then and take effect soon after.
  localparam int STOP_LIMIT = 16383;

  task automatic step_bypass_stop(string name, bit whole);
    logic [31:0] frames_before;
    logic [31:0] data;
    longint idle_from;
    fresh_start(name);
    bypass_for_rest(frames_before);
    append_bypass(1, REST_LINES, REST_SAMPLES, 26);
    append_bypass(1, whole ? REST_LINES : 5, REST_SAMPLES, 27);
    for (int j = 1; j < L; j++) vin_stop[j] = 0;
    vin_go = 1'b1;
    for (int j = 1; j < L; j++) begin
      repeat (5) @(negedge vclk);
      vin_stop[j] = LANE_DEPTH;
    end
    wait_done(20000, whole ? "bypass frames 0 and 1" : "bypass frame 0 and five lines of frame 1");
    idle_from = 0;
    for (int j = 0; j < L; j++)
      if (vin_last_cycle[j] > idle_from) idle_from = vin_last_cycle[j];
    apb_write(A_CTRL, 32'h1);
    apb_wait_change(STATUS_RESAMPLE, 1'b1);
    while (cycle < idle_from + STOP_LIMIT - 200) begin
      apb_read(A_STATUS, data);
      if ((data & 32'h1C) != 32'h14) begin
        fail($sformatf("STATUS %08h %0d cycles after the last sample, expected the change pending", data,
                       cycle - idle_from));
        break;
      end
      #2000;
    end
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'h1C, 20000, "resampling after 16,383 idle cycles");
    $display("resampling seen %0d cycles after the last sample", cycle - idle_from);
    @(negedge vclk);
    last_progress = cycle;
    append_case("rest");
    pos_go = 1'b1;
    fs_go = 1'b1;
    wait_done(300_000, "case rest after the source stopped in bypass");
    expect_idle(STATUS_RESAMPLE, frames_before, 1, 1);
  endtask

  // pclk reset pulses swept across the configuration handshake in bypass, with video
  // streaming and every sink ready: the mode in force never leaves bypass, so vin_tready
  // never falls. Each trial starts the handshake afresh with a first pulse and sweeps the
  // second pulse across it, then leaves 500 ns for the handshake to settle. Frames of eight
  // samples let a mode change take effect within eight cycles.
  localparam int HANDSHAKE_TRIALS = 240;
  localparam real HANDSHAKE_STEP_NS = 1.3;
  bit handshake_watch = 1'b0;
  int handshake_trial = 0;
  int handshake_missed = -1;

  always @(posedge vclk) begin
    if (handshake_watch && vrst_n && vin_tready_s !== LANE_MASK[L-1:0] && handshake_missed != handshake_trial) begin
      handshake_missed = handshake_trial;
      fail($sformatf("bypass video stopped (vin_tready %b) in trial %0d, second pclk reset %.1f ns after the first",
                     vin_tready_s, handshake_trial, 1.0 + HANDSHAKE_STEP_NS * handshake_trial));
    end
  end

  task automatic step_handshake();
    fresh_start("handshake");
    @(negedge vclk);
    append_bypass(4000, 1, 8, 24);
    vin_go = 1'b1;
    wait (vout_ptr[0] > 16);
    handshake_watch = 1'b1;
    for (int trial = 0; trial < HANDSHAKE_TRIALS; trial++) begin
      handshake_trial = trial;
      @(posedge pclk);
      #3.0;
      prst_n = 1'b0;
      repeat (3) @(posedge pclk);
      #2.2;
      prst_n = 1'b1;
      @(posedge pclk);
      #(1.0 + HANDSHAKE_STEP_NS * trial);
      prst_n = 1'b0;
      repeat (3) @(posedge pclk);
      #2.2;
      prst_n = 1'b1;
      #500;
    end
    handshake_watch = 1'b0;
    if (vin_ptr[0] >= vin_n[0]) fail("the bypass stream ran out before the sweep ended");
    wait_done(200_000, "bypass through the pclk reset sweep");
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after the sweep");
  endtask

  // Frame-store order errors in case order: outputs that depend on a broken or skipped tile
  // keep only their count, tuser and tlast; every other output is exact
  task automatic step_order(string name, bit skip);
    logic [31:0] frames_before;
    int frames;
    fresh_start(name);
    read_meta("order");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    frames = skip ? 4 : 3;
    append_case("order", frames);
    if (!skip) begin
      fsrd_break_index[0] = frame_rd_start[1];
      fsrd_break_xor[0] = 23'h000011;
      mark_unspecified(1, 0, 0);
    end else begin
      // Tile (1, 0) breaks at word 100, and word 0 of tile (0, 1) names tile (1, 0)
      fsrd_break_index[0] = frame_rd_start[1] + 256 + 100;
      fsrd_break_xor[0] = 23'h000011;
      fsrd_break_index[1] = frame_rd_start[1] + 512;
      fsrd_break_xor[1] = 23'h008100;
      mark_unspecified(1, 1, 0);
      mark_unspecified(1, 0, 1);
    end
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, {name, ": order with fs_rd words out of order"});
    gap_percent = 0;
    stall_percent = 0;
    expect_idle(STATUS_RESAMPLE, frames_before, frames, frames, 32'h0001_0000);
  endtask

  // Frame 1's last tile broken, one kind at a time: fs_rd_last on word 20, a wrong word index
  // on word 20, no fs_rd_last on word 255, and fs_rd_last on word 20 with a frame store that
  // sends a frame only once the outputs of the frame before have left. Frames 0, 2 and 3 exact.
  task automatic step_order_last(string name, string source_case, int kinds);
    logic [31:0] frames_before;
    logic [22:0] flips [4];
    int words [4];
    int groups;
    int last_tile;
    logic [31:0] size;
    flips = '{23'h400000, 23'h000011, 23'h400000, 23'h400000};
    words = '{20, 20, 255, 20};
    fresh_start(name);
    read_meta(source_case);
    enter_resampling(case_lane_en, case_p1, case_p2);
    for (int kind = 0; kind < 4; kind++) begin
      if (!kinds[kind]) continue;
      apb_read(A_FRAMES, frames_before);
      @(negedge vclk);
      append_case(source_case);
      size = case_size[1];
      groups = L / count_ones(case_lane_en);
      last_tile = tile_count(size) * groups - 1;
      fsrd_break_index[0] = frame_rd_start[1] + 256 * last_tile + words[kind];
      fsrd_break_xor[0] = flips[kind];
      mark_unspecified(1, (int'(size[27:16]) + 31) / 32 - 1, (int'(size[11:0]) + 31) / 32 - 1, groups - 1);
      fs_wait_vout = kind == 3;
      gap_percent = 10;
      stall_percent = 15;
      start_sources();
      wait_done(300_000, $sformatf("%s: frame 1 broken at word %0d of its last tile", source_case, words[kind]));
      gap_percent = 0;
      stall_percent = 0;
      fs_wait_vout = 1'b0;
      fsrd_break_index[0] = -1;
      expect_idle(STATUS_RESAMPLE, frames_before, 0, case_frames, 32'h0001_0000);
      apb_write(A_ERROR, 32'h0001_0000);
      apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "order error after write-1-to-clear");
    end
  endtask

  // Word 72 of frame 1's tile (1, 1) in group 0, in tile column 1, sent with address 0 (word 0
  // of tile (0, 0)) and fs_rd_last low. It must not end the frame: frames 0, 2 and 3 are exact.
  task automatic step_order_mid();
    logic [31:0] frames_before;
    int groups;
    int index;
    fresh_start("order_mid");
    read_meta("order_mid");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order_mid");
    groups = L / count_ones(case_lane_en);
    index = frame_rd_start[1] + 256 * (groups * ((int'(case_size[1][27:16]) + 31) / 32) + 1) + 72;
    if (fsrd_mem[index][213:192] !== {7'd1, 7'd1, 8'd72}) abort("order_mid: the chosen word is not word 72 of tile (1, 1)");
    fsrd_break_index[0] = index;
    fsrd_break_xor[0] = {1'b0, fsrd_mem[index][213:192]};
    mark_unspecified(1, 1, 1, 0);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order_mid: a word of frame 1 naming tile (0, 0)");
    gap_percent = 0;
    stall_percent = 0;
    fsrd_break_index[0] = -1;
    expect_idle(STATUS_RESAMPLE, frames_before, 0, case_frames, 32'h0001_0000);
  endtask

  task automatic step_case(string name);
    fresh_start(name);
    run_random_case(name);
  endtask

  // Sizes below the number of enabled lanes are refused, and so is LANE_EN above the sizes
  task automatic step_refused_sizes();
    for (int lanes = 2; lanes <= L; lanes++) begin
      logic [31:0] mask;
      if (L % lanes != 0) continue;
      mask = (32'd1 << lanes) - 1;
      apb_write(A_P1_SIZE, 32'h0040_0040);
      apb_write(A_P2_SIZE, 32'h0040_0040);
      apb_write(A_LANE_EN, mask);
      apb_write(A_P1_SIZE, {4'h0, 12'(lanes - 1), 16'h0040}, 1'b1);
      apb_write(A_P2_SIZE, {16'h0040, 4'h0, 12'(lanes - 1)}, 1'b1);
      apb_write(A_P1_SIZE, {4'h0, 12'(lanes), 16'h0040});
      apb_write(A_P2_SIZE, {16'h0040, 4'h0, 12'(lanes)});
      check_registers();
      apb_write(A_LANE_EN, 32'h1);
      apb_write(A_P1_SIZE, 32'h0001_0040);
      apb_write(A_LANE_EN, mask, 1'b1);
      apb_write(A_P1_SIZE, 32'h0040_0040);
      apb_write(A_P2_SIZE, 32'h0040_0001);
      apb_write(A_LANE_EN, mask, 1'b1);
      check_registers();
      apb_write(A_P2_SIZE, 32'h0040_0040);
      apb_write(A_LANE_EN, mask);
      check_registers();
    end
    apb_write(A_LANE_EN, LANE_MASK);
  endtask

  // A vclk reset inside pass 2's frame 0. The frame store then sends frame 1 from word 0 of
  // tile (0, 0), as the restart asks, but with flip applied to that word's fs_rd_last and
  // address. The block must take it as frame 1's first word, with tile (0, 0) taken as
  // complete and unspecified, and frames 2 and 3 exact.
  task automatic restart_broken_first(string step, string name, logic [22:0] flip);
    fresh_start(step);
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_parts = 6'b101100;
    append_case(name);
    fsrd_stop = 300;
    start_sources();
    wait (fsrd_ptr >= fsrd_stop);
    repeat (5) @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);

    // Frame store and position sources start again from frame 1
    for (int j = 0; j < L; j++) begin
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos2_valid_q[j] = 1'b0;
    end
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    append_case(name, -1, 1);
    append_parts = 6'b111111;
    if (fsrd_mem[0][214:192] !== 23'h0) abort({step, ": frame 1 does not begin with word 0 of tile (0, 0)"});
    fsrd_mem[0][214:192] = fsrd_mem[0][214:192] ^ flip;
    mark_unspecified(0, 0, 0);
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;

    // The broken word is offered all through the restart and must wait for its end
    while (pos2_restart_s !== 1'b0) begin
      @(negedge vclk);
      if (fs_rd_ready_s === 1'b1 && pos2_restart_s === 1'b1) fail("fs_rd_ready high while pos2_restart is high");
    end
    wait_done(300_000, $sformatf("%s frames 1 to 3 after a vclk reset, first word broken", name));
    apb_wait_for(A_FRAMES, 32'h0000_0300, 32'hFFFF_FFFF, 20000, "frames after the broken first word");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the broken first word");
    apb_wait_for(A_ERROR, 32'h0001_0000, 32'hFFFF_FFFF, 20000, "error bits after the broken first word");
  endtask

  // fs_rd_last set on the first word with every lane enabled, word index bit 4 wrong with
  // LANE_EN 0x1
  task automatic step_first_word();
    restart_broken_first("first_word", "order", 23'h400000);
    restart_broken_first("first_word", "order_en1", 23'h000010);
  endtask

  // A vclk reset with lane 0 one sample into frame 1 and every other lane two runs short of
  // the end of frame 0, while the video source runs on. Lane 0 then drops the whole of its
  // own share of frame 1 (33 runs at three lanes), and the others drop two runs of theirs,
  // well under half. So the others were a frame behind, drop frame 1 as well, and every lane
  // begins frame 2.
  task automatic step_lane_ahead();
    int index;
    int runs;
    bit held;
    longint start;
    fresh_start("ahead");
    read_meta("ahead");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("ahead");
    vin_stop[0] = frame_vin_start[0][1] + 1;
    for (int j = 1; j < L; j++) begin
      index = frame_vin_start[j][1];
      runs = 0;
      while (runs < 3) begin
        index--;
        if (vin_mem[j][index][48]) runs++;
      end
      vin_stop[j] = index + 1;
    end
    start_sources();
    start = cycle;
    forever begin
      @(negedge vclk);
      held = 1'b1;
      for (int j = 0; j < L; j++)
        if (vin_ptr[j] != vin_stop[j]) held = 1'b0;
      if (held) break;
      if (cycle - start > 100000) abort("lanes never reached their stops around frame 1");
    end
    for (int j = 0; j < L; j++)
      $display("lane %0d holds at vin word %0d, frame 1 starts at %0d", j, vin_ptr[j], frame_vin_start[j][1]);
    repeat (20) @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);

    for (int j = 0; j < L; j++) begin
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos1_valid_q[j] = 1'b0;
      pos2_valid_q[j] = 1'b0;
    end
    fswr_n = 0;
    fswr_ptr = 0;
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    gate_count = 0;
    append_parts = 6'b111110;
    append_case("ahead", -1, 2);
    append_parts = 6'b111111;
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    wait_done(300_000, "ahead from frame 2 after a vclk reset");
    apb_wait_for(A_FRAMES, 32'h0000_0202, 32'hFFFF_FFFF, 20000, "frames after the lane ahead");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the lane ahead");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the lane ahead");
  endtask

  // After a vclk reset the positions, the frame store and video out start again from frame
  // first of the case, while the video source goes on from where it stands
  task automatic restart_streams(string name, int first);
    for (int j = 0; j < L; j++) begin
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos1_valid_q[j] = 1'b0;
      pos2_valid_q[j] = 1'b0;
    end
    fswr_n = 0;
    fswr_ptr = 0;
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    gate_count = 0;
    append_parts = 6'b111110;
    append_case(name, -1, first);
    append_parts = 6'b111111;
  endtask

  // Waits until every enabled lane has reached its stop
  task automatic wait_lanes_at_stops(string what);
    longint start;
    start = cycle;
    while (!lanes_at_stops()) begin
      @(negedge vclk);
      if (cycle - start > 100_000) abort($sformatf("lanes never reached their stops: %s", progress()));
    end
    for (int j = 0; j < L; j++)
      if (case_lane_en[j]) $display("lane %0d holds at vin word %0d %s", j, vin_ptr[j], what);
  endtask

  // Frames of 64 x 3 at two lanes (30 x 4 at three, 29 x 7 at four), where lane 0 carries
  // twice the runs of the lane with the fewest. A vclk reset comes 20 to 200 cycles after
  // every lane has taken frame 1's vin_tuser sample and no more. Each lane then drops the
  // whole of its own share of frame 1, so none was behind and every lane begins frame 2.
  task automatic step_few_rows();
    int first;
    int pause;
    int unsigned state;
    fresh_start("few_rows");
    read_meta("few_rows");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("few_rows");
    for (int j = 0; j < L; j++)
      if (case_lane_en[j]) vin_stop[j] = frame_vin_start[j][1] + 1;
    start_sources();
    wait_lanes_at_stops("on frame 1's vin_tuser sample");
    state = seed_from_args(32'h51ED_270B);
    void'(roll(state, 0));
    pause = 20 + int'(state % 181);
    repeat (pause) @(negedge vclk);
    $display("vclk reset %0d cycles after the last lane took frame 1's vin_tuser sample", pause);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    resync_frame(first);
    if (first != 2) fail($sformatf("the restart rule gives frame %0d as the first frame, expected 2", first));
    restart_streams("few_rows", 2);
    release_stops();
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    wait_done(100_000, "few_rows from frame 2 after a vclk reset");
    apb_wait_for(A_FRAMES, 32'h0000_0202, 32'hFFFF_FFFF, 20000, "frames after the reset in frame 1");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the reset in frame 1");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the reset in frame 1");
  endtask

  // A zoom of 43 x 32, 84 x 39, 53 x 42 and 68 x 59, each size written during the frame
  // before. Lane 0 is held four runs short of the end of frame 0 and the other lanes on frame
  // 1's vin_tuser sample, then vclk is reset. Lane 0 was a frame behind and drops frame 1,
  // and 53 x 42 is written half-way through that, after the restart has ended. Frame 2 must
  // take that size and frame 3 the next, as without the reset.
  task automatic step_zoom_behind();
    int first;
    int count;
    int runs;
    int frame1_start [L];
    int frame2_start [L];
    longint start;
    fresh_start("zoom_behind");
    read_meta("zoom_behind");
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case("zoom_behind");
    for (int j = 0; j < L; j++) begin
      frame1_start[j] = frame_vin_start[j][1];
      frame2_start[j] = frame_vin_start[j][2];
      if (j > 0 && case_lane_en[j]) vin_stop[j] = frame1_start[j] + 1;
    end
    count = 0;
    for (int i = frame1_start[0] - 1; i >= frame_vin_start[0][0]; i--)
      if (vin_mem[0][i][48]) begin
        if (count == 4) begin
          vin_stop[0] = i + 1;
          break;
        end
        count++;
      end
    start_sources();
    wait (vin_ptr[0] >= case_vin_base[0] + 10);
    apb_write(A_P1_SIZE, case_size[1]);
    wait_lanes_at_stops("around the start of frame 1");

    // Reset, with pass 2 sent from frame 2 at its size
    apb_write(A_P2_SIZE, case_size[2]);
    #1000;
    @(negedge vclk);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    resync_frame(first);
    if (first != 2) fail($sformatf("the restart rule gives frame %0d as the first frame, expected 2", first));
    restart_streams("zoom_behind", 2);
    release_stops();
    sizes_pass2 = 1'b1;

    // Lane 0 stops half-way through its runs of frame 1
    runs = 0;
    for (int i = frame1_start[0]; i < frame2_start[0]; i++) runs += vin_mem[0][i][48];
    count = 0;
    for (int i = frame1_start[0]; i < frame2_start[0]; i++)
      if (vin_mem[0][i][48]) begin
        count++;
        if (count == runs / 2) begin
          vin_stop[0] = i + 1;
          break;
        end
      end
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;

    // Sizes of frames 2 and 3 while lane 0 drops frame 1 and once frame 2 has begun
    wait_restart_low();
    start = cycle;
    while (vin_ptr[0] < vin_stop[0]) begin
      @(negedge vclk);
      if (cycle - start > 100_000) abort($sformatf("lane 0 never dropped half of frame 1: %s", progress()));
    end
    apb_write(A_P1_SIZE, case_size[2]);
    #1000;
    for (int j = 0; j < L; j++)
      if (case_lane_en[j]) vin_stop[j] = frame2_start[j] + 10;
    wait_lanes_at_stops("ten samples into frame 2");
    apb_write(A_P1_SIZE, case_size[3]);
    #1000;
    for (int j = 0; j < L; j++) vin_stop[j] = LANE_DEPTH;

    wait_done(100_000, "zoom_behind from frame 2 after a vclk reset");
    apb_wait_for(A_FRAMES, 32'h0000_0202, 32'hFFFF_FFFF, 20000, "frames after the reset in the zoom");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the reset in the zoom");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the reset in the zoom");
  endtask

  // A change from bypass must wait 16,383 idle cycles for a lane that has carried a frame and
  // then stopped, and no longer. The change must not show before the last of those lanes has
  // been idle 16,000 cycles, which leaves room for the age of the STATUS copy, and must show
  // within 1,000 cycles after 16,383.
  localparam longint STOPPED_IDLE = 16383;

  task automatic wait_stopped_change(longint idle_from, logic [31:0] mode, string what);
    logic [31:0] data;
    while (cycle < idle_from + 16000) @(negedge vclk);
    apb_read(A_STATUS, data);
    if (data[4:2] != 3'b101)
      fail($sformatf("%s: STATUS %08h %0d cycles after the last lane went idle, expected bypass with the change pending",
                     what, data, cycle - idle_from));
    forever begin
      apb_read(A_STATUS, data);
      if (data[4:2] == {1'b0, mode[3:2]}) break;
      if (cycle > idle_from + STOPPED_IDLE + 1000) begin
        fail($sformatf("%s: STATUS %08h %0d cycles after the last lane went idle", what, data, cycle - idle_from));
        break;
      end
    end
  endtask

  // Bypass lanes that lose their video. First lane 1 stops for good after bypass frame 0
  // while lane 0 carries frames 1 to 3 (and every other lane with it, then stops), and
  // CTRL = 0x1 is written inside frame 3 with LANE_EN 0x1: frame 3 passes, and case
  // lanes_en1 follows in resampling. Then the source is cut once lane 1 has passed frame 1's
  // vin_tuser sample, with lane 0 200 samples short of the end of frame 0, and CTRL = 0x0
  // must still reach off.
  task automatic step_bypass_lost();
    logic [31:0] frames_before;
    longint start;
    longint idle_from;
    bit held;
    fresh_start("bypass_lost");
    read_meta("lanes_en1");
    apb_write(A_LANE_EN, case_lane_en);
    apb_write(A_P1_SIZE, case_p1);
    apb_write(A_P2_SIZE, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_bypass(4, 4, 40, 25);
    vin_n[1] = bypass_vin_base[1] + 160;
    vout_n[1] = bypass_vout_base[1] + 160;
    append_case("lanes_en1");
    for (int j = 0; j < L; j++)
      if (j != 1) vin_stop[j] = bypass_vin_base[j] + 3 * 160 + 70;
    vin_go = 1'b1;
    pos_go = 1'b1;
    fs_go = 1'b1;
    start = cycle;
    forever begin
      @(negedge vclk);
      held = vin_ptr[1] == vin_n[1];
      for (int j = 0; j < L; j++)
        if (j != 1 && vin_ptr[j] != vin_stop[j]) held = 1'b0;
      if (held) break;
      if (cycle - start > 100000) abort("bypass lanes never reached frame 3");
    end
    apb_write(A_CTRL, 32'h1);
    apb_wait_change(STATUS_RESAMPLE, 1'b1);
    release_stops();
    idle_from = 0;
    for (int j = 1; j < L; j++) begin
      wait (vin_ptr[j] == vin_n[j]);
      if (vin_last_cycle[j] > idle_from) idle_from = vin_last_cycle[j];
    end
    wait_stopped_change(idle_from, STATUS_RESAMPLE, "leaving bypass with lane 1 stopped");
    wait_done(300_000, "bypass frames 0 to 3 with lane 1 stopped, then lanes_en1");
    expect_idle(STATUS_RESAMPLE, frames_before, 1, 1);

    fresh_start("bypass_lost");
    @(negedge vclk);
    append_bypass(2, 4, 80, 26);
    vin_stop[0] = bypass_vin_base[0] + 320 - 200;
    for (int j = 1; j < L; j++) vin_stop[j] = bypass_vin_base[j] + 320 + 1;
    vin_go = 1'b1;
    start = cycle;
    forever begin
      @(negedge vclk);
      held = 1'b1;
      for (int j = 0; j < L; j++)
        if (vin_ptr[j] != vin_stop[j]) held = 1'b0;
      if (held) break;
      if (cycle - start > 100000) abort("bypass lanes never reached their cut");
    end
    idle_from = 0;
    for (int j = 0; j < L; j++) begin
      vin_n[j] = vin_stop[j];
      vout_n[j] = bypass_vout_base[j] + vin_stop[j] - bypass_vin_base[j];
      if (vin_last_cycle[j] > idle_from) idle_from = vin_last_cycle[j];
    end
    apb_write(A_CTRL, 32'h0);
    apb_wait_change(STATUS_OFF, 1'b1);
    wait_stopped_change(idle_from, STATUS_OFF, "off with the bypass source cut");
    wait_done(20000, "bypass frames up to the cut");
    apb_wait_for(A_STATUS, STATUS_OFF, 32'hFFFF_FFFF, 20000, "off after the cut");
  endtask

  // Frame 1 breaks at word 5 of tile (0, 0) and at word 0 of tile (0, 1), so no word 0 of a
  // later tile comes before frame 2's first word. That word follows word 255 of the frame's
  // last tile, so it ends frame 1 and begins frame 2.
  task automatic step_order_end();
    logic [31:0] frames_before;
    fresh_start("order_end");
    read_meta("order_row");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order_row");
    fsrd_break_index[0] = frame_rd_start[1] + 5;
    fsrd_break_xor[0] = 22'h000011;
    fsrd_break_index[1] = frame_rd_start[1] + 256;
    fsrd_break_xor[1] = 22'h000011;
    mark_unspecified(1, 0, 0);
    mark_unspecified(1, 0, 1);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order_row with frame 1 broken to its end");
    gap_percent = 0;
    stall_percent = 0;
    expect_idle(STATUS_RESAMPLE, frames_before, 4, 4, 32'h0001_0000);
  endtask

  // Case order with every lane enabled, so the tiles come as (0, 0), (1, 0), (0, 1), (1, 1) at
  // every lane count. Word 100 of frame 1's tile (0, 0) is sent with the address of word 0 of
  // tile (1, 0), and then, after a vclk reset, so is frame 1's first word. The failing word is
  // dropped each time, so only tile (0, 0) of frame 1 is unspecified and tile (1, 0) is exact.
  task automatic step_failed_word();
    logic [31:0] frames_before;
    int index;
    fresh_start("failed_word");
    read_meta("order");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order");
    index = frame_rd_start[1] + 100;
    if (fsrd_mem[index][214:192] !== 23'd100) abort("failed_word: the chosen word is not word 100 of tile (0, 0)");
    fsrd_break_index[0] = index;
    fsrd_break_xor[0] = 23'h008000 ^ 23'd100;
    mark_unspecified(1, 0, 0);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order with word 100 of frame 1 naming word 0 of tile (1, 0)");
    gap_percent = 0;
    stall_percent = 0;
    fsrd_break_index[0] = -1;
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames, 32'h0001_0000);

    restart_broken_first("failed_word", "order", 23'h008000);
  endtask

  // Frame 1's last tile stops after word 103 and the frame store goes on with word 0 of frame
  // 2's tile (0, 0). That word fails inside the last tile but must begin frame 2, because word 1
  // of tile (0, 0) follows it.
  localparam int CUT_WORD = 104;

  task automatic step_order_cut();
    logic [31:0] frames_before;
    int groups;
    int index;
    int cut;
    fresh_start("order_cut");
    read_meta("order_cut");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order_cut");
    groups = L / count_ones(case_lane_en);
    index = frame_rd_start[1] + 256 * (tile_count(case_size[1]) * groups - 1) + CUT_WORD;
    if (fsrd_mem[index][214:192] !== {8'd0, 7'd1, 8'(CUT_WORD)})
      abort("order_cut: the chosen word is not in frame 1's last tile, (0, 1)");
    cut = 256 - CUT_WORD;
    for (int i = index; i + cut < fsrd_n; i++) fsrd_mem[i] = fsrd_mem[i + cut];
    fsrd_n -= cut;
    for (int f = 2; f < loaded_frames; f++) frame_rd_start[f] -= cut;
    mark_unspecified(1, 0, 1, groups - 1);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order_cut: frame 1's last tile cut after word 103");
    gap_percent = 0;
    stall_percent = 0;
    expect_idle(STATUS_RESAMPLE, frames_before, 0, case_frames, 32'h0001_0000);
  endtask

  // Word 221 of frame 1's last tile and word 0 of frame 2's tile (0, 0) have wrong word indices.
  // The word after word 255 of the last tile is frame 2's first word, broken, so only group 0's
  // copy of frame 2's tile (0, 0) is lost and the frames after it are exact.
  task automatic step_order_next();
    logic [31:0] frames_before;
    int groups;
    int tile_rows;
    int index;
    fresh_start("order_next");
    read_meta("order_next");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order_next");
    groups = L / count_ones(case_lane_en);
    tile_rows = (int'(case_size[1][27:16]) + 31) / 32;
    index = frame_rd_start[1] + 256 * (tile_count(case_size[1]) * groups - 1) + 221;
    if (fsrd_mem[index][214:192] !== {1'b0, 7'(tile_rows - 1), 7'd0, 8'd221})
      abort("order_next: the chosen word is not word 221 of frame 1's last tile");
    if (fsrd_mem[frame_rd_start[2]][214:192] !== 23'h0)
      abort("order_next: frame 2 does not begin with word 0 of tile (0, 0)");
    fsrd_break_index[0] = index;
    fsrd_break_xor[0] = 23'h000011;
    fsrd_break_index[1] = frame_rd_start[2];
    fsrd_break_xor[1] = 23'h000011;
    mark_unspecified(1, tile_rows - 1, 0, groups - 1);
    mark_unspecified(2, 0, 0, 0);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order_next: frame 1's last tile and frame 2's first word broken");
    gap_percent = 0;
    stall_percent = 0;
    fsrd_break_index[0] = -1;
    fsrd_break_index[1] = -1;
    expect_idle(STATUS_RESAMPLE, frames_before, 0, case_frames, 32'h0001_0000);
  endtask

  // Group 0's tile (0, 0) of frame 1, in a frame of one tile column, breaks at word 150 (sent as
  // word 216). Its word 241 then comes with address 0 and fs_rd_last low, which names word 0 of
  // tile (0, 0) but does not follow word 255 of the column's last tile, so it must be dropped
  // rather than begin group 1's copy.
  task automatic step_order_group();
    logic [31:0] frames_before;
    int index;
    fresh_start("order_group");
    read_meta("order_group");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("order_group");
    index = frame_rd_start[1];
    if (fsrd_mem[index + 150][214:192] !== 23'd150 || fsrd_mem[index + 241][214:192] !== 23'd241)
      abort("order_group: words 150 and 241 of frame 1 are not in tile (0, 0)");
    fsrd_break_index[0] = index + 150;
    fsrd_break_xor[0] = 23'd150 ^ 23'd216;
    fsrd_break_index[1] = index + 241;
    fsrd_break_xor[1] = 23'd241;
    mark_unspecified(1, 0, 0, 0);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, "order_group: a word naming tile (0, 0) after a break in group 0");
    gap_percent = 0;
    stall_percent = 0;
    fsrd_break_index[0] = -1;
    fsrd_break_index[1] = -1;
    expect_idle(STATUS_RESAMPLE, frames_before, 0, case_frames, 32'h0001_0000);
  endtask

  // fs_rd words taken out of the replay or sent twice. Frame starts and frame-store gates behind
  // the change move with it.
  task automatic fsrd_cut(int index, int count);
    for (int i = index; i + count < fsrd_n; i++) fsrd_mem[i] = fsrd_mem[i + count];
    fsrd_n -= count;
    for (int f = 0; f < loaded_frames; f++)
      if (frame_rd_start[f] > index) frame_rd_start[f] -= count;
    for (int e = 0; e < gate_count; e++) begin
      if (gate_rd_start[e] > index) gate_rd_start[e] -= count;
      if (gate_rd_end[e] > index) gate_rd_end[e] -= count;
    end
  endtask

  task automatic fsrd_repeat(int index);
    for (int i = fsrd_n; i > index; i--) fsrd_mem[i] = fsrd_mem[i - 1];
    fsrd_n++;
    for (int f = 0; f < loaded_frames; f++)
      if (frame_rd_start[f] > index) frame_rd_start[f]++;
    for (int e = 0; e < gate_count; e++) begin
      if (gate_rd_start[e] > index) gate_rd_start[e]++;
      if (gate_rd_end[e] > index) gate_rd_end[e]++;
    end
  endtask

  // Word 255 of tile (row, column) in frame 1 sent twice, that tile being the one at
  // tile_index in fs_rd order. The repeat fails where the next tile's word 0 is expected and
  // is no frame end, so only that next tile is lost: lost_frame's tile (0, 0) in lost_group.
  task automatic repeat_last_word(string step, string name, int tile_index, int row, int column,
                                  int lost_frame, int lost_group);
    logic [31:0] frames_before;
    int index;
    fresh_start(step);
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case(name);
    index = frame_rd_start[1] + 256 * tile_index + 255;
    if (fsrd_mem[index][214:192] !== {1'b1, 7'(row), 7'(column), 8'd255})
      abort($sformatf("%s: frame 1's tile %0d in fs_rd order is not tile (%0d, %0d)", step, tile_index, row, column));
    fsrd_repeat(index);
    mark_unspecified(lost_frame, 0, 0, lost_group);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, $sformatf("%s: word 255 of frame 1's tile (%0d, %0d) sent twice", name, row, column));
    gap_percent = 0;
    stall_percent = 0;
    expect_idle(STATUS_RESAMPLE, frames_before, case_flags[1] ? case_frames : 0, case_frames, 32'h0001_0000);
  endtask

  // Every lane enabled, the repeat after frame 1's last tile (1, 1): frame 2 loses tile (0, 0)
  // and frame 3 is exact. LANE_EN 0x1 in frames of one tile column, the repeat after the
  // next-to-last group's copy of tile (1, 0): the last group's copy of tile (0, 0) is lost.
  // An earlier group's copy is avoided with three or more groups. There the repeated word
  // names a tile of a later group's copy, and the frames that follow may then be a group off.
  task automatic step_order_twice();
    repeat_last_word("order_twice", "order", 3, 1, 1, 2, 0);
    repeat_last_word("order_twice", "order_twice", 2 * L - 3, 1, 0, 1, L - 1);
  endtask

  // Frame 1 cut after word 100 of the tile at tile_index in fs_rd order, a tile before the
  // last, and the frame store going on with word 0 of frame 2's tile (0, 0). That word fails
  // and is dropped, but word 1 of tile (0, 0) follows it, so frame 1 ends there and frame 2
  // begins with a broken first word. Frame 1's tiles from the cut on and group 0's copy of
  // frame 2's tile (0, 0) are unspecified, frame 3 is exact.
  localparam int SHORT_WORDS = 101;

  task automatic cut_short(string step, string name, int tile_index, int row, int column);
    logic [31:0] frames_before;
    logic [31:0] size;
    int index;
    int groups;
    int order;
    fresh_start(step);
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case(name);
    index = frame_rd_start[1] + 256 * tile_index + SHORT_WORDS;
    if (fsrd_mem[index][214:192] !== {1'b0, 7'(row), 7'(column), 8'(SHORT_WORDS)})
      abort($sformatf("%s: frame 1's tile %0d in fs_rd order is not tile (%0d, %0d)", step, tile_index, row, column));
    fsrd_cut(index, frame_rd_start[2] - index);
    $display("%s: frame 1 cut after word %0d of tile (%0d, %0d)", step, SHORT_WORDS - 1, row, column);
    size = case_size[1];
    groups = L / count_ones(case_lane_en);
    order = 0;
    for (int c = 0; c < (int'(size[11:0]) + 31) / 32; c++)
      for (int g = 0; g < groups; g++)
        for (int t = 0; t < (int'(size[27:16]) + 31) / 32; t++) begin
          if (order >= tile_index) mark_unspecified(1, t, c, g);
          order++;
        end
    mark_unspecified(2, 0, 0, 0);
    gap_percent = 10;
    stall_percent = 15;
    start_sources();
    wait_done(300_000, $sformatf("%s: frame 1 cut after word %0d of tile (%0d, %0d)", name, SHORT_WORDS - 1, row,
                                 column));
    gap_percent = 0;
    stall_percent = 0;
    expect_idle(STATUS_RESAMPLE, frames_before, case_flags[1] ? case_frames : 0, case_frames, 32'h0001_0000);
  endtask

  // Every lane enabled, tiles in the order (0, 0), (1, 0), (0, 1), (1, 1): the cut in tile (0, 1),
  // then in tile (0, 0). LANE_EN 0x1 in frames of one tile row: the cut in group 0's copy of
  // tile (0, 1), which follows every group's copy of tile (0, 0).
  task automatic step_order_short();
    cut_short("order_short", "order", 2, 0, 1);
    cut_short("order_short", "order", 0, 0, 0);
    cut_short("order_short", "order_short", L, 0, 1);
  endtask

  // Pass 2 alone on frames whose sizes differ, each written during the frame before. vrst_n
  // comes while the frame store sends frame 1, after frame 2's size was written. The store and
  // the position sources then send from frame 3, and the store holds its first word until
  // frame 3's size, written after pos2_restart falls, has crossed to vclk. Frames 3 and 4 must
  // come out exactly at their own sizes, with every lane enabled and with column groups.
  localparam int ZOOM_RESET_WORDS = 300;

  task automatic pass2_zoom_reset(string name);
    longint start;
    bit done;
    fresh_start("zoom_pass2");
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case(name);
    fsrd_stop = frame_rd_start[1] - 1;
    start_sources();
    wait (fsrd_ptr >= fsrd_stop);
    apb_write(A_P2_SIZE, case_size[1]);
    #1000;
    fsrd_stop = frame_rd_start[1] + ZOOM_RESET_WORDS;
    wait (fsrd_ptr >= fsrd_stop);
    apb_write(A_P2_SIZE, case_size[2]);
    #1000;

    // Frame 0 complete before the reset
    start = cycle;
    forever begin
      @(negedge vclk);
      done = 1'b1;
      for (int j = 0; j < L; j++)
        if (case_lane_en[j] && vout_ptr[j] < frame_vout_start[j][1]) done = 1'b0;
      if (done) break;
      if (cycle - start > 100000) abort({name, ": frame 0 never completed"});
    end
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);

    for (int j = 0; j < L; j++) begin
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      pos2_valid_q[j] = 1'b0;
    end
    fsrd_n = 0;
    fsrd_ptr = 0;
    fs_rd_valid_q = 1'b0;
    append_parts = 6'b101100;
    append_case(name, -1, 3);
    append_parts = 6'b111111;
    release_stops();
    fsrd_stop = 0;
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;

    start = cycle;
    while (pos2_restart_s !== 1'b0) begin
      @(negedge vclk);
      if (cycle - start > 100000) abort({name, ": pos2_restart never fell"});
    end
    apb_write(A_P2_SIZE, case_size[3]);
    #1000;
    sizes_pass2 = 1'b1;
    wait_done(300_000, {name, " frames 3 and 4 after a vclk reset in frame 1"});
    apb_wait_for(A_FRAMES, 32'h0000_0200, 32'hFFFF_FFFF, 20000, "frames after the reset in a pass-2 zoom");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after the reset in a pass-2 zoom");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after the reset in a pass-2 zoom");
  endtask

  task automatic step_zoom_pass2();
    pass2_zoom_reset("zoom_pass2");
    pass2_zoom_reset("zoom_groups");
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    play_case("workload", -1, 3_000_000);
    report_sustained();
    check_lane_rate();
  endtask

  task automatic run_magnify();
    logic [31:0] frames_before;
    read_meta("magnify");
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    clear_statistics();
    append_case("magnify");
    start_sources();
    restart_must_stay_low = 1'b1;
    wait_done(2_000_000, "magnify at full rate");
    restart_must_stay_low = 1'b0;
    check_lane_rate();
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames);
    run_random_case("magnify");
  endtask

  task automatic run_random_case(string name);
    gap_percent = 15;
    stall_percent = 20;
    play_case(name);
    gap_percent = 0;
    stall_percent = 0;
  endtask

  // Each pass takes its size at its frame start, which for a case played right
  // after another is the end of the previous frame. Going through off mode
  // restarts both passes, so a case of another size starts from a restart.
  task automatic leave_resampling();
    apb_write(A_CTRL, 32'h0);
    #1500;
    apb_wait_for(A_STATUS, STATUS_OFF, 32'hFFFF_FFFF, 20000, "off between cases");
  endtask

  task automatic run_extreme();
    if (want("base")) begin
      run_random_case("extreme");
      leave_resampling();
      run_random_case("wide");
      leave_resampling();
      run_random_case("reciprocal");
    end
    if (want("edges")) step_case("edges");
  endtask

  // Sizes written after each pass has started its frame must wait for the next frame
  task automatic run_tall();
    fork
      begin
        wait (vin_ptr[0] > 0);
        apb_write(A_P1_SIZE, 32'h0010_0010);
        wait (fsrd_ptr > 0);
        apb_write(A_P2_SIZE, 32'h0010_0010);
      end
    join_none
    run_random_case("tall");
  endtask

  task automatic run_errors();
    if (want("base")) begin
      gap_percent = 10;
      stall_percent = 15;
      play_case_errors("errors");
      fs_order_error("magnify");
      gap_percent = 0;
      stall_percent = 0;
    end
    if (want("order_first")) step_order("order_first", 1'b0);
    if (want("order_skip")) step_order("order_skip", 1'b1);
    if (want("order_last")) step_order_last("order_last", "order_last", 4'b1111);
    if (want("order_one")) step_order_last("order_one", "order_one", 4'b1001);
    if (want("order_mid")) step_order_mid();
    if (want("recovery")) step_case("recovery");
    if (want("first_word")) step_first_word();
    if (want("order_end")) step_order_end();
    if (want("failed_word")) step_failed_word();
    if (want("order_cut")) step_order_cut();
    if (want("order_next")) step_order_next();
    if (want("order_group")) step_order_group();
    if (want("order_twice")) step_order_twice();
    if (want("order_short")) step_order_short();
  endtask

  task automatic play_case_errors(string name);
    logic [31:0] frames_before;
    logic [31:0] error_value;
    logic [31:0] expected;
    read_meta(name);
    expected = case_error;
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case(name);
    start_sources();
    wait_done(2_000_000, name);
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames, expected);
    check_irq(expected);

    // Clear the lowest bit alone, then the rest
    error_value = expected & ~(expected - 1);
    apb_write(A_ERROR, error_value);
    apb_wait_for(A_ERROR, expected & ~error_value, 32'hFFFF_FFFF, 20000, "ERROR after clearing one bit");
    apb_write(A_ERROR, expected);
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "ERROR after write-1-to-clear");
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after error case");
  endtask

  // irq follows ERROR through IRQ_MASK, one bit at a time
  task automatic check_irq(logic [31:0] error_value);
    for (int b = 0; b < 17; b++) begin
      if (!ERROR_MASK[b]) continue;
      mask_settled = 1'b0;
      apb_write(A_IRQ_MASK, 32'd1 << b);
      repeat (4) @(posedge pclk);
      if (irq_s !== error_value[b])
        fail($sformatf("irq %b with ERROR %08h and IRQ_MASK bit %0d", irq_s, error_value, b));
      apb_write(A_IRQ_MASK, 32'h0);
      repeat (4) @(posedge pclk);
      mask_settled = 1'b1;
      if (irq_s !== 1'b0) fail("irq high after IRQ_MASK cleared");
    end
  endtask

  task automatic fs_order_error(string name);
    logic [31:0] frames_before;
    int tile_words;
    read_meta(name);
    if (case_frames < 2) begin
      fail($sformatf("case %s has one frame, the order error needs two", name));
      return;
    end
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case(name);
    mark_frame0();
    fsrd_bad_index = rd_base + 100;
    for (int j = 0; j < L; j++) begin
      vout_lax_low[j] = case_vout_base[j];
      vout_lax_high[j] = vout_frame0_end[j];
    end
    start_sources();
    wait_done(3_000_000, {name, " with an fs_rd word out of order"});
    fsrd_bad_index = -1;
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames, 32'h0001_0000);
    mask_settled = 1'b0;
    apb_write(A_IRQ_MASK, 32'h0001_0000);
    repeat (4) @(posedge pclk);
    if (irq_s !== 1'b1) fail("irq low with the order error set and unmasked");
    apb_write(A_ERROR, 32'h0001_0000);
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "order error after write-1-to-clear");
    repeat (4) @(posedge pclk);
    if (irq_s !== 1'b0) fail("irq high after ERROR cleared");
    apb_write(A_IRQ_MASK, 32'h0);
    mask_settled = 1'b1;
    for (int j = 0; j < L; j++) vout_lax_high[j] = 0;
  endtask

  // The widest LANE_EN below every lane that the build accepts, or every lane
  // where there is none (0x3 at four lanes and at two, 0x7 at three)
  function automatic string wide_lanes_case();
    for (int count = L - 1; count > 1; count--)
      if (L % count == 0) return $sformatf("lanes_en%0h", (1 << count) - 1);
    return $sformatf("lanes_en%0h", LANE_MASK);
  endfunction

  task automatic run_lanes();
    if (want("base")) begin
      gap_percent = 10;
      stall_percent = 15;
      play_case(wide_lanes_case());
      play_case("lanes_en1");
      gap_percent = 0;
      stall_percent = 0;
    end
    if (want("narrow")) step_case("narrow");
    if (want("sizes")) step_case("sizes");
    if (want("sizes_en1")) step_case("sizes_en1");
  endtask

  task automatic run_sync();
    if (want("change")) step_change_straddle();
    if (want("reset")) step_reset_straddle();
    if (want("bypass_exit")) step_leave_bypass();
    if (want("zoom")) step_zoom();
    if (want("zoom_pass2")) step_zoom_pass2();
    if (want("bypass_stop")) step_bypass_stop("bypass_stop", 1'b0);
    if (want("ahead")) step_lane_ahead();
    if (want("bypass_lost")) step_bypass_lost();
    if (want("few_rows")) step_few_rows();
    if (want("zoom_behind")) step_zoom_behind();
  endtask

  task automatic run_modes();
    if (want("base")) modes_base();
    if (want("rest")) step_rest();
    if (want("rest_whole")) step_bypass_stop("rest_whole", 1'b1);
  endtask

  task automatic modes_base();
    logic [31:0] frames_before;

    // Bypass, first with no backpressure and the latency checked
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after reset");
    @(negedge vclk);
    for (int j = 0; j < L; j++) begin
      bypass_vin_base[j] = vin_n[j];
      bypass_vout_base[j] = vout_n[j];
    end
    append_case("bypass");
    latency_check = 1'b1;
    vin_go = 1'b1;
    wait_done(20000, "bypass without backpressure");
    latency_check = 1'b0;
    gap_percent = 20;
    stall_percent = 25;
    @(negedge vclk);
    append_bypass(2, 3, 40, 2);
    wait_done(40000, "bypass with backpressure");

    // Into resampling in mid-frame: the frame is finished in bypass, the case's first sample waits
    read_meta("magnify");
    apb_write(A_LANE_EN, case_lane_en);
    apb_write(A_P1_SIZE, case_p1);
    apb_write(A_P2_SIZE, case_p2);
    @(negedge vclk);
    append_bypass(1, 4, 60, 3);
    restart_seen_high = 1'b0;
    wait (vin_ptr[0] > bypass_vin_base[0] + 50);
    apb_write(A_CTRL, 32'h0);
    apb_write(A_CTRL, 32'h1);
    apb_wait_change(STATUS_RESAMPLE, 1'b1);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case("magnify");
    fs_go = 1'b1;
    pos_go = 1'b1;
    #1500;
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'h1C, 200000, "resampling after bypass");
    wait_done(2_000_000, "magnify after bypass");
    if (!restart_seen_high) fail("restart did not rise while entering resampling");
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames);

    // Back to bypass while pass 2 works on frame 0: the frame finishes, then bypass video flows
    @(negedge vclk);
    append_case("magnify", 1);
    wait (fsrd_ptr > rd_base + rd_per_frame / 4);
    apb_write(A_CTRL, 32'h2);
    apb_wait_change(STATUS_BYPASS, 1'b1);
    @(negedge vclk);
    append_bypass(2, 3, 40, 4);
    wait_done(2_000_000, "magnify frame 0, then bypass");
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after resampling");

    // Off: nothing moves, then BYPASS wins over ENABLE. The bypass lanes have carried frames, so
    // the change waits until they have been idle for 16,383 cycles.
    apb_write(A_CTRL, 32'h0);
    #1500;
    apb_wait_for(A_STATUS, STATUS_OFF, 32'hFFFF_FFFF, int'(real'(STOP_LIMIT + 3000) * vclk_period), "off");
    @(negedge vclk);
    append_bypass(1, 2, 20, 5);
    stall_expected = 1'b1;
    begin
      longint start;
      start = cycle;
      while (cycle - start < 300) begin
        @(negedge vclk);
        if (vin_ptr[0] != bypass_vin_base[0] || vout_ptr[0] != bypass_vout_base[0])
          fail("a port transferred in off mode");
        if (vin_tready_s !== '0 || pos1_ready_s !== '0 || pos2_ready_s !== '0 || fs_rd_ready_s !== 1'b0)
          fail("a ready is high in off mode");
      end
    end
    stall_expected = 1'b0;
    apb_write(A_CTRL, 32'h3);
    wait_done(40000, "bypass with ENABLE and BYPASS");
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass wins");
    gap_percent = 0;
    stall_percent = 0;

    // Resampling again after all that
    play_case("magnify");
  endtask

  task automatic run_resets();
    if (want("base")) resets_base();
    if (want("drain")) step_pclk_drain();
    if (want("groups")) step_group_restart("groups", "groups");
    if (want("groups_one")) step_group_restart("groups_one", "groups_narrow");
    if (want("groups_bad")) step_group_broken();
    if (want("handshake")) step_handshake();
  endtask

  task automatic resets_base();
    logic [31:0] data;
    string name;
    name = "magnify";

    // vrst_n alone in mid-traffic
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    @(negedge vclk);
    append_case(name);
    start_sources();
    wait (fswr_ptr > fswr_n / 2);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    clear_streams();
    vin_go = 1'b0;
    pos_go = 1'b0;
    fs_go = 1'b0;
    apb_expect(A_ID, 32'h5253_4D00 + L);
    repeat (20) @(negedge vclk);
    check_registers();

    // First cycle after release: every source offers its frame's first word
    append_case(name);
    fs_gated = 1'b0;
    pos_wait_restart = 1'b0;
    vin_go = 1'b1;
    pos_go = 1'b1;
    fs_go = 1'b1;
    @(posedge vclk);
    #0.9;
    vrst_n = 1'b1;
    wait_done(2_000_000, "case after vclk reset");
    pos_wait_restart = 1'b1;
    apb_wait_for(A_STATUS, STATUS_RESAMPLE, 32'hFFFF_FFFF, 20000, "status after vclk reset");
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "error bits after vclk reset");

    // prst_n alone in mid-traffic: frame 0 finishes in resampling, then the default bypass takes over
    @(negedge vclk);
    append_case(name, 1);
    apb_write(A_IRQ_MASK, 32'h1);
    wait (fsrd_ptr > rd_base + rd_per_frame / 3);
    #3.3;
    prst_n = 1'b0;
    shadow_ctrl = 32'h2;
    shadow_lane_en = LANE_MASK;
    shadow_p1 = SIZE_RESET;
    shadow_p2 = SIZE_RESET;
    shadow_mask = 32'h0;
    repeat (5) @(posedge pclk);
    #2.2;
    prst_n = 1'b1;
    apb_expect(A_ID, 32'h5253_4D00 + L);
    check_registers();
    wait_done(2_000_000, "frame 0 across a pclk reset");
    #1500;
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after pclk reset");
    @(negedge vclk);
    append_bypass(1, 2, 30, 7);
    wait_done(20000, "bypass after pclk reset");

    // A write in the first pclk cycle after the reset ends
    prst_n = 1'b0;
    shadow_mask = 32'h0;
    repeat (3) @(posedge pclk);
    #4.0;
    prst_n = 1'b1;
    apb_write(A_IRQ_MASK, 32'h0001_0000);
    apb_expect(A_IRQ_MASK, 32'h0001_0000);
    apb_write(A_IRQ_MASK, 32'h0);
    check_registers();

    // vrst_n again with bypass video offered in the first cycle
    @(negedge vclk);
    vrst_n = 1'b0;
    @(negedge vclk);
    clear_streams();
    repeat (5) @(negedge vclk);
    append_bypass(1, 2, 30, 8);
    @(posedge vclk);
    #1.1;
    vrst_n = 1'b1;
    wait_done(20000, "bypass after vclk reset");
  endtask

  task automatic run_apb();
    if (want("base")) apb_base();
    if (want("refused")) begin
      if (step_name != "") fresh_start("refused");
      step_refused_sizes();
    end
  endtask

  task automatic apb_base();
    logic [31:0] data;

    // Reset values
    apb_expect(A_ID, 32'h5253_4D00 + L);
    apb_expect(A_CTRL, 32'h2);
    apb_expect(A_LANE_EN, LANE_MASK);
    apb_expect(A_P1_SIZE, SIZE_RESET);
    apb_expect(A_P2_SIZE, SIZE_RESET);
    apb_expect(A_ERROR, 32'h0);
    apb_expect(A_FRAMES, 32'h0);
    apb_expect(A_IRQ_MASK, 32'h0);
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "status after reset");

    // Every writable field, reserved bits reading as zero
    apb_write(A_IRQ_MASK, 32'hFFFF_FFFF);
    apb_expect(A_IRQ_MASK, ERROR_MASK);
    apb_write(A_IRQ_MASK, 32'h0000_0000);
    apb_expect(A_IRQ_MASK, 32'h0);
    apb_write(A_P1_SIZE, 32'hFFFF_FFFF);
    apb_expect(A_P1_SIZE, 32'h0FFF_0FFF);
    apb_write(A_LANE_EN, 32'h1);
    apb_write(A_P2_SIZE, 32'h0001_0001);
    apb_expect(A_P2_SIZE, 32'h0001_0001);
    apb_write(A_P1_SIZE, 32'h0A5A_05A5);
    apb_write(A_P2_SIZE, 32'h05A5_0A5A);
    apb_write(A_LANE_EN, LANE_MASK);
    check_registers();

    // Refused values leave the register as it was
    apb_write(A_P1_SIZE, 32'h0000_0020, 1'b1);
    apb_write(A_P1_SIZE, 32'h0020_0000, 1'b1);
    apb_write(A_P2_SIZE, 32'h0000_0000, 1'b1);
    apb_write(A_P2_SIZE, 32'hF000_F000, 1'b1);
    for (int v = 0; v < 16; v++) begin
      bit legal;
      legal = 1'b0;
      for (int lanes = 1; lanes <= L; lanes++)
        if (L % lanes == 0 && v == (1 << lanes) - 1) legal = 1'b1;
      apb_write(A_LANE_EN, v, !legal);
      apb_expect(A_LANE_EN, shadow_lane_en);
    end
    apb_write(A_LANE_EN, 32'h0000_0100 | LANE_MASK, 1'b1);
    apb_write(A_LANE_EN, LANE_MASK);
    check_registers();

    // Read-only registers, an unknown and a misaligned address
    apb_write(A_ID, 32'h0, 1'b1);
    apb_write(A_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(A_FRAMES, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h024, data, 1'b1);
    apb_write(12'h024, 32'h1, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_read(12'h005, data, 1'b1);
    apb_write(12'h006, 32'h0, 1'b1);
    apb_write(12'h00D, 32'h0001_0001, 1'b1);
    apb_write(12'h007, 32'h1, 1'b1);
    check_registers();
    apb_expect(A_CTRL, 32'h2);
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "still bypass");

    // ERROR is write-1-to-clear: with nothing set, writing ones changes nothing
    apb_write(A_ERROR, 32'hFFFF_FFFF);
    apb_expect(A_ERROR, 32'h0);
    check_irq(32'h0);

    // CTRL fields
    apb_write(A_CTRL, 32'hFFFF_FFFC);
    apb_expect(A_CTRL, 32'h0);
    #1500;
    apb_wait_for(A_STATUS, STATUS_OFF, 32'hFFFF_FFFF, 20000, "off");
    apb_write(A_CTRL, 32'h2);
    #1500;
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass");

    // A pclk reset returns every register to its reset value
    apb_write(A_LANE_EN, 32'h1);
    apb_write(A_P1_SIZE, 32'h0123_0456);
    apb_write(A_P2_SIZE, 32'h0789_0ABC);
    apb_write(A_IRQ_MASK, ERROR_MASK);
    apb_write(A_CTRL, 32'h0);
    check_registers();
    #1500;
    apb_wait_for(A_STATUS, STATUS_OFF, 32'hFFFF_FFFF, 20000, "off before the pclk reset");
    @(posedge pclk);
    #5.5;
    prst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #7.0;
    prst_n = 1'b1;
    shadow_ctrl = 32'h2;
    shadow_lane_en = LANE_MASK;
    shadow_p1 = SIZE_RESET;
    shadow_p2 = SIZE_RESET;
    shadow_mask = 32'h0;
    check_registers();
    #1500;
    apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after the pclk reset");

    // Position words one at a time with long gaps
    pos_pause = 16;
    play_case(wide_lanes_case());
    pos_pause = 0;
    check_registers();
  endtask

  // Faults on every lane, then a vclk reset while every pass-1 lane streams at full rate
  task automatic run_faults();
    logic [31:0] expected;
    gap_percent = 10;
    play_case("faults");
    expected = case_error;
    gap_percent = 0;
    if (expected !== (LANE_MASK | (LANE_MASK << 8)))
      fail($sformatf("case faults gives ERROR %08h, which misses some lane", expected));
    check_irq(expected);
    apb_write(A_ERROR, expected);
    apb_wait_for(A_ERROR, 32'h0, 32'hFFFF_FFFF, 20000, "ERROR after write-1-to-clear");

    read_meta("magnify");
    @(negedge vclk);
    append_case("magnify", 1);
    start_sources();
    wait (vin_ptr[L-1] > case_vin_base[L-1] + 150);
    #1.7;
    vrst_n = 1'b0;
    @(negedge vclk);
    clear_streams();
    vin_go = 1'b0;
    pos_go = 1'b0;
    fs_go = 1'b0;
    repeat (10) @(negedge vclk);
    @(posedge vclk);
    #1.3;
    vrst_n = 1'b1;
    play_case("magnify", 1);
  endtask

  // Any case folder, in full, with ERROR expected as the case or +error gives it
  task automatic run_case();
    string name;
    if (!$value$plusargs("case=%s", name)) abort("+test=case needs +case=NAME");
    read_meta(name);
    if (case_flags == 0) begin
      apb_wait_for(A_STATUS, STATUS_BYPASS, 32'hFFFF_FFFF, 20000, "bypass after reset");
      @(negedge vclk);
      append_case(name);
      vin_go = 1'b1;
      wait_done(1_000_000, name);
    end else begin
      play_case(name, -1, 3_000_000);
    end
  endtask

  // The window opens once no port has moved for 64 cycles, and no port may move inside it
  task automatic idle_window(string which);
    realtime from_ns;
    longint from_cycle;
    while (cycle - last_progress < 64) @(negedge vclk);
    from_ns = $realtime;
    from_cycle = cycle;
    #2200;
    $display("FIGURE idle_%s_from_ns %.1f", which, from_ns);
    $display("FIGURE idle_%s_to_ns %.1f", which, $realtime);
    if (last_progress >= from_cycle)
      fail($sformatf("a port transferred at cycle %0d inside the %s idle window", last_progress, which));
  endtask

  task automatic run_idle();
    logic [31:0] frames_before;
    string name;
    name = "workload";
    read_meta(name);
    enter_resampling(case_lane_en, case_p1, case_p2);
    apb_read(A_FRAMES, frames_before);
    @(negedge vclk);
    append_case(name);

    // Samples held back at first while positions stream, so the position FIFOs fill
    sample_hold = 1'b1;
    stall_expected = 1'b1;
    start_sources();
    last_progress = cycle;
    while (cycle - last_progress < 64) @(negedge vclk);
    for (int j = 0; j < L; j++)
      $display("lane %0d took %0d pass-1 and %0d pass-2 position words with samples held", j,
               pos1_ptr[j] - case_pos1_base[j], pos2_ptr[j] - case_pos2_base[j]);
    @(negedge vclk);
    sample_hold = 1'b0;
    stall_expected = 1'b0;

    // Stalled at the inputs while both passes work
    wait (fsrd_ptr > 0);
    @(negedge vclk);
    source_hold = 1'b1;
    stall_expected = 1'b1;
    apb_live = 1'b1;
    idle_window("in");
    @(negedge vclk);
    source_hold = 1'b0;

    // Stalled at the outputs
    wait (fsrd_ptr > fsrd_n * 3 / 8);
    @(negedge vclk);
    sink_hold = 1'b1;
    idle_window("out");
    @(negedge vclk);
    sink_hold = 1'b0;
    apb_live = 1'b0;
    stall_expected = 1'b0;
    wait_done(3_000_000, "workload after the stalls");
    if (apb_live_count < 10) fail("register traffic did not run during the stalls");
    expect_idle(STATUS_RESAMPLE, frames_before, case_frames, case_frames);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    int unsigned value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("step=%s", step_name));
    release_stops();
    for (int e = 0; e < 4; e++) fsrd_break_index[e] = -1;
    if ($value$plusargs("seed=%d", value)) seed = value;
    for (int j = 0; j < L; j++) begin
      vin_n[j] = 0;
      vin_ptr[j] = 0;
      pos1_n[j] = 0;
      pos1_ptr[j] = 0;
      pos2_n[j] = 0;
      pos2_ptr[j] = 0;
      vout_n[j] = 0;
      vout_ptr[j] = 0;
      vout_lax_low[j] = 0;
      vout_lax_high[j] = 0;
      vin_frames_seen[j] = 0;
      vout_frames_seen[j] = 0;
      vin_frame0_end[j] = 0;
      vout_frame0_end[j] = 0;
    end
    fs_rng = seed_from_args(32'h2545_F491);
    $display("run %s seed %0d vclk %.4f ns lanes %0d", test_name, seed, vclk_period, L);

    reset_both();
    apb_expect(A_ID, 32'h5253_4D00 + L);

    case (test_name)
      "workload": run_workload();
      "magnify": run_magnify();
      "extreme": run_extreme();
      "tall": run_tall();
      "errors": run_errors();
      "lanes": run_lanes();
      "modes": run_modes();
      "resets": run_resets();
      "apb": run_apb();
      "idle": run_idle();
      "faults": run_faults();
      "sync": run_sync();
      "case": run_case();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    if (step_name != "" && !step_matched) abort($sformatf("run %s has no step %s", test_name, step_name));
    check_registers();
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
