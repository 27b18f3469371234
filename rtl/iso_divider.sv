// Cone ratio divider, radix-4 SRT
module iso_divider
  import iso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic start,
  input  logic [CONE_SUM_BITS-1:0] sum,
  input  logic [PT_BITS-1:0] pt,
  output logic done,
  output logic [CONE_SUM_BITS-1:0] sum_out,
  output logic [RATIO_BITS-1:0] ratio
);

  // Residual and quotient formats
  // The residual is a sign bit over PT_BITS + 2 fraction bits, so the normalized
  // sum, read as an integer, is already x/4 and the divisor sits two bits up.
  localparam int ITERATIONS = 5;
  localparam int QUOTIENT_BITS = 2 * ITERATIONS;
  localparam int RESIDUAL_BITS = PT_BITS + 3;
  localparam int ESTIMATE_BITS = 7;
  localparam int INTERVAL_BITS = 3;
  localparam int SHIFT_STAGES = 4;

  // Step counter codes
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_ALIGN = 3'd1;
  localparam logic [2:0] STEP_FIRST = 3'd2;
  localparam logic [2:0] STEP_LAST = 3'd6;
  localparam logic [2:0] STEP_CORRECT = 3'd7;

  // Selection table
  // Each row holds, for the eight divisor intervals 0.1000 to 0.1111, the lowest
  // residual estimate (in sixteenths) that selects the digit; the rows are the
  // thresholds of digits 2, 1, 0 and -1, and anything lower selects -2.
  localparam logic signed [ESTIMATE_BITS-1:0] LIMIT_PLUS_TWO [2**INTERVAL_BITS] = '{
    7'sd12, 7'sd14, 7'sd15, 7'sd16, 7'sd18, 7'sd20, 7'sd20, 7'sd24
  };
  localparam logic signed [ESTIMATE_BITS-1:0] LIMIT_PLUS_ONE [2**INTERVAL_BITS] = '{
    7'sd4, 7'sd4, 7'sd4, 7'sd4, 7'sd6, 7'sd6, 7'sd8, 7'sd8
  };
  localparam logic signed [ESTIMATE_BITS-1:0] LIMIT_ZERO [2**INTERVAL_BITS] = '{
    -7'sd4, -7'sd6, -7'sd6, -7'sd6, -7'sd8, -7'sd8, -7'sd8, -7'sd8
  };
  localparam logic signed [ESTIMATE_BITS-1:0] LIMIT_MINUS_ONE [2**INTERVAL_BITS] = '{
    -7'sd13, -7'sd15, -7'sd16, -7'sd18, -7'sd20, -7'sd20, -7'sd22, -7'sd24
  };

  logic [2:0] step;
  logic [PT_BITS-1:0] pt_held;
  logic [PT_BITS-1:0] divisor_normal;
  logic [RESIDUAL_BITS-1:0] dividend_normal;
  logic saturate_next;
  logic [PT_BITS-1:0] divisor;
  logic saturate;
  logic [RESIDUAL_BITS-1:0] residual_sum;
  logic [RESIDUAL_BITS-1:0] residual_carry;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [QUOTIENT_BITS-1:0] quotient_minus;
  logic iterating;
  logic [INTERVAL_BITS-1:0] interval;
  logic signed [ESTIMATE_BITS-1:0] estimate;
  logic signed [2:0] digit;
  logic subtract;
  logic [RESIDUAL_BITS-1:0] multiple;
  logic [RESIDUAL_BITS-1:0] shifted_sum;
  logic [RESIDUAL_BITS-1:0] shifted_carry;
  logic [RESIDUAL_BITS-2:0] majority;
  logic [RESIDUAL_BITS-1:0] residual_total;
  logic [QUOTIENT_BITS-1:0] quotient_final;

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (start) begin
      step <= STEP_ALIGN;
    end else if (step == STEP_CORRECT) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 3'd1;
    end
  end

  assign iterating = (step >= STEP_FIRST) && (step <= STEP_LAST);

  // Input register
  always_ff @(posedge clk) begin
    if (start) begin
      sum_out <= sum;
      pt_held <= pt;
    end
  end

  // Normalize divisor and dividend
  // Only the low residual bits of the sum are shifted. A sum that loses bits
  // here is at least twice pt, so its quotient is thrown away for saturation.
  always_comb begin
    divisor_normal = pt_held;
    dividend_normal = sum_out[RESIDUAL_BITS-1:0];
    for (int stage = SHIFT_STAGES - 1; stage >= 0; stage--) begin
      if ((divisor_normal >> (PT_BITS - (1 << stage))) == '0) begin
        divisor_normal = divisor_normal << (1 << stage);
        dividend_normal = dividend_normal << (1 << stage);
      end
    end
  end

  // Detect saturation
  assign saturate_next = (pt_held == '0) || (sum_out >= CONE_SUM_BITS'({pt_held, 1'b0}));

  // Select quotient digit
  assign interval = divisor[PT_BITS-2 -: INTERVAL_BITS];
  assign estimate = residual_sum[RESIDUAL_BITS-1 -: ESTIMATE_BITS] + residual_carry[RESIDUAL_BITS-1 -: ESTIMATE_BITS];

  always_comb begin
    if (estimate >= LIMIT_PLUS_TWO[interval]) begin
      digit = 3'sd2;
    end else if (estimate >= LIMIT_PLUS_ONE[interval]) begin
      digit = 3'sd1;
    end else if (estimate >= LIMIT_ZERO[interval]) begin
      digit = 3'sd0;
    end else if (estimate >= LIMIT_MINUS_ONE[interval]) begin
      digit = -3'sd1;
    end else begin
      digit = -3'sd2;
    end
  end

  // Form the divisor multiple
  // A positive digit subtracts: the multiple is inverted here and the missing
  // one enters as the free low bit of the carry vector.
  assign subtract = (digit > 3'sd0);

  always_comb begin
    case (digit)
      3'sd2,
      -3'sd2: multiple = {divisor, 3'b000};
      3'sd1,
      -3'sd1: multiple = {1'b0, divisor, 2'b00};
      default: multiple = '0;
    endcase
    multiple = multiple ^ {RESIDUAL_BITS{subtract}};
  end

  // Add in carry-save form
  assign shifted_sum = {residual_sum[RESIDUAL_BITS-3:0], 2'b00};
  assign shifted_carry = {residual_carry[RESIDUAL_BITS-3:0], 2'b00};
  assign majority = (shifted_sum[RESIDUAL_BITS-2:0] & shifted_carry[RESIDUAL_BITS-2:0])
                  | (shifted_sum[RESIDUAL_BITS-2:0] & multiple[RESIDUAL_BITS-2:0])
                  | (shifted_carry[RESIDUAL_BITS-2:0] & multiple[RESIDUAL_BITS-2:0]);

  // Residual and quotient registers
  always_ff @(posedge clk) begin
    if (step == STEP_ALIGN) begin
      divisor <= divisor_normal;
      saturate <= saturate_next;
      residual_sum <= dividend_normal;
      residual_carry <= '0;
      quotient <= '0;
      quotient_minus <= '1;
    end else if (iterating) begin
      residual_sum <= shifted_sum ^ shifted_carry ^ multiple;
      residual_carry <= {majority, subtract};
      quotient <= {(digit < 3'sd0) ? quotient_minus[QUOTIENT_BITS-3:0] : quotient[QUOTIENT_BITS-3:0], digit[1:0]};
      quotient_minus <= {(digit > 3'sd0) ? quotient[QUOTIENT_BITS-3:0] : quotient_minus[QUOTIENT_BITS-3:0], digit[1:0] - 2'd1};
    end
  end

  // Correct by the final residual sign
  assign residual_total = residual_sum + residual_carry;
  assign quotient_final = residual_total[RESIDUAL_BITS-1] ? quotient_minus : quotient;

  always_ff @(posedge clk) begin
    if (step == STEP_CORRECT) begin
      ratio <= saturate ? '1 : RATIO_BITS'(quotient_final >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (step == STEP_CORRECT);
    end
  end

  // Check start spacing
  // The counter is idle only from the correction edge on, so a start seen in
  // any other step came less than eight cycles after the one before. The
  // check waits for a reset copy that asserts at once, because the timed
  // reset keeps its power-up value for its first two edges.
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n && start) begin
      assert (step == STEP_IDLE);
    end
  end

endmodule
