// Eight-input INT8 dot product

module slice_dot_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic [63:0]        weights,
  input  logic [95:0]        digits,
  output logic [20:0]        sum,
  output logic [20:0]        carry
);

  logic               product_clk;
  logic               product_valid;
  logic [7:0][15:0]   products;
  logic [7:0][15:0]   products_next;
  logic [3:0]         corrections;
  logic [3:0]         corrections_next;
  logic [20:0]        rows [23];

  // Carry-save adder of three rows
  function automatic logic [41:0] compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    logic [20:0] sum_row;
    logic [20:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_row, sum_row};
  endfunction

  // Multiply the eight element pairs
  for (genvar e = 0; e < 8; e++) begin : g_element
    slice_multiplier u_multiplier (
      .weight        (weights[8*e +: 8]),
      .digits        (digits[12*e +: 12]),
      .short_product (products_next[e])
    );
  end

  // Count the +1s that the multipliers leave out, one for each negative last digit
  always_comb begin
    corrections_next = 4'd0;
    for (int e = 0; e < 8; e++) begin
      corrections_next = corrections_next + 4'(digits[12*e + 11]);
    end
  end

  clock_gate u_product_gate (
    .clk          (clk),
    .enable       (valid),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    products <= products_next;
    corrections <= corrections_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid;
    end
  end

  // Reduce the products and the count of +1s to two rows in the next stage
  // The carry-propagate add is left to the block sum, which adds three rows.
  // The rows are as wide as the block sum, so that they add modulo 2^21.
  always_comb begin
    rows[0] = 21'(signed'(products[0]));
    rows[1] = 21'(signed'(products[1]));
    rows[2] = 21'(signed'(products[2]));
    rows[3] = 21'(signed'(products[3]));
    rows[4] = 21'(signed'(products[4]));
    rows[5] = 21'(signed'(products[5]));
    rows[6] = 21'(signed'(products[6]));
    rows[7] = 21'(signed'(products[7]));
    rows[8] = 21'(corrections) << 6;
    {rows[10], rows[9]} = compress(rows[0], rows[1], rows[2]);
    {rows[12], rows[11]} = compress(rows[3], rows[4], rows[5]);
    {rows[14], rows[13]} = compress(rows[6], rows[7], rows[8]);
    {rows[16], rows[15]} = compress(rows[9], rows[10], rows[11]);
    {rows[18], rows[17]} = compress(rows[12], rows[13], rows[14]);
    {rows[20], rows[19]} = compress(rows[15], rows[16], rows[17]);
    {rows[22], rows[21]} = compress(rows[18], rows[19], rows[20]);
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum <= rows[21];
      carry <= rows[22];
    end
  end

endmodule
