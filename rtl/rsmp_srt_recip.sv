// Reciprocal of an output interval's width, R = floor(2^40 / M) with M = W << n.
// The first stage normalises W into [2^23, 2^24) and counts the shift n. Nine radix-4
// SRT stages then divide 0.25 by M / 2^24, one digit from -2..2 a stage, with a
// carry-save remainder and on-the-fly quotient conversion. The last stage resolves
// the sign of the remainder and takes Q - 1 where it is negative.

module rsmp_srt_recip #(
  parameter int PAYLOAD_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [23:0]          in_width,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 out_valid,
  output logic [17:0]          out_recip,
  output logic [4:0]           out_shift,
  output logic [PAYLOAD_W-1:0] out_payload
);

  localparam int DIGITS = 9;
  localparam int REM_W = 27;

  // Quotient digit selection. The estimate is the top seven bits of the shifted
  // carry-save remainder (three integer and four fraction bits, so the limits are
  // in sixteenths) and the row is the three divisor bits after the leading one.
  // The limits keep every remainder within 2/3 of the divisor, after "SRT and
  // Restoring Algorithm Based Double-Precision Floating-Point Divider Design",
  // section 1.2, and "From Algorithm to Hardware: Non-Restoring and Radix-2 SRT
  // Division", section 3. The unit testbench run with +exhaustive checks every M.
  function automatic logic signed [2:0] select_digit(input logic signed [6:0] estimate, input logic [2:0] interval);
    logic signed [6:0] limit_m1;
    logic signed [6:0] limit_0;
    logic signed [6:0] limit_1;
    logic signed [6:0] limit_2;
    logic [27:0] limits;
    case (interval)
      3'd0: limits = {-7'sd13, -7'sd5, 7'sd3, 7'sd12};
      3'd1: limits = {-7'sd15, -7'sd6, 7'sd4, 7'sd14};
      3'd2: limits = {-7'sd16, -7'sd6, 7'sd4, 7'sd15};
      3'd3: limits = {-7'sd18, -7'sd7, 7'sd4, 7'sd16};
      3'd4: limits = {-7'sd20, -7'sd8, 7'sd5, 7'sd18};
      3'd5: limits = {-7'sd21, -7'sd8, 7'sd5, 7'sd19};
      3'd6: limits = {-7'sd23, -7'sd9, 7'sd5, 7'sd20};
      default: limits = {-7'sd25, -7'sd10, 7'sd6, 7'sd22};
    endcase
    limit_m1 = limits[27:21];
    limit_0 = limits[20:14];
    limit_1 = limits[13:7];
    limit_2 = limits[6:0];
    if (estimate >= limit_2) begin
      return 3'sd2;
    end
    if (estimate >= limit_1) begin
      return 3'sd1;
    end
    if (estimate >= limit_0) begin
      return 3'sd0;
    end
    if (estimate >= limit_m1) begin
      return -3'sd1;
    end
    return -3'sd2;
  endfunction

  // Normalise
  logic [23:0] shift_16;
  logic [23:0] shift_8;
  logic [23:0] shift_4;
  logic [23:0] shift_2;
  logic [22:0] norm_width;
  logic [4:0]  norm_shift;

  always_comb begin
    norm_shift[4] = (in_width[23:8] == 16'd0);
    shift_16 = norm_shift[4] ? {in_width[7:0], 16'd0} : in_width;
    norm_shift[3] = (shift_16[23:16] == 8'd0);
    shift_8 = norm_shift[3] ? {shift_16[15:0], 8'd0} : shift_16;
    norm_shift[2] = (shift_8[23:20] == 4'd0);
    shift_4 = norm_shift[2] ? {shift_8[19:0], 4'd0} : shift_8;
    norm_shift[1] = (shift_4[23:22] == 2'd0);
    shift_2 = norm_shift[1] ? {shift_4[21:0], 2'd0} : shift_4;
    norm_shift[0] = ~shift_2[23];
    norm_width = norm_shift[0] ? {shift_2[21:0], 1'b0} : shift_2[22:0];
  end

  // Normalised divisor, its leading one implied
  logic                 valid_0;
  logic [PAYLOAD_W-1:0] payload_0;
  logic [4:0]           shift_0;
  logic [22:0]          divisor_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      payload_0 <= '0;
    end else begin
      valid_0 <= in_valid;
      payload_0 <= in_payload;
    end
  end

  always_ff @(posedge clk) begin
    shift_0 <= norm_shift;
    divisor_0 <= norm_width;
  end

  // Iterations, one digit a stage. The quotient grows by two bits a stage.
  for (genvar k = 0; k < DIGITS; k++) begin : g_iter
    localparam int QUOT_W = 2 * k + 2;

    logic                 valid_in;
    logic [PAYLOAD_W-1:0] payload_in;
    logic [4:0]           shift_in;
    logic [22:0]          divisor_in;
    logic [REM_W-1:0]     sum_in;
    logic [REM_W-1:0]     carry_in_vector;

    // The dividend 0.25 is the first partial remainder.
    if (k == 0) begin : g_first
      assign valid_in = valid_0;
      assign payload_in = payload_0;
      assign shift_in = shift_0;
      assign divisor_in = divisor_0;
      assign sum_in = REM_W'(1) << 22;
      assign carry_in_vector = '0;
    end else begin : g_next
      assign valid_in = g_iter[k-1].valid;
      assign payload_in = g_iter[k-1].payload;
      assign shift_in = g_iter[k-1].shift;
      assign divisor_in = g_iter[k-1].g_divisor.divisor;
      assign sum_in = g_iter[k-1].rem_sum;
      assign carry_in_vector = g_iter[k-1].rem_carry;
    end

    logic [REM_W-1:0]  sum_x4;
    logic [REM_W-1:0]  carry_x4;
    logic [6:0]        estimate;
    logic signed [2:0] digit;
    logic [REM_W-1:0]  divisor_ext;
    logic [REM_W-1:0]  multiple;
    logic              carry_in;
    logic [REM_W-1:0]  next_sum;
    logic [REM_W-1:0]  next_carry;
    logic [QUOT_W-1:0] next_quot;
    logic [QUOT_W-1:0] next_quot_m1;

    always_comb begin
      sum_x4 = sum_in << 2;
      carry_x4 = carry_in_vector << 2;
      estimate = sum_x4[REM_W-1 -: 7] + carry_x4[REM_W-1 -: 7];
      digit = select_digit(estimate, divisor_in[22:20]);

      // Add -digit * divisor, negative multiples as inverse plus one
      divisor_ext = REM_W'({1'b1, divisor_in});
      case (digit)
        3'sd2: multiple = ~(divisor_ext << 1);
        3'sd1: multiple = ~divisor_ext;
        -3'sd1: multiple = divisor_ext;
        -3'sd2: multiple = divisor_ext << 1;
        default: multiple = '0;
      endcase
      carry_in = (digit > 3'sd0);
      next_sum = sum_x4 ^ carry_x4 ^ multiple;
      next_carry = {((sum_x4[REM_W-2:0] & carry_x4[REM_W-2:0]) | (sum_x4[REM_W-2:0] & multiple[REM_W-2:0]) | (carry_x4[REM_W-2:0] & multiple[REM_W-2:0])), carry_in};
    end

    // On-the-fly conversion. The appended digit is taken modulo 4, which gives
    // q + 4 and q + 3 where the lower register is the source.
    if (k == 0) begin : g_first_digit
      assign next_quot = 2'(digit);
      assign next_quot_m1 = 2'(digit - 3'sd1);
    end else begin : g_next_digit
      assign next_quot = {(digit >= 3'sd0) ? g_iter[k-1].quot : g_iter[k-1].quot_m1, 2'(digit)};
      assign next_quot_m1 = {(digit > 3'sd0) ? g_iter[k-1].quot : g_iter[k-1].quot_m1, 2'(digit - 3'sd1)};
    end

    logic                 valid;
    logic [PAYLOAD_W-1:0] payload;
    logic [4:0]           shift;
    logic [REM_W-1:0]     rem_sum;
    logic [REM_W-1:0]     rem_carry;
    logic [QUOT_W-1:0]    quot;
    logic [QUOT_W-1:0]    quot_m1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        payload <= '0;
      end else begin
        valid <= valid_in;
        payload <= payload_in;
      end
    end

    always_ff @(posedge clk) begin
      shift <= shift_in;
      rem_sum <= next_sum;
      rem_carry <= next_carry;
      quot <= next_quot;
      quot_m1 <= next_quot_m1;
    end

    if (k < DIGITS - 1) begin : g_divisor
      logic [22:0] divisor;

      always_ff @(posedge clk) begin
        divisor <= divisor_in;
      end
    end
  end

  // Correction
  logic [REM_W-1:0] final_rem;

  assign final_rem = g_iter[DIGITS-1].rem_sum + g_iter[DIGITS-1].rem_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_payload <= '0;
    end else begin
      out_valid <= g_iter[DIGITS-1].valid;
      out_payload <= g_iter[DIGITS-1].payload;
    end
  end

  always_ff @(posedge clk) begin
    out_shift <= g_iter[DIGITS-1].shift;
    out_recip <= final_rem[REM_W-1] ? g_iter[DIGITS-1].quot_m1 : g_iter[DIGITS-1].quot;
  end

endmodule
