// Slice weight buffer

module slice_weight_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,
  input  logic [7:0]   write_scale,
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [3:0]   beat_token,
  input  logic [7:0]   beat_segment,
  input  logic         beat_buffer,
  output logic [255:0] weight_word,
  output logic [31:0]  block_scales
);

  localparam logic [1:0] KIND_GEMV = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd2;
  localparam logic [7:0] SCALE_BASE = 8'd224;

  logic         scale_write;
  logic         scale_write_buffer;
  logic [7:0]   scale_write_address;
  logic [255:0] scale_pack;
  logic [7:0]   pack_clk;

  logic         read_word;
  logic         read_scale;
  logic [7:0]   read_address;
  logic         word_pending;
  logic         scale_pending;
  logic         pending_buffer;
  logic [2:0]   pending_block;

  logic [1:0]   enable;
  logic [1:0]   write;
  logic [7:0]   address [2];
  logic [255:0] macro_data;
  logic [255:0] read_data [2];
  logic [255:0] selected_data;
  logic         word_clk;

  // Pack the scale bytes of each group of 32 words
  for (genvar g = 0; g < 8; g++) begin : g_pack
    clock_gate u_pack_gate (
      .clk          (clk),
      .enable       (write_valid && write_word[4:2] == 3'(g)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (pack_clk[g])
    );

    logic [31:0] group;

    // Decode the byte lane instead of a variable part-select, which some
    // simulators of Yosys's output misread as a shift past the vector's end.
    always_ff @(posedge pack_clk[g]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_word[1:0] == 2'(lane)) begin
          group[8*lane +: 8] <= write_scale;
        end
      end
    end

    assign scale_pack[32*g +: 32] = group;
  end

  // Write the scale word in the cycle after each block's last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_write <= 1'b0;
    end else begin
      scale_write <= write_valid && write_word[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      scale_write_buffer <= write_buffer;
      scale_write_address <= SCALE_BASE + 8'(write_word[7:5]);
    end
  end

  // Read a weight word on token 0 and the block's scales on token 1 of its first segment
  assign read_word = beat_valid && beat_kind == KIND_GEMV && beat_token == 4'd0;
  assign read_scale = beat_valid
                   && ((beat_kind == KIND_GEMV && beat_token == 4'd1 && beat_segment[1:0] == 2'd0)
                    || beat_kind == KIND_SCALE);
  assign read_address = read_word ? beat_segment : SCALE_BASE + 8'(beat_segment[7:5]);

  // Drive the two buffers
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_here;
    logic scale_here;
    logic read_here;

    assign write_here = write_valid && write_buffer == 1'(b);
    assign scale_here = scale_write && scale_write_buffer == 1'(b);
    assign read_here = (read_word || read_scale) && beat_buffer == 1'(b);
    assign enable[b] = write_here || scale_here || read_here;
    assign write[b] = write_here || scale_here;

    always_comb begin
      if (write_here) begin
        address[b] = write_word;
      end else if (scale_here) begin
        address[b] = scale_write_address;
      end else begin
        address[b] = read_address;
      end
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
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      awaiting_reset <= 1'b0;
    end
  end

  // Select the write data for each group of 32 bits
  // Each group gets its own copy of the scale write flag, so that no flag
  // drives more than 32 selects across the macros' pin edge. Keep stops
  // synthesis from merging the copies back into one flop.
  for (genvar g = 0; g < 8; g++) begin : g_select
    logic scale_select;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        scale_select <= 1'b0;
      end else begin
        scale_select <= write_valid && write_word[1:0] == 2'd3;
      end
    end

    assign macro_data[32*g +: 32] = scale_select ? scale_pack[32*g +: 32] : write_data[32*g +: 32];

    scale_select_copy: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
      scale_select == scale_write);
  end

  sram_256x128 u_sram_a0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (macro_data[127:0]),
    .read_data  (read_data[0][127:0])
  );

  sram_256x128 u_sram_a1 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (macro_data[255:128]),
    .read_data  (read_data[0][255:128])
  );

  sram_256x128 u_sram_b0 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (macro_data[127:0]),
    .read_data  (read_data[1][127:0])
  );

  sram_256x128 u_sram_b1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (macro_data[255:128]),
    .read_data  (read_data[1][255:128])
  );

  // Capture the read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      scale_pending <= 1'b0;
    end else begin
      word_pending <= read_word;
      scale_pending <= read_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (read_word || read_scale) begin
      pending_buffer <= beat_buffer;
      pending_block <= beat_segment[4:2];
    end
  end

  assign selected_data = pending_buffer ? read_data[1] : read_data[0];

  clock_gate u_word_gate (
    .clk          (clk),
    .enable       (word_pending),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    weight_word <= selected_data;
  end

  always_ff @(posedge clk) begin
    if (scale_pending) begin
      block_scales <= selected_data[32*pending_block +: 32];
    end
  end

  // Contract checks
  write_not_on_read_buffer: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(write_valid && (read_word || read_scale) && write_buffer == beat_buffer));

  scale_write_not_on_read_buffer: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(scale_write && (read_word || read_scale) && scale_write_buffer == beat_buffer));

  words_two_cycles_apart: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(scale_write && write_valid));

endmodule
