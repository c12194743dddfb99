// Two-stage bit synchronizer

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_second;

  // Keep the first stage feeding only the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule
