// MLA tile

module mla_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic [255:0] wgt_data,
  input  logic [7:0]   wgt_scale,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [63:0]  act_data,
  input  logic [7:0]   act_scale,
  input  logic         act_valid,
  output logic         act_ready,
  output logic [255:0] lat_data,
  output logic         lat_valid,
  input  logic         lat_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam logic [2:0] OP_READ_COSSIN = 3'd4;
  localparam logic [2:0] OP_NORM_READ = 3'd5;

  // Resets
  logic core_reset_n;
  logic manage_reset_n;
  logic reset_n;

  sync_reset u_sync_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  sync_reset u_sync_manage_reset (
    .clk       (mclk),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (manage_reset_n)
  );

  // Register the core reset once before it fans out over the spine
  always_ff @(posedge clk) begin
    reset_n <= core_reset_n;
  end

  // Slice ports
  logic [7:0]            wt_valid;
  logic [3:0]            wt_buffer;
  logic [3:0][7:0]       wt_word;
  logic [3:0][255:0]     wt_data;
  logic [3:0][7:0]       wt_scale;
  logic [3:0]            ab_valid;
  logic [3:0][1:0]       ab_kind;
  logic [3:0][63:0]      ab_data;
  logic [3:0][7:0]       ab_scale;
  logic [3:0][3:0]       ab_token;
  logic [3:0][7:0]       ab_segment;
  logic [3:0]            ab_buffer;
  logic [3:0]            ab_first;
  logic [3:0]            ab_row_end;
  logic [3:0]            ab_sumsq;
  logic [3:0]            ab_sumsq_first;
  logic [3:0]            ab_sumsq_last;
  logic [3:0]            slice_reset_n;
  logic [3:0][3:0]       slice_batch;
  logic [3:0][31:0]      slice_inv_n;
  logic [3:0]            ctl_valid;
  logic [3:0][2:0]       ctl_op;
  logic [3:0][3:0]       ctl_token;
  logic [3:0][5:0]       ctl_block;
  logic [3:0][27:0]      ctl_arg;
  logic [3:0]            ctl_scale_valid;
  logic [3:0][3:0]       ctl_scale_token;
  logic [3:0][23:0]      ctl_scale_m;
  logic [3:0]            ctl_rdb_valid;
  logic [3:0][5:0]       ctl_rdb_block;
  logic [3:0][3:0]       ctl_rdb_token;
  logic [3:0][1:0]       ctl_rdb_part;
  logic [7:0]            res_exp_valid;
  logic [7:0][7:0]       res_exp;
  logic [7:0]            res_ss_valid;
  logic [7:0][31:0]      res_ss;
  logic [7:0]            res_norm_valid;
  logic [7:0][4:0]       res_norm;
  logic [7:0]            res_data_valid;
  logic [7:0][63:0]      res_data;
  logic [7:0]            res_rdb_valid;
  logic [7:0][31:0]      res_rdb_data;
  logic [7:0]            res_rdb_scale_valid;
  logic [7:0][7:0]       res_rdb_scale;

  // Port strip
  logic         wgt_grant_valid;
  logic [10:0]  wgt_grant_beats;
  logic         act_grant_valid;
  logic [3:0]   act_grant_beats;
  logic         wgt_beat_valid;
  logic [255:0] wgt_beat_data;
  logic [7:0]   wgt_beat_scale;
  logic         act_beat_valid;
  logic [63:0]  act_beat_data;
  logic [7:0]   act_beat_scale;
  logic         head_valid;
  logic         head_raw;
  logic         head_last;
  logic [255:0] head_data;
  logic [7:0]   head_exponent;
  logic         head_offered;
  logic         port_empty;
  logic         head_pop;
  logic         lat_record_taken;

  // Name the head's pop at the top, where traces read it
  assign head_pop = port_empty && head_valid && !head_raw;

  mla_port_strip u_port_strip (
    .clk              (clk),
    .reset_n          (reset_n),
    .core_reset_n     (core_reset_n),
    .rst_pin_n        (rst_n),
    .wgt_data         (wgt_data),
    .wgt_scale        (wgt_scale),
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .act_data         (act_data),
    .act_scale        (act_scale),
    .act_valid        (act_valid),
    .act_ready        (act_ready),
    .lat_data         (lat_data),
    .lat_valid        (lat_valid),
    .lat_ready        (lat_ready),
    .wgt_grant_valid  (wgt_grant_valid),
    .wgt_grant_beats  (wgt_grant_beats),
    .act_grant_valid  (act_grant_valid),
    .act_grant_beats  (act_grant_beats),
    .wgt_beat_valid   (wgt_beat_valid),
    .wgt_beat_data    (wgt_beat_data),
    .wgt_beat_scale   (wgt_beat_scale),
    .act_beat_valid   (act_beat_valid),
    .act_beat_data    (act_beat_data),
    .act_beat_scale   (act_beat_scale),
    .lat_head_valid   (head_offered),
    .lat_head_data    (head_data),
    .lat_head_last    (head_last),
    .lat_empty        (port_empty),
    .lat_record_taken (lat_record_taken)
  );

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  mla_register_bridge u_register_bridge (
    .mclk           (mclk),
    .manage_reset_n (manage_reset_n),
    .mrst_pin_n     (mrst_n),
    .rst_pin_n      (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset_n        (reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  logic        busy;
  logic        job_end;
  logic        job_start;
  logic [31:0] setting_batch;
  logic [31:0] setting_segments;
  logic [31:0] setting_k_tiles;
  logic [31:0] setting_kv_groups;
  logic [31:0] setting_q_groups;
  logic [31:0] setting_out_groups;
  logic [31:0] setting_heads;
  logic [31:0] setting_epsilon;
  logic [31:0] setting_inv_n_kv;
  logic [31:0] setting_inv_n_q;
  logic        gemv1_beat;
  logic        gemv2_beat;
  logic        gemv2_last_beat;
  logic [7:0]  latency_kv;
  logic [7:0]  latency_query;

  mla_register_file u_register_file (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .busy            (busy),
    .job_end         (job_end),
    .job_start       (job_start),
    .batch           (setting_batch),
    .segments        (setting_segments),
    .k_tiles         (setting_k_tiles),
    .kv_groups       (setting_kv_groups),
    .q_groups        (setting_q_groups),
    .out_groups      (setting_out_groups),
    .heads           (setting_heads),
    .epsilon         (setting_epsilon),
    .inv_n_kv        (setting_inv_n_kv),
    .inv_n_q         (setting_inv_n_q),
    .gemv1_beat      (gemv1_beat),
    .gemv2_beat      (gemv2_beat),
    .gemv2_last_beat (gemv2_last_beat),
    .record_taken    (lat_record_taken),
    .latency_kv      (latency_kv),
    .latency_query   (latency_query)
  );

  // Sequencer
  logic [3:0]   batch;
  logic [7:0]   gemv1_words;
  logic [7:0]   gemv2_words;
  logic [8:0]   gemv1_tiles;
  logic         inv_n_query;
  logic         word_done;
  logic         word_done_buffer;
  logic         queue_available;
  logic         queue_pop;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [3:0]   beat_token;
  logic [7:0]   beat_segment;
  logic         beat_buffer;
  logic         beat_first;
  logic         beat_row_end;
  logic         beat_sumsq;
  logic         beat_sumsq_first;
  logic         beat_sumsq_last;
  logic         beat_readback;
  logic         command_valid;
  logic [2:0]   command_op;
  logic [3:0]   command_token;
  logic [5:0]   command_block;
  logic [27:0]  command_arg;
  logic         rdb_valid;
  logic [5:0]   rdb_block;
  logic [3:0]   rdb_token;
  logic [1:0]   rdb_part;
  logic         exp_valid;
  logic [7:0]   exp_max;
  logic         sums_last;
  logic         loop_done;
  logic         loop_query;
  logic         norm_write_valid;
  logic [3:0]   norm_write_token;
  logic [5:0]   norm_write_block;
  logic [27:0]  norm_write_arg;
  logic         credit_return;
  logic         cossin_request;
  logic [3:0]   cossin_token;
  logic         cossin_group;
  logic         cossin_issued;
  logic         result_valid;
  logic [2:0]   result_op;
  logic [3:0]   result_token;
  logic [5:0]   result_block;
  logic [7:0]   result_exponent;
  logic         result_rotary;
  logic         result_to_res;
  logic         result_last;
  logic         late_valid;
  logic [2:0]   late_op;
  logic [3:0]   late_token;
  logic [5:0]   late_block;

  mla_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .job_start          (job_start),
    .setting_batch      (setting_batch),
    .setting_segments   (setting_segments),
    .setting_k_tiles    (setting_k_tiles),
    .setting_kv_groups  (setting_kv_groups),
    .setting_q_groups   (setting_q_groups),
    .setting_out_groups (setting_out_groups),
    .setting_heads      (setting_heads),
    .busy               (busy),
    .job_end            (job_end),
    .batch              (batch),
    .gemv1_words        (gemv1_words),
    .gemv2_words        (gemv2_words),
    .gemv1_tiles        (gemv1_tiles),
    .inv_n_query        (inv_n_query),
    .wgt_grant_valid    (wgt_grant_valid),
    .wgt_grant_beats    (wgt_grant_beats),
    .act_grant_valid    (act_grant_valid),
    .act_grant_beats    (act_grant_beats),
    .word_done          (word_done),
    .word_done_buffer   (word_done_buffer),
    .act_available      (queue_available),
    .act_pop            (queue_pop),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_token         (beat_token),
    .beat_segment       (beat_segment),
    .beat_buffer        (beat_buffer),
    .beat_first         (beat_first),
    .beat_row_end       (beat_row_end),
    .beat_sumsq         (beat_sumsq),
    .beat_sumsq_first   (beat_sumsq_first),
    .beat_sumsq_last    (beat_sumsq_last),
    .beat_readback      (beat_readback),
    .gemv1_beat         (gemv1_beat),
    .gemv2_beat         (gemv2_beat),
    .gemv2_last_beat    (gemv2_last_beat),
    .ctl_valid          (command_valid),
    .ctl_op             (command_op),
    .ctl_token          (command_token),
    .ctl_block          (command_block),
    .ctl_arg            (command_arg),
    .rdb_valid          (rdb_valid),
    .rdb_block          (rdb_block),
    .rdb_token          (rdb_token),
    .rdb_part           (rdb_part),
    .exp_valid          (exp_valid),
    .exp_max            (exp_max),
    .sums_last          (sums_last),
    .loop_done          (loop_done),
    .loop_query         (loop_query),
    .norm_write_valid   (norm_write_valid),
    .norm_write_token   (norm_write_token),
    .norm_write_block   (norm_write_block),
    .norm_write_arg     (norm_write_arg),
    .credit_return      (credit_return),
    .record_taken       (lat_record_taken),
    .cossin_request     (cossin_request),
    .cossin_token       (cossin_token),
    .cossin_group       (cossin_group),
    .cossin_issued      (cossin_issued),
    .result_valid       (result_valid),
    .result_op          (result_op),
    .result_token       (result_token),
    .result_block       (result_block),
    .result_exponent    (result_exponent),
    .result_rotary      (result_rotary),
    .result_to_res      (result_to_res),
    .result_last        (result_last),
    .late_valid         (late_valid),
    .late_op            (late_op),
    .late_token         (late_token),
    .late_block         (late_block)
  );

  // Weight distributor
  logic read_soon;
  logic read_soon_buffer;
  logic read_next;
  logic read_next_buffer;

  mla_weight_distributor u_weight_distributor (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .gemv1_words      (gemv1_words),
    .gemv2_words      (gemv2_words),
    .gemv1_tiles      (gemv1_tiles),
    .beat_valid       (wgt_beat_valid),
    .beat_data        (wgt_beat_data),
    .beat_scale       (wgt_beat_scale),
    .wt_valid         (wt_valid),
    .wt_buffer        (wt_buffer),
    .wt_word          (wt_word),
    .wt_data          (wt_data),
    .wt_scale         (wt_scale),
    .read_soon        (read_soon),
    .read_soon_buffer (read_soon_buffer),
    .read_next        (read_next),
    .read_next_buffer (read_next_buffer),
    .word_done        (word_done),
    .word_done_buffer (word_done_buffer)
  );

  // Activation broadcast
  logic        readback_valid;
  logic [63:0] readback_data;
  logic [7:0]  readback_scale;

  mla_activation_broadcast u_activation_broadcast (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .port_valid       (act_beat_valid),
    .port_data        (act_beat_data),
    .port_scale       (act_beat_scale),
    .queue_available  (queue_available),
    .queue_pop        (queue_pop),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_token       (beat_token),
    .beat_segment     (beat_segment),
    .beat_buffer      (beat_buffer),
    .beat_first       (beat_first),
    .beat_row_end     (beat_row_end),
    .beat_sumsq       (beat_sumsq),
    .beat_sumsq_first (beat_sumsq_first),
    .beat_sumsq_last  (beat_sumsq_last),
    .beat_readback    (beat_readback),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .readback_scale   (readback_scale),
    .ab_valid         (ab_valid),
    .ab_kind          (ab_kind),
    .ab_data          (ab_data),
    .ab_scale         (ab_scale),
    .ab_token         (ab_token),
    .ab_segment       (ab_segment),
    .ab_buffer        (ab_buffer),
    .ab_first         (ab_first),
    .ab_row_end       (ab_row_end),
    .ab_sumsq         (ab_sumsq),
    .ab_sumsq_first   (ab_sumsq_first),
    .ab_sumsq_last    (ab_sumsq_last),
    .read_soon        (read_soon),
    .read_soon_buffer (read_soon_buffer),
    .read_next        (read_next),
    .read_next_buffer (read_next_buffer)
  );

  // Broadcast commands, read-back requests and settings
  // The 1/N of the KV latent serves until its last sum of squares is in.
  logic [3:0][2:0]  command_column_control;
  logic [3:0][88:0] command_column_data;

  mla_spine_fanout #(
    .CONTROL_WIDTH (3),
    .DATA_WIDTH    (89)
  ) u_command_fanout (
    .clk            (clk),
    .reset_n        (reset_n),
    .source_control ({reset_n, rdb_valid, command_valid}),
    .source_data    ({inv_n_query ? setting_inv_n_q : setting_inv_n_kv, batch,
                      rdb_part, rdb_token, rdb_block,
                      command_arg, command_block, command_token, command_op}),
    .column_control (command_column_control),
    .column_data    (command_column_data)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      {slice_reset_n[c], ctl_rdb_valid[c], ctl_valid[c]} = command_column_control[c];
      {slice_inv_n[c], slice_batch[c], ctl_rdb_part[c], ctl_rdb_token[c], ctl_rdb_block[c],
       ctl_arg[c], ctl_block[c], ctl_token[c], ctl_op[c]} = command_column_data[c];
    end
  end

  // Result collection
  logic              ss_valid;
  logic [7:0][31:0]  ss;
  logic              norm_valid;
  logic [5:0]        norm_max;
  logic [7:0][63:0]  collected_data;

  mla_result_collect u_result_collect (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .res_exp_valid       (res_exp_valid[0]),
    .res_exp             (res_exp),
    .res_ss_valid        (res_ss_valid[0]),
    .res_ss              (res_ss),
    .res_norm_valid      (res_norm_valid[0]),
    .res_norm            (res_norm),
    .res_data            (res_data),
    .res_rdb_valid       (res_rdb_valid),
    .res_rdb_data        (res_rdb_data),
    .res_rdb_scale_valid (res_rdb_scale_valid),
    .res_rdb_scale       (res_rdb_scale),
    .exp_valid           (exp_valid),
    .exp_max             (exp_max),
    .ss_valid            (ss_valid),
    .ss                  (ss),
    .norm_valid          (norm_valid),
    .norm_max            (norm_max),
    .data                (collected_data),
    .rdb_valid           (readback_valid),
    .rdb_data            (readback_data),
    .rdb_scale           (readback_scale)
  );

  // Reduction and scale broadcast
  logic              scale_valid;
  logic [3:0]        scale_token;
  logic [23:0]       scale_m;
  logic [3:0][15:0]  keeper_scales;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      keeper_scales[s] = collected_data[s][15:0];
    end
  end

  mla_reduction u_reduction (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .batch            (batch),
    .epsilon          (setting_epsilon),
    .ss_valid         (ss_valid),
    .ss               (ss),
    .ss_port_valid    (res_ss_valid[0]),
    .scale_port_valid (ctl_scale_valid[0]),
    .scale_port_token (ctl_scale_token[0]),
    .norm_read_valid  (late_valid && late_op == OP_NORM_READ),
    .norm_token       (late_token),
    .norm_block       (late_block),
    .norm_valid       (norm_valid),
    .norm_max         (norm_max),
    .keeper_scales    (keeper_scales),
    .scale_valid      (scale_valid),
    .scale_token      (scale_token),
    .scale_m          (scale_m),
    .sums_last        (sums_last),
    .loop_done        (loop_done),
    .loop_query       (loop_query),
    .norm_write_valid (norm_write_valid),
    .norm_write_token (norm_write_token),
    .norm_write_block (norm_write_block),
    .norm_write_arg   (norm_write_arg),
    .latency_kv       (latency_kv),
    .latency_query    (latency_query)
  );

  logic [3:0][0:0]  scale_column_control;
  logic [3:0][27:0] scale_column_data;

  // The slices need m alone; f stays in the reduction for NORM_WRITE
  mla_spine_fanout #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (28)
  ) u_scale_fanout (
    .clk            (clk),
    .reset_n        (reset_n),
    .source_control (scale_valid),
    .source_data    ({scale_token, scale_m}),
    .column_control (scale_column_control),
    .column_data    (scale_column_data)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ctl_scale_valid[c] = scale_column_control[c][0];
      {ctl_scale_token[c], ctl_scale_m[c]} = scale_column_data[c];
    end
  end

  // Output packer and rotary unit
  logic [7:0][31:0] result_data;
  logic             rotary_write_next;
  logic [255:0]     rotary_write_data;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      result_data[s] = collected_data[s][31:0];
    end
  end

  mla_output_packer u_output_packer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .job_start            (job_start),
    .batch                (batch),
    .result_valid         (result_valid),
    .result_op            (result_op),
    .result_token         (result_token),
    .result_exponent      (result_exponent),
    .result_rotary        (result_rotary),
    .result_to_res        (result_to_res),
    .result_last          (result_last),
    .result_data          (result_data),
    .result_keeper        (keeper_scales[result_block[1:0]]),
    .rotary_write_next    (rotary_write_next),
    .rotary_write_data    (rotary_write_data),
    .head_valid           (head_valid),
    .head_raw             (head_raw),
    .head_last            (head_last),
    .head_data            (head_data),
    .head_exponent        (head_exponent),
    .head_offered         (head_offered),
    .port_empty           (port_empty),
    .credit_return        (credit_return)
  );

  mla_rotary u_rotary (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .head_valid     (head_valid),
    .head_raw       (head_raw),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_exponent  (head_exponent),
    .cossin_request (cossin_request),
    .cossin_token   (cossin_token),
    .cossin_group   (cossin_group),
    .cossin_issued  (cossin_issued),
    .cossin_valid   (result_valid && result_op == OP_READ_COSSIN),
    .cossin_data    (collected_data),
    .write_next     (rotary_write_next),
    .write_data     (rotary_write_data)
  );

  // Top chains are stitched after placement
  assign scan_out[35:32] = '0;

  // Gate the slice chains with scan_en
  // In func mode scan_en is held low, so each port is a constant and the
  // run from a slice's last chain flop to the west edge is not timed
  // against the output budget.
  logic [31:0] slice_scan_out;

  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

  // Slices
  mla_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (slice_scan_out[3:0]),
    .ctl_slice_id        (3'd0),
    .ctl_batch           (slice_batch[0]),
    .ctl_inv_n           (slice_inv_n[0]),
    .wt_valid            (wt_valid[0]),
    .wt_buffer           (wt_buffer[0]),
    .wt_word             (wt_word[0]),
    .wt_data             (wt_data[0]),
    .wt_scale            (wt_scale[0]),
    .ab_valid            (ab_valid[0]),
    .ab_kind             (ab_kind[0]),
    .ab_data             (ab_data[0]),
    .ab_scale            (ab_scale[0]),
    .ab_token            (ab_token[0]),
    .ab_segment          (ab_segment[0]),
    .ab_buffer           (ab_buffer[0]),
    .ab_first            (ab_first[0]),
    .ab_row_end          (ab_row_end[0]),
    .ab_sumsq            (ab_sumsq[0]),
    .ab_sumsq_first      (ab_sumsq_first[0]),
    .ab_sumsq_last       (ab_sumsq_last[0]),
    .ctl_valid           (ctl_valid[0]),
    .ctl_op              (ctl_op[0]),
    .ctl_token           (ctl_token[0]),
    .ctl_block           (ctl_block[0]),
    .ctl_arg             (ctl_arg[0]),
    .ctl_scale_valid     (ctl_scale_valid[0]),
    .ctl_scale_token     (ctl_scale_token[0]),
    .ctl_scale_m         (ctl_scale_m[0]),
    .ctl_rdb_valid       (ctl_rdb_valid[0]),
    .ctl_rdb_block       (ctl_rdb_block[0]),
    .ctl_rdb_token       (ctl_rdb_token[0]),
    .ctl_rdb_part        (ctl_rdb_part[0]),
    .res_exp_valid       (res_exp_valid[0]),
    .res_exp             (res_exp[0]),
    .res_ss_valid        (res_ss_valid[0]),
    .res_ss              (res_ss[0]),
    .res_norm_valid      (res_norm_valid[0]),
    .res_norm            (res_norm[0]),
    .res_data_valid      (res_data_valid[0]),
    .res_data            (res_data[0]),
    .res_rdb_valid       (res_rdb_valid[0]),
    .res_rdb_data        (res_rdb_data[0]),
    .res_rdb_scale_valid (res_rdb_scale_valid[0]),
    .res_rdb_scale       (res_rdb_scale[0])
  );

  mla_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (slice_scan_out[7:4]),
    .ctl_slice_id        (3'd1),
    .ctl_batch           (slice_batch[1]),
    .ctl_inv_n           (slice_inv_n[1]),
    .wt_valid            (wt_valid[1]),
    .wt_buffer           (wt_buffer[1]),
    .wt_word             (wt_word[1]),
    .wt_data             (wt_data[1]),
    .wt_scale            (wt_scale[1]),
    .ab_valid            (ab_valid[1]),
    .ab_kind             (ab_kind[1]),
    .ab_data             (ab_data[1]),
    .ab_scale            (ab_scale[1]),
    .ab_token            (ab_token[1]),
    .ab_segment          (ab_segment[1]),
    .ab_buffer           (ab_buffer[1]),
    .ab_first            (ab_first[1]),
    .ab_row_end          (ab_row_end[1]),
    .ab_sumsq            (ab_sumsq[1]),
    .ab_sumsq_first      (ab_sumsq_first[1]),
    .ab_sumsq_last       (ab_sumsq_last[1]),
    .ctl_valid           (ctl_valid[1]),
    .ctl_op              (ctl_op[1]),
    .ctl_token           (ctl_token[1]),
    .ctl_block           (ctl_block[1]),
    .ctl_arg             (ctl_arg[1]),
    .ctl_scale_valid     (ctl_scale_valid[1]),
    .ctl_scale_token     (ctl_scale_token[1]),
    .ctl_scale_m         (ctl_scale_m[1]),
    .ctl_rdb_valid       (ctl_rdb_valid[1]),
    .ctl_rdb_block       (ctl_rdb_block[1]),
    .ctl_rdb_token       (ctl_rdb_token[1]),
    .ctl_rdb_part        (ctl_rdb_part[1]),
    .res_exp_valid       (res_exp_valid[1]),
    .res_exp             (res_exp[1]),
    .res_ss_valid        (res_ss_valid[1]),
    .res_ss              (res_ss[1]),
    .res_norm_valid      (res_norm_valid[1]),
    .res_norm            (res_norm[1]),
    .res_data_valid      (res_data_valid[1]),
    .res_data            (res_data[1]),
    .res_rdb_valid       (res_rdb_valid[1]),
    .res_rdb_data        (res_rdb_data[1]),
    .res_rdb_scale_valid (res_rdb_scale_valid[1]),
    .res_rdb_scale       (res_rdb_scale[1])
  );

  mla_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (slice_scan_out[11:8]),
    .ctl_slice_id        (3'd2),
    .ctl_batch           (slice_batch[2]),
    .ctl_inv_n           (slice_inv_n[2]),
    .wt_valid            (wt_valid[2]),
    .wt_buffer           (wt_buffer[2]),
    .wt_word             (wt_word[2]),
    .wt_data             (wt_data[2]),
    .wt_scale            (wt_scale[2]),
    .ab_valid            (ab_valid[2]),
    .ab_kind             (ab_kind[2]),
    .ab_data             (ab_data[2]),
    .ab_scale            (ab_scale[2]),
    .ab_token            (ab_token[2]),
    .ab_segment          (ab_segment[2]),
    .ab_buffer           (ab_buffer[2]),
    .ab_first            (ab_first[2]),
    .ab_row_end          (ab_row_end[2]),
    .ab_sumsq            (ab_sumsq[2]),
    .ab_sumsq_first      (ab_sumsq_first[2]),
    .ab_sumsq_last       (ab_sumsq_last[2]),
    .ctl_valid           (ctl_valid[2]),
    .ctl_op              (ctl_op[2]),
    .ctl_token           (ctl_token[2]),
    .ctl_block           (ctl_block[2]),
    .ctl_arg             (ctl_arg[2]),
    .ctl_scale_valid     (ctl_scale_valid[2]),
    .ctl_scale_token     (ctl_scale_token[2]),
    .ctl_scale_m         (ctl_scale_m[2]),
    .ctl_rdb_valid       (ctl_rdb_valid[2]),
    .ctl_rdb_block       (ctl_rdb_block[2]),
    .ctl_rdb_token       (ctl_rdb_token[2]),
    .ctl_rdb_part        (ctl_rdb_part[2]),
    .res_exp_valid       (res_exp_valid[2]),
    .res_exp             (res_exp[2]),
    .res_ss_valid        (res_ss_valid[2]),
    .res_ss              (res_ss[2]),
    .res_norm_valid      (res_norm_valid[2]),
    .res_norm            (res_norm[2]),
    .res_data_valid      (res_data_valid[2]),
    .res_data            (res_data[2]),
    .res_rdb_valid       (res_rdb_valid[2]),
    .res_rdb_data        (res_rdb_data[2]),
    .res_rdb_scale_valid (res_rdb_scale_valid[2]),
    .res_rdb_scale       (res_rdb_scale[2])
  );

  mla_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (slice_scan_out[15:12]),
    .ctl_slice_id        (3'd3),
    .ctl_batch           (slice_batch[3]),
    .ctl_inv_n           (slice_inv_n[3]),
    .wt_valid            (wt_valid[3]),
    .wt_buffer           (wt_buffer[3]),
    .wt_word             (wt_word[3]),
    .wt_data             (wt_data[3]),
    .wt_scale            (wt_scale[3]),
    .ab_valid            (ab_valid[3]),
    .ab_kind             (ab_kind[3]),
    .ab_data             (ab_data[3]),
    .ab_scale            (ab_scale[3]),
    .ab_token            (ab_token[3]),
    .ab_segment          (ab_segment[3]),
    .ab_buffer           (ab_buffer[3]),
    .ab_first            (ab_first[3]),
    .ab_row_end          (ab_row_end[3]),
    .ab_sumsq            (ab_sumsq[3]),
    .ab_sumsq_first      (ab_sumsq_first[3]),
    .ab_sumsq_last       (ab_sumsq_last[3]),
    .ctl_valid           (ctl_valid[3]),
    .ctl_op              (ctl_op[3]),
    .ctl_token           (ctl_token[3]),
    .ctl_block           (ctl_block[3]),
    .ctl_arg             (ctl_arg[3]),
    .ctl_scale_valid     (ctl_scale_valid[3]),
    .ctl_scale_token     (ctl_scale_token[3]),
    .ctl_scale_m         (ctl_scale_m[3]),
    .ctl_rdb_valid       (ctl_rdb_valid[3]),
    .ctl_rdb_block       (ctl_rdb_block[3]),
    .ctl_rdb_token       (ctl_rdb_token[3]),
    .ctl_rdb_part        (ctl_rdb_part[3]),
    .res_exp_valid       (res_exp_valid[3]),
    .res_exp             (res_exp[3]),
    .res_ss_valid        (res_ss_valid[3]),
    .res_ss              (res_ss[3]),
    .res_norm_valid      (res_norm_valid[3]),
    .res_norm            (res_norm[3]),
    .res_data_valid      (res_data_valid[3]),
    .res_data            (res_data[3]),
    .res_rdb_valid       (res_rdb_valid[3]),
    .res_rdb_data        (res_rdb_data[3]),
    .res_rdb_scale_valid (res_rdb_scale_valid[3]),
    .res_rdb_scale       (res_rdb_scale[3])
  );

  mla_slice u_slice_4 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (slice_scan_out[19:16]),
    .ctl_slice_id        (3'd4),
    .ctl_batch           (slice_batch[0]),
    .ctl_inv_n           (slice_inv_n[0]),
    .wt_valid            (wt_valid[4]),
    .wt_buffer           (wt_buffer[0]),
    .wt_word             (wt_word[0]),
    .wt_data             (wt_data[0]),
    .wt_scale            (wt_scale[0]),
    .ab_valid            (ab_valid[0]),
    .ab_kind             (ab_kind[0]),
    .ab_data             (ab_data[0]),
    .ab_scale            (ab_scale[0]),
    .ab_token            (ab_token[0]),
    .ab_segment          (ab_segment[0]),
    .ab_buffer           (ab_buffer[0]),
    .ab_first            (ab_first[0]),
    .ab_row_end          (ab_row_end[0]),
    .ab_sumsq            (ab_sumsq[0]),
    .ab_sumsq_first      (ab_sumsq_first[0]),
    .ab_sumsq_last       (ab_sumsq_last[0]),
    .ctl_valid           (ctl_valid[0]),
    .ctl_op              (ctl_op[0]),
    .ctl_token           (ctl_token[0]),
    .ctl_block           (ctl_block[0]),
    .ctl_arg             (ctl_arg[0]),
    .ctl_scale_valid     (ctl_scale_valid[0]),
    .ctl_scale_token     (ctl_scale_token[0]),
    .ctl_scale_m         (ctl_scale_m[0]),
    .ctl_rdb_valid       (ctl_rdb_valid[0]),
    .ctl_rdb_block       (ctl_rdb_block[0]),
    .ctl_rdb_token       (ctl_rdb_token[0]),
    .ctl_rdb_part        (ctl_rdb_part[0]),
    .res_exp_valid       (res_exp_valid[4]),
    .res_exp             (res_exp[4]),
    .res_ss_valid        (res_ss_valid[4]),
    .res_ss              (res_ss[4]),
    .res_norm_valid      (res_norm_valid[4]),
    .res_norm            (res_norm[4]),
    .res_data_valid      (res_data_valid[4]),
    .res_data            (res_data[4]),
    .res_rdb_valid       (res_rdb_valid[4]),
    .res_rdb_data        (res_rdb_data[4]),
    .res_rdb_scale_valid (res_rdb_scale_valid[4]),
    .res_rdb_scale       (res_rdb_scale[4])
  );

  mla_slice u_slice_5 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (slice_scan_out[23:20]),
    .ctl_slice_id        (3'd5),
    .ctl_batch           (slice_batch[1]),
    .ctl_inv_n           (slice_inv_n[1]),
    .wt_valid            (wt_valid[5]),
    .wt_buffer           (wt_buffer[1]),
    .wt_word             (wt_word[1]),
    .wt_data             (wt_data[1]),
    .wt_scale            (wt_scale[1]),
    .ab_valid            (ab_valid[1]),
    .ab_kind             (ab_kind[1]),
    .ab_data             (ab_data[1]),
    .ab_scale            (ab_scale[1]),
    .ab_token            (ab_token[1]),
    .ab_segment          (ab_segment[1]),
    .ab_buffer           (ab_buffer[1]),
    .ab_first            (ab_first[1]),
    .ab_row_end          (ab_row_end[1]),
    .ab_sumsq            (ab_sumsq[1]),
    .ab_sumsq_first      (ab_sumsq_first[1]),
    .ab_sumsq_last       (ab_sumsq_last[1]),
    .ctl_valid           (ctl_valid[1]),
    .ctl_op              (ctl_op[1]),
    .ctl_token           (ctl_token[1]),
    .ctl_block           (ctl_block[1]),
    .ctl_arg             (ctl_arg[1]),
    .ctl_scale_valid     (ctl_scale_valid[1]),
    .ctl_scale_token     (ctl_scale_token[1]),
    .ctl_scale_m         (ctl_scale_m[1]),
    .ctl_rdb_valid       (ctl_rdb_valid[1]),
    .ctl_rdb_block       (ctl_rdb_block[1]),
    .ctl_rdb_token       (ctl_rdb_token[1]),
    .ctl_rdb_part        (ctl_rdb_part[1]),
    .res_exp_valid       (res_exp_valid[5]),
    .res_exp             (res_exp[5]),
    .res_ss_valid        (res_ss_valid[5]),
    .res_ss              (res_ss[5]),
    .res_norm_valid      (res_norm_valid[5]),
    .res_norm            (res_norm[5]),
    .res_data_valid      (res_data_valid[5]),
    .res_data            (res_data[5]),
    .res_rdb_valid       (res_rdb_valid[5]),
    .res_rdb_data        (res_rdb_data[5]),
    .res_rdb_scale_valid (res_rdb_scale_valid[5]),
    .res_rdb_scale       (res_rdb_scale[5])
  );

  mla_slice u_slice_6 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (slice_scan_out[27:24]),
    .ctl_slice_id        (3'd6),
    .ctl_batch           (slice_batch[2]),
    .ctl_inv_n           (slice_inv_n[2]),
    .wt_valid            (wt_valid[6]),
    .wt_buffer           (wt_buffer[2]),
    .wt_word             (wt_word[2]),
    .wt_data             (wt_data[2]),
    .wt_scale            (wt_scale[2]),
    .ab_valid            (ab_valid[2]),
    .ab_kind             (ab_kind[2]),
    .ab_data             (ab_data[2]),
    .ab_scale            (ab_scale[2]),
    .ab_token            (ab_token[2]),
    .ab_segment          (ab_segment[2]),
    .ab_buffer           (ab_buffer[2]),
    .ab_first            (ab_first[2]),
    .ab_row_end          (ab_row_end[2]),
    .ab_sumsq            (ab_sumsq[2]),
    .ab_sumsq_first      (ab_sumsq_first[2]),
    .ab_sumsq_last       (ab_sumsq_last[2]),
    .ctl_valid           (ctl_valid[2]),
    .ctl_op              (ctl_op[2]),
    .ctl_token           (ctl_token[2]),
    .ctl_block           (ctl_block[2]),
    .ctl_arg             (ctl_arg[2]),
    .ctl_scale_valid     (ctl_scale_valid[2]),
    .ctl_scale_token     (ctl_scale_token[2]),
    .ctl_scale_m         (ctl_scale_m[2]),
    .ctl_rdb_valid       (ctl_rdb_valid[2]),
    .ctl_rdb_block       (ctl_rdb_block[2]),
    .ctl_rdb_token       (ctl_rdb_token[2]),
    .ctl_rdb_part        (ctl_rdb_part[2]),
    .res_exp_valid       (res_exp_valid[6]),
    .res_exp             (res_exp[6]),
    .res_ss_valid        (res_ss_valid[6]),
    .res_ss              (res_ss[6]),
    .res_norm_valid      (res_norm_valid[6]),
    .res_norm            (res_norm[6]),
    .res_data_valid      (res_data_valid[6]),
    .res_data            (res_data[6]),
    .res_rdb_valid       (res_rdb_valid[6]),
    .res_rdb_data        (res_rdb_data[6]),
    .res_rdb_scale_valid (res_rdb_scale_valid[6]),
    .res_rdb_scale       (res_rdb_scale[6])
  );

  mla_slice u_slice_7 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (slice_scan_out[31:28]),
    .ctl_slice_id        (3'd7),
    .ctl_batch           (slice_batch[3]),
    .ctl_inv_n           (slice_inv_n[3]),
    .wt_valid            (wt_valid[7]),
    .wt_buffer           (wt_buffer[3]),
    .wt_word             (wt_word[3]),
    .wt_data             (wt_data[3]),
    .wt_scale            (wt_scale[3]),
    .ab_valid            (ab_valid[3]),
    .ab_kind             (ab_kind[3]),
    .ab_data             (ab_data[3]),
    .ab_scale            (ab_scale[3]),
    .ab_token            (ab_token[3]),
    .ab_segment          (ab_segment[3]),
    .ab_buffer           (ab_buffer[3]),
    .ab_first            (ab_first[3]),
    .ab_row_end          (ab_row_end[3]),
    .ab_sumsq            (ab_sumsq[3]),
    .ab_sumsq_first      (ab_sumsq_first[3]),
    .ab_sumsq_last       (ab_sumsq_last[3]),
    .ctl_valid           (ctl_valid[3]),
    .ctl_op              (ctl_op[3]),
    .ctl_token           (ctl_token[3]),
    .ctl_block           (ctl_block[3]),
    .ctl_arg             (ctl_arg[3]),
    .ctl_scale_valid     (ctl_scale_valid[3]),
    .ctl_scale_token     (ctl_scale_token[3]),
    .ctl_scale_m         (ctl_scale_m[3]),
    .ctl_rdb_valid       (ctl_rdb_valid[3]),
    .ctl_rdb_block       (ctl_rdb_block[3]),
    .ctl_rdb_token       (ctl_rdb_token[3]),
    .ctl_rdb_part        (ctl_rdb_part[3]),
    .res_exp_valid       (res_exp_valid[7]),
    .res_exp             (res_exp[7]),
    .res_ss_valid        (res_ss_valid[7]),
    .res_ss              (res_ss[7]),
    .res_norm_valid      (res_norm_valid[7]),
    .res_norm            (res_norm[7]),
    .res_data_valid      (res_data_valid[7]),
    .res_data            (res_data[7]),
    .res_rdb_valid       (res_rdb_valid[7]),
    .res_rdb_data        (res_rdb_data[7]),
    .res_rdb_scale_valid (res_rdb_scale_valid[7]),
    .res_rdb_scale       (res_rdb_scale[7])
  );

endmodule
