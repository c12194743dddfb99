// Reset synchronizer

module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Pass the pin through in test mode so that scan controls reset
  assign rst_out_n = test_mode ? rst_in_n : stage_second;

endmodule
