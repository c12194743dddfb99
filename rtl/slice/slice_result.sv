// Slice result unit

module slice_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic [3:0]   batch,
  input  logic [31:0]  inverse_n,
  input  logic         row_end_valid,
  input  logic [3:0]   row_end_token,
  input  logic [31:0]  row_end_exponents,
  input  logic         row_end_sumsq,
  input  logic         row_end_sumsq_first,
  input  logic         row_end_sumsq_last,
  output logic         quant_read,
  output logic [3:0]   quant_token,
  input  logic [127:0] quant_values,
  output logic         square_read,
  output logic [3:0]   square_token,
  output logic [1:0]   square_row,
  input  logic [31:0]  square_value,
  input  logic         command_valid,
  input  logic [2:0]   command_op,
  input  logic [3:0]   command_token,
  input  logic [5:0]   command_block,
  input  logic [27:0]  command_argument,
  input  logic         scale_valid,
  input  logic [3:0]   scale_token,
  input  logic [23:0]  scale_magnitude,
  input  logic         readback_valid,
  input  logic [5:0]   readback_block,
  input  logic [3:0]   readback_token,
  input  logic [1:0]   readback_part,
  input  logic         cossin_valid,
  input  logic [3:0]   cossin_token,
  input  logic [3:0]   cossin_beat,
  input  logic [63:0]  cossin_data,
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

  localparam int TOKENS = 12;

  localparam logic [2:0] OP_QUANT = 3'd1;
  localparam logic [2:0] OP_READ_DATA = 3'd2;
  localparam logic [2:0] OP_READ_SCALE = 3'd3;
  localparam logic [2:0] OP_READ_COSSIN = 3'd4;
  localparam logic [2:0] OP_NORM_READ = 3'd5;
  localparam logic [2:0] OP_NORM_WRITE = 3'd6;

  localparam logic [2:0] RETURN_NONE = 3'd0;
  localparam logic [2:0] RETURN_DATA = 3'd1;
  localparam logic [2:0] RETURN_SCALE = 3'd2;
  localparam logic [2:0] RETURN_WORD = 3'd3;
  localparam logic [2:0] RETURN_QUANT = 3'd4;


  typedef struct packed {
    logic [2:0] kind;
    logic       odd;
  } return_t;

  typedef struct packed {
    logic read_data;
    logic read_scale;
    logic read_cossin;
    logic write_exponent;
    logic quant_result;
  } first_access_t;

  typedef struct packed {
    logic read_scale;
    logic write_data;
  } second_access_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  token;
    logic [15:0] argument;
  } command_t;

  // Latent store address of a block's data word, scale word and cos/sin word
  function automatic logic [8:0] data_address(input logic [5:0] block, input logic [2:0] pair);
    return {1'b0, block, 2'b00} + {2'b00, block, 1'b0} + 9'(pair);
  endfunction

  function automatic logic [8:0] scale_address(input logic [3:0] group, input logic [2:0] pair);
    return 9'd384 + {3'b000, group, 2'b00} + {4'b0000, group, 1'b0} + 9'(pair);
  endfunction

  function automatic logic [8:0] cossin_address(input logic [3:0] token, input logic group);
    return 9'd480 + {4'd0, token, group};
  endfunction

  logic         stage2_valid;
  logic         stage3_valid;
  command_t     command;
  command_t     stage2;
  command_t     stage3;
  logic         stage4_norm;
  logic         stage5_norm;
  logic         stage6_norm;
  logic         norm_write_odd;
  logic [8:4]   odd_present;

  logic [7:0]   quantized [4];
  logic [31:0]  quant_word;
  logic [31:0]  even_held;
  logic [7:0]   even_exponent;

  logic [31:0]  quant_result;


  logic [23:0]  scale_register [TOKENS];
  logic [23:0]  odd_scale;
  logic [23:0]  multiplier_source;
  logic [31:0]  multiplicand;
  logic [23:0]  multiplier_scale;
  logic [25:0]  multiplier_triple;
  logic         length_valid;
  logic         length_odd;
  logic [5:0]   length;
  logic [63:0]  normalized_word;
  logic         norm_write;
  logic [2:0]   norm_outstanding;

  logic         cossin_write;
  logic         request_valid;
  logic         request_write;
  logic [8:0]   request_address;
  logic [63:0]  request_data;
  return_t      request_return;
  first_access_t  first_access;
  second_access_t second_access;
  first_access_t  stage2_first;
  second_access_t stage2_second;
  second_access_t stage3_second;
  logic         command_keeper;
  logic         command_complete;
  logic         command_quant_store;
  logic [8:0]   stage2_data_address;
  logic [8:0]   stage2_scale_address;
  logic [8:0]   stage2_cossin_address;
  logic [8:0]   stage3_data_address;
  logic [8:0]   stage3_scale_address;
  logic         select_data_address;
  logic         select_scale_address;
  logic         select_late_data;
  logic         select_late_scale;
  logic [63:0]  exponent_word;
  logic [63:0]  quant_data_word;
  logic [63:0]  late_data_word;
  return_t      return_access;
  return_t      return_data;
  return_t      return_capture;
  logic [63:0]  read_data;
  logic [63:0]  captured;

  logic         readback_sender;
  logic         readback_presenter;
  logic [8:0]   readback_address;
  logic         sender_pending;
  logic         presenter_pending;
  logic         readback_odd;

  logic [7:0]   exponent [4];
  logic [3:0]   exponent_largest;
  logic [7:0]   exponent_maximum;

  // Take the command from the input register
  assign command.op = command_op;
  assign command.token = command_token;
  assign command.argument = command_argument[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_norm <= 1'b0;
      stage5_norm <= 1'b0;
      stage6_norm <= 1'b0;
    end else begin
      stage2_valid <= command_valid;
      stage3_valid <= stage2_valid;
      stage4_norm <= stage3_valid && stage3.op == OP_NORM_READ;
      stage5_norm <= stage4_norm;
      stage6_norm <= stage5_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      stage2 <= command;
    end
    if (stage2_valid) begin
      stage3 <= stage2;
    end
  end


  // Quantize a token's four results with the returned block exponent
  assign quant_read = command_valid && command_op == OP_QUANT;
  assign quant_token = command_token;

  for (genvar r = 0; r < 4; r++) begin : g_quantizer
    slice_quantizer u_quantizer (
      .clk       (clk),
      .rst_n     (rst_n),
      .valid     (quant_read),
      .value     (quant_values[32*r +: 32]),
      .exponent  (command_argument[7:0]),
      .quantized (quantized[r])
    );
  end

  assign quant_word = {quantized[3], quantized[2], quantized[1], quantized[0]};

  // Hold an even token's bytes and exponent until the odd token completes the words
  always_ff @(posedge clk) begin
    if (stage2_valid && stage2.op == OP_QUANT && !stage2.argument[8] && !stage2.token[0]) begin
      even_exponent <= stage2.argument[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3.op == OP_QUANT && !stage3.argument[8] && !stage3.token[0]) begin
      even_held <= quant_word;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3.op == OP_QUANT && stage3.argument[8]) begin
      quant_result <= quant_word;
    end
  end

  // Load the token scales
  for (genvar t = 0; t < TOKENS; t++) begin : g_scale
    always_ff @(posedge clk) begin
      if (scale_valid && scale_token == 4'(t)) begin
        scale_register[t] <= scale_magnitude;
      end
    end
  end

  // Normalize a token pair, the even token in c+5 and the odd one in c+6
  // The even token's bytes come from the read data and the odd token's
  // from the capture register, which holds the word through c+5.
  assign multiplier_source = stage4_norm ? scale_register[{stage3.token[3:1], 1'b0}] : odd_scale;

  always_ff @(posedge clk) begin
    if (stage4_norm) begin
      odd_scale <= scale_register[{stage3.token[3:1], 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_norm || stage5_norm) begin
      multiplicand <= stage4_norm ? read_data[31:0] : captured[63:32];
      multiplier_scale <= multiplier_source;
      multiplier_triple <= 26'(multiplier_source) + {1'b0, multiplier_source, 1'b0};
    end
  end

  // Note whether the pair has an odd token, for the second res_norm beat
  always_ff @(posedge clk) begin
    odd_present[4] <= {stage3.token[3:1], 1'b1} < batch;
    odd_present[8:5] <= odd_present[7:4];
  end

  // Requantize the even token's bytes in c+1 and the odd token's in c+2
  assign norm_write = command_valid && command_op == OP_NORM_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_write_odd <= 1'b0;
    end else begin
      norm_write_odd <= norm_write;
    end
  end

  slice_normalizer u_normalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .product_valid   (stage5_norm || stage6_norm),
    .product_odd     (stage6_norm),
    .elements        (multiplicand),
    .scale           (multiplier_scale),
    .triple          (multiplier_triple),
    .length_valid    (length_valid),
    .length_odd      (length_odd),
    .length          (length),
    .write_valid     (norm_write || norm_write_odd),
    .write_odd       (norm_write_odd),
    .shift           (norm_write_odd ? command_argument[27:22] : command_argument[21:16]),
    .normalized_word (normalized_word)
  );

  // Present the leading-one lengths, even token first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_norm_valid <= 1'b0;
    end else begin
      res_norm_valid <= length_valid && (!length_odd || odd_present[8]);
    end
  end

  // Send five bits, because |q| * m stays below 2^31 and the length below 32
  always_ff @(posedge clk) begin
    if (length_valid) begin
      res_norm <= length[4:0];
    end
  end

  // Plan the command's two latent store accesses
  // The first access is in cycle c+3 and the second in c+4. Commands are two
  // cycles apart, so one command's second access never meets the next one's
  // first, and cos/sin beats come before any command of a job. QUANT and
  // NORM_WRITE write the keepers' scale word first and the data word second.
  assign command_keeper = command_block[1:0] == slice_id[1:0];
  assign command_complete = command_token[0] || command_token == batch - 4'd1;
  assign command_quant_store = command_op == OP_QUANT && !command_argument[8];

  assign first_access.read_data = command_op == OP_READ_DATA || command_op == OP_NORM_READ;
  assign first_access.read_scale = command_op == OP_READ_SCALE && command_keeper;
  assign first_access.read_cossin = command_op == OP_READ_COSSIN;
  assign first_access.write_exponent = (command_quant_store && command_complete || command_op == OP_NORM_WRITE)
                                    && command_keeper;
  assign first_access.quant_result = command_op == OP_QUANT && command_argument[8];
  assign second_access.read_scale = command_op == OP_NORM_READ && command_keeper;
  assign second_access.write_data = command_quant_store && command_complete || command_op == OP_NORM_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_first <= '0;
      stage2_second <= '0;
      stage3_second <= '0;
    end else begin
      stage2_first <= command_valid ? first_access : '0;
      stage2_second <= command_valid ? second_access : '0;
      stage3_second <= stage2_second;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      stage2_data_address <= data_address(command_block, command_token[3:1]);
      stage2_scale_address <= scale_address(command_block[5:2], command_token[3:1]);
      stage2_cossin_address <= cossin_address(command_token, command_argument[0]);
    end
    if (stage2_valid) begin
      stage3_data_address <= stage2_data_address;
      stage3_scale_address <= stage2_scale_address;
    end
  end

  // Choose this cycle's latent store request
  assign cossin_write = cossin_valid && cossin_beat[2:0] == slice_id;
  assign select_data_address = stage2_first.read_data;
  assign select_scale_address = stage2_first.read_scale || stage2_first.write_exponent;
  assign select_late_data = stage3_second.write_data;
  assign select_late_scale = stage3_second.read_scale;

  assign request_valid = cossin_write || select_data_address || select_scale_address || stage2_first.read_cossin
                      || select_late_data || select_late_scale;
  assign request_write = cossin_write || stage2_first.write_exponent || stage3_second.write_data;

  assign request_address = ({9{cossin_write}} & cossin_address(cossin_token, cossin_beat[3]))
                         | ({9{select_data_address}} & stage2_data_address)
                         | ({9{select_scale_address}} & stage2_scale_address)
                         | ({9{stage2_first.read_cossin}} & stage2_cossin_address)
                         | ({9{select_late_data}} & stage3_data_address)
                         | ({9{select_late_scale}} & stage3_scale_address);

  always_comb begin
    if (stage2.op == OP_NORM_WRITE) begin
      exponent_word = {48'd0, stage2.argument[15:0]};
    end else if (stage2.token[0]) begin
      exponent_word = {48'd0, stage2.argument[7:0], even_exponent};
    end else begin
      exponent_word = {56'd0, stage2.argument[7:0]};
    end
  end

  assign quant_data_word = stage3.token[0] ? {quant_word, even_held} : {32'd0, quant_word};
  assign late_data_word = stage3.op == OP_NORM_WRITE ? normalized_word : quant_data_word;

  assign request_data = ({64{cossin_write}} & cossin_data)
                      | ({64{stage2_first.write_exponent}} & exponent_word)
                      | ({64{stage3_second.write_data}} & late_data_word);

  always_comb begin
    request_return.odd = stage2.token[0];
    if (stage3_second.read_scale || stage2_first.read_scale) begin
      request_return.kind = RETURN_SCALE;
    end else if (stage2_first.read_data && stage2.op == OP_READ_DATA) begin
      request_return.kind = RETURN_DATA;
    end else if (stage2_first.read_cossin) begin
      request_return.kind = RETURN_WORD;
    end else if (stage2_first.quant_result) begin
      request_return.kind = RETURN_QUANT;
    end else begin
      request_return.kind = RETURN_NONE;
    end
  end

  // Read back the GEMV2 activations, data from slices 2p and 2p+1
  // One keeper presents the scale: the one of slices b mod 4 and b mod 4 + 4
  // that is not sending data, the lower one when neither is.
  assign readback_sender = readback_valid && slice_id[2:1] == readback_part;
  assign readback_presenter = readback_valid
                           && slice_id[1:0] == readback_block[1:0]
                           && slice_id[2] == (readback_part == {1'b0, readback_block[1]});
  assign readback_address = readback_sender ? data_address(readback_block, readback_token[3:1])
                                            : scale_address(readback_block[5:2], readback_token[3:1]);

  slice_latent_store u_latent_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .readback_valid   (readback_sender || readback_presenter),
    .readback_address (readback_address),
    .read_data        (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_pending <= 1'b0;
      presenter_pending <= 1'b0;
      res_rdb_valid <= 1'b0;
      res_rdb_scale_valid <= 1'b0;
    end else begin
      sender_pending <= readback_sender;
      presenter_pending <= readback_presenter;
      res_rdb_valid <= sender_pending;
      res_rdb_scale_valid <= presenter_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid) begin
      readback_odd <= readback_token[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sender_pending) begin
      res_rdb_data <= readback_odd ? read_data[63:32] : read_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (presenter_pending) begin
      res_rdb_scale <= readback_odd ? read_data[15:8] : read_data[7:0];
    end
  end

  // Capture command read data and QUANT results in the cycle after the access
  // NORM_READ's data word is captured too, for the odd token's multiply.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_access.kind <= RETURN_NONE;
      return_data.kind <= RETURN_NONE;
      return_capture.kind <= RETURN_NONE;
      res_data_valid <= 1'b0;
    end else begin
      return_access.kind <= request_return.kind;
      return_data.kind <= return_access.kind;
      return_capture.kind <= return_data.kind;
      res_data_valid <= return_capture.kind != RETURN_NONE;
    end
  end

  always_ff @(posedge clk) begin
    return_access.odd <= request_return.odd;
    return_data.odd <= return_access.odd;
    return_capture.odd <= return_data.odd;
  end

  always_ff @(posedge clk) begin
    if (return_data.kind == RETURN_QUANT) begin
      captured <= {32'd0, quant_result};
    end else if (return_data.kind != RETURN_NONE || stage4_norm) begin
      captured <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    case (return_capture.kind)
      RETURN_DATA: begin
        res_data <= {32'd0, return_capture.odd ? captured[63:32] : captured[31:0]};
      end
      RETURN_SCALE: begin
        res_data <= {48'd0, captured[15:0]};
      end
      RETURN_WORD: begin
        res_data <= captured;
      end
      RETURN_QUANT: begin
        res_data <= {32'd0, captured[31:0]};
      end
      default: begin
        res_data <= res_data;
      end
    endcase
  end

  // Present the largest exponent of each token's results at row group end
  // All six comparisons run side by side, and the first of the largest wins.
  for (genvar r = 0; r < 4; r++) begin : g_exponent
    assign exponent[r] = row_end_exponents[8*r +: 8];
  end

  assign exponent_largest[0] = exponent[0] >= exponent[1] && exponent[0] >= exponent[2] && exponent[0] >= exponent[3];
  assign exponent_largest[1] = exponent[1] > exponent[0] && exponent[1] >= exponent[2] && exponent[1] >= exponent[3];
  assign exponent_largest[2] = exponent[2] > exponent[0] && exponent[2] > exponent[1] && exponent[2] >= exponent[3];
  assign exponent_largest[3] = exponent[3] > exponent[0] && exponent[3] > exponent[1] && exponent[3] > exponent[2];

  always_comb begin
    exponent_maximum = 8'd0;
    for (int r = 0; r < 4; r++) begin
      exponent_maximum = exponent_maximum | ({8{exponent_largest[r]}} & exponent[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_exp_valid <= 1'b0;
    end else begin
      res_exp_valid <= row_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end_valid) begin
      res_exp <= exponent_maximum;
    end
  end

  // Sum the squares of each latent
  slice_sum_of_squares u_sum_of_squares (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .batch        (batch),
    .inverse_n    (inverse_n),
    .valid        (row_end_valid && row_end_sumsq),
    .token        (row_end_token),
    .first        (row_end_sumsq_first),
    .last         (row_end_sumsq_last),
    .square_read  (square_read),
    .square_token (square_token),
    .square_row   (square_row),
    .square_value (square_value),
    .sum_valid    (res_ss_valid),
    .sum          (res_ss)
  );

  // Count the NORM_READ results held for their NORM_WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_outstanding <= 3'd0;
    end else if (command_valid && command_op == OP_NORM_READ) begin
      norm_outstanding <= norm_outstanding + 3'd1;
    end else if (norm_write) begin
      norm_outstanding <= norm_outstanding - 3'd1;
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

  // Contract checks
  commands_two_cycles_apart: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(command_valid && stage2_valid));

  known_command: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !command_valid || (command_op >= OP_QUANT && command_op <= OP_NORM_WRITE));

  four_norm_reads_outstanding: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(command_valid && command_op == OP_NORM_READ) || (norm_outstanding < 3'd4));

  norm_write_after_read: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !norm_write || norm_outstanding != 3'd0);

  one_store_request: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    5'(cossin_write) + 5'(select_data_address) + 5'(select_scale_address) + 5'(stage2_first.read_cossin)
    + 5'(select_late_data) + 5'(select_late_scale) <= 5'd1);

endmodule
