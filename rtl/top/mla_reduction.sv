// Cross-slice reduction

module mla_reduction (
  input  logic                clk,
  input  logic                reset_n,

  // Job
  input  logic                job_start,
  input  logic [3:0]          batch,
  input  logic [31:0]         epsilon,

  // Sums of squares at the spine centre
  input  logic                ss_valid,
  input  logic [7:0][31:0]    ss,

  // Slice 0 ports, for the loop measurement
  input  logic                ss_port_valid,
  input  logic                scale_port_valid,
  input  logic [3:0]          scale_port_token,

  // Normalization maxima and raw scales at the spine centre
  input  logic                norm_even_valid,
  input  logic                norm_odd_valid,
  input  logic [3:0]          norm_token,
  input  logic [5:0]          norm_block,
  input  logic                norm_valid,
  input  logic [5:0]          norm_max,
  input  logic [3:0][15:0]    keeper_scales,

  // Token scales, towards the scale broadcast
  output logic                scale_valid,
  output logic [3:0]          scale_token,
  output logic [23:0]         scale_m,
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

  localparam int LOOP_STAGES = 13;
  // Sum-of-squares port to ctl_scale at the slice port, and the limit to
  // the slice's scale register two cycles later
  localparam int LOOP_PORT_CYCLES = 17;
  localparam int LOOP_LIMIT = 24;

  // Sum tree
  logic [3:0][31:0] sum_pair;
  logic [1:0][31:0] sum_quad;
  logic [31:0]      sum_all;
  logic [31:0]      mean_square;
  logic [7:0]       rsqrt_f;

  // Loop tags
  logic [3:0]                  ss_token;
  logic                        ss_loop;
  logic [LOOP_STAGES-1:0]      tag_valid;
  logic [LOOP_STAGES-1:0][3:0] tag_token;
  logic [LOOP_STAGES-1:0]      tag_last;
  logic [LOOP_STAGES-1:0]      tag_loop;

  // Add the eight sums in the specification's order, then epsilon
  for (genvar p = 0; p < 4; p++) begin : g_pair
    fp32_add u_add (
      .clk (clk),
      .a   (ss[2 * p]),
      .b   (ss[2 * p + 1]),
      .sum (sum_pair[p])
    );
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    fp32_add u_add (
      .clk (clk),
      .a   (sum_pair[2 * q]),
      .b   (sum_pair[2 * q + 1]),
      .sum (sum_quad[q])
    );
  end

  fp32_add u_add_all (
    .clk (clk),
    .a   (sum_quad[0]),
    .b   (sum_quad[1]),
    .sum (sum_all)
  );

  fp32_add u_add_epsilon (
    .clk (clk),
    .a   (sum_all),
    .b   (epsilon),
    .sum (mean_square)
  );

  // Take the reciprocal square root
  rsqrt u_rsqrt (
    .clk     (clk),
    .value   (mean_square),
    .scale_m (scale_m),
    .scale_f (rsqrt_f)
  );

  // Count tokens of each loop
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      ss_token <= 4'd0;
      ss_loop <= 1'b0;
    end else if (ss_valid) begin
      if (ss_token == batch - 4'd1) begin
        ss_token <= 4'd0;
        ss_loop <= 1'b1;
      end else begin
        ss_token <= ss_token + 4'd1;
      end
    end
  end

  // Carry the token alongside the arithmetic
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LOOP_STAGES-2:0], ss_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_token <= {tag_token[LOOP_STAGES-2:0], ss_token};
    tag_last <= {tag_last[LOOP_STAGES-2:0], ss_token == batch - 4'd1};
    tag_loop <= {tag_loop[LOOP_STAGES-2:0], ss_loop};
  end

  assign scale_valid = tag_valid[LOOP_STAGES-1];
  assign scale_token = tag_token[LOOP_STAGES-1];
  assign loop_done = tag_valid[LOOP_STAGES-1] & tag_last[LOOP_STAGES-1];
  assign loop_query = tag_loop[LOOP_STAGES-1];

  // Keep each token's scale exponent for the normalization pass
  logic [11:0][7:0] f_table;

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      f_table[scale_token] <= rsqrt_f;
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

  // Hold the even token's maximum for one cycle
  logic [5:0] norm_even_max;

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

  assign odd_token = norm_token + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= norm_odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_token <= norm_token;
    pair_block <= norm_block;
    pair_has_odd <= odd_token < batch;
    pair_norm <= {norm_max, norm_even_max};
    pair_raw <= keeper_scales[norm_block[1:0]];
    pair_f <= {f_table[odd_token], f_table[norm_token]};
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

  // Check that the slices' maxima come with the even token's results
  norm_in_time: assert property (@(posedge clk) disable iff (!reset_n)
    !norm_even_valid || norm_valid);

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

  rms_loop_latency: assert property (@(posedge clk) disable iff (!reset_n)
    scale_port_valid == check_valid[LOOP_PORT_CYCLES-1]
    && (!scale_port_valid || scale_port_token == check_token[LOOP_PORT_CYCLES-1]));

  rms_loop_limit: assert property (@(posedge clk) disable iff (!reset_n)
    LOOP_PORT_CYCLES + 2 <= LOOP_LIMIT);

endmodule
