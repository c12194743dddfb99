// Normalization pass datapath

module slice_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         product_valid,
  input  logic         product_odd,
  input  logic [31:0]  elements,
  input  logic [23:0]  scale,
  input  logic [25:0]  triple,
  output logic         length_valid,
  output logic         length_odd,
  output logic [5:0]   length,
  input  logic         write_valid,
  input  logic         write_odd,
  input  logic [5:0]   shift,
  output logic [63:0]  normalized_word
);

  localparam int ENTRIES = 4;

  logic [30:0] partial_sum [4];
  logic [30:0] partial_carry [4];
  logic [3:0]  partial_negative;
  logic        sum_valid;
  logic        sum_odd;
  logic [30:0] product [4];
  logic [30:0] union_bits;

  logic [2:0]       held_count;
  logic             pop;
  logic [2:0]       push_entry;
  logic [3:0][31:0] incoming;
  logic [7:0][31:0] entry [ENTRIES];
  logic [3:0][31:0] head_half;

  logic [7:0][6:0] whole;
  logic [7:0]  round;
  logic [7:0]  sticky;
  logic [7:0]  over;
  logic [7:0]  negative;

  // Carry-save adder of three rows
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] sum_row;
    logic [30:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_row, sum_row};
  endfunction

  // Bit length of a value
  function automatic logic [5:0] bit_length(input logic [30:0] x);
    logic [5:0] bits;
    bits = 6'd0;
    for (int j = 0; j < 31; j++) begin
      if (x[j]) begin
        bits = 6'(j + 1);
      end
    end
    return bits;
  endfunction

  // Multiply each element of one token by the token's scale magnitude
  // The even token of a pair comes in one cycle and the odd token in the
  // next, which the two-cycle command spacing leaves free. This stage stops
  // at two carry-save rows. |q| is taken in radix 4, and its top digit is at
  // most 2 because |q| is at most 128. The product is below 2^31, so 31-bit
  // rows hold it.
  for (genvar i = 0; i < 4; i++) begin : g_multiply
    logic [7:0]  element;
    logic        sign;
    logic [7:0]  magnitude;
    logic [30:0] single;
    logic [30:0] tripled;
    logic [30:0] rows [4];
    logic [61:0] level_one;
    logic [61:0] level_two;

    assign element = elements[8*i +: 8];
    assign sign = element[7];
    assign magnitude = (element ^ {8{sign}}) + 8'(sign);
    assign single = 31'(scale);
    assign tripled = 31'(triple);

    for (genvar d = 0; d < 3; d++) begin : g_digit
      always_comb begin
        case (magnitude[2*d +: 2])
          2'd1: rows[d] = single << (2 * d);
          2'd2: rows[d] = single << (2 * d + 1);
          2'd3: rows[d] = tripled << (2 * d);
          default: rows[d] = 31'd0;
        endcase
      end
    end

    always_comb begin
      case (magnitude[7:6])
        2'd1: rows[3] = single << 6;
        2'd2: rows[3] = single << 7;
        default: rows[3] = 31'd0;
      endcase
    end

    assign level_one = compress(rows[0], rows[1], rows[2]);
    assign level_two = compress(level_one[30:0], level_one[61:31], rows[3]);

    always_ff @(posedge clk) begin
      if (product_valid) begin
        partial_sum[i] <= level_two[30:0];
        partial_carry[i] <= level_two[61:31];
        partial_negative[i] <= sign;
      end
    end

    slice_prefix_adder #(
      .WIDTH (31)
    ) u_adder (
      .a   (partial_sum[i]),
      .b   (partial_carry[i]),
      .sum (product[i])
    );

    assign incoming[i] = {partial_negative[i], product[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      length_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_odd <= product_odd;
    length_odd <= sum_odd;
  end

  // Find the bit length of the token's largest product
  // The OR of the four products has the bit length of the largest.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      union_bits <= product[0] | product[1] | product[2] | product[3];
    end
  end

  assign length = bit_length(union_bits);

  // Hold the products until their NORM_WRITE
  // The oldest entry is always entry 0, so that the NORM_WRITE stage reads it
  // without a select. A pop moves every entry down one place. The even
  // token's half claims an entry and the odd token's half fills it a cycle
  // later, in the place that the entry has then.
  assign pop = write_valid && write_odd;
  assign push_entry = (sum_odd ? held_count - 3'd1 : held_count) - 3'(pop);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic             half_clk;
      logic             push_here;
      logic             load_here;
      logic [3:0][31:0] held;

      assign push_here = sum_valid && sum_odd == 1'(h) && push_entry == 3'(e);
      assign load_here = push_here || (pop && held_count > 3'(e + 1));

      clock_gate u_half_gate (
        .clk          (clk),
        .enable       (load_here),
        .reset_active (!rst_n),
        .scan_en      (scan_en),
        .gated_clk    (half_clk)
      );

      if (e == ENTRIES - 1) begin : g_last
        always_ff @(posedge half_clk) begin
          held <= incoming;
        end
      end else begin : g_inner
        always_ff @(posedge half_clk) begin
          held <= push_here ? incoming : entry[e+1][4*h +: 4];
        end
      end

      assign entry[e][4*h +: 4] = held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
    end else begin
      held_count <= held_count + 3'(sum_valid && !sum_odd) - 3'(pop);
    end
  end

  // Shift the even token's products, then the odd token's, and keep the rounding bits
  assign head_half = write_odd ? entry[0][7:4] : entry[0][3:0];

  for (genvar i = 0; i < 4; i++) begin : g_shift
    logic [62:0] aligned;

    assign aligned = {head_half[i][30:0], 32'd0} >> shift;

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (write_valid && write_odd == 1'(h)) begin
          whole[4*h+i] <= aligned[38:32];
          over[4*h+i] <= aligned[62:39] != 24'd0;
          round[4*h+i] <= aligned[31];
          sticky[4*h+i] <= aligned[30:0] != 31'd0;
          negative[4*h+i] <= head_half[i][31];
        end
      end
    end
  end

  // Round half to even, clamp to 127 and apply the sign
  for (genvar i = 0; i < 8; i++) begin : g_round
    logic       round_up;
    logic [6:0] magnitude;

    assign round_up = round[i] && (sticky[i] || whole[i][0]);

    always_comb begin
      if (over[i] || (whole[i] == 7'd127 && round_up)) begin
        magnitude = 7'd127;
      end else begin
        magnitude = whole[i] + 7'(round_up);
      end
    end

    assign normalized_word[8*i +: 8] = negative[i] ? 8'(-{1'b0, magnitude}) : {1'b0, magnitude};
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
  write_after_read: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !write_valid || held_count != 3'd0);

  four_held_at_most: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(sum_valid && !sum_odd && !pop) || held_count < 3'(ENTRIES));

  halves_in_turn: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(product_valid && product_odd) || sum_valid && !sum_odd);

endmodule
