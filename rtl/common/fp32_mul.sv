// FP32 multiplier

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int WIDTH = 48;
  localparam int LEVELS = 7;

  // Rows left after each level of 3:2 compressors, starting from 24
  function automatic int rows_after(int level);
    int rows;
    rows = 24;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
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

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = a[30:23] == 8'd255;
  assign b_top = b[30:23] == 8'd255;
  assign a_significand = {1'b1, a[22:0] | {23{a_top}}};
  assign b_significand = {1'b1, b[22:0] | {23{b_top}}};
  assign a_exponent = {a[30:24], a[23] & ~a_top};
  assign b_exponent = {b[30:24], b[23] & ~b_top};

  // Form the partial products and reduce them to two rows
  // The reduction runs in place: each 3:2 group writes rows that every
  // later group has already read.
  logic [WIDTH-1:0] rows [24];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    for (int i = 0; i < 24; i++) begin
      rows[i] = b_significand[i] ? WIDTH'(a_significand) << i : '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < 8; g++) begin
        if (g < rows_after(l) / 3) begin
          x = rows[3*g];
          y = rows[3*g+1];
          z = rows[3*g+2];
          rows[2*g] = x ^ y ^ z;
          rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int r = 0; r < 24; r++) begin
        if (r >= 3 * (rows_after(l) / 3) && r < rows_after(l)) begin
          rows[r - rows_after(l) / 3] = rows[r];
        end
      end
    end
  end

  // Register the two rows, the exponent and the sign
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [9:0]       exponent_sum;
  logic             sign;
  logic             zero;

  always_ff @(posedge clk) begin
    sum_row <= rows[0];
    carry_row <= rows[1];
    exponent_sum <= {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
    sign <= a[31] ^ b[31];
    zero <= a_zero | b_zero;
  end

  // Add with the rounding bit injected for both result positions
  logic [WIDTH-1:0] low_half_sum;
  logic [WIDTH-1:0] low_half_carry;
  logic [WIDTH-1:0] high_half_sum;
  logic [WIDTH-1:0] high_half_carry;
  logic [WIDTH-1:0] low_round;
  logic [WIDTH-1:0] high_round;

  assign low_half_sum = sum_row ^ carry_row ^ (WIDTH'(1) << 22);
  assign low_half_carry = ((sum_row & carry_row) | ((sum_row | carry_row) & (WIDTH'(1) << 22))) << 1;
  assign high_half_sum = sum_row ^ carry_row ^ (WIDTH'(1) << 23);
  assign high_half_carry = ((sum_row & carry_row) | ((sum_row | carry_row) & (WIDTH'(1) << 23))) << 1;
  assign low_round = low_half_sum + low_half_carry;
  assign high_round = high_half_sum + high_half_carry;

  // Detect exact ties without waiting for the carries
  // The low bits of sum_row + carry_row equal a constant K exactly when
  // every bit's sum bit matches the carry that K implies from below.
  logic [23:0] low_match;
  logic [23:0] high_match;
  logic        low_tie;
  logic        high_tie;

  for (genvar i = 0; i < 24; i++) begin : g_tie
    localparam logic [23:0] LOW_HALF = 24'h400000;
    localparam logic [23:0] HIGH_HALF = 24'h800000;

    if (i == 0) begin : g_first
      assign low_match[i] = (sum_row[0] ^ carry_row[0]) == LOW_HALF[0];
      assign high_match[i] = (sum_row[0] ^ carry_row[0]) == HIGH_HALF[0];
    end else begin : g_next
      logic generate_below;
      logic propagate_below;

      assign generate_below = sum_row[i-1] & carry_row[i-1];
      assign propagate_below = sum_row[i-1] | carry_row[i-1];
      assign low_match[i] = (sum_row[i] ^ carry_row[i] ^ LOW_HALF[i])
                            == (generate_below | (propagate_below & ~LOW_HALF[i-1]));
      assign high_match[i] = (sum_row[i] ^ carry_row[i] ^ HIGH_HALF[i])
                             == (generate_below | (propagate_below & ~HIGH_HALF[i-1]));
    end
  end

  assign low_tie = &low_match[22:0];
  assign high_tie = &high_match;

  // Check the range of both result positions ahead of the carry
  logic [9:0] exponent_next;
  logic       overflow_low;
  logic       overflow_high;
  logic       underflow_low;
  logic       underflow_high;

  assign exponent_next = exponent_sum + 10'd1;
  assign overflow_low = ~exponent_sum[9] & (exponent_sum[8] | (exponent_sum[7:0] == 8'd255));
  assign overflow_high = ~exponent_next[9] & (exponent_next[8] | (exponent_next[7:0] == 8'd255));
  assign underflow_low = exponent_sum[9] | (exponent_sum == 10'd0);
  assign underflow_high = exponent_next[9] | (exponent_next == 10'd0);

  // Select the result position, break ties to even
  logic        carry_out;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign carry_out = low_round[47];
  assign fraction = carry_out ? {high_round[46:25], high_round[24] & ~high_tie}
                              : {low_round[45:24], low_round[23] & ~low_tie};
  assign exponent = carry_out ? exponent_next[7:0] : exponent_sum[7:0];
  assign overflow = carry_out ? overflow_high : overflow_low;
  assign underflow = carry_out ? underflow_high : underflow_low;

  // Apply the range rules
  always_ff @(posedge clk) begin
    if (zero || underflow) begin
      product <= 32'd0;
    end else if (overflow) begin
      product <= {sign, 31'h7F7FFFFF};
    end else begin
      product <= {sign, exponent, fraction};
    end
  end

endmodule
