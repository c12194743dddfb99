// Job sequencer

module mla_sequencer (
  input  logic          clk,
  input  logic          reset_n,

  // Job control and settings
  input  logic          job_start,
  input  logic [31:0]   setting_batch,
  input  logic [31:0]   setting_segments,
  input  logic [31:0]   setting_k_tiles,
  input  logic [31:0]   setting_kv_groups,
  input  logic [31:0]   setting_q_groups,
  input  logic [31:0]   setting_out_groups,
  input  logic [31:0]   setting_heads,
  output logic          busy,
  output logic          job_end,
  output logic [3:0]    batch,
  output logic [7:0]    gemv1_words,
  output logic [7:0]    gemv2_words,
  output logic [8:0]    gemv1_tiles,
  output logic          inv_n_query,

  // Port credits
  output logic          wgt_grant_valid,
  output logic [10:0]   wgt_grant_beats,
  output logic          act_grant_valid,
  output logic [3:0]    act_grant_beats,

  // Weight loading
  input  logic          word_done,
  input  logic          word_done_buffer,

  // Activation queue and broadcast source
  input  logic          act_available,
  output logic          act_pop,
  output logic          beat_valid,
  output logic [1:0]    beat_kind,
  output logic [3:0]    beat_token,
  output logic [7:0]    beat_segment,
  output logic          beat_buffer,
  output logic          beat_first,
  output logic          beat_row_end,
  output logic          beat_sumsq,
  output logic          beat_sumsq_first,
  output logic          beat_sumsq_last,
  output logic          beat_readback,
  output logic          gemv1_beat,
  output logic          gemv2_beat,
  output logic          gemv2_last_beat,

  // Commands and read-back requests, registered
  output logic          ctl_valid,
  output logic [2:0]    ctl_op,
  output logic [3:0]    ctl_token,
  output logic [5:0]    ctl_block,
  output logic [27:0]   ctl_arg,
  output logic          rdb_valid,
  output logic [5:0]    rdb_block,
  output logic [3:0]    rdb_token,
  output logic [1:0]    rdb_part,

  // Row group ends, sums of squares and token scales
  input  logic          exp_valid,
  input  logic [7:0]    exp_max,
  input  logic          sums_last,
  input  logic          loop_done,
  input  logic          loop_query,

  // Normalization writes
  input  logic          norm_write_valid,
  input  logic [3:0]    norm_write_token,
  input  logic [5:0]    norm_write_block,
  input  logic [27:0]   norm_write_arg,

  // Output path
  input  logic          credit_return,
  input  logic          record_taken,
  input  logic          cossin_request,
  input  logic [3:0]    cossin_token,
  input  logic          cossin_group,
  output logic          cossin_issued,

  // Command results, at the spine centre for outputs at c+6 and c+7
  output logic          result_valid,
  output logic [2:0]    result_op,
  output logic [3:0]    result_token,
  output logic [5:0]    result_block,
  output logic [7:0]    result_exponent,
  output logic          result_rotary,
  output logic          result_to_res,
  output logic          result_last,
  output logic          late_valid,
  output logic [2:0]    late_op,
  output logic [3:0]    late_token,
  output logic [5:0]    late_block
);

  localparam logic [1:0] KIND_GEMV = 2'd0;
  localparam logic [1:0] KIND_COSSIN = 2'd1;
  localparam logic [1:0] KIND_SCALE = 2'd2;

  localparam logic [2:0] OP_QUANT = 3'd1;
  localparam logic [2:0] OP_READ_DATA = 3'd2;
  localparam logic [2:0] OP_READ_SCALE = 3'd3;
  localparam logic [2:0] OP_READ_COSSIN = 3'd4;
  localparam logic [2:0] OP_NORM_READ = 3'd5;
  localparam logic [2:0] OP_NORM_WRITE = 3'd6;

  // Command issue to c+6 results at the centre: 2 to the slice, 6, 2 back
  localparam int RESULT_STAGES = 10;
  // Read-back request to its data at the centre: 2, 3, 2, plus the request
  // register itself
  localparam int READBACK_STAGES = 8;
  // Last read of a tile to the buffer being free for new writes
  localparam int FREE_STAGES = 16;
  localparam int QUANT_DEPTH = 8;
  localparam int NORM_DEPTH = 4;
  // Output queue depth, one record of B = 12
  localparam logic [4:0] QUEUE_DEPTH = 5'd13;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_COSSIN,
    PHASE_GEMV1,
    PHASE_WAIT,
    PHASE_GEMV2,
    PHASE_DRAIN
  } phase_t;

  phase_t     phase;
  logic [4:0] setup_step;

  // Capture the job's settings at START
  logic [7:0] segments;
  logic [2:0] k_tiles;
  logic [4:0] kv_groups;
  logic [5:0] q_groups;
  logic [4:0] out_groups;
  logic [4:0] heads;

  always_ff @(posedge clk) begin
    if (job_start) begin
      batch <= setting_batch[3:0];
      segments <= setting_segments[7:0];
      k_tiles <= setting_k_tiles[2:0];
      kv_groups <= setting_kv_groups[4:0];
      q_groups <= setting_q_groups[5:0];
      out_groups <= setting_out_groups[4:0];
      heads <= setting_heads[4:0];
    end
  end

  // Derive the job's totals over the setup cycles
  // The port beat count, B (16 + tiles x segments), is multiplied out one
  // shift and add at a time, eight for the segments and four for B. Each
  // add takes two cycles, low half then high half, to keep its carry chain
  // short.
  logic [6:0]  gemv1_groups;
  logic [8:0]  gemv2_tiles;
  logic [9:0]  total_tiles;
  logic [9:0]  total_records;
  logic [20:0] multiplicand;
  logic [7:0]  multiplier;
  logic [10:0] product_low;
  logic [9:0]  product_high;
  logic        product_carry;
  logic        setup_high;
  logic [20:0] port_beats;
  logic [4:0]  batch_plus_one;
  logic        batch_one;
  logic        batch_small;
  logic        batch_overlap;

  localparam logic [4:0] SETUP_TOKEN = 5'd19;
  localparam logic [4:0] SETUP_LAST = 5'd28;

  always_ff @(posedge clk) begin
    if (phase == PHASE_SETUP) begin
      case (setup_step)
        5'd0: begin
          gemv1_groups <= 7'(kv_groups) + 7'(q_groups) + 7'd2;
          gemv2_tiles <= 9'(heads) * 9'(out_groups);
          batch_plus_one <= 5'(batch) + 5'd1;
          batch_one <= batch == 4'd1;
          batch_small <= batch < 4'd6;
          batch_overlap <= batch >= 4'd8;
        end
        5'd1: begin
          gemv1_tiles <= 9'(gemv1_groups) * 9'(k_tiles);
          total_records <= 10'(kv_groups) + 10'd2 + 10'(gemv2_tiles);
        end
        5'd2: begin
          total_tiles <= 10'(gemv1_tiles) + 10'(gemv2_tiles);
          multiplicand <= 21'(gemv1_tiles);
          multiplier <= segments;
          {product_high, product_low} <= 21'd16;
          product_carry <= 1'b0;
          setup_high <= 1'b0;
        end
        SETUP_TOKEN: begin
          multiplicand <= {product_high, product_low};
          multiplier <= {4'd0, batch};
          {product_high, product_low} <= 21'd0;
          setup_high <= 1'b0;
        end
        SETUP_LAST: begin
          port_beats <= {product_high, product_low};
        end
        default: begin
          setup_high <= ~setup_high;
          if (!setup_high) begin
            if (multiplier[0]) begin
              {product_carry, product_low} <= 12'(product_low) + 12'(multiplicand[10:0]);
            end
          end else begin
            if (multiplier[0]) begin
              product_high <= product_high + multiplicand[20:11] + 10'(product_carry);
            end
            product_carry <= 1'b0;
            multiplicand <= {multiplicand[19:0], 1'b0};
            multiplier <= {1'b0, multiplier[7:1]};
          end
        end
      endcase
    end
  end

  assign gemv1_words = segments;
  assign gemv2_words = {q_groups, 2'b00};

  // Step the job phase
  logic issue_cossin;
  logic issue_gemv1;
  logic issue_gemv2;
  logic issue_scale;
  logic last_gemv1_beat;
  logic last_gemv2_beat;
  logic gemv2_may_start;
  logic [9:0] records_taken;
  logic [3:0] cossin_token_count;
  logic [3:0] cossin_beat_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      setup_step <= 5'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (job_start) begin
            phase <= PHASE_SETUP;
            setup_step <= 5'd0;
          end
        end
        PHASE_SETUP: begin
          setup_step <= setup_step + 5'd1;
          if (setup_step == SETUP_LAST) begin
            phase <= PHASE_COSSIN;
          end
        end
        PHASE_COSSIN: begin
          if (issue_cossin && cossin_token_count == batch - 4'd1 && cossin_beat_count == 4'd15) begin
            phase <= PHASE_GEMV1;
          end
        end
        PHASE_GEMV1: begin
          if (issue_gemv1 && last_gemv1_beat) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (gemv2_may_start) begin
            phase <= PHASE_GEMV2;
          end
        end
        PHASE_GEMV2: begin
          if (issue_gemv2 && last_gemv2_beat) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (records_taken == total_records) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign busy = phase != PHASE_IDLE;
  assign job_end = phase == PHASE_DRAIN && records_taken == total_records;

  // Count records taken at the port
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      records_taken <= 10'd0;
    end else if (record_taken) begin
      records_taken <= records_taken + 10'd1;
    end
  end

  // Grant activation credits, eight at first and then one for each beat
  // taken from the queue, up to the job's port beats
  logic [20:0] act_remaining;
  logic        act_more;
  logic        act_started;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      act_remaining <= 21'd0;
      act_more <= 1'b0;
      act_started <= 1'b0;
      act_grant_valid <= 1'b0;
      act_grant_beats <= 4'd0;
    end else begin
      act_grant_valid <= 1'b0;
      if (phase == PHASE_COSSIN && !act_started) begin
        act_started <= 1'b1;
        act_grant_valid <= 1'b1;
        act_grant_beats <= 4'd8;
        act_remaining <= port_beats - 21'd8;
        act_more <= port_beats != 21'd8;
      end else if (act_pop && act_more) begin
        act_grant_valid <= 1'b1;
        act_grant_beats <= 4'd1;
        act_remaining <= act_remaining - 21'd1;
        act_more <= act_remaining != 21'd1;
      end
    end
  end

  // Buffers
  // A buffer is granted to its next tile once the last reads of its
  // previous tile have reached every slice. Its word count tracks the
  // granted tile only, and loaded flags that the count is current.
  logic [9:0]             tiles_granted;
  logic [1:0]             buffer_free;
  logic [1:0]             buffer_loaded;
  logic [1:0][7:0]        words_loaded;
  logic                   word_done_q;
  logic                   word_done_buffer_q;
  logic                   grant_now;
  logic                   grant_buffer;
  logic                   tile_end;
  logic                   compute_buffer;
  logic [FREE_STAGES-1:0] free_valid;
  logic [FREE_STAGES-1:0] free_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_done_q <= 1'b0;
    end else begin
      word_done_q <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    word_done_buffer_q <= word_done_buffer;
  end

  assign grant_buffer = tiles_granted[0];
  assign grant_now = (phase == PHASE_COSSIN || phase == PHASE_GEMV1 || phase == PHASE_WAIT || phase == PHASE_GEMV2)
                  && buffer_free[grant_buffer] && tiles_granted < total_tiles;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      tiles_granted <= 10'd0;
      buffer_free <= 2'b11;
      buffer_loaded <= 2'b00;
      words_loaded <= '0;
      wgt_grant_valid <= 1'b0;
      wgt_grant_beats <= 11'd0;
    end else begin
      wgt_grant_valid <= grant_now;
      wgt_grant_beats <= {tiles_granted < 10'(gemv1_tiles) ? gemv1_words : gemv2_words, 3'b000};
      for (int b = 0; b < 2; b++) begin
        if (grant_now && grant_buffer == 1'(b)) begin
          buffer_free[b] <= 1'b0;
          buffer_loaded[b] <= 1'b1;
          words_loaded[b] <= 8'd0;
        end else begin
          if (free_valid[FREE_STAGES-1] && free_buffer[FREE_STAGES-1] == 1'(b)) begin
            buffer_free[b] <= 1'b1;
          end
          if (tile_end && compute_buffer == 1'(b)) begin
            buffer_loaded[b] <= 1'b0;
          end
          if (word_done_q && word_done_buffer_q == 1'(b)) begin
            words_loaded[b] <= words_loaded[b] + 8'd1;
          end
        end
      end
      if (grant_now) begin
        tiles_granted <= tiles_granted + 10'd1;
      end
    end
  end

  // Free a buffer a fixed time after its tile's last beat
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      free_valid <= '0;
    end else begin
      free_valid <= {free_valid[FREE_STAGES-2:0], tile_end};
    end
  end

  always_ff @(posedge clk) begin
    free_buffer <= {free_buffer[FREE_STAGES-2:0], compute_buffer};
  end

  // Beat counters
  // Each counter keeps a flag for its last value, updated from the value
  // before it, so that the beat choice reads flags instead of comparators.
  logic [3:0] token;
  logic       token_last;
  logic [7:0] segment;
  logic       segment_last;
  logic [1:0] k_tile;
  logic       k_last;
  logic [8:0] group;
  logic       group_last;
  logic [4:0] out_group;
  logic       out_last;
  logic [4:0] head;
  logic       head_last;
  logic       group_parity;
  logic       scale_done;
  logic [7:0] tile_words;
  logic       advance_token;
  logic       advance_segment;
  logic       advance_tile;
  logic       advance_group;
  logic       segment_moved;
  logic       tile_moved;
  logic       group_moved;
  logic       group_end;
  logic       group_closing;

  assign tile_words = phase == PHASE_GEMV2 || phase == PHASE_WAIT ? gemv2_words : gemv1_words;
  assign advance_token = issue_gemv1 || issue_gemv2;
  assign advance_segment = advance_token && token_last;
  assign advance_tile = advance_segment && segment_last;
  assign advance_group = advance_tile && k_last;
  assign group_end = token_last && segment_last && k_last;
  assign group_closing = token == 4'd0 && segment_last && k_last;
  assign last_gemv1_beat = group_end && group_last;
  assign last_gemv2_beat = token_last && segment_last && out_last && head_last;
  assign compute_buffer = group_parity;
  assign tile_end = advance_tile;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      cossin_token_count <= 4'd0;
      cossin_beat_count <= 4'd0;
      token <= 4'd0;
      token_last <= 1'b0;
      segment <= 8'd0;
      segment_last <= 1'b0;
      k_tile <= 2'd0;
      k_last <= 1'b0;
      group <= 9'd0;
      group_last <= 1'b0;
      out_group <= 5'd0;
      out_last <= 1'b0;
      head <= 5'd0;
      head_last <= 1'b0;
      scale_done <= 1'b0;
      group_parity <= 1'b0;
      segment_moved <= 1'b0;
      tile_moved <= 1'b0;
      group_moved <= 1'b0;
    end else if (phase == PHASE_SETUP) begin
      token_last <= batch == 4'd1;
      k_last <= k_tiles == 3'd1;
      out_last <= out_groups == 5'd1;
      head_last <= heads == 5'd1;
    end else begin
      segment_moved <= advance_segment;
      tile_moved <= advance_tile;
      group_moved <= advance_group;
      if (issue_cossin) begin
        cossin_beat_count <= cossin_beat_count + 4'd1;
        if (cossin_beat_count == 4'd15) begin
          cossin_token_count <= cossin_token_count + 4'd1;
        end
      end
      if (issue_scale) begin
        scale_done <= 1'b1;
      end
      if (advance_token) begin
        scale_done <= 1'b0;
        token <= token_last ? 4'd0 : token + 4'd1;
        token_last <= token_last ? batch_one : token == batch - 4'd2;
      end
      if (advance_segment) begin
        segment <= segment_last ? 8'd0 : segment + 8'd1;
        segment_last <= !segment_last && segment == tile_words - 8'd2;
      end
      if (advance_tile) begin
        group_parity <= ~group_parity;
        if (phase == PHASE_GEMV1) begin
          k_tile <= k_last ? 2'd0 : k_tile + 2'd1;
          k_last <= k_last ? k_tiles == 3'd1 : k_tile == k_tiles[1:0] - 2'd2;
        end else begin
          out_group <= out_last ? 5'd0 : out_group + 5'd1;
          out_last <= out_last ? out_groups == 5'd1 : out_group == out_groups - 5'd2;
          if (out_last) begin
            head <= head + 5'd1;
            head_last <= head == heads - 5'd2;
          end
        end
      end
      if (advance_group) begin
        group <= group + 9'd1;
        group_last <= group == 9'(gemv1_groups) - 9'd2;
      end
      if (phase == PHASE_WAIT) begin
        k_tile <= 2'd0;
        k_last <= 1'b1;
      end
    end
  end

  // Register the kinds of the current group and of the next
  // In the cycle after the group advances, the kinds registered for the
  // group after the old one are the current ones.
  logic       group_kv;
  logic       group_rotary;
  logic       group_query;
  logic       group_latent_first;
  logic       group_latent_last;
  logic [4:0] kinds_this;
  logic [4:0] kinds_after;
  logic [8:0] group_after;

  function automatic logic [4:0] group_kinds(input logic [8:0] index);
    return {index < 9'(kv_groups),
            index >= 9'(kv_groups) && index < 9'(kv_groups) + 9'd2,
            index >= 9'(kv_groups) + 9'd2 && index < 9'(gemv1_groups),
            index == 9'd0 || index == 9'(kv_groups) + 9'd2,
            index == 9'(kv_groups) - 9'd1 || index == 9'(gemv1_groups) - 9'd1};
  endfunction

  assign group_after = group + 9'd1;

  always_ff @(posedge clk) begin
    kinds_this <= group_kinds(group);
    kinds_after <= group_kinds(group_after);
  end

  assign {group_kv, group_rotary, group_query, group_latent_first, group_latent_last}
    = group_moved ? kinds_after : kinds_this;

  // Check that the segment's block is loaded
  // Below B = 8 a tile is read only once it is whole. At B = 8 and above
  // reading follows loading word by word, and the distributor holds any
  // write that would meet a read of the same buffer. Readiness is
  // registered for the same segment, the next one and the next tile's
  // first; words are only ever added to the tile being read, so a
  // registered yes stays true.
  logic ready_same;
  logic ready_segment;
  logic ready_tile;
  logic word_ready;

  function automatic logic block_ready(input logic buffer, input logic [7:0] word);
    return buffer_loaded[buffer]
        && (batch_overlap ? words_loaded[buffer] > (word | 8'd3) : words_loaded[buffer] == tile_words);
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      ready_same <= 1'b0;
      ready_segment <= 1'b0;
      ready_tile <= 1'b0;
    end else begin
      ready_same <= block_ready(compute_buffer, segment);
      ready_segment <= block_ready(compute_buffer, segment + 8'd1);
      ready_tile <= block_ready(~compute_buffer, 8'd0);
    end
  end

  assign word_ready = tile_moved ? ready_tile : segment_moved ? ready_segment : ready_same;

  // Pause the broadcast where the specification calls for it
  // Below B = 6 each row group waits for the last QUANT of the one before.
  // A row group that sends a record reserves its place in the output queue
  // on the first beat of its last segment, because each token's results
  // leave the slices as soon as that token's last block ends. The rotary
  // key's row groups also wait there for the KV records.
  logic [8:0] quant_groups_done;
  logic       quant_caught_up;
  logic [4:0] credits;
  logic       credits_enough;
  logic       boundary_clear;
  logic       output_group;
  logic       reserve_ok;
  logic       kv_readback_done;
  logic       beat_reserve;

  always_ff @(posedge clk) begin
    quant_caught_up <= quant_groups_done == group;
  end

  assign boundary_clear = !(batch_small && token == 4'd0 && segment == 8'd0 && k_tile == 2'd0 && group != 9'd0)
                       || (quant_caught_up && !group_moved);
  assign output_group = phase == PHASE_GEMV2 || group_rotary;
  assign reserve_ok = !(group_closing && output_group)
                   || (credits_enough && (phase == PHASE_GEMV2 || kv_readback_done));

  // Space weight buffer reads
  // Two reads with one cycle between them would keep a held weight write
  // in the distributor for four cycles, as long as a column has between
  // its beats, so such a read waits one more cycle.
  logic       beat_reads;
  logic       read_spacing_ok;
  logic [1:0] reads_issued;
  logic       issue_scale_wanted;

  assign issue_scale_wanted = batch_one && segment[1:0] == 2'd0 && !scale_done;
  assign beat_reads = token == 4'd0 || (token == 4'd1 && segment[1:0] == 2'd0) || issue_scale_wanted;
  assign read_spacing_ok = !(beat_reads && reads_issued[1] && !reads_issued[0]);

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      reads_issued <= 2'b00;
    end else begin
      reads_issued <= {reads_issued[0], (issue_gemv1 || issue_gemv2 || issue_scale) && beat_reads};
    end
  end

  // Choose this cycle's beat
  always_comb begin
    issue_cossin = 1'b0;
    issue_gemv1 = 1'b0;
    issue_gemv2 = 1'b0;
    issue_scale = 1'b0;
    case (phase)
      PHASE_COSSIN: begin
        issue_cossin = act_available;
      end
      PHASE_GEMV1: begin
        if (issue_scale_wanted) begin
          issue_scale = word_ready && read_spacing_ok;
        end else begin
          issue_gemv1 = act_available && word_ready && boundary_clear && reserve_ok && read_spacing_ok;
        end
      end
      PHASE_GEMV2: begin
        if (issue_scale_wanted) begin
          issue_scale = word_ready && read_spacing_ok;
        end else begin
          issue_gemv2 = word_ready && boundary_clear && reserve_ok && read_spacing_ok;
        end
      end
      default: begin
      end
    endcase
  end

  assign act_pop = issue_cossin || issue_gemv1;
  assign beat_reserve = (issue_gemv1 || issue_gemv2) && group_closing && output_group;

  // Present the beat to the broadcast source
  // GEMV2 beats come back from the read-back after READBACK_STAGES cycles
  // and then take the place of the sequencer's own beat.
  logic [READBACK_STAGES-1:0]      tag_valid;
  logic [READBACK_STAGES-1:0][1:0] tag_kind;
  logic [READBACK_STAGES-1:0][3:0] tag_token;
  logic [READBACK_STAGES-1:0][7:0] tag_segment;
  logic [READBACK_STAGES-1:0]      tag_buffer;
  logic [READBACK_STAGES-1:0]      tag_row_end;
  logic [READBACK_STAGES-1:0]      tag_last;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READBACK_STAGES-2:0], issue_gemv2 || (issue_scale && phase == PHASE_GEMV2)};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= {tag_kind[READBACK_STAGES-2:0], issue_scale ? KIND_SCALE : KIND_GEMV};
    tag_token <= {tag_token[READBACK_STAGES-2:0], token};
    tag_segment <= {tag_segment[READBACK_STAGES-2:0], segment};
    tag_buffer <= {tag_buffer[READBACK_STAGES-2:0], compute_buffer};
    tag_row_end <= {tag_row_end[READBACK_STAGES-2:0], segment_last};
    tag_last <= {tag_last[READBACK_STAGES-2:0], last_gemv2_beat};
  end

  always_comb begin
    if (tag_valid[READBACK_STAGES-1]) begin
      beat_valid = 1'b1;
      beat_kind = tag_kind[READBACK_STAGES-1];
      beat_token = tag_token[READBACK_STAGES-1];
      beat_segment = tag_segment[READBACK_STAGES-1];
      beat_buffer = tag_buffer[READBACK_STAGES-1];
      beat_first = 1'b1;
      beat_row_end = tag_row_end[READBACK_STAGES-1];
      beat_sumsq = 1'b0;
      beat_sumsq_first = 1'b0;
      beat_sumsq_last = 1'b0;
      beat_readback = 1'b1;
    end else begin
      beat_valid = issue_cossin || issue_gemv1 || (issue_scale && phase == PHASE_GEMV1);
      beat_kind = issue_cossin ? KIND_COSSIN : issue_scale ? KIND_SCALE : KIND_GEMV;
      beat_token = issue_cossin ? cossin_token_count : token;
      beat_segment = issue_cossin ? {4'd0, cossin_beat_count} : segment;
      beat_buffer = compute_buffer;
      beat_first = k_tile == 2'd0;
      beat_row_end = segment_last && k_last;
      beat_sumsq = group_kv || group_query;
      beat_sumsq_first = group_latent_first;
      beat_sumsq_last = group_latent_last;
      beat_readback = 1'b0;
    end
  end

  assign gemv1_beat = issue_gemv1;
  assign gemv2_beat = tag_valid[READBACK_STAGES-1] && tag_kind[READBACK_STAGES-1] == KIND_GEMV;
  assign gemv2_last_beat = gemv2_beat && tag_last[READBACK_STAGES-1];

  // Issue read-back requests for GEMV2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rdb_valid <= 1'b0;
    end else begin
      rdb_valid <= issue_gemv2;
    end
  end

  always_ff @(posedge clk) begin
    rdb_block <= 6'd16 + segment[7:2];
    rdb_token <= token;
    rdb_part <= segment[1:0];
  end

  // Queue the QUANT of each row group's tokens
  logic [8:0] exp_group;
  logic [3:0] exp_token;
  logic       exp_kv;
  logic       exp_rotary;
  logic       exp_query;
  logic [5:0] exp_query_block;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      exp_group <= 9'd0;
      exp_token <= 4'd0;
    end else if (exp_valid) begin
      if (exp_token == batch - 4'd1) begin
        exp_token <= 4'd0;
        exp_group <= exp_group + 9'd1;
      end else begin
        exp_token <= exp_token + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    exp_kv <= exp_group < 9'(kv_groups);
    exp_rotary <= exp_group >= 9'(kv_groups) && exp_group < 9'(kv_groups) + 9'd2;
    exp_query <= exp_group >= 9'(kv_groups) + 9'd2 && exp_group < 9'(gemv1_groups);
    exp_query_block <= 6'd16 + 6'(exp_group - 9'(kv_groups) - 9'd2);
  end

  logic [QUANT_DEPTH-1:0][3:0] quant_token;
  logic [QUANT_DEPTH-1:0][7:0] quant_exponent;
  logic [QUANT_DEPTH-1:0][5:0] quant_block;
  logic [QUANT_DEPTH-1:0]      quant_to_res;
  logic [QUANT_DEPTH-1:0]      quant_rotary;
  logic [QUANT_DEPTH-1:0]      quant_last;
  logic [2:0]                  quant_write;
  logic [2:0]                  quant_read;
  logic [3:0]                  quant_count;
  logic                        quant_pop;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUANT_DEPTH; q++) begin
      if (exp_valid && quant_write == 3'(q)) begin
        quant_token[q] <= exp_token;
        quant_exponent[q] <= exp_max;
        quant_block[q] <= exp_kv ? exp_group[5:0] : exp_query_block;
        quant_to_res[q] <= !(exp_kv || exp_query);
        quant_rotary[q] <= exp_rotary;
        quant_last[q] <= exp_token == batch - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      quant_write <= 3'd0;
      quant_read <= 3'd0;
      quant_count <= 4'd0;
    end else begin
      if (exp_valid) begin
        quant_write <= quant_write + 3'd1;
      end
      if (quant_pop) begin
        quant_read <= quant_read + 3'd1;
      end
      quant_count <= quant_count + {3'd0, exp_valid} - {3'd0, quant_pop};
    end
  end

  // Queue the normalization writes
  logic [NORM_DEPTH-1:0][3:0]  norm_queue_token;
  logic [NORM_DEPTH-1:0][5:0]  norm_queue_block;
  logic [NORM_DEPTH-1:0][27:0] norm_queue_arg;
  logic [1:0]                  norm_queue_write;
  logic [1:0]                  norm_queue_read;
  logic [2:0]                  norm_queue_count;
  logic                        norm_write_pop;

  always_ff @(posedge clk) begin
    for (int q = 0; q < NORM_DEPTH; q++) begin
      if (norm_write_valid && norm_queue_write == 2'(q)) begin
        norm_queue_token[q] <= norm_write_token;
        norm_queue_block[q] <= norm_write_block;
        norm_queue_arg[q] <= norm_write_arg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      norm_queue_write <= 2'd0;
      norm_queue_read <= 2'd0;
      norm_queue_count <= 3'd0;
    end else begin
      if (norm_write_valid) begin
        norm_queue_write <= norm_queue_write + 2'd1;
      end
      if (norm_write_pop) begin
        norm_queue_read <= norm_queue_read + 2'd1;
      end
      norm_queue_count <= norm_queue_count + {2'd0, norm_write_valid} - {2'd0, norm_write_pop};
    end
  end

  // Run the normalization passes
  // A pass starts once its latent's scales are in the slices and every
  // QUANT of the latent has been issued. At most four NORM_READ results
  // wait in the slices.
  logic       scales_kv;
  logic       scales_query;
  logic       scales_query_next;
  logic [2:0] scales_settle;
  logic       norm_active;
  logic       norm_query;
  logic       norm_reads_done;
  logic [5:0] norm_block;
  logic [5:0] norm_block_last;
  logic [3:0] norm_token;
  logic [2:0] norm_outstanding;
  logic       norm_kv_done;
  logic       norm_query_done;
  logic       norm_read_pop;


  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      scales_kv <= 1'b0;
      scales_query <= 1'b0;
      scales_settle <= 3'd0;
      inv_n_query <= 1'b0;
    end else begin
      if (sums_last) begin
        inv_n_query <= 1'b1;
      end
      if (loop_done) begin
        scales_settle <= 3'd4;
      end else if (scales_settle != 3'd0) begin
        scales_settle <= scales_settle - 3'd1;
        if (scales_settle == 3'd1) begin
          if (scales_query_next) begin
            scales_query <= 1'b1;
          end else begin
            scales_kv <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loop_done) begin
      scales_query_next <= loop_query;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      norm_active <= 1'b0;
      norm_query <= 1'b0;
      norm_reads_done <= 1'b0;
      norm_block <= 6'd0;
      norm_block_last <= 6'd0;
      norm_token <= 4'd0;
      norm_kv_done <= 1'b0;
      norm_query_done <= 1'b0;
    end else begin
      if (!norm_active && !norm_kv_done && scales_kv && quant_groups_done >= 9'(kv_groups)) begin
        norm_active <= 1'b1;
        norm_query <= 1'b0;
        norm_reads_done <= 1'b0;
        norm_block <= 6'd0;
        norm_block_last <= 6'(kv_groups) - 6'd1;
        norm_token <= 4'd0;
      end else if (!norm_active && norm_kv_done && !norm_query_done && scales_query
                   && quant_groups_done >= 9'(gemv1_groups)) begin
        norm_active <= 1'b1;
        norm_query <= 1'b1;
        norm_reads_done <= 1'b0;
        norm_block <= 6'd16;
        norm_block_last <= 6'd15 + q_groups;
        norm_token <= 4'd0;
      end else if (norm_active) begin
        if (norm_read_pop) begin
          if (norm_token + 4'd2 >= batch) begin
            norm_token <= 4'd0;
            norm_block <= norm_block + 6'd1;
            if (norm_block == norm_block_last) begin
              norm_reads_done <= 1'b1;
            end
          end else begin
            norm_token <= norm_token + 4'd2;
          end
        end
        if (norm_reads_done && norm_outstanding == 3'd0) begin
          norm_active <= 1'b0;
          if (norm_query) begin
            norm_query_done <= 1'b1;
          end else begin
            norm_kv_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      norm_outstanding <= 3'd0;
    end else begin
      norm_outstanding <= norm_outstanding + {2'd0, norm_read_pop} - {2'd0, norm_write_pop};
    end
  end

  // Read the KV latent back to the output
  // Each record reserves its place in the output queue before its first
  // READ_DATA, then reads B data words and the scales two tokens at a time.
  logic       readback_active;
  logic       readback_reserved;
  logic       readback_scales;
  logic [4:0] readback_block;
  logic [3:0] readback_token;
  logic       readback_reserve;
  logic       readback_pop;
  logic       readback_last;

  assign readback_last = readback_scales && readback_token + 4'd2 >= batch;
  assign readback_reserve = readback_active && !readback_reserved && credits_enough && !beat_reserve;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      readback_active <= 1'b0;
      readback_reserved <= 1'b0;
      readback_scales <= 1'b0;
      readback_block <= 5'd0;
      readback_token <= 4'd0;
      kv_readback_done <= 1'b0;
    end else begin
      if (!readback_active && !kv_readback_done && norm_kv_done) begin
        readback_active <= 1'b1;
      end
      if (readback_reserve) begin
        readback_reserved <= 1'b1;
      end
      if (readback_pop) begin
        if (!readback_scales) begin
          if (readback_token == batch - 4'd1) begin
            readback_token <= 4'd0;
            readback_scales <= 1'b1;
          end else begin
            readback_token <= readback_token + 4'd1;
          end
        end else if (readback_last) begin
          readback_token <= 4'd0;
          readback_scales <= 1'b0;
          readback_reserved <= 1'b0;
          readback_block <= readback_block + 5'd1;
          if (readback_block == kv_groups - 5'd1) begin
            readback_active <= 1'b0;
            kv_readback_done <= 1'b1;
          end
        end else begin
          readback_token <= readback_token + 4'd2;
        end
      end
    end
  end

  // Count the output queue's free places
  // Both outcomes of a reservation are computed ahead, so the late choice
  // of this cycle's beat only selects between them.
  logic [4:0] credits_base;
  logic [4:0] credits_reserved;
  logic       any_reserve;

  assign any_reserve = beat_reserve || readback_reserve;
  assign credits_base = credits + {4'd0, credit_return};
  assign credits_reserved = credits_base - batch_plus_one;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      credits <= QUEUE_DEPTH;
      credits_enough <= 1'b0;
    end else begin
      credits <= any_reserve ? credits_reserved : credits_base;
      credits_enough <= any_reserve ? credits_reserved > 5'(batch) : credits_base > 5'(batch);
    end
  end

  // Issue one command every other cycle
  // QUANT first, then the normalization pass, then read-back.
  logic        issued_last;
  logic        command_valid;
  logic [2:0]  command_op;
  logic [3:0]  command_token;
  logic [5:0]  command_block;
  logic [27:0] command_arg;
  logic        command_rotary;
  logic        command_last;
  logic [2:0]  quant_head;
  logic [1:0]  norm_head;

  assign quant_head = quant_read;
  assign norm_head = norm_queue_read;

  always_comb begin
    command_valid = 1'b0;
    command_op = OP_QUANT;
    command_token = 4'd0;
    command_block = 6'd0;
    command_arg = 28'd0;
    command_rotary = 1'b0;
    command_last = 1'b0;
    quant_pop = 1'b0;
    norm_write_pop = 1'b0;
    norm_read_pop = 1'b0;
    readback_pop = 1'b0;
    cossin_issued = 1'b0;
    if (!issued_last) begin
      if (quant_count != 4'd0) begin
        command_valid = 1'b1;
        command_op = OP_QUANT;
        command_token = quant_token[quant_head];
        command_block = quant_block[quant_head];
        command_arg = {19'd0, quant_to_res[quant_head], quant_exponent[quant_head]};
        command_rotary = quant_rotary[quant_head];
        command_last = quant_last[quant_head];
        quant_pop = 1'b1;
      end else if (norm_queue_count != 3'd0) begin
        command_valid = 1'b1;
        command_op = OP_NORM_WRITE;
        command_token = norm_queue_token[norm_head];
        command_block = norm_queue_block[norm_head];
        command_arg = norm_queue_arg[norm_head];
        norm_write_pop = 1'b1;
      end else if (norm_active && !norm_reads_done && norm_outstanding < 3'd4) begin
        command_valid = 1'b1;
        command_op = OP_NORM_READ;
        command_token = norm_token;
        command_block = norm_block;
        norm_read_pop = 1'b1;
      end else if (readback_active && readback_reserved) begin
        command_valid = 1'b1;
        command_op = readback_scales ? OP_READ_SCALE : OP_READ_DATA;
        command_token = readback_token;
        command_block = {1'b0, readback_block};
        command_last = readback_last;
        readback_pop = 1'b1;
      end else if (cossin_request) begin
        command_valid = 1'b1;
        command_op = OP_READ_COSSIN;
        command_token = cossin_token;
        command_arg = {27'd0, cossin_group};
        cossin_issued = 1'b1;
      end
    end
  end

  // Count the row groups whose QUANTs are all issued
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      quant_groups_done <= 9'd0;
    end else if (quant_pop && quant_last[quant_head]) begin
      quant_groups_done <= quant_groups_done + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_last <= 1'b0;
      ctl_valid <= 1'b0;
    end else begin
      issued_last <= command_valid;
      ctl_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    ctl_op <= command_op;
    ctl_token <= command_token;
    ctl_block <= command_block;
    ctl_arg <= command_arg;
  end

  // Start GEMV2 once nothing else uses the latent stores
  // The last store access of a command ends four cycles after it reaches
  // the slice, so GEMV2 waits eight quiet cycles.
  logic [3:0] quiet;
  logic [4:0] cossin_count;


  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      quiet <= 4'd0;
      cossin_count <= 5'd0;
    end else begin
      quiet <= command_valid ? 4'd8 : (quiet != 4'd0 ? quiet - 4'd1 : 4'd0);
      if (cossin_issued) begin
        cossin_count <= cossin_count + 5'd1;
      end
    end
  end

  assign gemv2_may_start = norm_query_done && cossin_count == {batch, 1'b0} && quiet == 4'd0 && quant_count == 4'd0;

  // Track each command to its results
  logic [RESULT_STAGES+1:0]      track_valid;
  logic [RESULT_STAGES+1:0][2:0] track_op;
  logic [RESULT_STAGES+1:0][3:0] track_token;
  logic [RESULT_STAGES+1:0][5:0] track_block;
  logic [RESULT_STAGES+1:0][7:0] track_exponent;
  logic [RESULT_STAGES+1:0]      track_rotary;
  logic [RESULT_STAGES+1:0]      track_to_res;
  logic [RESULT_STAGES+1:0]      track_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[RESULT_STAGES:0], command_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_op <= {track_op[RESULT_STAGES:0], command_op};
    track_token <= {track_token[RESULT_STAGES:0], command_token};
    track_block <= {track_block[RESULT_STAGES:0], command_block};
    track_exponent <= {track_exponent[RESULT_STAGES:0], command_arg[7:0]};
    track_rotary <= {track_rotary[RESULT_STAGES:0], command_rotary};
    track_to_res <= {track_to_res[RESULT_STAGES:0], command_arg[8]};
    track_last <= {track_last[RESULT_STAGES:0], command_last};
  end

  assign result_valid = track_valid[RESULT_STAGES];
  assign result_op = track_op[RESULT_STAGES];
  assign result_token = track_token[RESULT_STAGES];
  assign result_block = track_block[RESULT_STAGES];
  assign result_exponent = track_exponent[RESULT_STAGES];
  assign result_rotary = track_rotary[RESULT_STAGES];
  assign result_to_res = track_to_res[RESULT_STAGES];
  assign result_last = track_last[RESULT_STAGES];
  assign late_valid = track_valid[RESULT_STAGES+1];
  assign late_op = track_op[RESULT_STAGES+1];
  assign late_token = track_token[RESULT_STAGES+1];
  assign late_block = track_block[RESULT_STAGES+1];

  // Hold the checks until a reset has acted
  // The flag starts set by its declaration and clears once the reset has
  // been low at four edges in a row. A slice's reset passes three registers
  // that a simulation may start at any value, so a shorter low run can be
  // their start and leave the logic upstream unreset.
  logic awaiting_reset = 1'b1;
  logic [3:0] reset_history = 4'b0000;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      awaiting_reset <= 1'b0;
    end
  end

  // Contract checks
  quant_queue_bounded: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !(exp_valid && quant_count == 4'(QUANT_DEPTH) && !quant_pop));

  norm_reads_bounded: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    norm_outstanding <= 3'd4);

  commands_spaced: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !(ctl_valid && command_valid));

  // Check that each NORM_WRITE comes 6 cycles or more after its NORM_READ
  // The history only feeds the assertion.
  logic [4:0] norm_read_history;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      norm_read_history <= '0;
    end else begin
      norm_read_history <= {norm_read_history[3:0], norm_read_pop};
    end
  end

  norm_write_spacing: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !norm_write_pop || norm_outstanding > 3'(norm_read_history[0]) + 3'(norm_read_history[1])
    + 3'(norm_read_history[2]) + 3'(norm_read_history[3]) + 3'(norm_read_history[4]));

  // The query latent's first sums of squares scale by 1/N at least 13
  // cycles after its first res_exp, so the switch reaches them in time.
  inv_n_before_query: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !(exp_valid && exp_query) || inv_n_query);

  credits_bounded: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    credits <= QUEUE_DEPTH);

endmodule
