// Spine fan-out pipeline

module mla_spine_fanout #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [CONTROL_WIDTH-1:0]      source_control,
  input  logic [DATA_WIDTH-1:0]         source_data,
  (* keep *) output logic [3:0][CONTROL_WIDTH-1:0] column_control,
  (* keep *) output logic [3:0][DATA_WIDTH-1:0]    column_data
);

  // Columns 0 and 1 hang off the west half, 2 and 3 off the east half.
  // Control bits are reset, data bits are qualified by them. The copies
  // are equal, so each carries keep, which synthesis gives their flops:
  // merged, one flop drove all four columns across the spine.
  (* keep *) logic [1:0][CONTROL_WIDTH-1:0] half_control;
  (* keep *) logic [1:0][DATA_WIDTH-1:0]    half_data;

  // Register each half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_control <= '0;
    end else begin
      half_control[0] <= source_control;
      half_control[1] <= source_control;
    end
  end

  always_ff @(posedge clk) begin
    half_data[0] <= source_data;
    half_data[1] <= source_data;
  end

  // Register each column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_control <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        column_control[c] <= half_control[c / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_data[c] <= half_data[c / 2];
    end
  end

endmodule
