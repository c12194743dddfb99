// INT8 Booth multiplier

module slice_multiplier (
  input  logic [7:0]  weight,
  input  logic [11:0] digits,
  output logic [15:0] product
);

  logic [15:0] rows [5];
  logic [15:0] sum_one;
  logic [15:0] carry_one;
  logic [15:0] sum_two;
  logic [15:0] carry_two;
  logic [15:0] sum_three;
  logic [15:0] carry_three;
  logic [3:0]  negative;

  // Select each digit's multiple of the weight
  // A digit is {negative, two, one} of radix-4 Booth on the activation. A
  // negative multiple is inverted here and its +1 added in a free low bit of
  // the next row, or in a row of its own for the last digit.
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

  assign rows[4] = 16'(negative[3]) << 6;

  // Add the rows
  assign sum_one = rows[0] ^ rows[1] ^ rows[2];
  assign carry_one = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_two = rows[3] ^ rows[4] ^ sum_one;
  assign carry_two = ((rows[3] & rows[4]) | (rows[3] & sum_one) | (rows[4] & sum_one)) << 1;
  assign sum_three = carry_one ^ sum_two ^ carry_two;
  assign carry_three = ((carry_one & sum_two) | (carry_one & carry_two) | (sum_two & carry_two)) << 1;

  slice_prefix_adder #(
    .WIDTH (16)
  ) u_adder (
    .a   (sum_three),
    .b   (carry_three),
    .sum (product)
  );

endmodule
