// Slice sum of squares

module slice_sum_of_squares (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [3:0]   token,
  input  logic [127:0] values,
  input  logic         first,
  input  logic         last,
  input  logic [31:0]  inverse_n,
  output logic         sum_valid,
  output logic [31:0]  sum
);

  localparam int TOKENS = 12;
  localparam int DEPTH = 10;

  logic [DEPTH:1] stage_valid;
  logic [3:0]     stage_token [DEPTH:1];
  logic [DEPTH:1] stage_first;
  logic [DEPTH:1] stage_last;

  logic [31:0]    square [4];
  logic [31:0]    pair_sum [2];
  logic [31:0]    total;
  logic [31:0]    scaled;
  logic [31:0]    running_operand;
  logic [31:0]    running_next;
  logic [31:0]    running [TOKENS];
  logic           operand_clk;

  // Carry the token through the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_token[1] <= token;
    stage_first[1] <= first;
    stage_last[1] <= last;
    for (int s = 2; s <= DEPTH; s++) begin
      stage_token[s] <= stage_token[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  // Square the four results
  for (genvar r = 0; r < 4; r++) begin : g_square
    fp32_mul u_square (
      .clk     (clk),
      .a       (values[32*r +: 32]),
      .b       (values[32*r +: 32]),
      .product (square[r])
    );
  end

  // Add in the order (x0 x0 + x1 x1) + (x2 x2 + x3 x3)
  fp32_add u_pair_low (
    .clk (clk),
    .a   (square[0]),
    .b   (square[1]),
    .sum (pair_sum[0])
  );

  fp32_add u_pair_high (
    .clk (clk),
    .a   (square[2]),
    .b   (square[3]),
    .sum (pair_sum[1])
  );

  fp32_add u_total (
    .clk (clk),
    .a   (pair_sum[0]),
    .b   (pair_sum[1]),
    .sum (total)
  );

  // Scale by 1/N
  fp32_mul u_scale (
    .clk     (clk),
    .a       (total),
    .b       (inverse_n),
    .product (scaled)
  );

  // Fetch the running sum, or zero for the latent's first row group
  clock_gate u_operand_gate (
    .clk          (clk),
    .enable       (stage_valid[7]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    running_operand <= stage_first[7] ? 32'd0 : running[stage_token[7]];
  end

  fp32_add u_running (
    .clk (clk),
    .a   (running_operand),
    .b   (scaled),
    .sum (running_next)
  );

  // Keep the running sum of each token
  for (genvar t = 0; t < TOKENS; t++) begin : g_running
    logic        bank_clk;
    logic [31:0] bank;

    clock_gate u_running_gate (
      .clk          (clk),
      .enable       (stage_valid[DEPTH] && stage_token[DEPTH] == 4'(t)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= running_next;
    end

    assign running[t] = bank;
  end

  // Present the sum after the latent's last row group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_valid[DEPTH] && stage_last[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH] && stage_last[DEPTH]) begin
      sum <= running_next;
    end
  end

endmodule
