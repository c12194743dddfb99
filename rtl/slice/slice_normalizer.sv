// Normalization pass datapath

module slice_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         product_valid,
  input  logic [63:0]  stored_word,
  input  logic [23:0]  even_scale,
  input  logic [23:0]  odd_scale,
  input  logic [25:0]  even_triple,
  input  logic [25:0]  odd_triple,
  output logic         length_valid,
  output logic [5:0]   even_length,
  output logic [5:0]   odd_length,
  input  logic         write_valid,
  input  logic [5:0]   even_shift,
  input  logic [5:0]   odd_shift,
  output logic [63:0]  normalized_word
);

  localparam int ENTRIES = 4;

  logic [31:0] partial_sum [8];
  logic [31:0] partial_carry [8];
  logic [7:0]  partial_negative;
  logic        sum_valid;
  logic [30:0] product [8];

  logic [2:0]       held_count;
  logic [7:0][31:0] incoming;
  logic [7:0][31:0] entry [ENTRIES];
  logic [7:0][31:0] head;

  logic [6:0]  whole [8];
  logic [7:0]  round;
  logic [7:0]  sticky;
  logic [7:0]  over;
  logic [7:0]  negative;

  // Carry-save adder of three rows
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum_row;
    logic [31:0] carry_row;
    sum_row = x ^ y ^ z;
    carry_row = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_row, sum_row};
  endfunction

  // Carries into each bit of x + y, by a Kogge-Stone prefix
  function automatic logic [31:0] carries(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x | y;
    for (int level = 0; level < 5; level++) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << (1 << level)));
      propagate_bits = propagate_bits & ((propagate_bits << (1 << level)) | ((32'd1 << (1 << level)) - 32'd1));
    end
    return generate_bits << 1;
  endfunction

  // Bits at or above each position of x
  function automatic logic [31:0] any_above(input logic [31:0] x);
    logic [31:0] above;
    above = x;
    for (int level = 0; level < 5; level++) begin
      above = above | (above >> (1 << level));
    end
    return above;
  endfunction

  // Bit length of a value given as [value >= 2^j] for every j
  function automatic logic [5:0] thermometer_length(input logic [31:0] at_least);
    logic [5:0]  length;
    logic [31:0] top;
    top = at_least & ~(at_least >> 1);
    length = 6'd0;
    for (int j = 0; j < 32; j++) begin
      if (top[j]) begin
        length = length | 6'(j + 1);
      end
    end
    return length;
  endfunction

  // Multiply each stored element by its token's scale magnitude
  // The read data comes straight from the macro, so this stage stops at two
  // carry-save rows. |q| x m is formed as (q ^ s) x m + s x m with s the sign
  // of q, so that every row is positive and the rows add without wrapping.
  for (genvar i = 0; i < 8; i++) begin : g_multiply
    logic [7:0]  element;
    logic        sign;
    logic [6:0]  ones;
    logic [31:0] single;
    logic [31:0] triple;
    logic [31:0] rows [5];
    logic [63:0] level_one;
    logic [63:0] level_two;
    logic [63:0] level_three;

    assign element = stored_word[8*i +: 8];
    assign sign = element[7];
    assign ones = element[6:0] ^ {7{sign}};
    assign single = 32'(i < 4 ? even_scale : odd_scale);
    assign triple = 32'(i < 4 ? even_triple : odd_triple);

    for (genvar d = 0; d < 3; d++) begin : g_digit
      always_comb begin
        case (ones[2*d +: 2])
          2'd1: rows[d] = single << (2 * d);
          2'd2: rows[d] = single << (2 * d + 1);
          2'd3: rows[d] = triple << (2 * d);
          default: rows[d] = 32'd0;
        endcase
      end
    end

    assign rows[3] = ones[6] ? single << 6 : 32'd0;
    assign rows[4] = sign ? single : 32'd0;
    assign level_one = compress(rows[0], rows[1], rows[2]);
    assign level_two = compress(level_one[31:0], level_one[63:32], rows[3]);
    assign level_three = compress(level_two[31:0], level_two[63:32], rows[4]);

    always_ff @(posedge clk) begin
      if (product_valid) begin
        partial_sum[i] <= level_three[31:0];
        partial_carry[i] <= level_three[63:32];
        partial_negative[i] <= sign;
      end
    end

    assign product[i] = 31'(partial_sum[i] + partial_carry[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // Find the bit length of each token's largest product without the carry-propagate adds
  // A sum S + C of non-negative rows reaches 2^j exactly when S | C has a bit
  // at or above j or the low j bits carry into bit j.
  for (genvar h = 0; h < 2; h++) begin : g_length
    logic [31:0] rows_or;
    logic [31:0] carry_in;

    assign rows_or = partial_sum[4*h] | partial_carry[4*h] | partial_sum[4*h+1] | partial_carry[4*h+1]
                   | partial_sum[4*h+2] | partial_carry[4*h+2] | partial_sum[4*h+3] | partial_carry[4*h+3];
    assign carry_in = carries(partial_sum[4*h], partial_carry[4*h]) | carries(partial_sum[4*h+1], partial_carry[4*h+1])
                    | carries(partial_sum[4*h+2], partial_carry[4*h+2]) | carries(partial_sum[4*h+3], partial_carry[4*h+3]);

    if (h == 0) begin : g_even
      assign even_length = thermometer_length(any_above(rows_or) | carry_in);
    end else begin : g_odd
      assign odd_length = thermometer_length(any_above(rows_or) | carry_in);
    end
  end

  assign length_valid = sum_valid;

  // Hold the products until their NORM_WRITE
  // The oldest entry is always entry 0, so that the NORM_WRITE stage reads it
  // without a select. A pop moves every entry down one place.
  for (genvar i = 0; i < 8; i++) begin : g_incoming
    assign incoming[i] = {partial_negative[i], product[i]};
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clk;
    logic             load_here;
    logic             push_here;
    logic [7:0][31:0] held;

    assign push_here = sum_valid && held_count - 3'(write_valid) == 3'(e);
    assign load_here = push_here || (write_valid && held_count > 3'(e + 1));

    clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (load_here),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    if (e == ENTRIES - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        held <= incoming;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        held <= push_here ? incoming : entry[e+1];
      end
    end

    assign entry[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
    end else begin
      held_count <= held_count + 3'(sum_valid) - 3'(write_valid);
    end
  end

  assign head = entry[0];

  // Shift each product by its token's shift and keep the rounding bits
  for (genvar i = 0; i < 8; i++) begin : g_shift
    logic [5:0]  shift;
    logic [62:0] aligned;

    assign shift = i < 4 ? even_shift : odd_shift;
    assign aligned = {head[i][30:0], 32'd0} >> shift;

    always_ff @(posedge clk) begin
      if (write_valid) begin
        whole[i] <= aligned[38:32];
        over[i] <= aligned[62:39] != 24'd0;
        round[i] <= aligned[31];
        sticky[i] <= aligned[30:0] != 31'd0;
        negative[i] <= head[i][31];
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

  // Contract checks
  write_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    !write_valid || held_count != 3'd0);

  four_held_at_most: assert property (@(posedge clk) disable iff (!rst_n)
    !(sum_valid && !write_valid) || held_count < 3'(ENTRIES));

endmodule
