// Slice unit testbench

module mla_slice_tb;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_EVENTS = 4096;
  localparam int CHANNELS = 6;

  typedef struct packed {
    logic [20:0] padding;
    logic [1:0] ctl_rdb_part;
    logic [3:0] ctl_rdb_token;
    logic [5:0] ctl_rdb_block;
    logic ctl_rdb_valid;
    logic [23:0] ctl_scale_m;
    logic [3:0] ctl_scale_token;
    logic ctl_scale_valid;
    logic [27:0] ctl_arg;
    logic [5:0] ctl_block;
    logic [3:0] ctl_token;
    logic [2:0] ctl_op;
    logic ctl_valid;
    logic ab_sumsq_last;
    logic ab_sumsq_first;
    logic ab_sumsq;
    logic ab_row_end;
    logic ab_first;
    logic ab_buffer;
    logic [7:0] ab_segment;
    logic [3:0] ab_token;
    logic [7:0] ab_scale;
    logic [63:0] ab_data;
    logic [1:0] ab_kind;
    logic ab_valid;
    logic [255:0] wt_data;
    logic [7:0] wt_scale;
    logic [7:0] wt_word;
    logic wt_buffer;
    logic wt_valid;
    logic [31:0] inv_n;
    logic [3:0] batch;
    logic [2:0] slice_id;
    logic rst_n;
  } stimulus_t;

  typedef struct packed {
    logic [7:0]  channel;
    logic [31:0] cycle;
    logic [63:0] value;
  } event_t;

  stimulus_t   stimulus [MAX_CYCLES];
  event_t      expected [MAX_EVENTS];
  logic [31:0] counts [2];
  stimulus_t   line;
  string       folder;
  logic        clk;
  int          cycle;
  int          next_event [CHANNELS];
  int          passed;
  int          failed;

  logic [3:0]  scan_out;
  logic        res_exp_valid;
  logic [7:0]  res_exp;
  logic        res_ss_valid;
  logic [31:0] res_ss;
  logic        res_norm_valid;
  logic [5:0]  res_norm;
  logic        res_data_valid;
  logic [63:0] res_data;
  logic        res_rdb_valid;
  logic [31:0] res_rdb_data;
  logic        res_rdb_scale_valid;
  logic [7:0]  res_rdb_scale;

  mla_slice dut (
    .clk                 (clk),
    .rst_n               (line.rst_n),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .ctl_slice_id        (line.slice_id),
    .ctl_batch           (line.batch),
    .ctl_inv_n           (line.inv_n),
    .wt_valid            (line.wt_valid),
    .wt_buffer           (line.wt_buffer),
    .wt_word             (line.wt_word),
    .wt_scale            (line.wt_scale),
    .wt_data             (line.wt_data),
    .ab_valid            (line.ab_valid),
    .ab_kind             (line.ab_kind),
    .ab_data             (line.ab_data),
    .ab_scale            (line.ab_scale),
    .ab_token            (line.ab_token),
    .ab_segment          (line.ab_segment),
    .ab_buffer           (line.ab_buffer),
    .ab_first            (line.ab_first),
    .ab_row_end          (line.ab_row_end),
    .ab_sumsq            (line.ab_sumsq),
    .ab_sumsq_first      (line.ab_sumsq_first),
    .ab_sumsq_last       (line.ab_sumsq_last),
    .ctl_valid           (line.ctl_valid),
    .ctl_op              (line.ctl_op),
    .ctl_token           (line.ctl_token),
    .ctl_block           (line.ctl_block),
    .ctl_arg             (line.ctl_arg),
    .ctl_scale_valid     (line.ctl_scale_valid),
    .ctl_scale_token     (line.ctl_scale_token),
    .ctl_scale_m         (line.ctl_scale_m),
    .ctl_rdb_valid       (line.ctl_rdb_valid),
    .ctl_rdb_block       (line.ctl_rdb_block),
    .ctl_rdb_token       (line.ctl_rdb_token),
    .ctl_rdb_part        (line.ctl_rdb_part),
    .res_exp_valid       (res_exp_valid),
    .res_exp             (res_exp),
    .res_ss_valid        (res_ss_valid),
    .res_ss              (res_ss),
    .res_norm_valid      (res_norm_valid),
    .res_norm            (res_norm),
    .res_data_valid      (res_data_valid),
    .res_data            (res_data),
    .res_rdb_valid       (res_rdb_valid),
    .res_rdb_data        (res_rdb_data),
    .res_rdb_scale_valid (res_rdb_scale_valid),
    .res_rdb_scale       (res_rdb_scale)
  );

  // Compare one output beat with the next one expected on its channel
  task automatic check(input int channel, input string name, input logic [63:0] value);
    int index;
    index = next_event[channel];
    while (index < int'(counts[1]) && expected[index].channel != 8'(channel)) begin
      index++;
    end
    if (index >= int'(counts[1])) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: unexpected beat %h in cycle %0d", name, value, cycle);
      end
    end else if (expected[index].cycle != 32'(cycle) || expected[index].value != value) begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: beat %h in cycle %0d, expected %h in cycle %0d",
                 name, value, cycle, expected[index].value, expected[index].cycle);
      end
    end else begin
      passed++;
    end
    next_event[channel] = index + 1;
  endtask

  // Load the case
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, counts[0] - 1);
    if (counts[1] != 0) begin
      $readmemh({folder, "/expected.hex"}, expected, 0, counts[1] - 1);
    end
    $display("case %s: %0d cycles, %0d expected beats", folder, counts[0], counts[1]);
  end

  initial begin
    clk = 1'b1;
    forever #1 clk = ~clk;
  end

  // Check the outputs of each cycle, then drive its inputs
  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      next_event[c] = 0;
    end
    passed = 0;
    failed = 0;
    cycle = 0;
    line = '0;
    #0;
    forever begin
      @(negedge clk);
      if (line.rst_n) begin
        if (res_exp_valid) check(0, "res_exp", 64'(res_exp));
        if (res_ss_valid) check(1, "res_ss", 64'(res_ss));
        if (res_norm_valid) check(2, "res_norm", 64'(res_norm));
        if (res_data_valid) check(3, "res_data", res_data);
        if (res_rdb_valid) check(4, "res_rdb_data", 64'(res_rdb_data));
        if (res_rdb_scale_valid) check(5, "res_rdb_scale", 64'(res_rdb_scale));
      end
      if (cycle >= int'(counts[0])) begin
        break;
      end
      line = stimulus[cycle];
      if (cycle % 500 == 0) begin
        $display("cycle %0d: %0d beats matched", cycle, passed);
      end
      cycle++;
    end

    // Every expected beat must have come
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = next_event[c]; index < int'(counts[1]); index++) begin
        if (expected[index].channel == 8'(c)) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL channel %0d: expected %h in cycle %0d never came", c, expected[index].value, expected[index].cycle);
          end
        end
      end
    end
    $display("%0d beats matched, %0d failed", passed, failed);
    if (failed == 0 && passed == int'(counts[1])) begin
      $display("CASE PASS");
    end else begin
      $display("CASE FAIL");
    end
    $finish;
  end

endmodule
