// INT8 Booth multiplier

module slice_multiplier (
  input  logic [7:0]  weight,
  input  logic [11:0] digits,
  output logic [15:0] short_product
);

  logic [15:0] rows [4];
  logic [15:0] sum_one;
  logic [15:0] carry_one;
  logic [15:0] sum_two;
  logic [15:0] carry_two;
  logic [3:0]  negative;

  // Select each digit's multiple of the weight
  // A digit is {negative, two, one} of radix-4 Booth on the activation. A
  // negative multiple is inverted here and its +1 added in a free low bit of
  // the next row. The last digit's +1 is left out: the dot product adds those
  // of all eight elements as one row, so the product here is short by it.
  for (genvar j = 0; j < 4; j++) begin : g_digit
    logic [9:0]  multiple;
    logic [15:0] shifted;

    assign negative[j] = digits[3*j+2];
    assign multiple = digits[3*j] ? 10'(signed'(weight)) : digits[3*j+1] ? {weight[7], weight, 1'b0} : 10'd0;
    assign shifted = 16'(signed'(negative[j] ? ~multiple : multiple)) << (2 * j);

    if (j == 0) begin : g_first
      assign rows[j] = shifted;
    end else begin : g_next
      assign rows[j] = shifted | 16'(negative[j-1]) << (2 * j - 2);
    end
  end

  // Add the rows
  assign sum_one = rows[0] ^ rows[1] ^ rows[2];
  assign carry_one = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_two = rows[3] ^ sum_one ^ carry_one;
  assign carry_two = ((rows[3] & sum_one) | (rows[3] & carry_one) | (sum_one & carry_one)) << 1;

  slice_prefix_adder #(
    .WIDTH (16)
  ) u_adder (
    .a   (sum_two),
    .b   (carry_two),
    .sum (short_product)
  );

endmodule
