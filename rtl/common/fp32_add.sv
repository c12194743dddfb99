// FP32 adder

module fp32_add #(
  parameter int STAGES = 2,
  // With 0, the three-stage form leaves its last register to the user
  parameter bit REGISTER_OUTPUT = 1
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Add in a parallel prefix tree
  // Synthesis maps a plain + or - to a slower carry network, so the
  // three-stage form spells out a Kogge-Stone tree.
  function automatic logic [28:0] prefix_add(input logic [28:0] x, input logic [28:0] y, input logic carry_in);
    logic [28:0] generate_bits;
    logic [28:0] propagate_bits;
    logic [28:0] carries;

    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 29; span = span * 2) begin
      for (int i = 28; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    carries = {generate_bits[27:0], carry_in};
    return x ^ y ^ carries;
  endfunction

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
    // Register the ordered operands
    // The first stage only compares exponents and orders the operands. The
    // near path subtracts in the second stage, beside the alignment.
    logic [23:0] large_significand_1;
    logic [23:0] small_significand_1;
    logic [4:0]  distance_1;
    logic        small_far_1;
    logic [7:0]  large_exponent_1;
    logic        large_sign_1;
    logic        subtract_1;
    logic        exponent_equal_1;
    logic        exponent_one_1;

    // Compare exponents both ways in prefix trees
    logic [8:0] a_exponent_above;
    logic [8:0] b_exponent_above;
    logic       a_exponent_larger;

    assign a_exponent_above = 9'(prefix_add(29'(a_exponent), ~29'(b_exponent), 1'b1));
    assign b_exponent_above = 9'(prefix_add(29'(b_exponent), ~29'(a_exponent), 1'b1));
    assign a_exponent_larger = ~a_exponent_above[8];

    always_ff @(posedge clk) begin
      large_significand_1 <= a_exponent_larger ? a_significand : b_significand;
      small_significand_1 <= a_exponent_larger ? b_significand : a_significand;
      distance_1 <= a_exponent_larger ? a_exponent_above[4:0] : b_exponent_above[4:0];
      small_far_1 <= a_exponent_larger ? a_exponent_above[7:5] != 3'd0 : b_exponent_above[7:5] != 3'd0;
      large_exponent_1 <= a_exponent_larger ? a_exponent : b_exponent;
      large_sign_1 <= a_exponent_larger ? a[31] : b[31];
      subtract_1 <= subtract;
      exponent_equal_1 <= exponent_equal;
      exponent_one_1 <= a_above_by_one | b_above_by_one;
    end

    // Align the smaller operand and take its sticky bit
    logic [25:0] small_aligned;
    logic [23:0] small_lost;
    logic [26:0] small_extended_2;

    assign small_aligned = small_far_1 ? 26'd0 : {small_significand_1, 2'b00} >> distance_1;

    for (genvar i = 0; i < 24; i++) begin : g_small_lost
      assign small_lost[i] = small_significand_1[i] & (small_far_1 | (5'(i + 2) < distance_1));
    end

    assign small_extended_2 = {small_aligned, |small_lost};

    // Subtract in the near path
    // With equal exponents both differences are formed and the positive
    // one kept, and one apart the difference is always positive.
    // The three are Kogge-Stone trees with their generate levels kept, as
    // the far sums below are.
    logic [24:0]      equal_difference;
    logic [24:0]      equal_swapped;
    logic [25:0]      one_difference;
    logic [2:0][25:0] near_minuends;
    logic [2:0][25:0] near_subtrahends;
    logic [2:0][25:0] near_differences;

    assign near_minuends[0] = 26'(large_significand_1);
    assign near_subtrahends[0] = 26'(small_significand_1);
    assign near_minuends[1] = 26'(small_significand_1);
    assign near_subtrahends[1] = 26'(large_significand_1);
    assign near_minuends[2] = {1'b0, large_significand_1, 1'b0};
    assign near_subtrahends[2] = 26'(small_significand_1);

    for (genvar k = 0; k < 3; k++) begin : g_near_difference
      logic [25:0] inverted;
      logic [25:0] propagate_bits [6];
      (* keep *) logic [25:0] generate_bits [6];

      assign inverted = ~near_subtrahends[k];
      assign generate_bits[0] = (near_minuends[k] & inverted) | {25'd0, near_minuends[k][0] ^ inverted[0]};
      assign propagate_bits[0] = near_minuends[k] ^ inverted;

      for (genvar level = 0; level < 5; level++) begin : g_level
        for (genvar i = 0; i < 26; i++) begin : g_bit
          if (i >= (1 << level)) begin : g_merge
            assign generate_bits[level + 1][i] = generate_bits[level][i]
                                               | (propagate_bits[level][i] & generate_bits[level][i - (1 << level)]);
            assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - (1 << level)];
          end else begin : g_pass
            assign generate_bits[level + 1][i] = generate_bits[level][i];
            assign propagate_bits[level + 1][i] = propagate_bits[level][i];
          end
        end
      end

      assign near_differences[k] = propagate_bits[0] ^ {generate_bits[5][24:0], 1'b1};
    end

    assign equal_difference = near_differences[0][24:0];
    assign equal_swapped = near_differences[1][24:0];
    assign one_difference = near_differences[2];

    // Half-add the far path's operands
    // The rounding constants touch only the low four bits, so the third
    // stage's 3:2 step needs no more than this half sum and carry.
    logic [28:0] far_large_1;
    logic [28:0] far_small_1;

    assign far_large_1 = {2'b00, large_significand_1, 3'b000};
    assign far_small_1 = subtract_1 ? ~{2'b00, small_extended_2} : {2'b00, small_extended_2};

    // Register the aligned operands, the near difference and the exponents
    // Every exponent the third stage may pick, and its range flags, are
    // formed here so that the third stage only selects. Bit z of the near
    // path's underflow flags is set when z leading zeros leave no normal
    // exponent.
    logic [28:0] far_half_sum_2;
    logic [28:0] far_half_carry_2;
    logic        large_sign_2;
    logic        subtract_2;
    logic [7:0]  exponent_2;
    logic [7:0]  exponent_plus_one_2;
    logic [7:0]  exponent_plus_two_2;
    logic [7:0]  exponent_minus_one_2;
    logic        left_underflow_2;
    logic        normal_underflow_2;
    logic        carry_overflow_2;
    logic        double_overflow_2;
    logic [23:0] near_value_2;
    logic [24:0] near_underflow_2;
    logic        near_sign_2;
    logic        near_used_2;

    always_ff @(posedge clk) begin
      far_half_sum_2 <= far_large_1 ^ far_small_1;
      far_half_carry_2 <= far_large_1 & far_small_1;
      large_sign_2 <= large_sign_1;
      subtract_2 <= subtract_1;
      exponent_2 <= large_exponent_1;
      exponent_plus_one_2 <= large_exponent_1 + 8'd1;
      exponent_plus_two_2 <= large_exponent_1 + 8'd2;
      exponent_minus_one_2 <= large_exponent_1 - 8'd1;
      left_underflow_2 <= large_exponent_1 <= 8'd1;
      normal_underflow_2 <= large_exponent_1 == 8'd0;
      carry_overflow_2 <= large_exponent_1 >= 8'd254;
      double_overflow_2 <= large_exponent_1 >= 8'd253;
      if (!exponent_equal_1) begin
        near_value_2 <= one_difference[23:0];
      end else if (equal_difference[24]) begin
        near_value_2 <= {equal_swapped[22:0], 1'b0};
      end else begin
        near_value_2 <= {equal_difference[22:0], 1'b0};
      end
      for (int z = 0; z < 25; z++) begin
        near_underflow_2[z] <= large_exponent_1 <= 8'(z + 1);
      end
      near_sign_2 <= large_sign_1 ^ (exponent_equal_1 & equal_difference[24]);
      near_used_2 <= subtract_1 & (exponent_equal_1 | (exponent_one_1 & ~one_difference[24]));
    end

    // Count the near difference's leading zeros in a tree
    // Pairs of bits merge into groups of 4, 8, 16 and 32. The low byte of
    // padding ends the count at 24 for a zero difference. The levels are
    // kept, as the trees of the adds are.
    logic [31:0] near_padded;
    logic [4:0]  near_zeros_3;

    assign near_padded = {near_value_2, 8'h80};

    for (genvar level = 0; level < 5; level++) begin : g_near_level
      (* keep *) logic [(16 >> level)-1:0]      found;
      (* keep *) logic [(16 >> level)-1:0][4:0] count;

      for (genvar i = 0; i < (16 >> level); i++) begin : g_group
        if (level == 0) begin : g_pair
          assign found[i] = near_padded[2*i+1] | near_padded[2*i];
          assign count[i] = {4'd0, ~near_padded[2*i+1]};
        end else begin : g_merge
          assign found[i] = g_near_level[level - 1].found[2*i+1] | g_near_level[level - 1].found[2*i];
          assign count[i] = g_near_level[level - 1].found[2*i+1] ? g_near_level[level - 1].count[2*i+1]
                          : g_near_level[level - 1].count[2*i] | (5'd1 << level);
        end
      end
    end

    assign near_zeros_3 = g_near_level[4].count[0];

    // Normalize the near difference, which is exact
    logic [23:0] near_normalized_3;
    logic [8:0]  near_exponent_3;
    logic        near_zero_3;

    assign near_normalized_3 = near_value_2 << near_zeros_3;

    // Subtract the zeros from the exponent in a kept tree
    // The exponent is e - 1 - zeros, which is e + ~zeros in nine bits.
    logic [8:0] near_exponent_addend;
    logic [8:0] near_exponent_propagate [5];
    (* keep *) logic [8:0] near_exponent_generate [5];

    assign near_exponent_addend = {4'hF, ~near_zeros_3};
    assign near_exponent_generate[0] = {1'b0, exponent_2} & near_exponent_addend;
    assign near_exponent_propagate[0] = {1'b0, exponent_2} ^ near_exponent_addend;

    for (genvar level = 0; level < 4; level++) begin : g_near_exponent_level
      for (genvar i = 0; i < 9; i++) begin : g_bit
        if (i >= (1 << level)) begin : g_merge
          assign near_exponent_generate[level + 1][i] = near_exponent_generate[level][i]
              | (near_exponent_propagate[level][i] & near_exponent_generate[level][i - (1 << level)]);
          assign near_exponent_propagate[level + 1][i] = near_exponent_propagate[level][i]
              & near_exponent_propagate[level][i - (1 << level)];
        end else begin : g_pass
          assign near_exponent_generate[level + 1][i] = near_exponent_generate[level][i];
          assign near_exponent_propagate[level + 1][i] = near_exponent_propagate[level][i];
        end
      end
    end

    assign near_exponent_3 = near_exponent_propagate[0] ^ {near_exponent_generate[4][7:0], 1'b0};
    assign near_zero_3 = near_value_2 == 24'd0 || near_underflow_2[near_zeros_3];

    // Add in the far path, one sum for each rounding position
    // Each sum is a Kogge-Stone tree whose levels of generate bits are
    // kept, because synthesis folds a tree back into a carry chain when
    // its target period leaves room, and the chain then misses once
    // placed.
    logic [2:0][28:0] far_sums;
    logic [28:0]      far_carry_sum;
    logic [28:0]      far_normal_sum;
    logic [28:0]      far_left_sum;

    for (genvar k = 0; k < 3; k++) begin : g_far_sum
      logic [28:0] constant;
      logic [28:0] half_sum;
      logic [28:0] half_carry;
      logic [28:0] propagate_bits [6];
      (* keep *) logic [28:0] generate_bits [6];

      // Round at bit 3 - k, with a subtraction's +1 in the same constant
      assign constant = (29'd8 >> k) + {28'd0, subtract_2};
      assign half_sum = far_half_sum_2 ^ constant;
      assign half_carry = (far_half_carry_2 | ((far_half_sum_2 | far_half_carry_2) & constant)) << 1;

      assign generate_bits[0] = half_sum & half_carry;
      assign propagate_bits[0] = half_sum ^ half_carry;

      for (genvar level = 0; level < 5; level++) begin : g_level
        for (genvar i = 0; i < 29; i++) begin : g_bit
          if (i >= (1 << level)) begin : g_merge
            assign generate_bits[level + 1][i] = generate_bits[level][i]
                                               | (propagate_bits[level][i] & generate_bits[level][i - (1 << level)]);
            assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - (1 << level)];
          end else begin : g_pass
            assign generate_bits[level + 1][i] = generate_bits[level][i];
            assign propagate_bits[level + 1][i] = propagate_bits[level][i];
          end
        end
      end

      assign far_sums[k] = propagate_bits[0] ^ {generate_bits[5][27:0], 1'b0};
    end

    assign far_carry_sum = far_sums[0];
    assign far_normal_sum = far_sums[1];
    assign far_left_sum = far_sums[2];

    // Select the far result position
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
    assign far_result_exponent = far_carry ? (far_double ? exponent_plus_two_2 : exponent_plus_one_2)
                               : far_normal ? exponent_2
                               : exponent_minus_one_2;
    assign far_result_zero = ~far_carry & (far_normal ? normal_underflow_2 : left_underflow_2);
    assign far_result_saturate = far_carry & (far_double ? double_overflow_2 : carry_overflow_2);

    // Merge the paths and apply the range rules
    logic [31:0] result;

    always_comb begin
      if (near_used_2 ? near_zero_3 : far_result_zero) begin
        result = 32'd0;
      end else if (~near_used_2 & far_result_saturate) begin
        result = {large_sign_2, 31'h7F7FFFFF};
      end else if (near_used_2) begin
        result = {near_sign_2, near_exponent_3[7:0], near_normalized_3[22:0]};
      end else begin
        result = {large_sign_2, far_result_exponent, far_result_fraction};
      end
    end

    if (REGISTER_OUTPUT) begin : g_output_register
      always_ff @(posedge clk) begin
        sum <= result;
      end
    end else begin : g_output_open
      assign sum = result;
    end
  end

endmodule
