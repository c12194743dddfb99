// Parallel-prefix adder

module slice_prefix_adder #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Levels of the prefix tree
  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  // Combine generate and propagate by a Kogge-Stone prefix
  // The loop-carried block sum depends on this depth, so the structure is
  // written out instead of being left to the adder mapping.
  always_comb begin
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] generate_next;
    logic [WIDTH-1:0] propagate_next;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-(1<<level)]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i-(1<<level)];
        end else begin
          generate_next[i] = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    sum = a ^ b ^ {generate_bits[WIDTH-2:0], 1'b0};
  end

endmodule
