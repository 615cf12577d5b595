// Unit testbench for rsmp_posfifo

module rsmp_posfifo_tb;

  localparam int CAPACITY = 260;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic [8:0]  level;
  logic        full;
  logic        empty;

  rsmp_posfifo dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .level(level),
    .full(full),
    .empty(empty)
  );

  always #5 clk = ~clk;

  // Scoreboard
  logic [31:0] expected[$];
  int errors;
  int pushed;
  int popped;
  int push_cycles;
  int pop_cycles;
  logic [31:0] next_word;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        pushed++;
        push_cycles++;
      end
      if (out_valid && out_ready) begin
        popped++;
        pop_cycles++;
        if (expected.size() == 0) begin
          $error("word %h out of an empty FIFO", out_data);
          errors++;
        end else if (out_data !== expected[0]) begin
          $error("word %0d is %h, expected %h", popped, out_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
    end
  end

  // Status against the scoreboard
  always @(negedge clk) begin
    if (rst_n) begin
      if (level !== 9'(expected.size())) begin
        $error("level %0d, %0d words held", level, expected.size());
        errors++;
      end
      if (empty !== (expected.size() == 0)) begin
        $error("empty %b with %0d words held", empty, expected.size());
        errors++;
      end
      if (full && in_ready) begin
        $error("full with in_ready high");
        errors++;
      end
    end
  end

  // in_ready as the last edge saw it, so the driver knows whether its word went in
  bit in_ready_seen;

  always @(posedge clk) in_ready_seen <= in_ready;

  task automatic drive(bit valid, bit ready);
    @(negedge clk);
    if (in_valid && in_ready_seen) begin
      next_word = next_word + 1;
    end
    in_valid = valid;
    in_data = valid ? next_word : 32'(unsigned'($urandom));
    out_ready = ready;
  endtask

  task automatic wait_empty(int limit);
    int count;
    count = 0;
    while (!(empty && !out_valid) && count < limit) begin
      drive(1'b0, 1'b1);
      count++;
    end
  endtask

  initial begin
    int start_pushes;
    int start_pops;

    errors = 0;
    pushed = 0;
    popped = 0;
    push_cycles = 0;
    pop_cycles = 0;
    next_word = 32'h1000_0000;
    repeat (3) @(negedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $error("ports active in reset");
      errors++;
    end
    rst_n = 1'b1;
    drive(1'b0, 1'b0);
    drive(1'b0, 1'b0);

    // One entry at a time
    for (int word = 0; word < 20; word++) begin
      drive(1'b1, 1'b0);
      while (!in_ready_seen) begin
        drive(1'b1, 1'b0);
      end
      drive(1'b0, 1'b0);
      repeat (6) drive(1'b0, 1'b0);
      if (level !== 9'd1 || !out_valid) begin
        $error("trickled word %0d not held alone at the output", word);
        errors++;
      end
      drive(1'b0, 1'b1);
      drive(1'b0, 1'b0);
    end
    wait_empty(20);

    // Full rate, 1000 words
    drive(1'b1, 1'b1);
    repeat (10) drive(1'b1, 1'b1);
    start_pushes = push_cycles;
    start_pops = pop_cycles;
    repeat (1000) drive(1'b1, 1'b1);
    if (push_cycles - start_pushes != 1000 || pop_cycles - start_pops != 1000) begin
      $error("full rate moved %0d in and %0d out in 1000 cycles", push_cycles - start_pushes, pop_cycles - start_pops);
      errors++;
    end
    wait_empty(20);

    // Fill to full, then drain to empty
    repeat (300) drive(1'b1, 1'b0);
    if (!full || in_ready || level != 9'(CAPACITY)) begin
      $error("after filling: full %b in_ready %b level %0d", full, in_ready, level);
      errors++;
    end
    drive(1'b0, 1'b0);
    repeat (300) drive(1'b0, 1'b1);
    if (!empty || out_valid || level != 9'd0) begin
      $error("after draining: empty %b out_valid %b level %0d", empty, out_valid, level);
      errors++;
    end

    // Random valid and ready at several mixes
    for (int round = 0; round < 8; round++) begin
      int in_share;
      int out_share;
      in_share = 1 + $urandom % 4;
      out_share = 1 + $urandom % 4;
      repeat (5000) drive(($urandom % 4) < in_share, ($urandom % 4) < out_share);
    end
    drive(1'b0, 1'b1);
    wait_empty(400);

    // Reset in mid-traffic, then an access in the first cycle after it
    repeat (40) drive(1'b1, ($urandom % 2) != 0);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    expected.delete();
    #1;
    if (in_ready || out_valid || !empty || level != 9'd0) begin
      $error("in reset: in_ready %b out_valid %b empty %b level %0d", in_ready, out_valid, empty, level);
      errors++;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    #1;
    if (in_ready || out_valid) begin
      $error("transfer possible in the first cycle after reset");
      errors++;
    end
    in_valid = 1'b0;
    repeat (300) drive(($urandom % 2) != 0, ($urandom % 2) != 0);
    drive(1'b0, 1'b1);
    wait_empty(400);

    if (expected.size() != 0) begin
      $error("%0d words left behind", expected.size());
      errors++;
    end
    $display("rsmp_posfifo: %0d words in, %0d out, %0d errors", pushed, popped, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
