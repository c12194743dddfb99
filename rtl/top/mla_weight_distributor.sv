// Weight distributor

module mla_weight_distributor (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Job
  input  logic                job_start,
  input  logic [7:0]          gemv1_words,
  input  logic [7:0]          gemv2_words,
  input  logic [8:0]          gemv1_tiles,

  // Beats from the port strip
  input  logic                beat_valid,
  input  logic [255:0]        beat_data,
  input  logic [7:0]          beat_scale,

  // Slice ports, one valid per slice, the rest shared by a column
  output logic [7:0]          wt_valid,
  output logic [3:0]          wt_buffer,
  output logic [3:0][7:0]     wt_word,
  output logic [3:0][255:0]   wt_data,
  output logic [3:0][7:0]     wt_scale,

  // Weight buffer reads one and two cycles before the slice ports
  input  logic                read_soon,
  input  logic                read_soon_buffer,
  input  logic                read_next,
  input  logic                read_next_buffer,

  // Words complete at the slices
  output logic                word_done,
  output logic                word_done_buffer
);

  logic [2:0] slice_count;
  logic [7:0] word_count;
  logic       buffer_count;
  logic [8:0] tile_count;
  logic       in_gemv2;
  logic [7:0] tile_words;
  logic       word_last;

  // Spine stage
  logic         spine_valid;
  logic [2:0]   spine_slice;
  logic [7:0]   spine_word;
  logic         spine_buffer;
  logic [255:0] spine_data;
  logic [7:0]   spine_scale;

  // Column stage
  logic [3:0][1:0] column_valid;
  logic [3:0]      column_buffer;
  logic [3:0][7:0] column_word;

  // Count slices, words and tiles
  // Beat 8w + s of a tile carries word w for slice s, and tile n goes to
  // buffer n mod 2.
  assign tile_words = in_gemv2 ? gemv2_words : gemv1_words;
  assign word_last = word_count == tile_words - 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      slice_count <= 3'd0;
      word_count <= 8'd0;
      buffer_count <= 1'b0;
      tile_count <= 9'd0;
      in_gemv2 <= 1'b0;
    end else if (beat_valid) begin
      slice_count <= slice_count + 3'd1;
      if (slice_count == 3'd7) begin
        if (word_last) begin
          word_count <= 8'd0;
          buffer_count <= ~buffer_count;
          tile_count <= tile_count + 9'd1;
          if (tile_count == gemv1_tiles - 9'd1) begin
            in_gemv2 <= 1'b1;
          end
        end else begin
          word_count <= word_count + 8'd1;
        end
      end
    end
  end

  // Register on the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_slice <= slice_count;
    spine_word <= word_count;
    spine_buffer <= buffer_count;
    spine_data <= beat_data;
    spine_scale <= beat_scale;
  end

  // Register each half
  // The halves are equal copies, kept apart through synthesis so that each
  // serves its own two columns.
  (* keep *) logic [1:0]        half_valid;
  (* keep *) logic [1:0][2:0]   half_slice;
  (* keep *) logic [1:0][7:0]   half_word;
  (* keep *) logic [1:0]        half_buffer;
  (* keep *) logic [1:0][255:0] half_data;
  (* keep *) logic [1:0][7:0]   half_scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 2'b00;
    end else begin
      half_valid <= {spine_valid, spine_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_slice[h] <= spine_slice;
      half_word[h] <= spine_word;
      half_buffer[h] <= spine_buffer;
      half_data[h] <= spine_data;
      half_scale[h] <= spine_scale;
    end
  end

  // Register each column, holding a write that would meet a read
  // A slice's weight buffer is single-ported, and at B = 8 and above the
  // broadcast reads a buffer while its last words are still loading. A
  // write waits in its column register while the same buffer is read at
  // the slice, or, for a block's last word, while it is read in the next
  // cycle, when the slice writes the block's scales. Reads of one buffer
  // come at most two cycles in a row and a column gets a beat every four,
  // so the held beat always leaves before the next arrives.
  logic [3:0] column_arrive;
  logic [3:0] column_south;
  logic [3:0] column_pending;
  logic [3:0] column_send;

  function automatic logic meets_read(input logic buffer, input logic [7:0] word);
    return (read_soon && read_soon_buffer == buffer)
        || (word[1:0] == 2'd3 && read_next && read_next_buffer == buffer);
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_arrive[c] = half_valid[c / 2] && half_slice[c / 2][1:0] == 2'(c);
      if (column_arrive[c]) begin
        column_send[c] = !meets_read(half_buffer[c / 2], half_word[c / 2]);
      end else begin
        column_send[c] = column_pending[c] && !meets_read(column_buffer[c], column_word[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
      column_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        column_pending[c] <= (column_arrive[c] || column_pending[c]) && !column_send[c];
        column_valid[c][0] <= column_send[c] && !(column_arrive[c] ? half_slice[c / 2][2] : column_south[c]);
        column_valid[c][1] <= column_send[c] && (column_arrive[c] ? half_slice[c / 2][2] : column_south[c]);
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic column_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (column_arrive[c]),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (column_clk)
    );

    logic         south;
    logic         buffer;
    logic [7:0]   word;
    logic [255:0] data;
    logic [7:0]   scale;

    always_ff @(posedge column_clk) begin
      south <= half_slice[c / 2][2];
      buffer <= half_buffer[c / 2];
      word <= half_word[c / 2];
      data <= half_data[c / 2];
      scale <= half_scale[c / 2];
    end

    assign column_south[c] = south;
    assign column_buffer[c] = buffer;
    assign column_word[c] = word;
    assign wt_data[c] = data;
    assign wt_scale[c] = scale;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wt_valid[c] = column_valid[c][0];
      wt_valid[c + 4] = column_valid[c][1];
    end
  end

  assign wt_buffer = column_buffer;
  assign wt_word = column_word;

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

  // Check that a held write never meets the next beat of its column
  always_ff @(posedge clk) begin
    if (reset_n && !awaiting_reset) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(column_arrive[c] && column_pending[c]));
      end
    end
  end

  // Report a word once its last beat, for slice 7, is at the slices
  assign word_done = wt_valid[7];
  assign word_done_buffer = column_buffer[3];

endmodule
