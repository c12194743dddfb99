// Slice MAC array

module slice_mac_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_scale,
  input  logic [3:0]   beat_token,
  input  logic [7:0]   beat_segment,
  input  logic         beat_first,
  input  logic         beat_row_end,
  input  logic         beat_sumsq,
  input  logic         beat_sumsq_first,
  input  logic         beat_sumsq_last,
  input  logic [255:0] weight_word,
  input  logic [31:0]  block_scales,
  input  logic         quant_read,
  input  logic [3:0]   quant_token,
  output logic [127:0] quant_values,
  input  logic         square_read,
  input  logic [3:0]   square_token,
  input  logic [1:0]   square_row,
  output logic [31:0]  square_value,
  output logic         row_end_valid,
  output logic [3:0]   row_end_token,
  output logic [31:0]  row_end_exponents,
  output logic         row_end_sumsq,
  output logic         row_end_sumsq_first,
  output logic         row_end_sumsq_last
);

  localparam logic [1:0] KIND_GEMV = 2'd0;
  localparam int TOKENS = 12;

  // Carry-save adder of three rows
  function automatic logic [41:0] compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    logic [20:0] sum_row;
    logic [20:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_row, sum_row};
  endfunction

  typedef struct packed {
    logic [3:0] token;
    logic       first_segment;
    logic       last_segment;
    logic       load;
    logic       row_end;
    logic       sumsq;
    logic       sumsq_first;
    logic       sumsq_last;
  } beat_control_t;

  typedef struct packed {
    logic [3:0] token;
    logic       last_segment;
    logic       load;
    logic       row_end;
    logic       sumsq;
    logic       sumsq_first;
    logic       sumsq_last;
  } sum_control_t;

  typedef struct packed {
    logic [3:0] token;
    logic       load;
    logic       row_end;
    logic       sumsq;
    logic       sumsq_first;
    logic       sumsq_last;
  } block_control_t;

  typedef struct packed {
    logic [3:0] token;
    logic       row_end;
    logic       sumsq;
    logic       sumsq_first;
    logic       sumsq_last;
  } result_control_t;

  logic               gemv_valid;
  beat_control_t      beat_control;
  logic [11:2]        stage_valid;
  beat_control_t      stage2;
  beat_control_t      stage3;
  beat_control_t      stage4;
  sum_control_t       sum_control;
  sum_control_t       stage5;
  block_control_t     block_control;
  block_control_t     stage6;
  block_control_t     stage7;
  block_control_t     stage8;
  result_control_t    result_control;
  result_control_t    stage9;
  result_control_t    stage10;
  result_control_t    stage11;

  logic [63:0]        stage2_data;
  logic [7:0]         stage2_scale;
  logic [95:0]        stage2_digits;
  logic [95:0]        stage3_digits;
  logic [7:0]         stage3_scale;
  logic [7:0]         stage4_scale;
  logic [7:0]         stage5_scale;
  logic [7:0]         stage6_scale;
  logic [31:0]        stage4_weight_scales;
  logic [31:0]        stage5_weight_scales;
  logic [31:0]        stage6_weight_scales;

  logic [3:0][20:0]   dot_sum;
  logic [3:0][20:0]   dot_carry;
  logic [3:0][20:0]   block_sum [TOKENS];
  logic [3:0][20:0]   block_total;
  logic [3:0][20:0]   stage5_partial;
  logic               forward_total;
  logic               forward_held;
  logic [3:0][20:0]   held_total;
  logic               held_valid;
  logic [3:0]         held_token;
  logic               block_done;

  logic [3:0][31:0]   value;
  logic [3:0][31:0]   operand;
  logic [3:0][31:0]   result;
  logic [3:0][31:0]   accumulator [TOKENS];
  logic               operand_clk;
  logic               row_end_clk;
  logic               row_end_next;
  logic [TOKENS-1:0]  result_pending;
  logic [TOKENS-1:0]  square_pending;
  logic [31:0]        square_rows [4*TOKENS];

  // Decode the beat
  assign gemv_valid = beat_valid && beat_kind == KIND_GEMV;
  assign beat_control.token = beat_token;
  assign beat_control.first_segment = beat_segment[1:0] == 2'd0;
  assign beat_control.last_segment = beat_segment[1:0] == 2'd3;
  assign beat_control.load = beat_first && beat_segment[7:2] == 6'd0;
  assign beat_control.row_end = beat_row_end;
  assign beat_control.sumsq = beat_sumsq;
  assign beat_control.sumsq_first = beat_sumsq_first;
  assign beat_control.sumsq_last = beat_sumsq_last;

  // Track the valid beats through the pipeline
  assign block_done = stage_valid[5] && stage5.last_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[2] <= gemv_valid;
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
      stage_valid[5] <= stage_valid[4];
      stage_valid[6] <= block_done;
      stage_valid[11:7] <= stage_valid[10:6];
    end
  end

  // Delay the activation to meet the weight word read on token 0
  always_ff @(posedge clk) begin
    if (gemv_valid) begin
      stage2 <= beat_control;
      stage2_data <= beat_data;
      stage2_scale <= beat_scale;
    end
  end

  // Booth-encode the activation while it waits
  // Each element gives four radix-4 digits {negative, two, one}, so that the
  // multipliers of the four rows share one encoding.
  for (genvar e = 0; e < 8; e++) begin : g_encode
    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [2:0] triplet;

      if (j == 0) begin : g_first
        assign triplet = {stage2_data[8*e +: 2], 1'b0};
      end else begin : g_next
        assign triplet = stage2_data[8*e + 2*j - 1 +: 3];
      end

      assign stage2_digits[12*e + 3*j] = triplet[1] ^ triplet[0];
      assign stage2_digits[12*e + 3*j + 1] = triplet == 3'b011 || triplet == 3'b100;
      assign stage2_digits[12*e + 3*j + 2] = triplet[2] && !(triplet[1] && triplet[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      stage3 <= stage2;
      stage3_digits <= stage2_digits;
      stage3_scale <= stage2_scale;
    end
  end

  // Multiply and add the four rows
  for (genvar r = 0; r < 4; r++) begin : g_row
    slice_dot_product u_dot_product (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .valid       (stage_valid[3]),
      .weights     (weight_word[64*r +: 64]),
      .digits      (stage3_digits),
      .sum         (dot_sum[r]),
      .carry       (dot_carry[r])
    );
  end

  // Take the row scales with the weight word, before the next block's scale read replaces them
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      stage4 <= stage3;
      stage4_scale <= stage3_scale;
      stage4_weight_scales <= block_scales;
    end
  end

  assign sum_control.token = stage4.token;
  assign sum_control.last_segment = stage4.last_segment;
  assign sum_control.load = stage4.load;
  assign sum_control.row_end = stage4.row_end;
  assign sum_control.sumsq = stage4.sumsq;
  assign sum_control.sumsq_first = stage4.sumsq_first;
  assign sum_control.sumsq_last = stage4.sumsq_last;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      stage5 <= sum_control;
      stage5_scale <= stage4_scale;
      stage5_weight_scales <= stage4_weight_scales;
    end
  end

  // Sum the four segments of a block as integers
  // The partial sum is read a stage ahead. The bank takes each sum a cycle
  // after the adder, so that the adder drives only two registers. A token's
  // sum that has not reached its bank yet is taken from the adder when its
  // beats are one cycle apart (B = 1) and from the held sum when they are two
  // apart. The adder's select comes last, off the loop's critical start, and
  // a first segment never follows its own token's beat.
  assign forward_total = stage_valid[5] && !stage5.last_segment && stage5.token == stage4.token;
  assign forward_held = held_valid && held_token == stage4.token;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int r = 0; r < 4; r++) begin
        if (forward_total) begin
          stage5_partial[r] <= block_total[r];
        end else if (stage4.first_segment) begin
          stage5_partial[r] <= 21'd0;
        end else if (forward_held) begin
          stage5_partial[r] <= held_total[r];
        end else begin
          stage5_partial[r] <= block_sum[stage4.token][r];
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_block_sum
    logic [41:0] rows;

    assign rows = compress(stage5_partial[r], dot_sum[r], dot_carry[r]);

    slice_prefix_adder #(
      .WIDTH (21)
    ) u_adder (
      .a   (rows[20:0]),
      .b   (rows[41:21]),
      .sum (block_total[r])
    );
  end

  // Hold each sum for its bank, or for the conversion at a block's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= stage_valid[5] && !stage5.last_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      held_total <= block_total;
      held_token <= stage5.token;
    end
  end

  for (genvar t = 0; t < TOKENS; t++) begin : g_block_sum_bank
    logic             bank_clk;
    logic [3:0][20:0] bank;

    clock_gate u_block_sum_gate (
      .clk          (clk),
      .enable       (held_valid && held_token == 4'(t)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= held_total;
    end

    assign block_sum[t] = bank;
  end

  // Convert each finished block to FP32
  assign block_control.token = stage5.token;
  assign block_control.load = stage5.load;
  assign block_control.row_end = stage5.row_end;
  assign block_control.sumsq = stage5.sumsq;
  assign block_control.sumsq_first = stage5.sumsq_first;
  assign block_control.sumsq_last = stage5.sumsq_last;

  always_ff @(posedge clk) begin
    if (block_done) begin
      stage6 <= block_control;
      stage6_scale <= stage5_scale;
      stage6_weight_scales <= stage5_weight_scales;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_convert
    slice_block_convert u_convert (
      .clk              (clk),
      .rst_n            (rst_n),
      .valid            (stage_valid[6]),
      .block_sum        (held_total[r]),
      .weight_scale     (stage6_weight_scales[8*r +: 8]),
      .activation_scale (stage6_scale),
      .value            (value[r])
    );
  end

  assign result_control.token = stage8.token;
  assign result_control.row_end = stage8.row_end;
  assign result_control.sumsq = stage8.sumsq;
  assign result_control.sumsq_first = stage8.sumsq_first;
  assign result_control.sumsq_last = stage8.sumsq_last;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      stage7 <= stage6;
    end
    if (stage_valid[7]) begin
      stage8 <= stage7;
    end
    if (stage_valid[8]) begin
      stage9 <= result_control;
    end
    if (stage_valid[9]) begin
      stage10 <= stage9;
    end
    if (stage_valid[10]) begin
      stage11 <= stage10;
    end
  end

  // Fetch the accumulators, or zero for the row group's first block
  clock_gate u_operand_gate (
    .clk          (clk),
    .enable       (stage_valid[8]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int r = 0; r < 4; r++) begin
      operand[r] <= stage8.load ? 32'd0 : accumulator[stage8.token][r];
    end
  end

  // Add in FP32
  for (genvar r = 0; r < 4; r++) begin : g_accumulate
    fp32_add u_adder (
      .clk (clk),
      .a   (operand[r]),
      .b   (value[r]),
      .sum (result[r])
    );
  end

  for (genvar t = 0; t < TOKENS; t++) begin : g_accumulator_bank
    logic             bank_clk;
    logic [3:0][31:0] bank;

    clock_gate u_accumulator_gate (
      .clk          (clk),
      .enable       (stage_valid[11] && stage11.token == 4'(t)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= result;
    end

    assign accumulator[t] = bank;
  end

  // Read a token's results for QUANT and, one at a time, for the sum of squares
  assign quant_values = accumulator[quant_token];

  always_comb begin
    for (int k = 0; k < 4 * TOKENS; k++) begin
      square_rows[k] = accumulator[k / 4][k % 4];
    end
  end

  assign square_value = square_rows[{square_token, square_row}];

  // Hand the finished results of a row group to the result unit
  assign row_end_next = stage_valid[11] && stage11.row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end_valid <= 1'b0;
    end else begin
      row_end_valid <= row_end_next;
    end
  end

  clock_gate u_row_end_gate (
    .clk          (clk),
    .enable       (row_end_next),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (row_end_clk)
  );

  always_ff @(posedge row_end_clk) begin
    row_end_token <= stage11.token;
    for (int r = 0; r < 4; r++) begin
      row_end_exponents[8*r +: 8] <= result[r][30:23];
    end
    row_end_sumsq <= stage11.sumsq;
    row_end_sumsq_first <= stage11.sumsq_first;
    row_end_sumsq_last <= stage11.sumsq_last;
  end

  // Track results that still wait for their QUANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= '0;
    end else begin
      for (int t = 0; t < TOKENS; t++) begin
        if (row_end_next && stage11.token == 4'(t)) begin
          result_pending[t] <= 1'b1;
        end else if (quant_read && quant_token == 4'(t)) begin
          result_pending[t] <= 1'b0;
        end
      end
    end
  end

  // Track results that the sum of squares still reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_pending <= '0;
    end else begin
      for (int t = 0; t < TOKENS; t++) begin
        if (row_end_next && stage11.sumsq && stage11.token == 4'(t)) begin
          square_pending[t] <= 1'b1;
        end else if (square_read && square_row == 2'd3 && square_token == 4'(t)) begin
          square_pending[t] <= 1'b0;
        end
      end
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
  quant_before_overwrite: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !stage_valid[11] || !result_pending[stage11.token] || (quant_read && quant_token == stage11.token));

  squares_before_overwrite: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !stage_valid[11] || !square_pending[stage11.token]
    || (square_read && square_row == 2'd3 && square_token == stage11.token));

  token_in_range: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !gemv_valid || beat_token < 4'(TOKENS));

  first_segment_not_forwarded: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(stage_valid[4] && forward_total && stage4.first_segment));

endmodule
