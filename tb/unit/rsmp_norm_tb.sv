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
    logic [47:0]          sample;
    logic [PAYLOAD_W-1:0] payload;
    longint unsigned      sent_cycle;
  } expect_t;

  expect_t pending[$];
  logic [23:0] edge_widths [6] = '{24'd1, 24'd2, 24'd3, 24'h800000, 24'hFFFFFF, 24'd4096};
  int errors;
  int checked;
  int sent;

  // Reference arithmetic
  function automatic logic [4:0] leading_zeros(logic [23:0] width);
    int zeros;
    zeros = 0;
    while (zeros < 23 && width[23 - zeros] == 1'b0) begin
      zeros++;
    end
    return 5'(zeros);
  endfunction

  function automatic logic [17:0] reciprocal(logic [23:0] width);
    longint unsigned normal;
    normal = longint'(width) << leading_zeros(width);
    return 18'((64'd1 << 40) / normal);
  endfunction

  function automatic logic [11:0] normalize(logic [35:0] sum, logic [17:0] recip, logic [4:0] shift);
    longint unsigned value;
    value = (longint'(sum) * longint'(recip) + (64'd1 << (39 - shift))) >> (40 - shift);
    return (value > 4095) ? 12'd4095 : 12'(value);
  endfunction

  function automatic logic [35:0] random_sum(logic [35:0] limit);
    logic [63:0] draw;
    draw = {32'(unsigned'($urandom)), 32'(unsigned'($urandom))};
    return 36'(draw % (64'(limit) + 1));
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
    for (int c = 0; c < 4; c++) begin
      entry.sample[12*c +: 12] = normalize(sums[36*c +: 36], recip, shift);
    end
    entry.payload = PAYLOAD_W'(sent);
    entry.sent_cycle = cycle;
    pending.push_back(entry);
    sent++;
  endtask

  task automatic send_random(logic [23:0] width);
    logic [4*36-1:0] sums;
    for (int c = 0; c < 4; c++) begin
      sums[36*c +: 36] = random_sum(36'(width) * 36'd4095);
    end
    send(width, sums);
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sum = 144'({5{$urandom}});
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
          $error("W=%0d got %h payload %0d, expected %h payload %0d", entry.width, out_sample, out_payload, entry.sample, entry.payload);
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
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Edge cases: empty and full sums at the extreme widths
    foreach (edge_widths[i]) begin
      width = edge_widths[i];
      full = 36'(width) * 36'd4095;
      send(width, '0);
      send(width, {4{full}});
      send(width, {full, 36'd0, full, 36'd0});
      send(width, {full - 36'd1, full >> 1, 36'd1, full});
    end

    // Sums beyond 4095 W reach the clamp
    send(24'd1, {4{36'hF_FFFF_FFFF}});
    send(24'hFFFFFF, {4{36'hF_FFFF_FFFF}});
    send(24'd3, {36'd12286, 36'd12285, 36'd12287, 36'd20000});
    idle(NORM_LATENCY + 2);

    // Random widths and sums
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
    $display("rsmp_norm: %0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
