// MLA slice

module mla_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   ctl_slice_id,
  input  logic [3:0]   ctl_batch,
  input  logic [31:0]  ctl_inv_n,
  input  logic         wt_valid,
  input  logic         wt_buffer,
  input  logic [7:0]   wt_word,
  input  logic [255:0] wt_data,
  input  logic [7:0]   wt_scale,
  input  logic         ab_valid,
  input  logic [1:0]   ab_kind,
  input  logic [63:0]  ab_data,
  input  logic [7:0]   ab_scale,
  input  logic [3:0]   ab_token,
  input  logic [7:0]   ab_segment,
  input  logic         ab_buffer,
  input  logic         ab_first,
  input  logic         ab_row_end,
  input  logic         ab_sumsq,
  input  logic         ab_sumsq_first,
  input  logic         ab_sumsq_last,
  input  logic         ctl_valid,
  input  logic [2:0]   ctl_op,
  input  logic [3:0]   ctl_token,
  input  logic [5:0]   ctl_block,
  input  logic [27:0]  ctl_arg,
  input  logic         ctl_scale_valid,
  input  logic [3:0]   ctl_scale_token,
  input  logic [23:0]  ctl_scale_m,
  input  logic         ctl_rdb_valid,
  input  logic [5:0]   ctl_rdb_block,
  input  logic [3:0]   ctl_rdb_token,
  input  logic [1:0]   ctl_rdb_part,
  output logic         res_exp_valid,
  output logic [7:0]   res_exp,
  output logic         res_ss_valid,
  output logic [31:0]  res_ss,
  output logic         res_norm_valid,
  output logic [4:0]   res_norm,
  output logic         res_data_valid,
  output logic [63:0]  res_data,
  output logic         res_rdb_valid,
  output logic [31:0]  res_rdb_data,
  output logic         res_rdb_scale_valid,
  output logic [7:0]   res_rdb_scale
);

  localparam logic [1:0] KIND_COSSIN = 2'd1;

  logic [2:0]   slice_id;
  logic [3:0]   batch;
  logic [31:0]  inverse_n;

  logic         write_valid;
  logic         write_buffer;
  logic [7:0]   write_word;
  logic [255:0] write_data;
  logic [7:0]   write_scale;
  logic         write_clk;

  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [63:0]  beat_data;
  logic [7:0]   beat_scale;
  logic [3:0]   beat_token;
  logic [7:0]   beat_segment;
  logic         beat_buffer;
  logic         beat_first;
  logic         beat_row_end;
  logic         beat_sumsq;
  logic         beat_sumsq_first;
  logic         beat_sumsq_last;

  logic         command_valid;
  logic [2:0]   command_op;
  logic [3:0]   command_token;
  logic [5:0]   command_block;
  logic [27:0]  command_argument;

  logic         scale_valid;
  logic [3:0]   scale_token;
  logic [23:0]  scale_magnitude;

  logic         readback_valid;
  logic [5:0]   readback_block;
  logic [3:0]   readback_token;
  logic [1:0]   readback_part;

  logic [255:0] weight_word;
  logic [31:0]  block_scales;
  logic         quant_read;
  logic [3:0]   quant_token;
  logic         reset_n;
  logic [127:0] quant_values;
  logic         square_read;
  logic [3:0]   square_token;
  logic [1:0]   square_row;
  logic [31:0]  square_value;
  logic         row_end_valid;
  logic [3:0]   row_end_token;
  logic [31:0]  row_end_exponents;
  logic         row_end_sumsq;
  logic         row_end_sumsq_first;
  logic         row_end_sumsq_last;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register the reset at the edge
  // The top's path to this pin then ends on one flop, and the tree to every
  // reset in the slice starts from it. The slice leaves reset a cycle after the top.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the settings
  always_ff @(posedge clk) begin
    slice_id <= ctl_slice_id;
    batch <= ctl_batch;
    inverse_n <= ctl_inv_n;
  end

  // Register the weight beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_valid) begin
      write_buffer <= wt_buffer;
      write_word <= wt_word;
      write_scale <= wt_scale;
    end
  end

  clock_gate u_write_gate (
    .clk          (clk),
    .enable       (wt_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wt_data;
  end

  // Register the activation beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ab_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ab_valid) begin
      beat_kind <= ab_kind;
      beat_data <= ab_data;
      beat_scale <= ab_scale;
      beat_token <= ab_token;
      beat_segment <= ab_segment;
      beat_buffer <= ab_buffer;
      beat_first <= ab_first;
      beat_row_end <= ab_row_end;
      beat_sumsq <= ab_sumsq;
      beat_sumsq_first <= ab_sumsq_first;
      beat_sumsq_last <= ab_sumsq_last;
    end
  end

  // Register the command, the token scale and the read-back request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      scale_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
      scale_valid <= ctl_scale_valid;
      readback_valid <= ctl_rdb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_valid) begin
      command_op <= ctl_op;
      command_token <= ctl_token;
      command_block <= ctl_block;
      command_argument <= ctl_arg;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_scale_valid) begin
      scale_token <= ctl_scale_token;
      scale_magnitude <= ctl_scale_m;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_rdb_valid) begin
      readback_block <= ctl_rdb_block;
      readback_token <= ctl_rdb_token;
      readback_part <= ctl_rdb_part;
    end
  end

  // Units
  slice_weight_buffer u_weight_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_scale  (write_scale),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_token   (beat_token),
    .beat_segment (beat_segment),
    .beat_buffer  (beat_buffer),
    .weight_word  (weight_word),
    .block_scales (block_scales)
  );

  slice_mac_array u_mac_array (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_kind           (beat_kind),
    .beat_data           (beat_data),
    .beat_scale          (beat_scale),
    .beat_token          (beat_token),
    .beat_segment        (beat_segment),
    .beat_first          (beat_first),
    .beat_row_end        (beat_row_end),
    .beat_sumsq          (beat_sumsq),
    .beat_sumsq_first    (beat_sumsq_first),
    .beat_sumsq_last     (beat_sumsq_last),
    .weight_word         (weight_word),
    .block_scales        (block_scales),
    .quant_read          (quant_read),
    .quant_token         (quant_token),
    .quant_values        (quant_values),
    .square_read         (square_read),
    .square_token        (square_token),
    .square_row          (square_row),
    .square_value        (square_value),
    .row_end_valid       (row_end_valid),
    .row_end_token       (row_end_token),
    .row_end_exponents   (row_end_exponents),
    .row_end_sumsq       (row_end_sumsq),
    .row_end_sumsq_first (row_end_sumsq_first),
    .row_end_sumsq_last  (row_end_sumsq_last)
  );

  slice_result u_result (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .slice_id            (slice_id),
    .batch               (batch),
    .inverse_n           (inverse_n),
    .row_end_valid       (row_end_valid),
    .row_end_token       (row_end_token),
    .row_end_exponents   (row_end_exponents),
    .row_end_sumsq       (row_end_sumsq),
    .row_end_sumsq_first (row_end_sumsq_first),
    .row_end_sumsq_last  (row_end_sumsq_last),
    .quant_read          (quant_read),
    .quant_token         (quant_token),
    .quant_values        (quant_values),
    .square_read         (square_read),
    .square_token        (square_token),
    .square_row          (square_row),
    .square_value        (square_value),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_token       (command_token),
    .command_block       (command_block),
    .command_argument    (command_argument),
    .scale_valid         (scale_valid),
    .scale_token         (scale_token),
    .scale_magnitude     (scale_magnitude),
    .readback_valid      (readback_valid),
    .readback_block      (readback_block),
    .readback_token      (readback_token),
    .readback_part       (readback_part),
    .cossin_valid        (beat_valid && beat_kind == KIND_COSSIN),
    .cossin_token        (beat_token),
    .cossin_beat         (beat_segment[3:0]),
    .cossin_data         (beat_data),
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

endmodule
