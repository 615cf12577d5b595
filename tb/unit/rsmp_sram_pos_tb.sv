// Unit testbench for rsmp_sram_pos

module rsmp_sram_pos_tb;

  logic        clk = 1'b0;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data;
  logic [31:0] model [256];
  logic        read_last;
  logic [31:0] read_expected;
  int errors;
  int reads;

  rsmp_sram_pos dut (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    read_last <= rd_en;
    if (rd_en) begin
      read_expected <= model[rd_addr];
    end
    if (wr_en) begin
      model[wr_addr] <= wr_data;
    end
  end

  always @(negedge clk) begin
    if (read_last) begin
      reads++;
      if (rd_data !== read_expected) begin
        $error("read %h, expected %h", rd_data, read_expected);
        errors++;
      end
    end
  end

  initial begin
    errors = 0;
    reads = 0;
    read_last = 1'b0;

    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = 8'(word);
      wr_data = $urandom;
    end

    // Both ports every cycle, never on one address
    repeat (5000) begin
      @(negedge clk);
      wr_en = ($urandom % 2) != 0;
      rd_en = ($urandom % 4) != 0;
      wr_addr = 8'($urandom);
      rd_addr = 8'($urandom);
      if (rd_addr == wr_addr) begin
        rd_addr = rd_addr + 8'd1;
      end
      wr_data = $urandom;
    end
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (2) @(negedge clk);

    $display("rsmp_sram_pos: %0d reads checked, %0d errors", reads, errors);
    if (errors == 0 && reads > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
