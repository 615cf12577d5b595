// Unit testbench for rsmp_sync

module rsmp_sync_tb;

  localparam int WIDTH = 3;
  localparam logic [WIDTH-1:0] RESET_VALUE = 3'b101;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] in_async = '0;
  logic [WIDTH-1:0] out_sync;
  logic [WIDTH-1:0] history [3];
  int errors;

  rsmp_sync #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_async(in_async),
    .out_sync(out_sync)
  );

  always #5 clk = ~clk;

  // Output is the input of two edges before
  always @(posedge clk) begin
    history[2] <= history[1];
    history[1] <= in_async;
  end

  initial begin
    errors = 0;
    repeat (2) @(negedge clk);
    if (out_sync !== RESET_VALUE) begin
      $error("reset value %b, expected %b", out_sync, RESET_VALUE);
      errors++;
    end
    rst_n = 1'b1;
    in_async = 3'b010;
    @(negedge clk);
    if (out_sync !== RESET_VALUE) begin
      $error("output changed one edge after the input");
      errors++;
    end
    @(negedge clk);
    if (out_sync !== 3'b010) begin
      $error("output %b two edges after the input", out_sync);
      errors++;
    end
    repeat (200) begin
      in_async = 3'($urandom);
      @(negedge clk);
      if (out_sync !== history[2]) begin
        $error("output %b, expected %b", out_sync, history[2]);
        errors++;
      end
    end

    // Asynchronous reset mid-cycle
    #2 rst_n = 1'b0;
    #1;
    if (out_sync !== RESET_VALUE) begin
      $error("reset did not act at once");
      errors++;
    end

    $display("rsmp_sync: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
