// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [7:0] addr_in;
  input  logic we_in;
  input  logic [63:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [63:0] memory [256];

  // Write the whole word and read the old one
  // Scramble the output while the macro is idle, so that a design relying on held read data fails
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {2{$urandom}};
    end
  end

endmodule
