// Reciprocal square root

module rsqrt (
  input  logic              clk,
  input  logic [31:0]       value,
  output logic [23:0]       scale_m,
  output logic signed [7:0] scale_f
);

  localparam int WIDTH = 49;
  localparam int LEVELS = 7;
  // The multiply takes three cycles: four levels, three levels with the
  // low carry, then the high add
  localparam int SPLIT_LEVEL = 4;
  localparam int SPLIT_ROWS = 6;

  // Rows left after each level of 3:2 compressors, starting from 24
  function automatic int rows_after(int level);
    int rows;
    rows = 24;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Unpack, exponent 255 as the largest finite value
  logic       top;
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic       odd;
  logic [8:0] exponent_offset;

  assign top = value[30:23] == 8'd255;
  assign exponent = {value[30:24], value[23] & ~top};
  assign fraction = value[22:0] | {23{top}};

  // Split the exponent into parity and halved exponent
  // An even biased exponent is an odd unbiased one, and then t = 2 x 1.m.
  // In both cases f = (128 - e) / 2, rounded down, which is bits 8 to 1
  // of the 9-bit difference.
  assign odd = ~exponent[0];
  assign exponent_offset = 9'd128 - {1'b0, exponent};

  // Look up the seed
  logic [24:0] a_value;
  logic [23:0] c_value;

  rsqrt_seed_table u_seed_table (
    .index   ({odd, fraction[22:17]}),
    .a_value (a_value),
    .c_value (c_value)
  );

  // Register the seed, t and f
  logic [24:0]       a_value_1;
  logic [23:0]       c_value_1;
  logic [24:0]       t_value_1;
  logic signed [7:0] scale_f_1;
  logic              zero_1;

  always_ff @(posedge clk) begin
    a_value_1 <= a_value;
    c_value_1 <= c_value;
    t_value_1 <= odd ? {1'b1, fraction, 1'b0} : {2'b01, fraction};
    scale_f_1 <= exponent_offset[8:1];
    zero_1 <= value[31] | (value[30:23] == 8'd0);
  end

  // Form the partial products and reduce them to six rows
  // The reduction runs in place: each 3:2 group writes rows that every
  // later group has already read.
  logic [WIDTH-1:0] rows [24];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    for (int i = 0; i < 24; i++) begin
      rows[i] = c_value_1[i] ? WIDTH'(t_value_1) << i : '0;
    end
    for (int l = 0; l < SPLIT_LEVEL; l++) begin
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

  // Register the six rows
  logic [WIDTH-1:0]  middle_rows_2 [SPLIT_ROWS];
  logic [24:0]       a_value_2;
  logic signed [7:0] scale_f_2;
  logic              zero_2;

  always_ff @(posedge clk) begin
    for (int r = 0; r < SPLIT_ROWS; r++) begin
      middle_rows_2[r] <= rows[r];
    end
    a_value_2 <= a_value_1;
    scale_f_2 <= scale_f_1;
    zero_2 <= zero_1;
  end

  // Reduce the six rows to two
  logic [WIDTH-1:0] last_rows [SPLIT_ROWS];

  always_comb begin
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    for (int r = 0; r < SPLIT_ROWS; r++) begin
      last_rows[r] = middle_rows_2[r];
    end
    for (int l = SPLIT_LEVEL; l < LEVELS; l++) begin
      for (int g = 0; g < SPLIT_ROWS / 3; g++) begin
        if (g < rows_after(l) / 3) begin
          x = last_rows[3*g];
          y = last_rows[3*g+1];
          z = last_rows[3*g+2];
          last_rows[2*g] = x ^ y ^ z;
          last_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int r = 0; r < SPLIT_ROWS; r++) begin
        if (r >= 3 * (rows_after(l) / 3) && r < rows_after(l)) begin
          last_rows[r - rows_after(l) / 3] = last_rows[r];
        end
      end
    end
  end

  // Add the low 23 bits for their carry alone
  // Only bits 48 to 23 of the product are kept, so the high part is added
  // in the next stage with this carry.
  logic [23:0]       low_sum;
  logic [25:0]       sum_row_3;
  logic [25:0]       carry_row_3;
  logic              low_carry_3;
  logic [24:0]       a_value_3;
  logic signed [7:0] scale_f_3;
  logic              zero_3;

  assign low_sum = {1'b0, last_rows[0][22:0]} + {1'b0, last_rows[1][22:0]};

  always_ff @(posedge clk) begin
    sum_row_3 <= last_rows[0][48:23];
    carry_row_3 <= last_rows[1][48:23];
    low_carry_3 <= low_sum[23];
    a_value_3 <= a_value_2;
    scale_f_3 <= scale_f_2;
    zero_3 <= zero_2;
  end

  // Add the high part, P = (T x C) >> 23, and subtract, y1 = A - P
  // Both are Kogge-Stone trees whose levels of generate bits are kept,
  // because synthesis folds a tree back into a carry chain when its target
  // period leaves room, and the chain then misses once placed.
  logic [25:0]       product_4;
  logic [24:0]       a_value_4;
  logic signed [7:0] scale_f_4;
  logic              zero_4;
  logic [26:0]       y1;
  logic [1:0][26:0]  add_x;
  logic [1:0][26:0]  add_y;
  logic [1:0]        add_carry_in;
  logic [1:0][26:0]  add_sum;

  assign add_x[0] = 27'(sum_row_3);
  assign add_y[0] = 27'(carry_row_3);
  assign add_carry_in[0] = low_carry_3;
  assign add_x[1] = 27'(a_value_4);
  assign add_y[1] = ~27'(product_4);
  assign add_carry_in[1] = 1'b1;

  for (genvar k = 0; k < 2; k++) begin : g_add
    logic [26:0] propagate_bits [6];
    (* keep *) logic [26:0] generate_bits [6];

    assign generate_bits[0] = (add_x[k] & add_y[k]) | {26'd0, (add_x[k][0] ^ add_y[k][0]) & add_carry_in[k]};
    assign propagate_bits[0] = add_x[k] ^ add_y[k];

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar i = 0; i < 27; i++) begin : g_bit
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

    assign add_sum[k] = propagate_bits[0] ^ {generate_bits[5][25:0], add_carry_in[k]};
  end

  always_ff @(posedge clk) begin
    product_4 <= add_sum[0][25:0];
    a_value_4 <= a_value_3;
    scale_f_4 <= scale_f_3;
    zero_4 <= zero_3;
  end

  // Clamp and pack m and f
  assign y1 = add_sum[1];

  always_ff @(posedge clk) begin
    if (zero_4 || y1[26]) begin
      scale_m <= 24'd0;
    end else if (y1[25:24] != 2'b00) begin
      scale_m <= 24'hFFFFFF;
    end else begin
      scale_m <= y1[23:0];
    end
    scale_f <= zero_4 ? 8'sd0 : scale_f_4;
  end

endmodule
