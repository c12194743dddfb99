// Activation broadcast

module mla_activation_broadcast (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Job
  input  logic                job_start,

  // Beats from the port strip
  input  logic                port_valid,
  input  logic [63:0]         port_data,
  input  logic [7:0]          port_scale,

  // Queue towards the sequencer
  output logic                queue_available,
  input  logic                queue_pop,

  // Beat chosen by the sequencer
  input  logic                beat_valid,
  input  logic [1:0]          beat_kind,
  input  logic [3:0]          beat_token,
  input  logic [7:0]          beat_segment,
  input  logic                beat_buffer,
  input  logic                beat_first,
  input  logic                beat_row_end,
  input  logic                beat_sumsq,
  input  logic                beat_sumsq_first,
  input  logic                beat_sumsq_last,
  input  logic                beat_readback,

  // GEMV2 read-back data at the spine centre
  input  logic                readback_valid,
  input  logic [63:0]         readback_data,
  input  logic [7:0]          readback_scale,

  // Slice ports by column
  output logic [3:0]          ab_valid,
  output logic [3:0][1:0]     ab_kind,
  output logic [3:0][63:0]    ab_data,
  output logic [3:0][7:0]     ab_scale,
  output logic [3:0][3:0]     ab_token,
  output logic [3:0][7:0]     ab_segment,
  output logic [3:0]          ab_buffer,
  output logic [3:0]          ab_first,
  output logic [3:0]          ab_row_end,
  output logic [3:0]          ab_sumsq,
  output logic [3:0]          ab_sumsq_first,
  output logic [3:0]          ab_sumsq_last,

  // Weight buffer reads one and two cycles before the slice ports
  output logic                read_soon,
  output logic                read_soon_buffer,
  output logic                read_next,
  output logic                read_next_buffer
);

  localparam logic [1:0] KIND_GEMV = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd2;
  localparam int DEPTH = 8;

  // Register on the spine
  logic        spine_valid;
  logic [63:0] spine_data;
  logic [7:0]  spine_scale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= port_data;
    spine_scale <= port_scale;
  end

  // Queue the port beats
  // The port holds as many credits as the queue has places, so it never
  // overflows.
  logic [DEPTH-1:0][71:0] queue_entry;
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [3:0]             queue_count;
  logic [71:0]            queue_head;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (spine_valid && queue_write == 3'(e)),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    logic [71:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {spine_scale, spine_data};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (spine_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, spine_valid} - {3'd0, queue_pop};
    end
  end

  assign queue_available = queue_count != 4'd0;
  assign queue_head = queue_entry[queue_read];

  // Register the broadcast source
  logic [10:0] source_control;
  logic [83:0] source_data;
  logic        source_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_control <= '0;
    end else begin
      source_control <= {beat_valid, beat_kind, beat_buffer, beat_first, beat_row_end,
                         beat_sumsq, beat_sumsq_first, beat_sumsq_last,
                         beat_valid && (beat_kind == KIND_SCALE
                           || (beat_kind == KIND_GEMV
                               && (beat_token == 4'd0 || (beat_token == 4'd1 && beat_segment[1:0] == 2'd0)))),
                         beat_buffer};
    end
  end

  always_ff @(posedge clk) begin
    source_data <= {beat_segment,
                    beat_token,
                    beat_readback ? readback_data : queue_head[63:0],
                    beat_readback ? readback_scale : queue_head[71:64]};
  end

  // Report weight buffer reads ahead of the slices
  // A GEMV beat reads on token 0 and, in a block's first segment, on
  // token 1; a SCALE beat always reads.
  logic half_read;
  logic half_read_buffer;

  assign source_read = source_control[1];
  assign read_next = source_read;
  assign read_next_buffer = source_control[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_read <= 1'b0;
      half_read_buffer <= 1'b0;
    end else begin
      half_read <= source_read;
      half_read_buffer <= source_control[0];
    end
  end

  assign read_soon = half_read;
  assign read_soon_buffer = half_read_buffer;

  // Fan out to the columns
  logic [3:0][10:0] column_control;
  logic [3:0][83:0] column_data;

  mla_spine_fanout #(
    .CONTROL_WIDTH (11),
    .DATA_WIDTH    (84)
  ) u_fanout (
    .clk            (clk),
    .reset_n        (reset_n),
    .source_control (source_control),
    .source_data    (source_data),
    .column_control (column_control),
    .column_data    (column_data)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      {ab_valid[c], ab_kind[c], ab_buffer[c], ab_first[c], ab_row_end[c],
       ab_sumsq[c], ab_sumsq_first[c], ab_sumsq_last[c]} = column_control[c][10:2];
      {ab_segment[c], ab_token[c], ab_data[c], ab_scale[c]} = column_data[c];
    end
  end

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

  // Check that read-back data arrives with its beat
  readback_in_time: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    !(beat_valid && beat_readback && beat_kind == KIND_GEMV) || readback_valid);

endmodule
