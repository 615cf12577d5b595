// Clock gate cell, latch enable with a test override

module rsmp_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cg (
    .CLK(clk),
    .GATE(en),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule
