// Slice sum of squares

module slice_sum_of_squares (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   batch,
  input  logic [31:0]  inverse_n,
  input  logic         valid,
  input  logic [3:0]   token,
  input  logic         first,
  input  logic         last,
  output logic         square_read,
  output logic [3:0]   square_token,
  output logic [1:0]   square_row,
  input  logic [31:0]  square_value,
  output logic         sum_valid,
  output logic [31:0]  sum
);

  localparam int TOKENS = 12;
  localparam int DEPTH = 18;

  typedef struct packed {
    logic [3:0] token;
    logic       first;
    logic       last;
  } token_info_t;

  logic [TOKENS-1:0] ready;
  logic [TOKENS-1:0] ready_first;
  logic [TOKENS-1:0] ready_last;
  logic [TOKENS-1:0] arrived;
  logic [TOKENS-1:0] taken;
  logic [3:0]        next_token;
  logic [3:0]        since_start;
  logic              arriving;
  logic              rhythm_open;
  logic              start;
  token_info_t       start_info;
  token_info_t [4:0] info;
  logic [DEPTH:1]    step;

  logic [31:0]       square_input;
  logic [31:0]       square;
  logic [31:0]       square_held;
  logic [31:0]       pair_held;
  logic [31:0]       total_held;
  logic [31:0]       scaled;
  logic [31:0]       addend_a;
  logic [31:0]       addend_b;
  logic [31:0]       running [TOKENS];

  // Note the tokens whose results are complete
  assign arrived = valid ? TOKENS'(1) << token : '0;
  assign taken = start ? TOKENS'(1) << next_token : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= (ready | arrived) & ~taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (arrived[t]) begin
        ready_first[t] <= first;
        ready_last[t] <= last;
      end
    end
  end

  // Start a token on the four-cycle rhythm
  // A start comes 4 or 8 cycles after the one before, or 12 or more. The
  // adder and its operand registers are busy in four cycles of every token,
  // at offsets 5, 7, 10 and 16 from its first read, and these spacings keep
  // the tokens in flight apart.
  assign arriving = valid && token == next_token;
  assign rhythm_open = since_start == 4'd3 || since_start == 4'd7 || since_start == 4'd11;
  assign start = (ready[next_token] || arriving) && rhythm_open;

  assign start_info.token = next_token;
  assign start_info.first = arriving ? first : ready_first[next_token];
  assign start_info.last = arriving ? last : ready_last[next_token];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 4'd11;
      next_token <= 4'd0;
    end else if (start) begin
      since_start <= 4'd0;
      next_token <= next_token == batch - 4'd1 ? 4'd0 : next_token + 4'd1;
    end else if (since_start != 4'd11) begin
      since_start <= since_start + 4'd1;
    end
  end

  // Read the token's four results, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_read <= 1'b0;
      square_row <= 2'd0;
    end else if (start) begin
      square_read <= 1'b1;
      square_row <= 2'd0;
    end else if (square_read) begin
      square_read <= square_row != 2'd3;
      square_row <= square_row + 2'd1;
    end
  end

  assign square_token = info[0].token;

  always_ff @(posedge clk) begin
    if (square_read) begin
      square_input <= square_value;
    end
  end

  // Count the cycles since each token's first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[DEPTH-1:1], square_read && square_row == 2'd0};
    end
  end

  // Pass the token along, one place every four cycles
  always_ff @(posedge clk) begin
    if (start) begin
      info[0] <= start_info;
    end
    if (step[3]) begin
      info[1] <= info[0];
    end
    if (step[7]) begin
      info[2] <= info[1];
    end
    if (step[11]) begin
      info[3] <= info[2];
    end
    if (step[15]) begin
      info[4] <= info[3];
    end
  end

  // Square each result
  fp32_mul u_square (
    .clk     (clk),
    .a       (square_input),
    .b       (square_input),
    .product (square)
  );

  always_ff @(posedge clk) begin
    if (step[3] || step[5]) begin
      square_held <= square;
    end
  end

  // Feed the adder: (x0 x0 + x1 x1), (x2 x2 + x3 x3), their sum, the running sum
  // Counting from the token's first read, the squares leave the multiplier in
  // cycles 3 to 6, the adder starts the four adds in cycles 5, 7, 10 and 16,
  // and the new running sum is out in cycle 18.
  always_ff @(posedge clk) begin
    if (step[4] || step[6]) begin
      addend_a <= square_held;
      addend_b <= square;
    end else if (step[9]) begin
      addend_a <= pair_held;
      addend_b <= sum;
    end else if (step[15]) begin
      addend_a <= info[3].first ? 32'd0 : running[info[3].token];
      addend_b <= scaled;
    end
  end

  fp32_add u_adder (
    .clk (clk),
    .a   (addend_a),
    .b   (addend_b),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (step[7]) begin
      pair_held <= sum;
    end
    if (step[12]) begin
      total_held <= sum;
    end
  end

  // Scale by 1/N
  fp32_mul u_scale (
    .clk     (clk),
    .a       (total_held),
    .b       (inverse_n),
    .product (scaled)
  );

  // Keep the running sum of each token
  for (genvar t = 0; t < TOKENS; t++) begin : g_running
    logic        bank_clk;
    logic [31:0] bank;

    clock_gate u_running_gate (
      .clk          (clk),
      .enable       (step[DEPTH] && info[4].token == 4'(t)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= sum;
    end

    assign running[t] = bank;
  end

  // Present the sum after the latent's last row group
  // The adder's output register drives the port, qualified by sum_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= step[DEPTH-1] && info[4].last;
    end
  end

  // Hold the checks until a reset has acted
  // The flag starts set by its declaration and clears once the reset has
  // been low at four edges in a row. A slice's reset passes three registers
  // that a simulation may start at any value, so a shorter low run can be
  // their start and leave the logic upstream unreset.
  logic awaiting_reset = 1'b1;
  logic [3:0] reset_history = 4'b0000;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      awaiting_reset <= 1'b0;
    end
  end

  // Contract checks
  token_in_range: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !valid || token < batch);

endmodule
