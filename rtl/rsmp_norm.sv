// Normalizer, y = min(4095, (S * R + 2^(39-n)) >> (40-n)) for each of the four components.
// Stage 1 forms two 36x9 partial products of each sum, stage 2 adds them with the
// rounding half-LSB, and stage 3 shifts and clamps. It never stalls.

module rsmp_norm #(
  parameter int PAYLOAD_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [4*36-1:0]      in_sum,
  input  logic [17:0]          in_recip,
  input  logic [4:0]           in_shift,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 out_valid,
  output logic [47:0]          out_sample,
  output logic [PAYLOAD_W-1:0] out_payload
);

  localparam int COMPONENTS = 4;

  // Bits of the rounded product from 2^17 up. The shift is at least 17, so
  // nothing below that reaches the result once the rounding bit is added.
  localparam int KEEP_LSB = 17;
  localparam int TOTAL_W = 55;
  localparam int KEEP_W = TOTAL_W - KEEP_LSB;

  // Partial products
  logic                 valid_1;
  logic [PAYLOAD_W-1:0] payload_1;
  logic [4:0]           shift_1;
  logic [44:0]          product_low_1  [COMPONENTS];
  logic [44:0]          product_high_1 [COMPONENTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      payload_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      payload_1 <= in_payload;
    end
  end

  always_ff @(posedge clk) begin
    shift_1 <= in_shift;
    for (int c = 0; c < COMPONENTS; c++) begin
      product_low_1[c] <= in_sum[36*c +: 36] * in_recip[8:0];
      product_high_1[c] <= in_sum[36*c +: 36] * in_recip[17:9];
    end
  end

  // Reduction with the rounding bit
  logic                 valid_2;
  logic [PAYLOAD_W-1:0] payload_2;
  logic [4:0]           shift_2;
  logic [TOTAL_W-1:0]   round_bit;
  logic [TOTAL_W-1:0]   total [COMPONENTS];
  logic [KEEP_W-1:0]    kept_2 [COMPONENTS];

  always_comb begin
    round_bit = TOTAL_W'(1) << (6'd39 - {1'b0, shift_1});
    for (int c = 0; c < COMPONENTS; c++) begin
      total[c] = TOTAL_W'(product_low_1[c]) + (TOTAL_W'(product_high_1[c]) << 9) + round_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      payload_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      payload_2 <= payload_1;
    end
  end

  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    for (int c = 0; c < COMPONENTS; c++) begin
      kept_2[c] <= total[c][TOTAL_W-1:KEEP_LSB];
    end
  end

  // Shift and clamp
  logic [KEEP_W-1:0] shifted [COMPONENTS];
  logic [47:0]       sample;

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      shifted[c] = kept_2[c] >> (5'd23 - shift_2);
      sample[12*c +: 12] = (shifted[c][KEEP_W-1:12] != '0) ? 12'hFFF : shifted[c][11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_payload <= '0;
    end else begin
      out_valid <= valid_2;
      out_payload <= payload_2;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= sample;
  end

endmodule
