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

  // Rotated beat, written back over the head
  output logic          write_valid,
  output logic [255:0]  write_data,
  input  logic          write_granted
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    RUN,
    WRITE
  } state_t;

  // One pair a step: the first pass issues in steps 0 to 15 and its
  // peak is complete in step 26, the second issues in steps 32 to 47, so
  // that the pair is the step's low four bits, and its last elements are
  // assembled in step 58.
  localparam logic [5:0] STEP_POSITION = 6'd26;
  localparam logic [5:0] STEP_EXPONENT = 6'd27;
  localparam logic [5:0] STEP_SECOND = 6'd32;
  localparam logic [5:0] STEP_DONE = 6'd59;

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
      token <= 4'd0;
      group <= 1'b0;
      scale_beat <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && head_raw) begin
            scale_beat <= head_last;
            state <= head_last ? WRITE : REQUEST;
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
        WRITE: begin
          if (write_granted) begin
            state <= IDLE;
            if (scale_beat) begin
              token <= 4'd0;
              group <= ~group;
            end else begin
              token <= token + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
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
    .enable       (state == WAIT && cossin_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (cossin_clk)
  );

  always_ff @(posedge cossin_clk) begin
    cossin <= cossin_data;
    token_exponent <= head_exponent;
  end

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

  // Register the pair's operands
  logic        operand_valid;
  logic        operand_second;
  logic [3:0]  operand_pair;
  logic [15:0] operand_elements;
  logic [31:0] operand_cossin;
  logic [1:0][16:0] operand_negated;
  logic [31:0] issue_cossin;

  assign issue_cossin = cossin[32 * issue_pair +: 32];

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
    operand_elements <= head_data[16 * issue_pair +: 16];
    operand_cossin <= issue_cossin;
    operand_negated[0] <= 17'd0 - {issue_cossin[15], issue_cossin[15:0]};
    operand_negated[1] <= 17'd0 - {issue_cossin[31], issue_cossin[31:16]};
  end

  // Multiply over six stages
  // Each product q x f is the sum of f shifted by each set bit of q, bit 7
  // counting -128 and taking -f from the operand stage. The eight terms
  // are added in pairs, the pairs in pairs and then the last two, each sum
  // kept at its own weight.
  logic [3:0][7:0]  term_element;
  logic [3:0][15:0] term_factor;
  logic [3:0][16:0] term_negated;

  assign term_element = {operand_elements[15:8], operand_elements[7:0],
                         operand_elements[15:8], operand_elements[7:0]};
  assign term_factor = {operand_cossin[15:0], operand_cossin[31:16],
                        operand_cossin[31:16], operand_cossin[15:0]};
  assign term_negated = {operand_negated[0], operand_negated[1],
                         operand_negated[1], operand_negated[0]};

  // Add the terms in pairs, q(2k) f + 2 q(2k+1) f, weight 4^k
  // Every add from here on takes two stages, low half then high half with
  // the carry, so that no carry chain is longer than about twelve bits.
  logic [3:0][3:0][17:0] term_even;
  logic [3:0][3:0][17:0] term_odd;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        term_even[i][k] = term_element[i][2 * k] ? {{2{term_factor[i][15]}}, term_factor[i]} : 18'd0;
        if (!term_element[i][2 * k + 1]) begin
          term_odd[i][k] = 18'd0;
        end else if (k == 3) begin
          term_odd[i][k] = {term_negated[i], 1'b0};
        end else begin
          term_odd[i][k] = {term_factor[i][15], term_factor[i], 1'b0};
        end
      end
    end
  end

  logic                  quarter_low_valid;
  logic                  quarter_low_second;
  logic [3:0]            quarter_low_pair;
  logic [3:0][3:0][8:0]  quarter_low;
  logic [3:0][3:0]       quarter_low_carry;
  logic [3:0][3:0][8:0]  quarter_high_even;
  logic [3:0][3:0][8:0]  quarter_high_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarter_low_valid <= 1'b0;
    end else begin
      quarter_low_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_low_second <= operand_second;
    quarter_low_pair <= operand_pair;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        {quarter_low_carry[i][k], quarter_low[i][k]} <= 10'(term_even[i][k][8:0]) + 10'(term_odd[i][k][8:0]);
        quarter_high_even[i][k] <= term_even[i][k][17:9];
        quarter_high_odd[i][k] <= term_odd[i][k][17:9];
      end
    end
  end

  logic                  quarter_valid;
  logic                  quarter_second;
  logic [3:0]            quarter_pair;
  logic [3:0][3:0][17:0] quarter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= quarter_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_second <= quarter_low_second;
    quarter_pair <= quarter_low_pair;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        quarter[i][k] <= {quarter_high_even[i][k] + quarter_high_odd[i][k] + 9'(quarter_low_carry[i][k]),
                          quarter_low[i][k]};
      end
    end
  end

  // Add the pairs in pairs, weight 16^h
  logic                  half_low_valid;
  logic                  half_low_second;
  logic [3:0]            half_low_pair;
  logic [3:0][1:0][9:0]  half_low;
  logic [3:0][1:0]       half_low_carry;
  logic [3:0][1:0][9:0]  half_high_left;
  logic [3:0][1:0][9:0]  half_high_right;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_low_valid <= 1'b0;
    end else begin
      half_low_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_low_second <= quarter_second;
    half_low_pair <= quarter_pair;
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 2; h++) begin
        {half_low_carry[i][h], half_low[i][h]} <= 11'(quarter[i][2 * h][9:0]) + 11'({quarter[i][2 * h + 1][7:0], 2'd0});
        half_high_left[i][h] <= {{2{quarter[i][2 * h][17]}}, quarter[i][2 * h][17:10]};
        half_high_right[i][h] <= quarter[i][2 * h + 1][17:8];
      end
    end
  end

  logic                  half_valid;
  logic                  half_second;
  logic [3:0]            half_pair;
  logic [3:0][1:0][19:0] half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= half_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_second <= half_low_second;
    half_pair <= half_low_pair;
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 2; h++) begin
        half[i][h] <= {half_high_left[i][h] + half_high_right[i][h] + 10'(half_low_carry[i][h]), half_low[i][h]};
      end
    end
  end

  // Complete the products: q c, q n, q n and q c of the pair
  logic                   product_low_valid;
  logic                   product_low_second;
  logic [3:0]             product_low_pair;
  logic [3:0][11:0]       product_low;
  logic [3:0]             product_low_carry;
  logic [3:0][11:0]       product_high_left;
  logic [3:0][11:0]       product_high_right;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_low_valid <= 1'b0;
    end else begin
      product_low_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_low_second <= half_second;
    product_low_pair <= half_pair;
    for (int i = 0; i < 4; i++) begin
      {product_low_carry[i], product_low[i]} <= 13'(half[i][0][11:0]) + 13'({half[i][1][7:0], 4'd0});
      product_high_left[i] <= {{4{half[i][0][19]}}, half[i][0][19:12]};
      product_high_right[i] <= half[i][1][19:8];
    end
  end

  logic               product_valid;
  logic               product_second;
  logic [3:0]         product_pair;
  logic [3:0][23:0]   product;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_second <= product_low_second;
    product_pair <= product_low_pair;
    for (int i = 0; i < 4; i++) begin
      product[i] <= {product_high_left[i] + product_high_right[i] + 12'(product_low_carry[i]), product_low[i]};
    end
  end

  // Rotate: Y(2p) = q(2p) c - q(2p+1) n, Y(2p+1) = q(2p) n + q(2p+1) c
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
      rotated_low_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_low_second <= product_second;
    rotated_low_pair <= product_pair;
    {rotated_low_carry[0], rotated_low[0]} <= 14'(product[0][12:0]) + {1'b0, ~product[1][12:0]} + 14'd1;
    rotated_high_left[0] <= {product[0][23], product[0][23:13]};
    rotated_high_right[0] <= ~{product[1][23], product[1][23:13]};
    {rotated_low_carry[1], rotated_low[1]} <= 14'(product[2][12:0]) + 14'(product[3][12:0]);
    rotated_high_left[1] <= {product[2][23], product[2][23:13]};
    rotated_high_right[1] <= {product[3][23], product[3][23:13]};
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
    if (state == WAIT) begin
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
  logic [9:0] exponent_sum;

  assign exponent_sum = {5'd0, position} + {2'd0, token_exponent} - 10'd20;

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

  // Assemble the rotated beat
  for (genvar p = 0; p < 16; p++) begin : g_assembly
    logic pair_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (shifted_valid && shifted_pair == 4'(p)),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (pair_clk)
    );

    logic [15:0] pair_elements;

    always_ff @(posedge pair_clk) begin
      pair_elements <= {element[1], element[0]};
    end

    assign assembly[16 * p +: 16] = pair_elements;
  end

  // Keep each token's exponent for the scale beat
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      scales <= '0;
    end else if (state == WRITE && write_granted) begin
      if (scale_beat) begin
        scales <= '0;
      end else begin
        scales[token] <= exponent_new;
      end
    end
  end

  assign write_valid = state == WRITE;
  assign write_data = scale_beat ? {160'd0, scales} : assembly;

endmodule
