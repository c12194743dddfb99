// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that gated registers see it
  logic gate_enable;
  assign gate_enable = enable | reset_active;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
