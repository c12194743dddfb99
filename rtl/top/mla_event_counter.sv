// Event counter

module mla_event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  // Carry into the upper half from a flag registered a cycle ahead, so that
  // no 32-bit carry chain sits in one cycle and both halves change at the
  // same edge
  logic [15:0] lower;
  logic [15:0] upper;
  logic        lower_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      lower <= 16'd0;
      upper <= 16'd0;
      lower_full <= 1'b0;
    end else if (count) begin
      lower <= lower + 16'd1;
      lower_full <= lower == 16'hFFFE;
      if (lower_full) begin
        upper <= upper + 16'd1;
      end
    end
  end

  assign value = {upper, lower};

endmodule
