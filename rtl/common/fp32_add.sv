// FP32 adder

module fp32_add #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Unpack, subnormals as zero, exponent 255 as the largest finite value
  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = a[30:23] == 8'd255;
  assign b_top = b[30:23] == 8'd255;
  assign a_significand = {~a_zero, (a[22:0] & {23{~a_zero}}) | {23{a_top}}};
  assign b_significand = {~b_zero, (b[22:0] & {23{~b_zero}}) | {23{b_top}}};
  assign a_exponent = {a[30:24], a[23] & ~a_top};
  assign b_exponent = {b[30:24], b[23] & ~b_top};
  assign subtract = a[31] ^ b[31];

  // Compare exponents both ways
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic       a_larger;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_larger = ~a_minus_b[8];

  // Align both significands, as either may be the smaller
  // The shifters take the low five bits of the distance, which settle
  // first. A distance of 32 or more clears the result afterwards and
  // leaves a nonzero significand in the sticky bit.
  logic        b_far;
  logic        a_far;
  logic [25:0] b_aligned;
  logic [25:0] a_aligned;
  logic [23:0] b_lost;
  logic [23:0] a_lost;
  logic        b_sticky;
  logic        a_sticky;

  assign b_far = a_minus_b[7:5] != 3'd0;
  assign a_far = b_minus_a[7:5] != 3'd0;
  assign b_aligned = b_far ? 26'd0 : {b_significand, 2'b00} >> a_minus_b[4:0];
  assign a_aligned = a_far ? 26'd0 : {a_significand, 2'b00} >> b_minus_a[4:0];

  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign b_lost[i] = b_significand[i] & (b_far | (5'(i + 2) < a_minus_b[4:0]));
    assign a_lost[i] = a_significand[i] & (a_far | (5'(i + 2) < b_minus_a[4:0]));
  end

  assign b_sticky = |b_lost;
  assign a_sticky = |a_lost;

  // Order the far path operands
  // The smaller operand carries guard, round and sticky bits, and is
  // inverted for a subtraction so that the next stage only adds.
  logic [26:0] small_extended;
  logic [28:0] small_operand;

  assign small_extended = a_larger ? {b_aligned, b_sticky} : {a_aligned, a_sticky};
  assign small_operand = subtract ? ~{2'b00, small_extended} : {2'b00, small_extended};

  // Subtract in the near path for exponents within one
  // The difference is in units of half the larger operand's last place.
  logic [24:0] near_equal;
  logic [24:0] near_equal_swapped;
  logic [25:0] near_a_above;
  logic [25:0] near_b_above;
  logic        exponent_equal;
  logic        a_above_by_one;
  logic        b_above_by_one;

  assign near_equal = {1'b0, a_significand} - {1'b0, b_significand};
  assign near_equal_swapped = {1'b0, b_significand} - {1'b0, a_significand};
  assign near_a_above = {1'b0, a_significand, 1'b0} - {2'b00, b_significand};
  assign near_b_above = {1'b0, b_significand, 1'b0} - {2'b00, a_significand};
  assign exponent_equal = a_exponent == b_exponent;

  // Detect exponents one apart without waiting for the subtraction
  // x - y = 1 exactly when x + ~y is 0 modulo 256, and that sum is zero
  // when every bit's half sum equals the carry the bit below must send.
  logic [7:0] a_above_match;
  logic [7:0] b_above_match;

  for (genvar i = 0; i < 8; i++) begin : g_above
    if (i == 0) begin : g_first
      assign a_above_match[i] = a_exponent[0] ^ b_exponent[0];
      assign b_above_match[i] = a_exponent[0] ^ b_exponent[0];
    end else begin : g_next
      assign a_above_match[i] = (a_exponent[i] ^ ~b_exponent[i]) == (a_exponent[i-1] | ~b_exponent[i-1]);
      assign b_above_match[i] = (b_exponent[i] ^ ~a_exponent[i]) == (b_exponent[i-1] | ~a_exponent[i-1]);
    end
  end

  assign a_above_by_one = &a_above_match;
  assign b_above_by_one = &b_above_match;

  // Choose the near result, or the far path when nothing cancels
  // For equal exponents both differences are kept, and the next stage
  // takes the positive one, which keeps the late sign off 23 multiplexers.
  logic [23:0] near_difference;
  logic        near_swap;
  logic        near_sign;
  logic        near_used;

  assign near_difference = exponent_equal ? {near_equal[22:0], 1'b0}
                         : b_above_by_one ? near_b_above[23:0]
                         : near_a_above[23:0];
  assign near_swap = exponent_equal & near_equal[24];
  assign near_sign = exponent_equal ? (near_equal[24] ? b[31] : a[31])
                   : b_above_by_one ? b[31]
                   : a[31];
  assign near_used = exponent_equal | (a_above_by_one & ~near_a_above[24]) | (b_above_by_one & ~near_b_above[24]);

  // Register the first stage
  logic [23:0] large_significand_q;
  logic [28:0] small_operand_q;
  logic [7:0]  large_exponent_q;
  logic        large_sign_q;
  logic        subtract_q;
  logic [23:0] near_difference_q;
  logic [22:0] near_swapped_q;
  logic        near_swap_q;
  logic        near_sign_q;
  logic        near_used_q;

  always_ff @(posedge clk) begin
    large_significand_q <= a_larger ? a_significand : b_significand;
    small_operand_q <= small_operand;
    large_exponent_q <= a_larger ? a_exponent : b_exponent;
    large_sign_q <= a_larger ? a[31] : b[31];
    subtract_q <= subtract;
    near_difference_q <= near_difference;
    near_swapped_q <= near_equal_swapped[22:0];
    near_swap_q <= near_swap;
    near_sign_q <= near_sign;
    near_used_q <= near_used & subtract;
  end

  // Add in the far path with the rounding bit injected for each position
  // The three sums round at the carry, normal and one-left positions.
  // A subtraction's +1 of the two's complement rides in the same constant.
  logic [28:0] large_extended;
  logic [28:0] round_carry;
  logic [28:0] round_normal;
  logic [28:0] round_left;

  assign large_extended = {2'b00, large_significand_q, 3'b000};

  always_comb begin
    logic [28:0] constant;
    logic [28:0] half_sum;
    logic [28:0] half_carry;

    constant = 29'd8 + {28'd0, subtract_q};
    half_sum = large_extended ^ small_operand_q ^ constant;
    half_carry = ((large_extended & small_operand_q) | ((large_extended | small_operand_q) & constant)) << 1;
    round_carry = half_sum + half_carry;

    constant = 29'd4 + {28'd0, subtract_q};
    half_sum = large_extended ^ small_operand_q ^ constant;
    half_carry = ((large_extended & small_operand_q) | ((large_extended | small_operand_q) & constant)) << 1;
    round_normal = half_sum + half_carry;

    constant = 29'd2 + {28'd0, subtract_q};
    half_sum = large_extended ^ small_operand_q ^ constant;
    half_carry = ((large_extended & small_operand_q) | ((large_extended | small_operand_q) & constant)) << 1;
    round_left = half_sum + half_carry;
  end

  // Check the range of every far result position ahead of the sum
  logic       left_underflow;
  logic       normal_underflow;
  logic       carry_overflow;
  logic       double_carry_overflow;
  logic [7:0] exponent_plus_two;
  logic [7:0] exponent_plus_one;
  logic [7:0] exponent_minus_one;

  assign exponent_plus_two = large_exponent_q + 8'd2;
  assign exponent_plus_one = large_exponent_q + 8'd1;
  assign exponent_minus_one = large_exponent_q - 8'd1;
  assign left_underflow = large_exponent_q <= 8'd1;
  assign normal_underflow = large_exponent_q == 8'd0;
  assign carry_overflow = large_exponent_q >= 8'd254;
  assign double_carry_overflow = large_exponent_q >= 8'd253;

  // Select the far result position, break ties to even
  // The carry position rounds up to 2^28 only from a significand of all
  // ones, and the fraction is then zero two binades up.
  logic        carry_position;
  logic        double_carry;
  logic        normal_position;
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic        far_zero;
  logic        far_saturate;

  assign carry_position = round_normal[27];
  assign double_carry = round_carry[28];
  assign normal_position = round_left[26];
  assign far_fraction = carry_position ? (double_carry ? 23'd0
                                          : {round_carry[26:5], round_carry[4] & (round_carry[3:0] != 4'd0)})
                      : normal_position ? {round_normal[25:4], round_normal[3] & (round_normal[2:0] != 3'd0)}
                      : {round_left[24:3], round_left[2] & (round_left[1:0] != 2'd0)};
  assign far_exponent = carry_position ? (double_carry ? exponent_plus_two : exponent_plus_one)
                      : normal_position ? large_exponent_q
                      : exponent_minus_one;
  assign far_zero = ~carry_position & (normal_position ? normal_underflow : left_underflow);
  assign far_saturate = carry_position & (double_carry ? double_carry_overflow : carry_overflow);

  // Normalize the near difference, which is exact
  logic [23:0] near_value;
  logic [4:0]  near_zeros;
  logic [23:0] near_normalized;
  logic [8:0]  near_exponent;
  logic        near_zero;

  assign near_value = near_swap_q ? {near_swapped_q, 1'b0} : near_difference_q;

  always_comb begin
    near_zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (near_value[i]) begin
        near_zeros = 5'(23 - i);
      end
    end
  end

  assign near_normalized = near_value << near_zeros;
  assign near_exponent = {1'b0, large_exponent_q} - 9'd1 - {4'd0, near_zeros};
  assign near_zero = near_value == 24'd0 || near_exponent[8] || near_exponent == 9'd0;

  // Merge the paths and apply the range rules
  logic        result_sign;
  logic [22:0] result_fraction;
  logic [7:0]  result_exponent;
  logic        result_zero;
  logic        result_saturate;

  assign result_sign = near_used_q ? near_sign_q : large_sign_q;
  assign result_fraction = near_used_q ? near_normalized[22:0] : far_fraction;
  assign result_exponent = near_used_q ? near_exponent[7:0] : far_exponent;
  assign result_zero = near_used_q ? near_zero : far_zero;
  assign result_saturate = ~near_used_q & far_saturate;

  if (STAGES == 2) begin : g_two_stages
    always_ff @(posedge clk) begin
      if (result_zero) begin
        sum <= 32'd0;
      end else if (result_saturate) begin
        sum <= {result_sign, 31'h7F7FFFFF};
      end else begin
        sum <= {result_sign, result_exponent, result_fraction};
      end
    end
  end else begin : g_three_stages
    // Register the compared operands and the near difference
    // The third stage takes the unpacked operands and the near path from
    // the first stage above, then aligns, normalizes the near difference,
    // and adds in the far path one stage later.
    logic [23:0] large_significand_1;
    logic [23:0] small_significand_1;
    logic [4:0]  distance_1;
    logic        small_far_1;
    logic [7:0]  large_exponent_1;
    logic        large_sign_1;
    logic        subtract_1;
    logic [23:0] near_difference_1;
    logic [22:0] near_swapped_1;
    logic        near_swap_1;
    logic        near_sign_1;
    logic        near_used_1;

    always_ff @(posedge clk) begin
      large_significand_1 <= a_larger ? a_significand : b_significand;
      small_significand_1 <= a_larger ? b_significand : a_significand;
      distance_1 <= a_larger ? a_minus_b[4:0] : b_minus_a[4:0];
      small_far_1 <= a_larger ? b_far : a_far;
      large_exponent_1 <= a_larger ? a_exponent : b_exponent;
      large_sign_1 <= a_larger ? a[31] : b[31];
      subtract_1 <= subtract;
      near_difference_1 <= near_difference;
      near_swapped_1 <= near_equal_swapped[22:0];
      near_swap_1 <= near_swap;
      near_sign_1 <= near_sign;
      near_used_1 <= near_used & subtract;
    end

    // Align the smaller operand and take its sticky bit
    logic [25:0] small_aligned;
    logic [23:0] small_lost;
    logic [26:0] small_extended_2;
    logic [28:0] small_operand_2;

    assign small_aligned = small_far_1 ? 26'd0 : {small_significand_1, 2'b00} >> distance_1;

    for (genvar i = 0; i < 24; i++) begin : g_small_lost
      assign small_lost[i] = small_significand_1[i] & (small_far_1 | (5'(i + 2) < distance_1));
    end

    assign small_extended_2 = {small_aligned, |small_lost};
    assign small_operand_2 = subtract_1 ? ~{2'b00, small_extended_2} : {2'b00, small_extended_2};

    // Normalize the near difference
    logic [23:0] near_value_2;
    logic [4:0]  near_zeros_2;
    logic [23:0] near_normalized_2;
    logic [8:0]  near_exponent_2;

    assign near_value_2 = near_swap_1 ? {near_swapped_1, 1'b0} : near_difference_1;

    always_comb begin
      near_zeros_2 = 5'd0;
      for (int i = 0; i < 24; i++) begin
        if (near_value_2[i]) begin
          near_zeros_2 = 5'(23 - i);
        end
      end
    end

    assign near_normalized_2 = near_value_2 << near_zeros_2;
    assign near_exponent_2 = {1'b0, large_exponent_1} - 9'd1 - {4'd0, near_zeros_2};

    // Register the second stage
    logic [23:0] large_significand_2;
    logic [28:0] small_operand_3;
    logic [7:0]  large_exponent_2;
    logic        large_sign_2;
    logic        subtract_2;
    logic [22:0] near_fraction_2;
    logic [7:0]  near_exponent_3;
    logic        near_zero_2;
    logic        near_sign_2;
    logic        near_used_2;

    always_ff @(posedge clk) begin
      large_significand_2 <= large_significand_1;
      small_operand_3 <= small_operand_2;
      large_exponent_2 <= large_exponent_1;
      large_sign_2 <= large_sign_1;
      subtract_2 <= subtract_1;
      near_fraction_2 <= near_normalized_2[22:0];
      near_exponent_3 <= near_exponent_2[7:0];
      near_zero_2 <= near_value_2 == 24'd0 || near_exponent_2[8] || near_exponent_2 == 9'd0;
      near_sign_2 <= near_sign_1;
      near_used_2 <= near_used_1;
    end

    // Add in the far path, as in the two-stage form
    logic [28:0] far_large;
    logic [28:0] far_carry_sum;
    logic [28:0] far_normal_sum;
    logic [28:0] far_left_sum;

    assign far_large = {2'b00, large_significand_2, 3'b000};

    always_comb begin
      logic [28:0] constant;
      logic [28:0] half_sum;
      logic [28:0] half_carry;

      constant = 29'd8 + {28'd0, subtract_2};
      half_sum = far_large ^ small_operand_3 ^ constant;
      half_carry = ((far_large & small_operand_3) | ((far_large | small_operand_3) & constant)) << 1;
      far_carry_sum = half_sum + half_carry;

      constant = 29'd4 + {28'd0, subtract_2};
      half_sum = far_large ^ small_operand_3 ^ constant;
      half_carry = ((far_large & small_operand_3) | ((far_large | small_operand_3) & constant)) << 1;
      far_normal_sum = half_sum + half_carry;

      constant = 29'd2 + {28'd0, subtract_2};
      half_sum = far_large ^ small_operand_3 ^ constant;
      half_carry = ((far_large & small_operand_3) | ((far_large | small_operand_3) & constant)) << 1;
      far_left_sum = half_sum + half_carry;
    end

    // Select the far result position and merge the paths
    logic        far_carry;
    logic        far_double;
    logic        far_normal;
    logic [22:0] far_result_fraction;
    logic [7:0]  far_result_exponent;
    logic        far_result_zero;
    logic        far_result_saturate;

    assign far_carry = far_normal_sum[27];
    assign far_double = far_carry_sum[28];
    assign far_normal = far_left_sum[26];
    assign far_result_fraction = far_carry ? (far_double ? 23'd0
                                   : {far_carry_sum[26:5], far_carry_sum[4] & (far_carry_sum[3:0] != 4'd0)})
                               : far_normal ? {far_normal_sum[25:4], far_normal_sum[3] & (far_normal_sum[2:0] != 3'd0)}
                               : {far_left_sum[24:3], far_left_sum[2] & (far_left_sum[1:0] != 2'd0)};
    assign far_result_exponent = far_carry ? (far_double ? large_exponent_2 + 8'd2 : large_exponent_2 + 8'd1)
                               : far_normal ? large_exponent_2
                               : large_exponent_2 - 8'd1;
    assign far_result_zero = ~far_carry & (far_normal ? large_exponent_2 == 8'd0 : large_exponent_2 <= 8'd1);
    assign far_result_saturate = far_carry & (far_double ? large_exponent_2 >= 8'd253 : large_exponent_2 >= 8'd254);

    always_ff @(posedge clk) begin
      if (near_used_2 ? near_zero_2 : far_result_zero) begin
        sum <= 32'd0;
      end else if (~near_used_2 & far_result_saturate) begin
        sum <= {large_sign_2, 31'h7F7FFFFF};
      end else if (near_used_2) begin
        sum <= {near_sign_2, near_exponent_3, near_fraction_2};
      end else begin
        sum <= {large_sign_2, far_result_exponent, far_result_fraction};
      end
    end
  end

endmodule
