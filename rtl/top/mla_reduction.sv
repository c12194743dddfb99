// Cross-slice reduction

module mla_reduction (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Job
  input  logic                job_start,
  input  logic [3:0]          batch,
  input  logic [31:0]         epsilon,

  // Sums of squares, held in the column registers for four cycles
  input  logic                ss_valid,
  input  logic [7:0][31:0]    ss,

  // Slice 0 ports, for the loop measurement
  input  logic                ss_port_valid,
  input  logic                scale_port_valid,
  input  logic [3:0]          scale_port_token,

  // NORM_READ results at the spine centre
  input  logic                norm_read_valid,
  input  logic [3:0]          norm_token,
  input  logic [5:0]          norm_block,
  input  logic                norm_valid,
  input  logic [5:0]          norm_max,
  input  logic [3:0][15:0]    keeper_scales,

  // Token scales, towards the scale broadcast
  output logic                scale_valid,
  output logic [3:0]          scale_token,
  output logic [23:0]         scale_m,
  output logic                sums_last,
  output logic                loop_done,
  output logic                loop_query,

  // Normalization writes, towards the sequencer
  output logic                norm_write_valid,
  output logic [3:0]          norm_write_token,
  output logic [5:0]          norm_write_block,
  output logic [27:0]         norm_write_arg,

  // Loop latencies in cycles
  output logic [7:0]          latency_kv,
  output logic [7:0]          latency_query
);

  // Column registers to the scale, counted from the token's sums in the
  // column registers: v in cycle 14 and the rsqrt's five stages
  localparam int LOOP_STAGES = 19;
  // Sum-of-squares port to ctl_scale at the slice port, and the limit to
  // the slice's scale register two cycles later
  localparam int LOOP_PORT_CYCLES = 22;
  localparam int LOOP_LIMIT = 24;

  // Token steps
  // Tokens arrive at least four cycles apart, and step k marks the cycle
  // k + 1 after a token's sums reached the column registers.
  logic [LOOP_STAGES-1:0] step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
    end else begin
      step <= {step[LOOP_STAGES-2:0], ss_valid};
    end
  end

  // Add the eight sums in the specification's order, then epsilon
  // Each adder takes three cycles and leaves its last register to the
  // registers that take its result. Counting from the token's sums in the
  // column registers, each adder samples its operands in these cycles:
  //   cycle 1   first adder s0 + s1, second adder s2 + s3
  //   cycle 2   first adder s4 + s5, second adder s6 + s7
  //   cycle 4   third adder (s0 + s1) + (s2 + s3)
  //   cycle 5   third adder (s4 + s5) + (s6 + s7)
  //   cycle 8   second adder, the two halves
  //   cycle 11  second adder, the total and epsilon
  // and v reaches the rsqrt's input register in cycle 14. Each adder's
  // samples fall in different cycles modulo 4 and within 12 cycles, so
  // tokens 4, 8 or 12 and more cycles apart never meet.
  logic [31:0] first_a;
  logic [31:0] first_b;
  logic [31:0] first_result;
  logic [31:0] second_a;
  logic [31:0] second_b;
  logic [31:0] second_result;
  logic [31:0] half_a;
  logic [31:0] half_b;
  logic [31:0] half_result;
  logic [31:0] total;
  logic [7:0]  rsqrt_f;

  // Load the first level's operand registers, then clear them
  // The first two adders take each operand as the OR of a register for
  // the first level and one for the later level, each zero while the
  // other is in use, so that no select reaches an adder input. The later
  // levels' registers hold a value only in the cycles before their
  // adder's sample, which tokens 4, 8 or 12 and more cycles apart never
  // share with a first level.
  logic        column_clk;
  logic [31:0] first_column_a;
  logic [31:0] first_column_b;
  logic [31:0] second_column_a;
  logic [31:0] second_column_b;

  clock_gate u_column_gate (
    .clk          (clk),
    .enable       (ss_valid || step[0] || step[1]),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (ss_valid) begin
      first_column_a <= ss[0];
      first_column_b <= ss[1];
      second_column_a <= ss[2];
      second_column_b <= ss[3];
    end else if (step[0]) begin
      first_column_a <= ss[4];
      first_column_b <= ss[5];
      second_column_a <= ss[6];
      second_column_b <= ss[7];
    end else begin
      first_column_a <= 32'd0;
      first_column_b <= 32'd0;
      second_column_a <= 32'd0;
      second_column_b <= 32'd0;
    end
  end

  // Take the later levels' operands for one sample each
  // The halves come from the third adder in cycles 6 and 7 and are both
  // used in cycle 8, the total and epsilon in cycle 11. The second adder
  // adds the total to epsilon itself, so that its result returns to its
  // own input and does not cross to the first adder. Each register that
  // meets an adder input in an OR holds a value only in the cycles of its
  // samples, and the registers of one input hold theirs in different cycles
  // modulo 4. The
  // first half waits in a register of its own for that reason, and epsilon
  // has its own so that no select is added to the second half's path.
  logic [31:0] half_first;
  logic [31:0] second_later_a;
  logic [31:0] second_later_b;
  logic [31:0] second_total;
  logic [31:0] second_epsilon;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      half_first <= half_result;
    end
  end

  always_ff @(posedge clk) begin
    second_later_a <= step[6] ? half_first : 32'd0;
    second_total <= step[9] ? second_result : 32'd0;
    second_later_b <= step[6] ? half_result : 32'd0;
    second_epsilon <= step[9] ? epsilon : 32'd0;
  end

  assign first_a = first_column_a;
  assign first_b = first_column_b;
  assign second_a = second_column_a | second_later_a | second_total;
  assign second_b = second_column_b | second_later_b | second_epsilon;

  fp32_add #(
    .STAGES          (3),
    .REGISTER_OUTPUT (0)
  ) u_add_first (
    .clk (clk),
    .a   (first_a),
    .b   (first_b),
    .sum (first_result)
  );

  fp32_add #(
    .STAGES          (3),
    .REGISTER_OUTPUT (0)
  ) u_add_second (
    .clk (clk),
    .a   (second_a),
    .b   (second_b),
    .sum (second_result)
  );

  // Register the third adder's operands and the rsqrt's input
  always_ff @(posedge clk) begin
    half_a <= first_result;
    half_b <= second_result;
    total <= second_result;
  end

  fp32_add #(
    .STAGES          (3),
    .REGISTER_OUTPUT (0)
  ) u_add_half (
    .clk (clk),
    .a   (half_a),
    .b   (half_b),
    .sum (half_result)
  );

  // Take the reciprocal square root
  rsqrt u_rsqrt (
    .clk     (clk),
    .value   (total),
    .scale_m (scale_m),
    .scale_f (rsqrt_f)
  );

  assign scale_valid = step[LOOP_STAGES-1];

  // Count tokens of each loop, at the sums and at the scales
  logic [3:0] ss_token;
  logic       scale_loop;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      ss_token <= 4'd0;
    end else if (ss_valid) begin
      ss_token <= ss_token == batch - 4'd1 ? 4'd0 : ss_token + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      scale_token <= 4'd0;
      scale_loop <= 1'b0;
    end else if (scale_valid) begin
      if (scale_token == batch - 4'd1) begin
        scale_token <= 4'd0;
        scale_loop <= 1'b1;
      end else begin
        scale_token <= scale_token + 4'd1;
      end
    end
  end

  assign sums_last = ss_valid && ss_token == batch - 4'd1;
  assign loop_done = scale_valid && scale_token == batch - 4'd1;
  assign loop_query = scale_loop;

  // Keep each token's scale exponent for the normalization pass
  logic [11:0][7:0] f_table;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (scale_valid && scale_token == 4'(t)) begin
        f_table[t] <= rsqrt_f;
      end
    end
  end

  // Measure the loop from the sum-of-squares port to the scale register
  // The scale register is loaded two cycles after ctl_scale reaches the
  // slice, so two is added when the scale is seen at the port.
  logic [3:0] port_token;
  logic       port_loop;
  logic       measuring;
  logic [7:0] measure_count;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      port_token <= 4'd0;
      port_loop <= 1'b0;
      measuring <= 1'b0;
      measure_count <= 8'd0;
      latency_kv <= 8'd0;
      latency_query <= 8'd0;
    end else begin
      if (ss_port_valid) begin
        port_token <= port_token == batch - 4'd1 ? 4'd0 : port_token + 4'd1;
      end
      if (ss_port_valid && port_token == 4'd0) begin
        measuring <= 1'b1;
        measure_count <= 8'd1;
      end else if (measuring && scale_port_valid) begin
        measuring <= 1'b0;
        port_loop <= 1'b1;
        if (port_loop) begin
          latency_query <= measure_count + 8'd2;
        end else begin
          latency_kv <= measure_count + 8'd2;
        end
      end else if (measuring) begin
        measure_count <= measure_count + 8'd1;
      end
    end
  end

  // Hold a NORM_READ's token, block and raw scales
  // The keepers' scales come at c+7, the even token's maximum at c+8 and
  // the odd token's at c+9. NORM_READs are two cycles apart at least, so
  // the next one's scales replace these as the pair is taken.
  logic        norm_even_valid;
  logic        norm_odd_valid;
  logic [3:0]  held_token;
  logic [5:0]  held_block;
  logic [15:0] held_raw;
  logic [5:0]  norm_even_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      norm_even_valid <= 1'b0;
      norm_odd_valid <= 1'b0;
    end else begin
      norm_even_valid <= norm_read_valid;
      norm_odd_valid <= norm_even_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_read_valid) begin
      held_token <= norm_token;
      held_block <= norm_block;
      held_raw <= keeper_scales[norm_block[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (norm_even_valid) begin
      norm_even_max <= norm_max;
    end
  end

  // Gather a token pair
  logic              pair_valid;
  logic [3:0]        pair_token;
  logic [5:0]        pair_block;
  logic              pair_has_odd;
  logic [1:0][5:0]   pair_norm;
  logic [1:0][7:0]   pair_raw;
  logic [1:0][7:0]   pair_f;
  logic [3:0]        odd_token;

  assign odd_token = held_token + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= norm_odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_token <= held_token;
    pair_block <= held_block;
    pair_has_odd <= odd_token < batch;
    pair_norm <= {norm_max, norm_even_max};
    pair_raw <= held_raw;
    pair_f <= {f_table[odd_token], f_table[held_token]};
  end

  // Add up the normalized exponents
  // X' = k + X + f - 30 with k = res_norm - 1
  logic              sum_valid;
  logic [3:0]        sum_token;
  logic [5:0]        sum_block;
  logic [1:0]        sum_zero;
  logic [1:0][10:0]  sum_exponent;
  logic [1:0][10:0]  sum_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_token <= pair_token;
    sum_block <= pair_block;
    sum_zero <= {pair_norm[1] == 6'd0 || !pair_has_odd, pair_norm[0] == 6'd0};
    for (int i = 0; i < 2; i++) begin
      sum_exponent[i] <= {5'd0, pair_norm[i]} + {3'd0, pair_raw[i]} + {{3{pair_f[i][7]}}, pair_f[i]} - 11'd31;
      sum_offset[i] <= 11'd24 - {3'd0, pair_raw[i]} - {{3{pair_f[i][7]}}, pair_f[i]};
    end
  end

  // Clamp the normalized exponents
  // Zero for an all-zero block or X' below 1, and 254 at most.
  logic              exponent_valid;
  logic [3:0]        exponent_token;
  logic [5:0]        exponent_block;
  logic [1:0][7:0]   exponent_new;
  logic [1:0]        exponent_zero;
  logic [1:0][10:0]  exponent_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_token <= sum_token;
    exponent_block <= sum_block;
    exponent_offset <= sum_offset;
    for (int i = 0; i < 2; i++) begin
      if (sum_zero[i] || $signed(sum_exponent[i]) < 11'sd1) begin
        exponent_new[i] <= 8'd0;
        exponent_zero[i] <= 1'b1;
      end else if ($signed(sum_exponent[i]) > 11'sd254) begin
        exponent_new[i] <= 8'd254;
        exponent_zero[i] <= 1'b0;
      end else begin
        exponent_new[i] <= sum_exponent[i][7:0];
        exponent_zero[i] <= 1'b0;
      end
    end
  end

  // Derive the shifts
  // s = X' - X - f + 24 in 0 to 63, its last three terms added ahead. An
  // all-zero result takes 63, which rounds every product to zero.
  logic [1:0][10:0] shift_sum;
  logic [1:0][5:0]  shift;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      shift_sum[i] = {3'd0, exponent_new[i]} + exponent_offset[i];
      if (exponent_zero[i] || $signed(shift_sum[i]) > 11'sd63) begin
        shift[i] = 6'd63;
      end else if ($signed(shift_sum[i]) < 11'sd0) begin
        shift[i] = 6'd0;
      end else begin
        shift[i] = shift_sum[i][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      norm_write_valid <= 1'b0;
    end else begin
      norm_write_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_write_token <= exponent_token;
    norm_write_block <= exponent_block;
    norm_write_arg <= {shift[1], shift[0], exponent_new[1], exponent_new[0]};
  end

  // Hold the checks until a reset has acted
  // The flag starts set by its declaration and clears once the reset has
  // been low at four edges in a row. A slice's reset passes three registers
  // that a simulation may start at any value, so a shorter low run can be
  // their start and leave the logic upstream unreset.
  logic awaiting_reset = 1'b1;
  logic [3:0] reset_history = 4'b0000;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      awaiting_reset <= 1'b0;
    end
  end

  // Check that the slices' maxima come at c+8 and c+9
  norm_in_time: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !norm_even_valid || norm_valid);

  norm_odd_in_time: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !(norm_odd_valid && odd_token < batch) || norm_valid);

  // Check the loop for every token at the slice ports
  // The delay line only feeds the assertion.
  logic [LOOP_PORT_CYCLES-1:0]      check_valid;
  logic [LOOP_PORT_CYCLES-1:0][3:0] check_token;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[LOOP_PORT_CYCLES-2:0], ss_port_valid};
    end
  end

  always_ff @(posedge clk) begin
    check_token <= {check_token[LOOP_PORT_CYCLES-2:0], port_token};
  end

  rms_loop_latency: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    scale_port_valid == check_valid[LOOP_PORT_CYCLES-1]
    && (!scale_port_valid || scale_port_token == check_token[LOOP_PORT_CYCLES-1]));

  rms_loop_limit: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    LOOP_PORT_CYCLES + 2 <= LOOP_LIMIT);

endmodule
