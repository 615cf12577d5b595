// Unit testbench for rsmp_srt_recip

module rsmp_srt_recip_tb;
  import rsmp_pkg::*;

  localparam int PAYLOAD_W = 20;
  localparam int RANDOM_COUNT = 100000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [23:0]          in_width = '0;
  logic [PAYLOAD_W-1:0] in_payload = '0;
  logic                 out_valid;
  logic [17:0]          out_recip;
  logic [4:0]           out_shift;
  logic [PAYLOAD_W-1:0] out_payload;

  rsmp_srt_recip #(.PAYLOAD_W(PAYLOAD_W)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_width(in_width),
    .in_payload(in_payload),
    .out_valid(out_valid),
    .out_recip(out_recip),
    .out_shift(out_shift),
    .out_payload(out_payload)
  );

  always #5 clk = ~clk;

  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference
  typedef struct {
    logic [23:0]     width;
    logic [17:0]     recip;
    logic [4:0]      shift;
    logic [PAYLOAD_W-1:0] payload;
    longint unsigned sent_cycle;
  } expect_t;

  expect_t pending[$];
  int errors = 0;
  int checked = 0;
  int sent = 0;

  function automatic expect_t reference(logic [23:0] width, logic [PAYLOAD_W-1:0] payload);
    expect_t entry;
    int zeros;
    longint unsigned normal;
    zeros = 0;
    while (zeros < 23 && width[23 - zeros] == 1'b0) begin
      zeros++;
    end
    normal = longint'(width) << zeros;
    entry.width = width;
    entry.shift = 5'(zeros);
    entry.recip = 18'((64'd1 << 40) / normal);
    entry.payload = payload;
    entry.sent_cycle = cycle;
    return entry;
  endfunction

  task automatic send(logic [23:0] width);
    @(negedge clk);
    in_valid = 1'b1;
    in_width = width;
    in_payload = PAYLOAD_W'(sent);
    pending.push_back(reference(width, PAYLOAD_W'(sent)));
    sent++;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_width = 24'(unsigned'($urandom));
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
        if (cycle - entry.sent_cycle != longint'(SRT_LATENCY)) begin
          $error("W=%0d latency %0d, expected %0d", entry.width, cycle - entry.sent_cycle, SRT_LATENCY);
          errors++;
        end
        if (out_recip !== entry.recip || out_shift !== entry.shift || out_payload !== entry.payload) begin
          $error("W=%0d got R=%0d n=%0d payload=%0d, expected R=%0d n=%0d payload=%0d", entry.width, out_recip, out_shift, out_payload, entry.recip, entry.shift, entry.payload);
          errors++;
        end
      end
    end
  end

  initial begin
    logic [23:0] width;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Edge widths
    send(24'd1);
    send(24'd2);
    send(24'd3);
    send(24'h800000);
    send(24'hFFFFFF);
    idle(1);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      send(24'd1 << bit_index);
    end
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      send((24'd1 << bit_index) - 24'd1);
      send((24'd1 << bit_index) + 24'd1);
    end
    idle(SRT_LATENCY + 2);

    // Random widths, mostly back to back, half of them short
    for (int count = 0; count < RANDOM_COUNT; count++) begin
      width = 24'(unsigned'($urandom));
      if (count % 2 == 1) begin
        width = width >> ($urandom % 24);
      end
      if (width == 24'd0) begin
        width = 24'd1;
      end
      send(width);
      if ($urandom % 16 == 0) begin
        idle(1 + $urandom % 3);
      end
    end

    // Every normalised divisor
    if ($test$plusargs("exhaustive")) begin
      for (int divisor = 'h800000; divisor <= 'hFFFFFF; divisor++) begin
        send(24'(divisor));
      end
    end

    idle(SRT_LATENCY + 4);

    if (pending.size() != 0) begin
      $error("%0d results missing", pending.size());
      errors++;
    end
    $display("rsmp_srt_recip: %0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
