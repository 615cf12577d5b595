// Normalizer, y = min(4095, (T * R + 2^27) >> 28) for each of the four components,
// where T = (S << n) >> 12 is a 24-bit window of the sum. Stage 1 shifts the window
// out of the sum, stage 2 multiplies it by R with radix-4 Booth digits and a tree of
// 3:2 compressors, and stage 3 adds the two rows that remain and clamps. It never stalls.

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
  localparam int DIGITS = 9;
  localparam int PRODUCT_W = 42;

  // Only the carry into 2^28 is kept of the low product bits
  localparam int HIGH_LSB = 28;
  localparam int HIGH_W = PRODUCT_W - HIGH_LSB;

  // Row 0 also carries the rounding half-LSB and the sign-extension constant of
  // the eight signed rows, -(2^25 + 2^27 + ... + 2^39), merged with its own sign bit.
  localparam logic [PRODUCT_W-1:0] ROW_CONSTANT = PRODUCT_W'(64'd1 << 27) - PRODUCT_W'(64'h5555 << 25);
  localparam logic [16:0] TOP_POSITIVE = 17'(ROW_CONSTANT[PRODUCT_W-1:25] + 17'd1);
  localparam logic [16:0] TOP_NEGATIVE = ROW_CONSTANT[PRODUCT_W-1:25];

  function automatic logic [PRODUCT_W-1:0] carry_save_sum(logic [PRODUCT_W-1:0] a, logic [PRODUCT_W-1:0] b, logic [PRODUCT_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_W-1:0] carry_save_carry(logic [PRODUCT_W-1:0] a, logic [PRODUCT_W-1:0] b, logic [PRODUCT_W-1:0] c);
    return ((a & b) | (c & (a ^ b))) << 1;
  endfunction

  // Window and overflow. A sum above 4095 W can push bits past 2^36 when it is
  // shifted, and any such bit forces the clamp, because T >= 2^24 and R >= 2^16
  // already give y >= 4096.
  logic [35:0] shifted [COMPONENTS][6];
  logic [4:0]  lost [COMPONENTS];

  logic                 valid_1;
  logic [PAYLOAD_W-1:0] payload_1;
  logic [17:0]          recip_1;
  logic [23:0]          window_1 [COMPONENTS];
  logic                 overflow_1 [COMPONENTS];

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      shifted[c][5] = in_sum[36*c +: 36];
      for (int k = 4; k >= 0; k--) begin
        lost[c][k] = in_shift[k] && (shifted[c][k+1] >> (36 - (1 << k))) != '0;
        shifted[c][k] = in_shift[k] ? shifted[c][k+1] << (1 << k) : shifted[c][k+1];
      end
    end
  end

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
    recip_1 <= in_recip;
    for (int c = 0; c < COMPONENTS; c++) begin
      window_1[c] <= shifted[c][0][35:12];
      overflow_1[c] <= (lost[c] != '0);
    end
  end

  // Booth digits
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [18:0]       recip_bits;

  always_comb begin
    recip_bits = {recip_1, 1'b0};
    for (int d = 0; d < DIGITS - 1; d++) begin
      one[d] = recip_bits[2*d+1] ^ recip_bits[2*d];
      two[d] = (recip_bits[2*d+2] & ~recip_bits[2*d+1] & ~recip_bits[2*d]) | (~recip_bits[2*d+2] & recip_bits[2*d+1] & recip_bits[2*d]);
      negative[d] = recip_bits[2*d+2];
    end

    // R is at most 2^17 and bit 17 is set only alone, so the top digit
    // 2 R[17] + R[16] + R[15] is never negative and never above 2.
    one[DIGITS-1] = recip_1[16] ^ recip_1[15];
    two[DIGITS-1] = recip_1[17] | (recip_1[16] & recip_1[15]);
    negative[DIGITS-1] = 1'b0;
  end

  // Partial products and carry-save tree
  logic [24:0]          magnitude [COMPONENTS][DIGITS];
  logic [24:0]          term [COMPONENTS][DIGITS];
  logic [PRODUCT_W-1:0] rows [COMPONENTS][DIGITS];
  logic [PRODUCT_W-1:0] level_1 [COMPONENTS][6];
  logic [PRODUCT_W-1:0] level_2 [COMPONENTS][4];
  logic [PRODUCT_W-1:0] level_3 [COMPONENTS][3];
  logic [PRODUCT_W-1:0] level_4 [COMPONENTS][2];
  logic [HIGH_LSB:0]    low_total [COMPONENTS];

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int d = 0; d < DIGITS; d++) begin
        magnitude[c][d] = ({1'b0, window_1[c]} & {25{one[d]}}) | ({window_1[c], 1'b0} & {25{two[d]}});
        term[c][d] = magnitude[c][d] ^ {25{negative[d]}};
      end

      rows[c][0] = {(negative[0] ? TOP_NEGATIVE : TOP_POSITIVE), term[c][0]};
      for (int d = 1; d < DIGITS - 1; d++) begin
        rows[c][d] = PRODUCT_W'({~negative[d], term[c][d], 1'b0, negative[d-1]}) << (2*d - 2);
      end
      rows[c][DIGITS-1] = PRODUCT_W'({term[c][DIGITS-1], 1'b0, negative[DIGITS-2]}) << (2*DIGITS - 4);

      for (int g = 0; g < 3; g++) begin
        level_1[c][2*g] = carry_save_sum(rows[c][3*g], rows[c][3*g+1], rows[c][3*g+2]);
        level_1[c][2*g+1] = carry_save_carry(rows[c][3*g], rows[c][3*g+1], rows[c][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        level_2[c][2*g] = carry_save_sum(level_1[c][3*g], level_1[c][3*g+1], level_1[c][3*g+2]);
        level_2[c][2*g+1] = carry_save_carry(level_1[c][3*g], level_1[c][3*g+1], level_1[c][3*g+2]);
      end
      level_3[c][0] = carry_save_sum(level_2[c][0], level_2[c][1], level_2[c][2]);
      level_3[c][1] = carry_save_carry(level_2[c][0], level_2[c][1], level_2[c][2]);
      level_3[c][2] = level_2[c][3];
      level_4[c][0] = carry_save_sum(level_3[c][0], level_3[c][1], level_3[c][2]);
      level_4[c][1] = carry_save_carry(level_3[c][0], level_3[c][1], level_3[c][2]);

      low_total[c] = level_4[c][0][HIGH_LSB-1:0] + level_4[c][1][HIGH_LSB-1:0];
    end
  end

  logic                 valid_2;
  logic [PAYLOAD_W-1:0] payload_2;
  logic [HIGH_W-1:0]    high_sum_2 [COMPONENTS];
  logic [HIGH_W-1:0]    high_carry_2 [COMPONENTS];
  logic                 low_carry_2 [COMPONENTS];
  logic                 overflow_2 [COMPONENTS];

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
    for (int c = 0; c < COMPONENTS; c++) begin
      high_sum_2[c] <= level_4[c][0][PRODUCT_W-1:HIGH_LSB];
      high_carry_2[c] <= level_4[c][1][PRODUCT_W-1:HIGH_LSB];
      low_carry_2[c] <= low_total[c][HIGH_LSB];
      overflow_2[c] <= overflow_1[c];
    end
  end

  // Carry-propagate add and clamp
  logic [HIGH_W-1:0] rounded [COMPONENTS];
  logic [47:0]       sample;

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      rounded[c] = high_sum_2[c] + high_carry_2[c] + HIGH_W'(low_carry_2[c]);
      sample[12*c +: 12] = (overflow_2[c] || rounded[c][HIGH_W-1:12] != '0) ? 12'hFFF : rounded[c][11:0];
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
