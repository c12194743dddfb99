// Block sum to FP32 conversion

module slice_block_convert (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic signed [20:0] block_sum,
  input  logic [7:0]         weight_scale,
  input  logic [7:0]         activation_scale,
  output logic [31:0]        value
);

  logic        magnitude_valid;
  logic        magnitude_negative;
  logic [20:0] magnitude;
  logic [8:0]  magnitude_scale;

  logic        normal_valid;
  logic        normal_negative;
  logic        normal_zero;
  logic [19:0] normal_fraction;
  logic [4:0]  normal_shift;
  logic [8:0]  normal_scale;

  logic [4:0]  leading_zeros;
  logic [19:0] shifted;
  logic signed [10:0] exponent;

  // Take the magnitude and add the two scales
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      magnitude_valid <= valid;
      normal_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      magnitude_negative <= block_sum[20];
      magnitude <= block_sum[20] ? 21'(-block_sum) : 21'(block_sum);
      magnitude_scale <= 9'(weight_scale) + 9'(activation_scale);
    end
  end

  // Count leading zeros and normalize
  always_comb begin
    leading_zeros = 5'd20;
    for (int i = 0; i < 21; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(20 - i);
      end
    end
  end

  assign shifted = 20'(magnitude << leading_zeros);

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      normal_negative <= magnitude_negative;
      normal_zero <= magnitude == 21'd0;
      normal_fraction <= shifted;
      normal_shift <= leading_zeros;
      normal_scale <= magnitude_scale;
    end
  end

  // Form the exponent and apply the range rules
  assign exponent = 11'(normal_scale) - 11'(normal_shift) - 11'sd119;

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      if (normal_zero || exponent < 11'sd1) begin
        value <= 32'd0;
      end else if (exponent > 11'sd254) begin
        value <= {normal_negative, 31'h7F7FFFFF};
      end else begin
        value <= {normal_negative, exponent[7:0], normal_fraction, 3'd0};
      end
    end
  end

endmodule
