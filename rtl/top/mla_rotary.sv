// Rotary unit

module mla_rotary (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // Job
  input  logic          job_start,

  // Head of the output queue, raw while it waits for rotation
  input  logic          head_valid,
  input  logic          head_raw,
  input  logic          head_last,
  input  logic [255:0]  head_data,
  input  logic [7:0]    head_exponent,

  // READ_COSSIN requests and their results
  output logic          cossin_request,
  output logic [3:0]    cossin_token,
  output logic          cossin_group,
  input  logic          cossin_issued,
  input  logic          cossin_valid,
  input  logic [511:0]  cossin_data,

  // Rotated beat, written over the head in the cycle after write_next
  output logic          write_next,
  output logic [255:0]  write_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    RUN,
    SCALE,
    WRITE
  } state_t;

  // One pair a step: the first pass issues in steps 0 to 15 and its
  // peak is complete in step 21, the second issues in steps 32 to 47, so
  // that the pair is the step's low four bits, and its last elements are
  // assembled in step 54, the last before the write.
  localparam logic [5:0] STEP_POSITION = 6'd21;
  localparam logic [5:0] STEP_SUM = 6'd22;
  localparam logic [5:0] STEP_EXPONENT = 6'd23;
  localparam logic [5:0] STEP_SECOND = 6'd32;
  localparam logic [5:0] STEP_DONE = 6'd54;

  state_t       state;
  logic [5:0]   step;
  logic [3:0]   token;
  logic         group;
  logic [511:0] cossin;
  logic [24:0]  peak;
  logic [4:0]   position;
  logic         peak_zero;
  logic [7:0]   exponent_new;
  logic [4:0]   shift;
  logic         block_zero;
  logic [11:0][7:0] scales;
  logic [255:0] assembly;
  logic         scale_beat;

  // Walk the token: request cos/sin, two passes of sixteen pairs, write back
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= IDLE;
      step <= 6'd0;
      scale_beat <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && head_raw) begin
            scale_beat <= head_last;
            state <= head_last ? SCALE : REQUEST;
          end
        end
        REQUEST: begin
          if (cossin_issued) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cossin_valid) begin
            step <= 6'd0;
            state <= RUN;
          end
        end
        RUN: begin
          step <= step + 6'd1;
          if (step == STEP_DONE) begin
            state <= WRITE;
          end
        end
        SCALE: begin
          state <= WRITE;
        end
        WRITE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mirror WAIT and WRITE in flops of their own
  // Each is high exactly while the state is WAIT or WRITE. waiting selects
  // the 768 copy multiplexers and writing moves the token and the scales,
  // so that these wide loads hang on flops of their own and not on the
  // state register.
  logic waiting;
  logic writing;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      waiting <= 1'b0;
      writing <= 1'b0;
    end else begin
      waiting <= (state == REQUEST && cossin_issued) || (state == WAIT && !cossin_valid);
      writing <= (state == RUN && step == STEP_DONE) || state == SCALE;
    end
  end

  // Move to the next token after each write
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      token <= 4'd0;
      group <= 1'b0;
    end else if (writing) begin
      if (scale_beat) begin
        token <= 4'd0;
        group <= ~group;
      end else begin
        token <= token + 4'd1;
      end
    end
  end

  assign cossin_request = state == REQUEST;
  assign cossin_token = token;
  assign cossin_group = group;

  // Hold the token's cos/sin and raw exponent
  logic [7:0] token_exponent;

  logic cossin_clk;

  clock_gate u_cossin_gate (
    .clk          (clk),
    .enable       (waiting && cossin_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (cossin_clk)
  );

  // Issue one pair a step
  // Pair p is elements 2p and 2p + 1 of the head and bits 32p to 32p + 31
  // of the cos/sin word, cos in the low half.
  logic       issue_valid;
  logic       issue_second;
  logic [3:0] issue_pair;

  always_comb begin
    issue_valid = 1'b0;
    issue_second = 1'b0;
    issue_pair = step[3:0];
    if (state == RUN && step < 6'd16) begin
      issue_valid = 1'b1;
    end
    if (state == RUN && step >= STEP_SECOND && step < STEP_SECOND + 6'd16) begin
      issue_valid = 1'b1;
      issue_second = 1'b1;
    end
  end

  // Copy the head and rotate both copies by one pair a step
  // The pair's operands are then always the low bits, with no multiplexer
  // over the head register, which sits between the spine and the port
  // strip. Sixteen steps bring both back to pair 0 for the second pass.
  logic [255:0] beat;
  logic         rotate_clk;

  clock_gate u_rotate_gate (
    .clk          (clk),
    .enable       ((waiting && cossin_valid) || issue_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (waiting) begin
      cossin <= cossin_data;
      beat <= head_data;
    end else begin
      cossin <= {cossin[31:0], cossin[511:32]};
      beat <= {beat[15:0], beat[255:16]};
    end
  end

  always_ff @(posedge cossin_clk) begin
    token_exponent <= head_exponent;
  end

  // Register the pair's operands
  // Factor 0 is cos and factor 1 sin.
  logic             operand_valid;
  logic             operand_second;
  logic [3:0]       operand_pair;
  logic [1:0][7:0]  operand_element;
  logic [1:0][15:0] operand_factor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_second <= issue_second;
    operand_pair <= issue_pair;
    operand_element <= beat[15:0];
    operand_factor <= cossin[31:0];
  end

  // Radix-4 Booth window of digit k of an element
  function automatic logic [2:0] booth_window(input logic [7:0] element, input int digit);
    logic [8:0] padded;
    padded = {element, 1'b0};
    return padded[2 * digit +: 3];
  endfunction

  // Tell whether a digit's partial product is negative, or its negation's
  function automatic logic booth_negative(input logic [2:0] window, input logic negate);
    if (negate) begin
      return window == 3'b001 || window == 3'b010 || window == 3'b011;
    end
    return window == 3'b100 || window == 3'b101 || window == 3'b110;
  endfunction

  // Partial product of a digit and a factor at the digit's weight
  // A negative product is inverted here, and its +1 at the digit's weight
  // goes into the correction row.
  function automatic logic [24:0] booth_partial(input logic [2:0] window, input logic [15:0] factor,
                                                input logic negative, input int digit);
    logic [17:0] selected;
    logic [24:0] extended;
    case (window)
      3'b001, 3'b010, 3'b101, 3'b110: selected = {{2{factor[15]}}, factor};
      3'b011, 3'b100: selected = {factor[15], factor, 1'b0};
      default: selected = 18'd0;
    endcase
    extended = 25'($signed(selected));
    if (negative) begin
      extended = ~extended;
    end
    return extended << (2 * digit);
  endfunction

  // Add three rows into a sum row and a carry row
  function automatic logic [1:0][24:0] carry_save(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [1:0][24:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  // Form the partial products of both rotated elements
  // Y(2p) = q(2p) c - q(2p+1) n and Y(2p+1) = q(2p) n + q(2p+1) c, four
  // digits of each element and a correction row, all kept modulo 2^25,
  // where |Y| < 2^24.
  logic [1:0][3:0]       negative_first;
  logic [1:0][3:0]       negative_second;
  logic [1:0][8:0][24:0] partial;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      negative_first[0][k] = booth_negative(booth_window(operand_element[0], k), 1'b0);
      negative_second[0][k] = booth_negative(booth_window(operand_element[1], k), 1'b1);
      negative_first[1][k] = booth_negative(booth_window(operand_element[0], k), 1'b0);
      negative_second[1][k] = booth_negative(booth_window(operand_element[1], k), 1'b0);
      partial[0][k] = booth_partial(booth_window(operand_element[0], k), operand_factor[0], negative_first[0][k], k);
      partial[0][k + 4] = booth_partial(booth_window(operand_element[1], k), operand_factor[1], negative_second[0][k], k);
      partial[1][k] = booth_partial(booth_window(operand_element[0], k), operand_factor[1], negative_first[1][k], k);
      partial[1][k + 4] = booth_partial(booth_window(operand_element[1], k), operand_factor[0], negative_second[1][k], k);
    end
    for (int e = 0; e < 2; e++) begin
      partial[e][8] = '0;
      for (int k = 0; k < 4; k++) begin
        partial[e][8][2 * k +: 2] = 2'(negative_first[e][k]) + 2'(negative_second[e][k]);
      end
    end
  end

  // Reduce the nine rows of each element to two
  logic [1:0][1:0][24:0] level_first;
  logic [1:0][1:0][24:0] level_second;
  logic [1:0][1:0][24:0] level_third;
  logic [1:0][1:0][24:0] level_fourth;
  logic [1:0][1:0][24:0] level_fifth;
  logic [1:0][1:0][24:0] level_sixth;
  logic [1:0][1:0][24:0] level_last;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      level_first[e] = carry_save(partial[e][0], partial[e][1], partial[e][2]);
      level_second[e] = carry_save(partial[e][3], partial[e][4], partial[e][5]);
      level_third[e] = carry_save(partial[e][6], partial[e][7], partial[e][8]);
      level_fourth[e] = carry_save(level_first[e][0], level_first[e][1], level_second[e][0]);
      level_fifth[e] = carry_save(level_second[e][1], level_third[e][0], level_third[e][1]);
      level_sixth[e] = carry_save(level_fourth[e][0], level_fourth[e][1], level_fifth[e][0]);
      level_last[e] = carry_save(level_sixth[e][0], level_sixth[e][1], level_fifth[e][1]);
    end
  end

  // Register the two rows
  logic                  rows_valid;
  logic                  rows_second;
  logic [3:0]            rows_pair;
  logic [1:0][1:0][24:0] rows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows_second <= operand_second;
    rows_pair <= operand_pair;
    rows <= level_last;
  end

  // Add the two rows, low bits first
  logic                  rotated_low_valid;
  logic                  rotated_low_second;
  logic [3:0]            rotated_low_pair;
  logic [1:0][12:0]      rotated_low;
  logic [1:0]            rotated_low_carry;
  logic [1:0][11:0]      rotated_high_left;
  logic [1:0][11:0]      rotated_high_right;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotated_low_valid <= 1'b0;
    end else begin
      rotated_low_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_low_second <= rows_second;
    rotated_low_pair <= rows_pair;
    for (int e = 0; e < 2; e++) begin
      {rotated_low_carry[e], rotated_low[e]} <= 14'(rows[e][0][12:0]) + 14'(rows[e][1][12:0]);
      rotated_high_left[e] <= rows[e][0][24:13];
      rotated_high_right[e] <= rows[e][1][24:13];
    end
  end

  logic                  rotated_valid;
  logic                  rotated_second;
  logic [3:0]            rotated_pair;
  logic [1:0][24:0]      rotated;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= rotated_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_second <= rotated_low_second;
    rotated_pair <= rotated_low_pair;
    for (int e = 0; e < 2; e++) begin
      rotated[e] <= {rotated_high_left[e] + rotated_high_right[e] + 12'(rotated_low_carry[e]), rotated_low[e]};
    end
  end

  // Take magnitudes
  logic                  magnitude_valid;
  logic                  magnitude_second;
  logic [3:0]            magnitude_pair;
  logic [1:0][24:0]      magnitude;
  logic [1:0]            magnitude_negative;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_second <= rotated_second;
    magnitude_pair <= rotated_pair;
    for (int e = 0; e < 2; e++) begin
      magnitude[e] <= rotated[e][24] ? 25'd0 - rotated[e] : rotated[e];
      magnitude_negative[e] <= rotated[e][24];
    end
  end

  // Collect the peak in the first pass
  // The leading one of the OR of all magnitudes is that of the largest.
  always_ff @(posedge clk) begin
    if (waiting) begin
      peak <= 25'd0;
    end else if (magnitude_valid && !magnitude_second) begin
      peak <= peak | magnitude[0] | magnitude[1];
    end
  end

  // Find the leading one
  always_ff @(posedge clk) begin
    if (state == RUN && step == STEP_POSITION) begin
      position <= 5'd0;
      for (int b = 0; b < 25; b++) begin
        if (peak[b]) begin
          position <= 5'(b);
        end
      end
      peak_zero <= peak == 25'd0;
    end
  end

  // Choose the exponent: X' = k + X - 20, with the block's zero and
  // saturation rules; the shift right of Y x 2^6 is then X' - X + 20
  // The sum is registered a step before the choice, since the add, the
  // compares and the select together take more than a cycle. The second
  // pass first shifts in step 37.
  logic [9:0] exponent_sum;

  always_ff @(posedge clk) begin
    if (state == RUN && step == STEP_SUM) begin
      exponent_sum <= {5'd0, position} + {2'd0, token_exponent} - 10'd20;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && step == STEP_EXPONENT) begin
      if (peak_zero || $signed(exponent_sum) < 10'sd1) begin
        exponent_new <= 8'd0;
        block_zero <= 1'b1;
        shift <= 5'd0;
      end else if ($signed(exponent_sum) > 10'sd254) begin
        exponent_new <= 8'd254;
        block_zero <= 1'b0;
        shift <= 5'(10'd274 - {2'd0, token_exponent});
      end else begin
        exponent_new <= exponent_sum[7:0];
        block_zero <= 1'b0;
        shift <= position;
      end
    end
  end

  // Shift and take round and sticky bits
  logic              shifted_valid;
  logic [3:0]        shifted_pair;
  logic [1:0][7:0]   shifted;
  logic [1:0]        shifted_high;
  logic [1:0]        shifted_round;
  logic [1:0]        shifted_sticky;
  logic [1:0]        shifted_negative;
  logic [1:0][31:0]  extended;
  logic [1:0][31:0]  moved;
  logic [30:0]       low_mask;

  assign low_mask = 31'(~(32'hFFFF_FFFF << shift) >> 1);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      extended[e] = {magnitude[e], 7'd0};
      moved[e] = extended[e] >> shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= magnitude_valid & magnitude_second;
    end
  end

  always_ff @(posedge clk) begin
    shifted_pair <= magnitude_pair;
    for (int e = 0; e < 2; e++) begin
      shifted[e] <= moved[e][8:1];
      shifted_high[e] <= |moved[e][31:9];
      shifted_round[e] <= moved[e][0];
      shifted_sticky[e] <= |({magnitude[e], 6'd0} & low_mask);
      shifted_negative[e] <= magnitude_negative[e];
    end
  end

  // Round half to even, clamp to 127 and sign
  logic [1:0][8:0] rounded;
  logic [1:0][7:0] element;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      rounded[e] = {1'b0, shifted[e]} + {8'd0, shifted_round[e] & (shifted_sticky[e] | shifted[e][0])};
      if (block_zero) begin
        element[e] = 8'd0;
      end else if (shifted_high[e] || rounded[e] > 9'd127) begin
        element[e] = shifted_negative[e] ? 8'h81 : 8'h7F;
      end else begin
        element[e] = shifted_negative[e] ? 8'd0 - rounded[e][7:0] : rounded[e][7:0];
      end
    end
  end

  // Register the rounded pair before it spreads over the assembly
  // The sixteen pair registers lie along the rotated beat's way to the head
  // register, too far from the rounding for both in one cycle. The last
  // pair is still assembled before the write.
  logic            result_valid;
  logic [3:0]      result_pair;
  logic [1:0][7:0] result_elements;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_pair <= shifted_pair;
    result_elements <= element;
  end

  // Assemble the rotated beat
  for (genvar p = 0; p < 16; p++) begin : g_assembly
    logic pair_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (result_valid && result_pair == 4'(p)),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (pair_clk)
    );

    logic [15:0] pair_elements;

    always_ff @(posedge pair_clk) begin
      pair_elements <= {result_elements[1], result_elements[0]};
    end

    assign assembly[16 * p +: 16] = pair_elements;
  end

  // Keep each token's exponent for the scale beat
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      scales <= '0;
    end else if (writing) begin
      if (scale_beat) begin
        scales <= '0;
      end else begin
        for (int t = 0; t < 12; t++) begin
          if (token == 4'(t)) begin
            scales[t] <= exponent_new;
          end
        end
      end
    end
  end

  // Announce the write a cycle ahead from a flop
  // The packer registers the announcement beside the head register, so
  // the select of the head's 256 data multiplexers starts there and not at
  // this unit's state. The scale beat passes through SCALE to leave room
  // for the announcement.
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      write_next <= 1'b0;
    end else begin
      write_next <= (state == RUN && step == STEP_DONE - 6'd1)
                 || (state == IDLE && head_valid && head_raw && head_last);
    end
  end

  assign write_data = scale_beat ? {160'd0, scales} : assembly;

endmodule
