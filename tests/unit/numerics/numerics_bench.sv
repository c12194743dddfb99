// Numeric unit bench

module numerics_bench;

  localparam int FP32_LATENCY = 2;
  localparam int RSQRT_LATENCY = 5;
  localparam int DEPTH = 8;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // Units under test
  logic [31:0]       add_a;
  logic [31:0]       add_b;
  logic [31:0]       add_sum;
  logic [31:0]       mul_a;
  logic [31:0]       mul_b;
  logic [31:0]       mul_product;
  logic [31:0]       rsqrt_value;
  logic [23:0]       rsqrt_m;
  logic signed [7:0] rsqrt_f;

  fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  rsqrt u_rsqrt (
    .clk     (clk),
    .value   (rsqrt_value),
    .scale_m (rsqrt_m),
    .scale_f (rsqrt_f)
  );

  // Expected results by issue cycle
  logic [31:0] add_expected [DEPTH];
  logic [31:0] mul_expected [DEPTH];
  logic [31:0] rsqrt_expected [DEPTH];
  logic [31:0] add_input [DEPTH][2];
  logic [31:0] mul_input [DEPTH][2];
  logic [31:0] rsqrt_input [DEPTH];
  bit          add_live [DEPTH];
  bit          mul_live [DEPTH];
  bit          rsqrt_live [DEPTH];

  int add_file;
  int mul_file;
  int rsqrt_file;
  int add_passed = 0;
  int add_failed = 0;
  int mul_passed = 0;
  int mul_failed = 0;
  int rsqrt_passed = 0;
  int rsqrt_failed = 0;
  int shown = 0;

  function automatic void report(string unit, string inputs, logic [31:0] got, logic [31:0] want);
    if (shown < 20) begin
      $display("MISMATCH %s %s: got %08x, expected %08x", unit, inputs, got, want);
    end
    shown++;
  endfunction

  initial begin
    string folder;
    int    cycle;
    int    drain;
    bit    add_more;
    bit    mul_more;
    bit    rsqrt_more;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [23:0] m;
    logic [7:0]  f;

    // Open the vector files
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    add_file = $fopen({folder, "/fp32_add.hex"}, "r");
    mul_file = $fopen({folder, "/fp32_mul.hex"}, "r");
    rsqrt_file = $fopen({folder, "/rsqrt.hex"}, "r");
    if (add_file == 0 || mul_file == 0 || rsqrt_file == 0) begin
      $fatal(1, "cannot open the vector files in %s", folder);
    end

    add_more = 1'b1;
    mul_more = 1'b1;
    rsqrt_more = 1'b1;
    cycle = 0;
    for (int i = 0; i < DEPTH; i++) begin
      add_live[i] = 0;
      mul_live[i] = 0;
      rsqrt_live[i] = 0;
    end

    // Issue one vector a cycle to each unit and check each result at its latency
    drain = 0;
    while (drain < DEPTH) begin
      @(negedge clk);

      // Check the results due now
      if (cycle >= FP32_LATENCY) begin
        int slot;

        slot = (cycle - FP32_LATENCY) % DEPTH;
        if (add_live[slot]) begin
          if (add_sum === add_expected[slot]) begin
            add_passed++;
          end else begin
            add_failed++;
            report("fp32_add", $sformatf("%08x + %08x", add_input[slot][0], add_input[slot][1]),
                   add_sum, add_expected[slot]);
          end
          add_live[slot] = 0;
        end
        if (mul_live[slot]) begin
          if (mul_product === mul_expected[slot]) begin
            mul_passed++;
          end else begin
            mul_failed++;
            report("fp32_mul", $sformatf("%08x x %08x", mul_input[slot][0], mul_input[slot][1]),
                   mul_product, mul_expected[slot]);
          end
          mul_live[slot] = 0;
        end
      end
      if (cycle >= RSQRT_LATENCY) begin
        int slot;

        slot = (cycle - RSQRT_LATENCY) % DEPTH;
        if (rsqrt_live[slot]) begin
          if ({rsqrt_m, rsqrt_f} === rsqrt_expected[slot]) begin
            rsqrt_passed++;
          end else begin
            rsqrt_failed++;
            report("rsqrt", $sformatf("of %08x", rsqrt_input[slot]), {rsqrt_m, rsqrt_f}, rsqrt_expected[slot]);
          end
          rsqrt_live[slot] = 0;
        end
      end

      // Issue the next vectors
      if (add_more && $fscanf(add_file, "%h %h %h\n", x, y, z) == 3) begin
        add_a = x;
        add_b = y;
        add_input[cycle % DEPTH][0] = x;
        add_input[cycle % DEPTH][1] = y;
        add_expected[cycle % DEPTH] = z;
        add_live[cycle % DEPTH] = 1;
      end else begin
        add_more = 0;
        add_a = $urandom;
        add_b = $urandom;
      end
      if (mul_more && $fscanf(mul_file, "%h %h %h\n", x, y, z) == 3) begin
        mul_a = x;
        mul_b = y;
        mul_input[cycle % DEPTH][0] = x;
        mul_input[cycle % DEPTH][1] = y;
        mul_expected[cycle % DEPTH] = z;
        mul_live[cycle % DEPTH] = 1;
      end else begin
        mul_more = 0;
        mul_a = $urandom;
        mul_b = $urandom;
      end
      if (rsqrt_more && $fscanf(rsqrt_file, "%h %h %h\n", x, m, f) == 3) begin
        rsqrt_value = x;
        rsqrt_input[cycle % DEPTH] = x;
        rsqrt_expected[cycle % DEPTH] = {m, f};
        rsqrt_live[cycle % DEPTH] = 1;
      end else begin
        rsqrt_more = 0;
        rsqrt_value = $urandom;
      end

      if (!add_more && !mul_more && !rsqrt_more) begin
        drain++;
      end
      cycle++;
      if (cycle % 100000 == 0) begin
        $display("cycle %0d: fp32_add %0d, fp32_mul %0d, rsqrt %0d checked", cycle,
                 add_passed + add_failed, mul_passed + mul_failed, rsqrt_passed + rsqrt_failed);
      end
    end

    // Report
    $display("fp32_add: %0d passed, %0d failed", add_passed, add_failed);
    $display("fp32_mul: %0d passed, %0d failed", mul_passed, mul_failed);
    $display("rsqrt: %0d passed, %0d failed", rsqrt_passed, rsqrt_failed);
    if (add_passed == 0 || mul_passed == 0 || rsqrt_passed == 0) begin
      $display("a unit got no vectors");
      add_failed++;
    end
    $display("%0d passed, %0d failed", add_passed + mul_passed + rsqrt_passed,
             add_failed + mul_failed + rsqrt_failed);
    $finish;
  end

endmodule
