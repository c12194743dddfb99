// Output packer

module mla_output_packer (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // Job
  input  logic               job_start,
  input  logic [3:0]         batch,

  // Command results at the spine centre
  input  logic               result_valid,
  input  logic [2:0]         result_op,
  input  logic [3:0]         result_token,
  input  logic [7:0]         result_exponent,
  input  logic               result_rotary,
  input  logic               result_to_res,
  input  logic               result_last,
  input  logic [7:0][31:0]   result_data,
  input  logic [15:0]        result_keeper,

  // Rotary write-back, announced a cycle ahead
  input  logic               rotary_write_next,
  input  logic [255:0]       rotary_write_data,

  // Queue head
  output logic               head_valid,
  output logic               head_raw,
  output logic               head_last,
  output logic [255:0]       head_data,
  output logic [7:0]         head_exponent,
  output logic               head_offered,
  input  logic               port_empty,
  output logic               credit_return
);

  localparam logic [2:0] OP_QUANT = 3'd1;
  localparam logic [2:0] OP_READ_DATA = 3'd2;
  localparam logic [2:0] OP_READ_SCALE = 3'd3;
  // One record of B = 12, its data beats and its scale beat
  localparam int DEPTH = 13;

  // Register the results on the east spine
  logic         take_valid;
  logic [2:0]   take_op;
  logic [3:0]   take_token;
  logic [7:0]   take_exponent;
  logic         take_rotary;
  logic         take_to_res;
  logic         take_last;
  logic [255:0] take_data;
  logic [15:0]  take_keeper;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_op <= result_op;
    take_token <= result_token;
    take_exponent <= result_exponent;
    take_rotary <= result_rotary;
    take_to_res <= result_to_res;
    take_last <= result_last;
    take_data <= result_data;
    take_keeper <= result_keeper;
  end

  // Decode the appends
  // A record's scale beat, or the rotary record's placeholder for it,
  // follows its last data beat in the next cycle; commands are two cycles
  // apart, so the two never meet another append.
  logic             scale_pending;
  logic             placeholder_pending;
  logic [11:0][7:0] scale_assembly;
  logic             append_valid;
  logic [255:0]     append_data;
  logic             append_raw;
  logic             append_last;
  logic [7:0]       append_exponent;
  logic             take_quant;
  logic             take_data_beat;
  logic [3:0]       odd_token;

  assign take_quant = take_valid && take_op == OP_QUANT && take_to_res;
  assign take_data_beat = take_quant || (take_valid && take_op == OP_READ_DATA);
  assign odd_token = take_token + 4'd1;

  always_comb begin
    append_valid = 1'b0;
    append_raw = 1'b0;
    append_last = 1'b0;
    append_exponent = take_exponent;
    if (take_data_beat) begin
      append_valid = 1'b1;
      append_raw = take_quant && take_rotary;
    end else if (placeholder_pending) begin
      append_valid = 1'b1;
      append_raw = 1'b1;
      append_last = 1'b1;
    end else if (scale_pending) begin
      append_valid = 1'b1;
      append_last = 1'b1;
    end
  end

  // Select the scale beat by its pending flop alone
  // A scale beat never meets a data beat, so the decode of the taken
  // command stays off the select of the data that runs along the queue.
  assign append_data = scale_pending ? {160'd0, scale_assembly} : take_data;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      scale_pending <= 1'b0;
      placeholder_pending <= 1'b0;
      scale_assembly <= '0;
    end else begin
      if (take_quant && take_rotary && take_last) begin
        placeholder_pending <= 1'b1;
      end else if (placeholder_pending) begin
        placeholder_pending <= 1'b0;
      end
      if (((take_quant && !take_rotary) || (take_valid && take_op == OP_READ_SCALE)) && take_last) begin
        scale_pending <= 1'b1;
      end else if (scale_pending) begin
        scale_pending <= 1'b0;
      end
      if (scale_pending) begin
        scale_assembly <= '0;
      end else if (take_quant && !take_rotary) begin
        for (int t = 0; t < 12; t++) begin
          if (take_token == 4'(t)) begin
            scale_assembly[t] <= take_exponent;
          end
        end
      end else if (take_valid && take_op == OP_READ_SCALE) begin
        for (int t = 0; t < 12; t++) begin
          if (take_token == 4'(t)) begin
            scale_assembly[t] <= take_keeper[7:0];
          end
          if (odd_token == 4'(t) && odd_token < batch) begin
            scale_assembly[t] <= take_keeper[15:8];
          end
        end
      end
    end
  end

  // Queue
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0][7:0]   entry_exponent;
  logic [DEPTH-1:0]        entry_raw;
  logic [DEPTH-1:0]        entry_last;
  logic [3:0]              write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [4:0]              count;

  // Write appends at the tail
  // Each entry has its own clock gate.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (append_valid && write_pointer == 4'(e)),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    logic [255:0] data;
    logic [7:0]   exponent;
    logic         last;

    always_ff @(posedge entry_clk) begin
      data <= append_data;
      exponent <= append_exponent;
      last <= append_last;
    end

    assign entry_data[e] = data;
    assign entry_exponent[e] = exponent;
    assign entry_last[e] = last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      entry_raw <= '0;
    end else if (append_valid) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write_pointer == 4'(e)) begin
          entry_raw[e] <= append_raw;
        end
      end
    end
  end

  // Move the queue head into the head register
  // The head register is loaded only while it is empty, so neither the
  // rotary unit nor the port reads through the queue's read multiplexer. A
  // raw head is never taken, so the rotary unit's write never meets a load.
  // The port's pop empties the head, and the next entry moves in a cycle
  // later. The port is then full for that cycle anyway, because it offers
  // at most one beat every two cycles, so the pop's long way from the strip
  // ends at the head's flags and does not reach the queue.
  logic       head_load;
  logic       head_pop;
  logic       head_clk;
  logic [4:0] count_less;
  logic [4:0] count_more;

  assign head_pop = port_empty && head_valid && !head_raw;
  assign head_load = count != 5'd0 && !head_valid;
  assign count_less = count - 5'd1;
  assign count_more = count + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      write_pointer <= 4'd0;
      read_select <= DEPTH'(1);
      count <= 5'd0;
      credit_return <= 1'b0;
    end else begin
      if (append_valid) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (head_load && !append_valid) begin
        count <= count_less;
      end else if (append_valid && !head_load) begin
        count <= count_more;
      end
      credit_return <= head_load;
    end
  end

  // Read the entry under the one-hot read select
  // Each select bit is a flop of its own that gates one entry, so no
  // pointer decode spreads across the queue, and the entries meet in an
  // OR.
  logic [255:0] read_data;
  logic [7:0]   read_exponent;
  logic         read_raw;
  logic         read_last;

  always_comb begin
    read_data = '0;
    read_exponent = '0;
    read_raw = 1'b0;
    read_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (entry_data[e] & {256{read_select[e]}});
      read_exponent = read_exponent | (entry_exponent[e] & {8{read_select[e]}});
      read_raw = read_raw | (entry_raw[e] & read_select[e]);
      read_last = read_last | (entry_last[e] & read_select[e]);
    end
  end

  // Register the rotary unit's announced write beside the head
  // The flop selects the head's 256 data multiplexers in the cycle that the
  // rotary unit drives its beat.
  logic rotary_write;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      rotary_write <= 1'b0;
    end else begin
      rotary_write <= rotary_write_next;
    end
  end

  // Hold the head's flags, and the flag that offers the head to the port
  // head_offered equals head_valid && !head_raw in a flop of its own. The
  // port's valid then shares no gate with the pop, since such a gate would
  // put one of the two on a way to the far end of the strip and back.
  logic head_valid_next;
  logic head_raw_next;

  always_comb begin
    head_valid_next = head_valid;
    head_raw_next = head_raw;
    if (head_load) begin
      head_valid_next = 1'b1;
      head_raw_next = read_raw;
    end else if (head_pop) begin
      head_valid_next = 1'b0;
      head_raw_next = 1'b0;
    end else if (rotary_write) begin
      head_raw_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      head_valid <= 1'b0;
      head_raw <= 1'b0;
      head_offered <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_raw <= head_raw_next;
      head_offered <= head_valid_next && !head_raw_next;
    end
  end

  clock_gate u_head_gate (
    .clk          (clk),
    .enable       (head_load || rotary_write),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (head_clk)
  );

  // Select by the rotary unit's write, which never meets a load, so that
  // the port's pop reaches only the clock gate and not 256 multiplexers
  always_ff @(posedge head_clk) begin
    if (rotary_write) begin
      head_data <= rotary_write_data;
    end else begin
      head_last <= read_last;
      head_data <= read_data;
      head_exponent <= read_exponent;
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

  // The credits reserved for each record keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (reset_n && !awaiting_reset) begin
      assert (!(append_valid && count == 5'(DEPTH) && !head_load));
    end
  end

  // Check that a scale beat or placeholder never meets a data beat
  always_ff @(posedge clk) begin
    if (reset_n && !awaiting_reset) begin
      assert (!(take_data_beat && (scale_pending || placeholder_pending)));
    end
  end

  // Check that the port is offered exactly the valid heads that are not raw
  always_ff @(posedge clk) begin
    if (reset_n && !awaiting_reset) begin
      assert (head_offered == (head_valid && !head_raw));
    end
  end

endmodule
