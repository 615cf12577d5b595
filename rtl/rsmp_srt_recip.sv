// Reciprocal of an output interval's width, R = floor(2^40 / M) with M = W << n.
// We normalise W and then divide 0.25 by M / 2^24 in nine radix-4 SRT iterations,
// each taking a digit from -2..2. The remainder is kept in plain binary, so its top
// bits pick the digit directly and its sign is known at the end. Stages are cut at
// half iterations, between a digit's selection and the remainder update that uses
// it, and the last stage turns the signed digits into binary and takes one off
// where the final remainder is negative.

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

  // Each iteration is two half steps, digit selection (even) and remainder
  // update (odd). A stage ends after half step STEP_END[k], so the first stage
  // also normalises and the last one finishes the ninth update and converts.
  localparam int STAGES = 7;
  localparam int DIGITS = 9;
  localparam int STEP_END [STAGES] = '{2, 5, 8, 11, 14, 17, 18};

  // The remainder stays within 2/3 of the divisor, so a sign and 24 fraction bits
  // hold it. 4r and the update need two more integer bits.
  localparam int REM_W = 25;
  localparam int WORK_W = 27;

  // Quotient digit selection. The estimate is the top seven bits of 4r (three
  // integer and four fraction bits, so the limits are in sixteenths) and the row
  // is the three divisor bits after the leading one. The limits keep every
  // remainder within 2/3 of the divisor, after "SRT and Restoring Algorithm Based
  // Double-Precision Floating-Point Divider Design", section 1.2, and "From
  // Algorithm to Hardware: Non-Restoring and Radix-2 SRT Division", section 3.
  // The limits allow an estimate up to two sixteenths short, as a carry-save
  // remainder gives. A truncated binary remainder is less than one short.
  function automatic logic signed [2:0] select_digit(input logic signed [6:0] estimate, input logic [2:0] interval);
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
    if (estimate >= signed'(limits[6:0])) begin
      return 3'sd2;
    end
    if (estimate >= signed'(limits[13:7])) begin
      return 3'sd1;
    end
    if (estimate >= signed'(limits[20:14])) begin
      return 3'sd0;
    end
    if (estimate >= signed'(limits[27:21])) begin
      return -3'sd1;
    end
    return -3'sd2;
  endfunction

  // Remainder update, r' = 4r - q d
  function automatic logic [REM_W-1:0] srt_update(input logic [REM_W-1:0] remainder, input logic signed [2:0] digit,
                                                  input logic [22:0] fraction);
    logic [WORK_W-1:0] scaled;
    logic [WORK_W-1:0] divisor;
    logic [WORK_W-1:0] multiple;
    logic [WORK_W-1:0] result;
    logic              subtract;
    scaled = {remainder, 2'b00};
    divisor = WORK_W'({1'b1, fraction});
    subtract = (digit > 3'sd0);
    case (digit)
      3'sd2, -3'sd2: multiple = divisor << 1;
      3'sd1, -3'sd1: multiple = divisor;
      default: multiple = '0;
    endcase
    result = scaled + (multiple ^ {WORK_W{subtract}}) + WORK_W'(subtract);
    return result[REM_W-1:0];
  endfunction

  // Normalise
  logic [23:0] shift_16;
  logic [23:0] shift_8;
  logic [23:0] shift_4;
  logic [23:0] shift_2;
  logic [22:0] norm_fraction;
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
    norm_fraction = norm_shift[0] ? {shift_2[21:0], 1'b0} : shift_2[22:0];
  end

  // Iteration stages. The dividend 0.25 is the first remainder, so the first
  // digit depends on the divisor alone. Digits are kept as three-bit two's
  // complement, the first in the top field.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int FIRST_STEP = (k == 0) ? 0 : STEP_END[(k == 0) ? 0 : k - 1];
    localparam int DONE = STEP_END[k] / 2;

    logic                 valid_in;
    logic [PAYLOAD_W-1:0] payload_in;
    logic [4:0]           shift_in;
    logic [22:0]          fraction_in;
    logic [REM_W-1:0]     remainder_in;
    logic [2:0]           digit_in;
    logic [3*DIGITS-1:0]  digits_in;

    if (k == 0) begin : g_first
      assign valid_in = in_valid;
      assign payload_in = in_payload;
      assign shift_in = norm_shift;
      assign fraction_in = norm_fraction;
      assign remainder_in = REM_W'(1) << 22;
      assign digit_in = '0;
      assign digits_in = '0;
    end else begin : g_next
      assign valid_in = g_stage[k-1].g_hold.valid;
      assign payload_in = g_stage[k-1].g_hold.payload;
      assign shift_in = g_stage[k-1].g_hold.shift;
      assign fraction_in = g_stage[k-1].g_hold.fraction;
      assign remainder_in = g_stage[k-1].g_hold.remainder;
      assign digit_in = g_stage[k-1].g_hold.digit;
      assign digits_in = (3*DIGITS)'(g_stage[k-1].g_hold.digits);
    end

    logic [REM_W-1:0]    next_remainder;
    logic [2:0]          next_digit;
    logic [3*DIGITS-1:0] next_digits;

    always_comb begin
      next_remainder = remainder_in;
      next_digit = digit_in;
      next_digits = digits_in;
      for (int step = FIRST_STEP; step < STEP_END[k]; step++) begin
        if (step % 2 == 0) begin
          next_digit = select_digit(next_remainder[REM_W-1 -: 7], fraction_in[22:20]);
        end else begin
          next_remainder = srt_update(next_remainder, next_digit, fraction_in);
          next_digits = {next_digits[3*DIGITS-4:0], next_digit};
        end
      end
    end

    if (k < STAGES - 1) begin : g_hold
      logic                 valid;
      logic [PAYLOAD_W-1:0] payload;
      logic [4:0]           shift;
      logic [22:0]          fraction;
      logic [REM_W-1:0]     remainder;
      logic [2:0]           digit;
      logic [3*DONE-1:0]    digits;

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
        fraction <= fraction_in;
        remainder <= next_remainder;
        digits <= next_digits[3*DONE-1:0];
      end

      // A digit is held only where the stage ends between its selection and
      // its update
      if (STEP_END[k] % 2 == 1) begin : g_pending
        always_ff @(posedge clk) begin
          digit <= next_digit;
        end
      end else begin : g_applied
        assign digit = '0;
      end
    end else begin : g_result
      // Conversion. Each digit goes to one of two words by its sign, and
      // R = positive - negative - (r < 0). Both differences are formed while
      // the last update runs, and its sign only selects.
      logic [17:0] positive;
      logic [17:0] negative;
      logic [17:0] quotient;
      logic [17:0] quotient_less;

      always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
          logic [2:0] digit;
          digit = next_digits[3*i +: 3];
          positive[2*i +: 2] = digit[2] ? 2'd0 : digit[1:0];
          negative[2*i +: 2] = digit[2] ? 2'(-digit) : 2'd0;
        end
      end

      assign quotient = positive - negative;
      assign quotient_less = positive + ~negative;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
          out_payload <= '0;
        end else begin
          out_valid <= valid_in;
          out_payload <= payload_in;
        end
      end

      always_ff @(posedge clk) begin
        out_shift <= shift_in;
        out_recip <= next_remainder[REM_W-1] ? quotient_less : quotient;
      end
    end
  end

endmodule
