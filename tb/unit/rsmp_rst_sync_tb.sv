// Unit testbench for rsmp_rst_sync

module rsmp_rst_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int errors;

  rsmp_rst_sync dut (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  always #5 clk = ~clk;

  task automatic expect_out(logic value, string what);
    if (rst_n_out !== value) begin
      $error("%s: rst_n_out %b, expected %b", what, rst_n_out, value);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    repeat (3) @(negedge clk);
    expect_out(1'b0, "in reset");

    // Release through two edges
    rst_n_in = 1'b1;
    @(negedge clk);
    expect_out(1'b0, "one edge after release");
    @(negedge clk);
    expect_out(1'b1, "two edges after release");
    repeat (3) @(negedge clk);
    expect_out(1'b1, "running");

    // Assertion without a clock edge
    #1 rst_n_in = 1'b0;
    #1;
    expect_out(1'b0, "asserted between edges");
    #1 rst_n_in = 1'b1;
    #1;
    expect_out(1'b0, "short pulse still held");
    @(negedge clk);
    expect_out(1'b0, "one edge after a short pulse");
    @(negedge clk);
    expect_out(1'b1, "two edges after a short pulse");

    // Test mode passes the port straight through
    test_mode = 1'b1;
    #1;
    expect_out(1'b1, "test mode, reset high");
    rst_n_in = 1'b0;
    #1;
    expect_out(1'b0, "test mode, reset low");
    rst_n_in = 1'b1;
    #1;
    expect_out(1'b1, "test mode, released without a clock");
    test_mode = 1'b0;
    #1;
    expect_out(1'b0, "back in function mode, synchroniser still in reset");
    repeat (2) @(negedge clk);
    expect_out(1'b1, "function mode after two edges");

    $display("rsmp_rst_sync: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
