// Unit testbench for rsmp_sram_tile

module rsmp_sram_tile_tb;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        wr = 1'b0;
  logic [7:0]  addr = '0;
  logic [47:0] wr_data = '0;
  logic [47:0] rd_data;
  logic [47:0] model [256];
  logic        read_last;
  logic [47:0] read_expected;
  int errors;
  int reads;

  rsmp_sram_tile dut (
    .clk(clk),
    .en(en),
    .wr(wr),
    .addr(addr),
    .wr_data(wr_data),
    .rd_data(rd_data)
  );

  always #5 clk = ~clk;

  // Read data follows one edge after the read and holds until the next read
  always @(posedge clk) begin
    if (en && !wr) begin
      read_last <= 1'b1;
      read_expected <= model[addr];
    end
    if (en && wr) begin
      model[addr] <= wr_data;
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

    // Fill every word
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      en = 1'b1;
      wr = 1'b1;
      addr = 8'(word);
      wr_data = {16'(unsigned'($urandom)), 32'(unsigned'($urandom))};
    end

    // Random reads, writes and idle cycles
    repeat (5000) begin
      @(negedge clk);
      en = ($urandom % 4) != 0;
      wr = ($urandom % 3) == 0;
      addr = 8'($urandom);
      wr_data = {16'(unsigned'($urandom)), 32'(unsigned'($urandom))};
    end
    @(negedge clk);
    en = 1'b0;
    repeat (2) @(negedge clk);

    $display("rsmp_sram_tile: %0d reads checked, %0d errors", reads, errors);
    if (errors == 0 && reads > 1000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
