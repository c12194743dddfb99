// FP32 to INT8 quantizer

module slice_quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [31:0] value,
  input  logic [7:0]  exponent,
  output logic [7:0]  quantized
);

  logic [31:0] value_held;
  logic [7:0]  exponent_held;
  logic        shift_valid;

  logic [8:0]  distance;
  logic [31:0] aligned;
  logic        zero_next;
  logic        over_next;

  logic [6:0]  whole;
  logic        round;
  logic        sticky;
  logic        negative;
  logic        zero;
  logic        over;

  logic        round_up;
  logic [6:0]  magnitude;

  // Hold the value and the block exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      value_held <= value;
      exponent_held <= exponent;
    end
  end

  // Align the significand to the block exponent
  // The block exponent is the largest of the block, so a value above it
  // can only come from a wrong command and is clamped.
  assign distance = {1'b0, exponent_held} - {1'b0, value_held[30:23]};
  assign aligned = {1'b1, value_held[22:0], 8'd0} >> distance[2:0];
  assign zero_next = value_held[30:23] == 8'd0 || (!distance[8] && distance[7:3] != 5'd0);
  assign over_next = distance[8];

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      whole <= aligned[31:25];
      round <= aligned[24];
      sticky <= aligned[23:0] != 24'd0;
      negative <= value_held[31];
      zero <= zero_next;
      over <= over_next;
    end
  end

  // Round half to even, clamp to 127 and apply the sign
  assign round_up = round && (sticky || whole[0]);

  always_comb begin
    if (over || (whole == 7'd127 && round_up)) begin
      magnitude = 7'd127;
    end else begin
      magnitude = whole + 7'(round_up);
    end
  end

  assign quantized = zero ? 8'd0 : negative ? 8'(-{1'b0, magnitude}) : {1'b0, magnitude};

endmodule
