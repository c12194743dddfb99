// Register file

module mla_register_file (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Accesses from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // Job control
  input  logic        busy,
  input  logic        job_end,
  output logic        job_start,

  // Settings
  output logic [31:0] batch,
  output logic [31:0] segments,
  output logic [31:0] k_tiles,
  output logic [31:0] kv_groups,
  output logic [31:0] q_groups,
  output logic [31:0] out_groups,
  output logic [31:0] heads,
  output logic [31:0] epsilon,
  output logic [31:0] inv_n_kv,
  output logic [31:0] inv_n_q,

  // Events to count
  input  logic        gemv1_beat,
  input  logic        gemv2_beat,
  input  logic        gemv2_last_beat,
  input  logic        record_taken,
  input  logic [7:0]  latency_kv,
  input  logic [7:0]  latency_query
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR = 10'h003;
  localparam logic [9:0] ADDRESS_BATCH = 10'h004;
  localparam logic [9:0] ADDRESS_SEGMENTS = 10'h005;
  localparam logic [9:0] ADDRESS_K_TILES = 10'h006;
  localparam logic [9:0] ADDRESS_KV_GROUPS = 10'h007;
  localparam logic [9:0] ADDRESS_Q_GROUPS = 10'h008;
  localparam logic [9:0] ADDRESS_OUT_GROUPS = 10'h009;
  localparam logic [9:0] ADDRESS_HEADS = 10'h00A;
  localparam logic [9:0] ADDRESS_EPSILON = 10'h00B;
  localparam logic [9:0] ADDRESS_INV_N_KV = 10'h00C;
  localparam logic [9:0] ADDRESS_INV_N_Q = 10'h00D;
  localparam logic [9:0] ADDRESS_CYCLES = 10'h010;
  localparam logic [9:0] ADDRESS_GEMV1_BEATS = 10'h011;
  localparam logic [9:0] ADDRESS_GEMV2_BEATS = 10'h012;
  localparam logic [9:0] ADDRESS_GEMV2_CYCLES = 10'h013;
  localparam logic [9:0] ADDRESS_RMS_LATENCY = 10'h014;
  localparam logic [9:0] ADDRESS_RECORDS = 10'h015;

  localparam logic [31:0] IDENTITY = 32'h4D4C_4131;

  // Error codes
  localparam logic [3:0] ERROR_START_WHILE_BUSY = 4'd1;
  localparam logic [3:0] ERROR_WRITE_WHILE_BUSY = 4'd2;
  localparam logic [3:0] ERROR_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] ERROR_BAD_SETTING = 4'd4;

  logic        done;
  logic [3:0]  error_code;
  logic [31:0] cycles;
  logic [31:0] gemv1_beats;
  logic [31:0] gemv2_beats;
  logic [31:0] gemv2_cycles;
  logic        gemv2_counting;
  logic [31:0] records;

  // Decode the access
  logic is_setting;
  logic is_named;
  logic write_setting;
  logic write_start;
  logic write_error;
  logic settings_good;
  logic [3:0] error_new;

  assign is_setting = access_address >= ADDRESS_BATCH && access_address <= ADDRESS_INV_N_Q;
  assign is_named = access_address <= ADDRESS_INV_N_Q
                 || (access_address >= ADDRESS_CYCLES && access_address <= ADDRESS_RECORDS);
  assign write_setting = access_valid && access_write && is_setting && !busy;
  assign write_start = access_valid && access_write && access_address == ADDRESS_CONTROL && access_wdata[0];
  assign write_error = access_valid && access_write && access_address == ADDRESS_ERROR;

  // Check the settings' ranges at START
  assign settings_good = batch >= 32'd1 && batch <= 32'd12
                      && segments >= 32'd4 && segments <= 32'd224 && segments[1:0] == 2'd0
                      && k_tiles >= 32'd1 && k_tiles <= 32'd4
                      && kv_groups >= 32'd1 && kv_groups <= 32'd16
                      && q_groups >= 32'd1 && q_groups <= 32'd48
                      && out_groups >= 32'd1 && out_groups <= 32'd16
                      && heads >= 32'd1 && heads <= 32'd16;

  // Register the start so that its fan-out to the units begins at a flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= write_start && !busy && settings_good;
    end
  end

  // Pick the error of this access
  always_comb begin
    error_new = 4'd0;
    if (access_valid) begin
      if (!is_named) begin
        error_new = ERROR_BAD_ADDRESS;
      end else if (write_start && busy) begin
        error_new = ERROR_START_WHILE_BUSY;
      end else if (write_start && !settings_good) begin
        error_new = ERROR_BAD_SETTING;
      end else if (access_write && is_setting && busy) begin
        error_new = ERROR_WRITE_WHILE_BUSY;
      end
    end
  end

  // Keep the first error until ERROR is written
  always_ff @(posedge clk) begin
    if (!reset_n || write_error) begin
      error_code <= 4'd0;
    end else if (error_code == 4'd0) begin
      error_code <= error_new;
    end
  end

  // Write the settings
  // Each setting has its own clock gate, open for its write and in reset.
  localparam int SETTINGS = 10;

  logic [SETTINGS-1:0][31:0] setting;
  logic [SETTINGS-1:0][31:0] setting_reset;

  assign setting_reset = {32'h3A2A_AAAB, 32'h3B00_0000, 32'h3586_37BD, 32'd1, 32'd16,
                          32'd48, 32'd16, 32'd4, 32'd224, 32'd8};

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting
    logic setting_clk;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (write_setting && access_address == ADDRESS_BATCH + 10'(i)),
      .reset_active (!reset_n),
      .scan_en      (scan_en),
      .gated_clk    (setting_clk)
    );

    logic [31:0] value;

    always_ff @(posedge setting_clk) begin
      if (!reset_n) begin
        value <= setting_reset[i];
      end else begin
        value <= access_wdata;
      end
    end

    assign setting[i] = value;
  end

  assign {inv_n_q, inv_n_kv, epsilon, heads, out_groups, q_groups, kv_groups, k_tiles, segments, batch} = setting;

  // Track DONE
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      done <= 1'b0;
    end else if (job_end) begin
      done <= 1'b1;
    end
  end

  // Count the job's events
  logic counters_clear;

  assign counters_clear = !reset_n || job_start;

  mla_event_counter u_cycles (
    .clk   (clk),
    .clear (counters_clear),
    .count (busy),
    .value (cycles)
  );

  mla_event_counter u_gemv1_beats (
    .clk   (clk),
    .clear (counters_clear),
    .count (gemv1_beat),
    .value (gemv1_beats)
  );

  mla_event_counter u_gemv2_beats (
    .clk   (clk),
    .clear (counters_clear),
    .count (gemv2_beat),
    .value (gemv2_beats)
  );

  mla_event_counter u_gemv2_cycles (
    .clk   (clk),
    .clear (counters_clear),
    .count (gemv2_counting || gemv2_beat),
    .value (gemv2_cycles)
  );

  // Register the record flag next to its counter
  // It comes from the latent port at the far end of the spine, so the
  // counter's enable begins at a local flop. RECORDS counts a record one
  // cycle after the port reports it.
  logic record_counted;

  always_ff @(posedge clk) begin
    if (counters_clear) begin
      record_counted <= 1'b0;
    end else begin
      record_counted <= record_taken;
    end
  end

  mla_event_counter u_records (
    .clk   (clk),
    .clear (counters_clear),
    .count (record_counted),
    .value (records)
  );

  // Count GEMV2 cycles from its first beat to its last
  always_ff @(posedge clk) begin
    if (counters_clear) begin
      gemv2_counting <= 1'b0;
    end else if (gemv2_last_beat) begin
      gemv2_counting <= 1'b0;
    end else if (gemv2_beat) begin
      gemv2_counting <= 1'b1;
    end
  end

  // Read
  always_comb begin
    access_rdata = 32'd0;
    case (access_address)
      ADDRESS_ID: access_rdata = IDENTITY;
      ADDRESS_STATUS: access_rdata = {29'd0, error_code != 4'd0, done, busy};
      ADDRESS_ERROR: access_rdata = {28'd0, error_code};
      ADDRESS_BATCH: access_rdata = batch;
      ADDRESS_SEGMENTS: access_rdata = segments;
      ADDRESS_K_TILES: access_rdata = k_tiles;
      ADDRESS_KV_GROUPS: access_rdata = kv_groups;
      ADDRESS_Q_GROUPS: access_rdata = q_groups;
      ADDRESS_OUT_GROUPS: access_rdata = out_groups;
      ADDRESS_HEADS: access_rdata = heads;
      ADDRESS_EPSILON: access_rdata = epsilon;
      ADDRESS_INV_N_KV: access_rdata = inv_n_kv;
      ADDRESS_INV_N_Q: access_rdata = inv_n_q;
      ADDRESS_CYCLES: access_rdata = cycles;
      ADDRESS_GEMV1_BEATS: access_rdata = gemv1_beats;
      ADDRESS_GEMV2_BEATS: access_rdata = gemv2_beats;
      ADDRESS_GEMV2_CYCLES: access_rdata = gemv2_cycles;
      ADDRESS_RMS_LATENCY: access_rdata = {16'd0, latency_query, latency_kv};
      ADDRESS_RECORDS: access_rdata = records;
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
