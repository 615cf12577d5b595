// Unit testbench for rsmp_norm

module rsmp_norm_tb;
  import rsmp_pkg::*;

  localparam int PAYLOAD_W = 20;
  localparam int RANDOM_COUNT = 100000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [4*36-1:0]      in_sum = '0;
  logic [17:0]          in_recip = '0;
  logic [4:0]           in_shift = '0;
  logic [PAYLOAD_W-1:0] in_payload = '0;
  logic                 out_valid;
  logic [47:0]          out_sample;
  logic [PAYLOAD_W-1:0] out_payload;

  rsmp_norm #(.PAYLOAD_W(PAYLOAD_W)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sum(in_sum),
    .in_recip(in_recip),
    .in_shift(in_shift),
    .in_payload(in_payload),
    .out_valid(out_valid),
    .out_sample(out_sample),
    .out_payload(out_payload)
  );

  always #5 clk = ~clk;

  longint unsigned cycle;

  always @(posedge clk) cycle <= cycle + 1;

  typedef struct {
    logic [23:0]          width;
    logic [4*36-1:0]      sums;
    logic [47:0]          sample;
    logic [PAYLOAD_W-1:0] payload;
    longint unsigned      sent_cycle;
  } expect_t;

  expect_t pending[$];
  logic [23:0] edge_widths [7] = '{24'd1, 24'd2, 24'd3, 24'd4096, 24'd12288, 24'h800000, 24'hFFFFFF};
  int errors;
  int checked;
  int sent;
  int clamped;

  // Reference arithmetic, wide enough that nothing is cut
  function automatic logic [4:0] leading_zeros(logic [23:0] width);
    int zeros;
    zeros = 0;
    while (zeros < 23 && width[23 - zeros] == 1'b0) begin
      zeros++;
    end
    return 5'(zeros);
  endfunction

  function automatic logic [17:0] reciprocal(logic [23:0] width);
    logic [63:0] normal;
    normal = 64'(width) << leading_zeros(width);
    return 18'((64'd1 << 40) / normal);
  endfunction

  function automatic logic [11:0] normalize(logic [35:0] sum, logic [17:0] recip, logic [4:0] shift);
    logic [127:0] window;
    logic [127:0] value;
    window = (128'(sum) << shift) >> 12;
    value = (window * 128'(recip) + (128'd1 << 27)) >> 28;
    return (value > 128'd4095) ? 12'd4095 : 12'(value);
  endfunction

  function automatic logic [35:0] random_below(logic [63:0] limit);
    logic [63:0] draw;
    draw = {32'(unsigned'($urandom)), 32'(unsigned'($urandom))};
    return 36'(draw % (limit + 1));
  endfunction

  function automatic logic [23:0] random_width();
    logic [23:0] width;
    width = 24'(unsigned'($urandom)) >> ($urandom % 24);
    return (width == 0) ? 24'd1 : width;
  endfunction

  task automatic send(logic [23:0] width, logic [4*36-1:0] sums);
    expect_t entry;
    logic [17:0] recip;
    logic [4:0] shift;
    recip = reciprocal(width);
    shift = leading_zeros(width);
    @(negedge clk);
    in_valid = 1'b1;
    in_sum = sums;
    in_recip = recip;
    in_shift = shift;
    in_payload = PAYLOAD_W'(sent);
    entry.width = width;
    entry.sums = sums;
    for (int c = 0; c < 4; c++) begin
      entry.sample[12*c +: 12] = normalize(sums[36*c +: 36], recip, shift);
      if (64'(sums[36*c +: 36]) > 64'(width) * 64'd4095) begin
        clamped++;
      end
    end
    entry.payload = PAYLOAD_W'(sent);
    entry.sent_cycle = cycle;
    pending.push_back(entry);
    sent++;
  endtask

  // Each component scales its own full range by a random level, so that
  // small outputs are drawn as often as large ones.
  task automatic send_random(logic [23:0] width);
    logic [4*36-1:0] sums;
    for (int c = 0; c < 4; c++) begin
      sums[36*c +: 36] = random_below(64'(width) * 64'($urandom % 4096));
    end
    send(width, sums);
  endtask

  task automatic send_above(logic [23:0] width);
    logic [4*36-1:0] sums;
    logic [63:0] full;
    full = 64'(width) * 64'd4095;
    for (int c = 0; c < 4; c++) begin
      sums[36*c +: 36] = 36'(full + 1 + 64'(random_below(64'h0F_FFFF_FFFF - full - 1)));
    end
    send(width, sums);
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sum = 144'({5{$urandom}});
      in_recip = 18'($urandom);
      in_shift = 5'($urandom);
    end
  endtask

  // Checker
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      expect_t entry;
      if (pending.size() == 0) begin
        $error("output with nothing in flight");
        errors++;
      end else begin
        entry = pending.pop_front();
        checked++;
        if (cycle - entry.sent_cycle != longint'(NORM_LATENCY)) begin
          $error("W=%0d latency %0d, expected %0d", entry.width, cycle - entry.sent_cycle, NORM_LATENCY);
          errors++;
        end
        if (out_sample !== entry.sample || out_payload !== entry.payload) begin
          $error("W=%0d S=%h got %h payload %0d, expected %h payload %0d", entry.width, entry.sums, out_sample, out_payload, entry.sample, entry.payload);
          errors++;
        end
      end
    end
  end

  initial begin
    logic [23:0] width;
    logic [35:0] full;

    cycle = 0;
    errors = 0;
    checked = 0;
    sent = 0;
    clamped = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Worked example: [1/4096, 3 + 1/4096) over 1000, 4000, 4001, 3047 gives 3000
    send(24'd12288, {4{36'd36870143}});
    if (normalize(36'd36870143, reciprocal(24'd12288), leading_zeros(24'd12288)) != 12'd3000) begin
      $error("reference gives %0d for the worked example", normalize(36'd36870143, reciprocal(24'd12288), leading_zeros(24'd12288)));
      errors++;
    end

    // Empty and full sums at the extreme widths
    foreach (edge_widths[i]) begin
      width = edge_widths[i];
      full = 36'(width) * 36'd4095;
      send(width, '0);
      send(width, {4{full}});
      send(width, {full, 36'd0, full, 36'd0});
      send(width, {full - 36'd1, full >> 1, 36'd1, full});
      send(width, {36'(width) * 36'd2047, 36'(width) * 36'd2048, 36'(width) - 36'd1, 36'(width)});
    end

    // Every shift, with the window at both ends
    for (int shift = 0; shift < 24; shift++) begin
      width = 24'h800000 >> shift;
      full = 36'(width) * 36'd4095;
      send(width, {full, full - 36'd4095, 36'd4095, 36'd4096});
      width = 24'hFFFFFF >> shift;
      full = 36'(width) * 36'd4095;
      send(width, {full, full - 36'd1, 36'd1, 36'd4095});
    end

    // Sums above 4095 W reach the clamp
    send(24'd1, {4{36'hF_FFFF_FFFF}});
    send(24'hFFFFFF, {4{36'hF_FFFF_FFFF}});
    send(24'd4096, {36'd16773121, 36'd16773122, 36'd16777216, 36'h8_0000_0000});
    send(24'd3, {36'd12286, 36'd12290, 36'd12287, 36'd20000});
    send(24'd1, {36'd4096, 36'd4097, 36'd8191, 36'd65536});
    for (int shift = 0; shift < 24; shift++) begin
      send_above(24'h800000 >> shift);
      send_above(24'hFFFFFF >> shift);
    end
    for (int count = 0; count < 1000; count++) begin
      send_above(random_width());
    end
    idle(NORM_LATENCY + 2);

    // Random widths and sums, with gaps
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      send_random(random_width());
      if ($urandom % 16 == 0) begin
        idle(1 + $urandom % 3);
      end
    end

    idle(NORM_LATENCY + 4);

    if (pending.size() != 0) begin
      $error("%0d results missing", pending.size());
      errors++;
    end
    $display("rsmp_norm: %0d results checked, %0d components above 4095 W, %0d errors", checked, clamped, errors);
    if (errors == 0 && checked == sent) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
