// Unit testbench for rsmp_clkgate

module rsmp_clkgate_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int gated_edges;
  int errors;

  rsmp_clkgate dut (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  always #5 clk = ~clk;

  always @(posedge gclk) gated_edges++;

  // Count the gated edges over eight cycles, with the enable set ahead of the first
  task automatic expect_edges(logic enable, logic test, int count, string what);
    @(negedge clk);
    en = enable;
    test_en = test;
    gated_edges = 0;
    repeat (8) @(negedge clk);
    if (gated_edges != count) begin
      $error("%s: %0d gated edges, expected %0d", what, gated_edges, count);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    expect_edges(1'b0, 1'b0, 0, "disabled");
    expect_edges(1'b1, 1'b0, 8, "enabled");
    expect_edges(1'b0, 1'b1, 8, "test enable");
    expect_edges(1'b0, 1'b0, 0, "disabled again");

    // An enable that changes while the clock is high must not cut the pulse
    @(negedge clk);
    en = 1'b1;
    @(posedge clk);
    #2 en = 1'b0;
    #1;
    if (gclk !== 1'b1) begin
      $error("gated pulse cut short by the enable");
      errors++;
    end
    @(negedge clk);
    @(posedge clk);
    #1;
    if (gclk !== 1'b0) begin
      $error("gated clock high with the enable low");
      errors++;
    end

    $display("rsmp_clkgate: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
