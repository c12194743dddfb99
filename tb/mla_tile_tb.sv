// MLA tile testbench

module mla_tile_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_ERROR        = 12'h00C;
  localparam logic [11:0] ADDR_BATCH        = 12'h010;
  localparam logic [11:0] ADDR_SEGMENTS     = 12'h014;
  localparam logic [11:0] ADDR_K_TILES      = 12'h018;
  localparam logic [11:0] ADDR_KV_GROUPS    = 12'h01C;
  localparam logic [11:0] ADDR_Q_GROUPS     = 12'h020;
  localparam logic [11:0] ADDR_OUT_GROUPS   = 12'h024;
  localparam logic [11:0] ADDR_HEADS        = 12'h028;
  localparam logic [11:0] ADDR_EPSILON      = 12'h02C;
  localparam logic [11:0] ADDR_INV_N_KV     = 12'h030;
  localparam logic [11:0] ADDR_INV_N_Q      = 12'h034;
  localparam logic [11:0] ADDR_CYCLES       = 12'h040;
  localparam logic [11:0] ADDR_GEMV1_BEATS  = 12'h044;
  localparam logic [11:0] ADDR_GEMV2_BEATS  = 12'h048;
  localparam logic [11:0] ADDR_GEMV2_CYCLES = 12'h04C;
  localparam logic [11:0] ADDR_RMS_LATENCY  = 12'h050;
  localparam logic [11:0] ADDR_RECORDS      = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h4D4C4131;

  localparam logic [31:0] STATUS_BUSY  = 32'h1;
  localparam logic [31:0] STATUS_DONE  = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;

  localparam logic [31:0] ERROR_START_WHILE_BUSY = 32'd1;
  localparam logic [31:0] ERROR_WRITE_WHILE_BUSY = 32'd2;
  localparam logic [31:0] ERROR_BAD_ADDRESS      = 32'd3;
  localparam logic [31:0] ERROR_BAD_SETTING      = 32'd4;

  // Bench limits
  localparam int MAX_SETTINGS = 64;
  localparam int MAX_ACT = 16384;
  localparam int MAX_WGT = 16384;
  localparam int MAX_LAT = 4096;
  localparam int MAX_TILES = 512;
  localparam int REG_TIMEOUT_EDGES = 256;
  localparam int IN_RESET_ACK_EDGES = 8;
  localparam int STALL_LIMIT_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int RMS_LIMIT_CYCLES = 24;
  localparam int PRINTED_FAILURES = 40;
  localparam int PRINTED_MISMATCHES = 8;
  localparam int SWEEP_JOBS = 17;

  // Stream pacing modes
  localparam int PACE_STEADY = 0;
  localparam int PACE_PAUSES = 1;
  localparam int READY_STEADY = 0;
  localparam int READY_BACKPRESSURE = 1;

  // Tile ports
  logic         clk;
  logic         rst_n;
  logic         mclk;
  logic         mrst_n;
  logic [255:0] wgt_data;
  logic [7:0]   wgt_scale;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [63:0]  act_data;
  logic [7:0]   act_scale;
  logic         act_valid;
  logic         act_ready;
  logic [255:0] lat_data;
  logic         lat_valid;
  logic         lat_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  mla_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .wgt_data  (wgt_data),
    .wgt_scale (wgt_scale),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .act_data  (act_data),
    .act_scale (act_scale),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .lat_data  (lat_data),
    .lat_valid (lat_valid),
    .lat_ready (lat_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case contents
  logic [43:0]  settings_mem [MAX_SETTINGS];
  logic [71:0]  act_mem [MAX_ACT];
  logic [263:0] wgt_mem [MAX_WGT];
  logic [255:0] lat_mem [MAX_LAT];
  logic [31:0]  counts_mem [7];

  string case_name;
  string second_case_name;
  int n_settings;
  int n_act;
  int n_wgt;
  int n_lat;
  int expected_gemv1_beats;
  int expected_gemv2_beats;
  int expected_records;

  int batch;
  int segments;
  int k_tiles;
  int kv_groups;
  int q_groups;
  int out_groups;
  int heads;
  int cossin_beats;
  int tile_beats;
  int gemv1_tiles;

  // Run state
  string test_name;
  int seed;
  int errors;
  int mismatches;
  int cycle;
  bit reset_applied;
  bit job_armed;
  bit job_running;
  int last_progress;
  int start_cycle;

  int act_taken;
  int wgt_taken;
  int lat_taken;
  int tile_start [MAX_TILES];

  int act_pace;
  int wgt_pace;
  int ready_pace;
  bit act_hold;
  bit wgt_hold;
  int act_pause;
  int wgt_pause;
  int act_pauses_mid_tile;
  int wgt_pauses_mid_tile;
  logic [31:0] act_random;
  logic [31:0] wgt_random;
  logic [31:0] ready_random;
  int ready_phase;
  int ready_phase_left;
  int lat_wait;
  int lat_longest_wait;

  bit lat_hold_last;
  bit lat_waiting;
  logic [255:0] lat_held;

  bit reg_prev_req;
  bit reg_prev_ack;
  bit reg_acked;
  logic [31:0] reg_held;
  int reg_linger;

  int access_ack_cycle;
  int access_ack_edges;
  int access_req_gemv1;
  int access_ack_gemv1;

  // Report and count failures
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_FAILURES) $display("FAIL [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  task automatic fatal(string message);
    $display("FAIL [cycle %0d] %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int gemv1_taken();
    return (act_taken > cossin_beats) ? act_taken - cossin_beats : 0;
  endfunction

  // Clocks
  real period_ns;
  realtime clk_half;

  initial begin
    clk = 1'b0;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns * 0.5 * 1ns;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // Start mclk out of phase with clk, since the two are asynchronous
  initial begin
    mclk = 1'b0;
    #1.1ns;
    forever begin
      #2ns;
      mclk = ~mclk;
    end
  end

  // Check the port gating of the core reset (design review R6)
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (wgt_ready) fail("wgt_ready high while rst_n is low");
      if (act_ready) fail("act_ready high while rst_n is low");
      if (lat_valid) fail("lat_valid high while rst_n is low");
    end
  end

  // Check the first clk edge after rst_n rises (design review R6)
  // A core reset ends the job, so with both streams offered no beat may be
  // taken there and no latent beat offered.
  bit rst_n_before;
  int core_releases_checked;
  int core_pulses_checked;
  int manage_pulses_checked;

  always @(posedge clk) begin
    if (rst_n && !rst_n_before && reset_applied) begin
      if (act_valid && act_ready) fail("activation beat taken in the first clk cycle after rst_n rose");
      if (wgt_valid && wgt_ready) fail("weight beat taken in the first clk cycle after rst_n rose");
      if (lat_valid) fail("lat_valid high in the first clk cycle after rst_n rose");
      if (act_valid && wgt_valid && lat_ready) core_releases_checked++;
      note($sformatf("first clk edge after rst_n rose: act_ready %b, wgt_ready %b, lat_valid %b",
                     act_ready, wgt_ready, lat_valid));
    end
    rst_n_before = rst_n;
  end

  // Check the ports from each reset pin's fall until its domain leaves reset
  // The synchronizer asserts at once and releases after two edges with the
  // pin high, so a pulse that reaches no edge still holds the domain in
  // reset for two edges. The bench counts those edges itself.
  bit core_settling;
  int core_settle_edges;
  bit manage_settling;
  int manage_settle_edges;

  always @(negedge rst_n) begin
    if (reset_applied) begin
      core_settling = 1'b1;
      core_settle_edges = 0;
    end
  end

  always @(posedge clk) begin
    if (core_settling) begin
      if (wgt_valid && wgt_ready) fail("weight beat taken before the core left reset");
      if (act_valid && act_ready) fail("activation beat taken before the core left reset");
      if (lat_valid) fail("lat_valid high at a clk edge before the core left reset");
      core_settle_edges = rst_n ? core_settle_edges + 1 : 0;
      if (core_settle_edges == 2) core_settling = 1'b0;
    end
  end

  always @(posedge lat_valid) begin
    if (core_settling) fail("lat_valid rose before the core left reset");
  end

  always @(negedge mrst_n) begin
    if (reset_applied) begin
      manage_settling = 1'b1;
      manage_settle_edges = 0;
    end
  end

  always @(posedge mclk) begin
    if (manage_settling) begin
      if (reg_ack) fail("reg_ack high at an mclk edge before the management side left reset");
      manage_settle_edges = mrst_n ? manage_settle_edges + 1 : 0;
      if (manage_settle_edges == 2) manage_settling = 1'b0;
    end
  end

  always @(posedge reg_ack) begin
    if (manage_settling) fail("reg_ack rose before the management side left reset");
  end

  // Watch the run for hangs
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT_CYCLES)
      fatal($sformatf("watchdog: run exceeded %0d cycles", RUN_LIMIT_CYCLES));
    if (job_running && cycle - last_progress > STALL_LIMIT_CYCLES)
      fatal($sformatf("watchdog: no stream transfer for %0d cycles (activation %0d/%0d, weight %0d/%0d, latent %0d/%0d)",
                      STALL_LIMIT_CYCLES, act_taken, n_act, wgt_taken, n_wgt, lat_taken, n_lat));
  end

  // Monitor the activation port
  always @(posedge clk) begin
    if (rst_n && reset_applied && act_valid && act_ready) begin
      last_progress = cycle;
      if (!job_armed)
        fail("activation beat taken outside a job");
      else if (act_taken >= n_act)
        fail($sformatf("activation beat %0d taken, the job has %0d", act_taken, n_act));
      else if (act_taken >= cossin_beats && (act_taken - cossin_beats) % tile_beats == 0)
        tile_start[(act_taken - cossin_beats) / tile_beats] = cycle;
      act_taken++;
    end
  end

  // Monitor the weight port
  always @(posedge clk) begin
    if (rst_n && reset_applied && wgt_valid && wgt_ready) begin
      last_progress = cycle;
      if (!job_armed)
        fail("weight beat taken outside a job");
      else if (wgt_taken >= n_wgt)
        fail($sformatf("weight beat %0d taken, the job has %0d", wgt_taken, n_wgt));
      wgt_taken++;
    end
  end

  function automatic string record_name(int record);
    int query;
    if (record < kv_groups) return $sformatf("KV block %0d", record);
    if (record < kv_groups + 2) return $sformatf("rotary key block %0d", record - kv_groups);
    query = record - kv_groups - 2;
    return $sformatf("head %0d query block %0d", query / out_groups, query % out_groups);
  endfunction

  function automatic void compare_latent_beat();
    int record;
    int token;
    string part;
    record = lat_taken / (batch + 1);
    token = lat_taken % (batch + 1);
    part = (token == batch) ? "scale beat" : $sformatf("token %0d", token);
    if (lat_data != lat_mem[lat_taken]) begin
      mismatches++;
      if (mismatches <= PRINTED_MISMATCHES)
        $display("MISMATCH [cycle %0d] latent beat %0d, record %0d (%s), %s\n  got      %h\n  expected %h",
                 cycle, lat_taken, record, record_name(record), part, lat_data, lat_mem[lat_taken]);
    end
    if (token == batch)
      note($sformatf("record %0d of %0d taken (%s)", record + 1, n_lat / (batch + 1), record_name(record)));
  endfunction

  // Monitor the latent output port
  always @(posedge clk) begin
    if (!rst_n || core_settling || !reset_applied) begin
      lat_waiting = 1'b0;
      lat_wait = 0;
    end else begin
      if (lat_waiting && !lat_valid)
        fail("lat_valid fell before its beat was taken");
      if (lat_waiting && lat_valid && lat_data != lat_held)
        fail("lat_data changed while lat_valid was high and lat_ready low");
      if (lat_valid && lat_ready) begin
        last_progress = cycle;
        if (!job_armed)
          fail("latent beat sent outside a job");
        else if (lat_taken >= n_lat)
          fail($sformatf("latent beat %0d sent, the case has %0d", lat_taken, n_lat));
        else
          compare_latent_beat();
        lat_taken++;
      end
      lat_waiting = lat_valid && !lat_ready;
      lat_held = lat_data;
      lat_wait = lat_waiting ? lat_wait + 1 : 0;
      if (lat_wait > lat_longest_wait) lat_longest_wait = lat_wait;
    end
  end

  // Monitor the register port
  always @(posedge mclk) begin
    if (!mrst_n) begin
      if (reg_ack) fail("reg_ack high while mrst_n is low");
      reg_prev_req = 1'b0;
      reg_prev_ack = 1'b0;
      reg_acked = 1'b0;
    end else if (reset_applied) begin
      if (reg_req && !reg_prev_req) reg_acked = 1'b0;
      if (reg_ack && !reg_prev_ack) begin
        if (!reg_req) fail("reg_ack rose without reg_req");
        if (reg_acked) fail("reg_ack rose twice for one request");
        reg_acked = 1'b1;
        reg_held = reg_rdata;
      end
      if (reg_ack && reg_prev_ack && !reg_we && reg_rdata != reg_held)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_prev_ack && !reg_ack && reg_req)
        fail("reg_ack fell while reg_req was still high");
      reg_prev_req = reg_req;
      reg_prev_ack = reg_ack;
    end
  end

  // Drive the activation stream
  always @(negedge clk) begin
    if (act_pause > 0) begin
      act_pause--;
    end else if (act_pace == PACE_PAUSES) begin
      act_random = next_random(act_random);
      if (act_random[7:0] < 8'd16) begin
        act_pause = 1 + int'(act_random[23:8]) % 24;
        if (act_taken > cossin_beats && (act_taken - cossin_beats) % tile_beats != 0) act_pauses_mid_tile++;
      end
    end
    act_valid <= !act_hold && act_pause == 0;
    if (act_taken < n_act)
      {act_scale, act_data} <= act_mem[act_taken];
    else
      {act_scale, act_data} <= {8'h7F, 64'h5A5A_0F0F_A5A5_F0F0};
  end

  // Drive the weight stream
  always @(negedge clk) begin
    if (wgt_pause > 0) begin
      wgt_pause--;
    end else if (wgt_pace == PACE_PAUSES) begin
      wgt_random = next_random(wgt_random);
      if (wgt_random[7:0] < 8'd16) begin
        wgt_pause = 1 + int'(wgt_random[23:8]) % 24;
        if (wgt_taken > 0 && wgt_taken % (8 * segments) != 0) wgt_pauses_mid_tile++;
      end
    end
    wgt_valid <= !wgt_hold && wgt_pause == 0;
    if (wgt_taken < n_wgt)
      {wgt_scale, wgt_data} <= wgt_mem[wgt_taken];
    else
      {wgt_scale, wgt_data} <= {8'h7F, {8{32'hC3C3_3C3C}}};
  end

  // Drive lat_ready
  always @(negedge clk) begin
    if (lat_hold_last && lat_taken == n_lat - 1) begin
      lat_ready <= 1'b0;
    end else if (ready_pace == READY_BACKPRESSURE) begin
      ready_random = next_random(ready_random);
      if (ready_phase_left == 0) begin
        ready_phase = (ready_phase + 1) % 3;
        case (ready_phase)
          0: ready_phase_left = 200 + int'(ready_random[31:8]) % 400;
          1: ready_phase_left = 40 + int'(ready_random[31:8]) % 160;
          default: ready_phase_left = 10 + int'(ready_random[31:8]) % 60;
        endcase
      end
      ready_phase_left--;
      case (ready_phase)
        0: lat_ready <= 1'b0;
        1: lat_ready <= ready_random[0];
        default: lat_ready <= 1'b1;
      endcase
    end else begin
      lat_ready <= 1'b1;
    end
  end

  // Register access, split so that a run can raise a request on a chosen edge
  task automatic reg_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_req_gemv1 = gemv1_taken();
  endtask

  task automatic reg_complete(input string label, output logic [31:0] data);
    int edges;
    edges = 0;
    do begin
      @(posedge mclk);
      edges++;
    end while (!reg_ack && edges < REG_TIMEOUT_EDGES);
    if (!reg_ack) fatal($sformatf("%s: no reg_ack within %0d mclk cycles", label, REG_TIMEOUT_EDGES));
    data = reg_rdata;
    access_ack_cycle = cycle;
    access_ack_edges = edges;
    access_ack_gemv1 = gemv1_taken();

    // Hold the request past the acknowledge when a run asks for it
    repeat (reg_linger) @(posedge mclk);
    if (reg_linger > 0 && !reg_ack) fail($sformatf("%s: reg_ack fell while reg_req was still high", label));
    @(negedge mclk);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge mclk);
      edges++;
    end while (reg_ack && edges < REG_TIMEOUT_EDGES);
    if (reg_ack) fatal($sformatf("%s: reg_ack stayed high %0d mclk cycles after reg_req fell", label, REG_TIMEOUT_EDGES));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge mclk);
    reg_raise(1'b0, address, 32'h0);
    reg_complete($sformatf("read of 0x%03h", address), data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge mclk);
    reg_raise(1'b1, address, data);
    reg_complete($sformatf("write of 0x%03h", address), unused);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // Case files
  function automatic bit is_data_line(string line);
    logic [7:0] character;
    for (int i = 0; i < line.len(); i++) begin
      character = line[i];
      if (character != " " && character != "\t")
        return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
               (character >= "A" && character <= "F");
    end
    return 1'b0;
  endfunction

  function automatic int count_words(string path);
    int file;
    int words;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    words = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (is_data_line(line)) words++;
    end
    $fclose(file);
    return words;
  endfunction

  task automatic check_file(string path, int expected, int limit);
    int words;
    words = count_words(path);
    if (words < 0) fatal($sformatf("cannot open %s", path));
    if (words != expected) fatal($sformatf("%s has %0d words, counts.hex says %0d", path, words, expected));
    if (words > limit) fatal($sformatf("%s has %0d words, the bench holds %0d", path, words, limit));
  endtask

  task automatic load_case();
    string directory;
    int expected_act;
    int expected_wgt;
    int expected_lat;
    directory = {"tests/cases/", case_name, "/"};

    // Read the counts
    if (count_words({directory, "counts.hex"}) != 7) fatal($sformatf("%scounts.hex is missing or does not hold 7 words", directory));
    $readmemh({directory, "counts.hex"}, counts_mem);
    n_settings = int'(counts_mem[0]);
    n_act = int'(counts_mem[1]);
    n_wgt = int'(counts_mem[2]);
    n_lat = int'(counts_mem[3]);
    expected_gemv1_beats = int'(counts_mem[4]);
    expected_gemv2_beats = int'(counts_mem[5]);
    expected_records = int'(counts_mem[6]);

    // Load the streams
    check_file({directory, "settings.hex"}, n_settings, MAX_SETTINGS);
    check_file({directory, "act.hex"}, n_act, MAX_ACT);
    check_file({directory, "wgt.hex"}, n_wgt, MAX_WGT);
    check_file({directory, "lat.hex"}, n_lat, MAX_LAT);
    $readmemh({directory, "settings.hex"}, settings_mem);
    $readmemh({directory, "act.hex"}, act_mem);
    $readmemh({directory, "wgt.hex"}, wgt_mem);
    $readmemh({directory, "lat.hex"}, lat_mem);

    // Apply the settings to the reset values
    batch = 8;
    segments = 224;
    k_tiles = 4;
    kv_groups = 16;
    q_groups = 48;
    out_groups = 16;
    heads = 1;
    for (int i = 0; i < n_settings; i++) begin
      case (settings_mem[i][43:32] & 12'hFFC)
        ADDR_BATCH: batch = int'(settings_mem[i][31:0]);
        ADDR_SEGMENTS: segments = int'(settings_mem[i][31:0]);
        ADDR_K_TILES: k_tiles = int'(settings_mem[i][31:0]);
        ADDR_KV_GROUPS: kv_groups = int'(settings_mem[i][31:0]);
        ADDR_Q_GROUPS: q_groups = int'(settings_mem[i][31:0]);
        ADDR_OUT_GROUPS: out_groups = int'(settings_mem[i][31:0]);
        ADDR_HEADS: heads = int'(settings_mem[i][31:0]);
        default: ;
      endcase
    end
    cossin_beats = 16 * batch;
    tile_beats = segments * batch;
    gemv1_tiles = (kv_groups + 2 + q_groups) * k_tiles;
    if (gemv1_tiles > MAX_TILES) fatal("case has more GEMV1 tiles than the bench holds");

    // Hold the counts to the interface's beat counts
    expected_act = cossin_beats + gemv1_tiles * tile_beats;
    expected_wgt = 8 * segments * gemv1_tiles + 32 * q_groups * heads * out_groups;
    expected_lat = (batch + 1) * (kv_groups + 2 + heads * out_groups);
    if (n_act != expected_act) fatal($sformatf("case has %0d activation beats, the interface gives %0d", n_act, expected_act));
    if (n_wgt != expected_wgt) fatal($sformatf("case has %0d weight beats, the interface gives %0d", n_wgt, expected_wgt));
    if (n_lat != expected_lat) fatal($sformatf("case has %0d latent beats, the interface gives %0d", n_lat, expected_lat));
    if (expected_gemv1_beats != gemv1_tiles * tile_beats) fatal("case GEMV1_BEATS disagrees with its settings");
    if (expected_records != kv_groups + 2 + heads * out_groups) fatal("case RECORDS disagrees with its settings");

    note($sformatf("case %s: B %0d, %0d segments, %0d k-tiles, KV %0d, query %0d, out %0d, heads %0d",
                   case_name, batch, segments, k_tiles, kv_groups, q_groups, out_groups, heads));
    note($sformatf("case %s: %0d activation, %0d weight and %0d latent beats", case_name, n_act, n_wgt, n_lat));
  endtask

  // Reset both domains from the start of simulation
  task automatic initial_reset();
    repeat (8) @(posedge mclk);
    @(negedge mclk);
    mrst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_applied = 1'b1;

    // Leave the first access after a reset to the reset runs
    repeat (16) @(posedge mclk);
    note($sformatf("reset released, clk period %0.4f ns, mclk period 4 ns", period_ns));
  endtask

  // Job steps
  task automatic write_settings();
    for (int i = 0; i < n_settings; i++)
      reg_write(settings_mem[i][43:32], settings_mem[i][31:0]);

    // Read them back, so that a lost write shows here and not in the output
    for (int i = 0; i < n_settings; i++)
      expect_reg(settings_mem[i][43:32], settings_mem[i][31:0], "setting");
    note("settings written and read back");
  endtask

  task automatic arm_job();
    act_taken = 0;
    wgt_taken = 0;
    lat_taken = 0;
    mismatches = 0;
    lat_longest_wait = 0;
    for (int i = 0; i < MAX_TILES; i++) tile_start[i] = -1;
    job_armed = 1'b1;
    job_running = 1'b1;
    last_progress = cycle;
  endtask

  task automatic start_job();
    logic [31:0] status;
    arm_job();
    start_cycle = cycle;
    reg_write(ADDR_CONTROL, 32'h1);
    note("START written");
    reg_read(ADDR_STATUS, status);
    if (status != STATUS_BUSY) fail($sformatf("STATUS reads 0x%08h after START, expected BUSY alone", status));
  endtask

  task automatic wait_job_done();
    logic [31:0] status;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_DONE) != 0) break;
      if ((status & STATUS_BUSY) == 0) fatal($sformatf("STATUS reads 0x%08h during the job, neither BUSY nor DONE", status));
      repeat (4) @(posedge mclk);
    end
    job_running = 1'b0;
    note($sformatf("DONE read, STATUS 0x%08h", status));
    if ((status & STATUS_BUSY) != 0) fail("STATUS has BUSY and DONE both set");
    if (lat_taken != n_lat) fail($sformatf("DONE with %0d of %0d latent beats taken", lat_taken, n_lat));
    if (act_taken != n_act) fail($sformatf("DONE with %0d of %0d activation beats taken", act_taken, n_act));
    if (wgt_taken != n_wgt) fail($sformatf("DONE with %0d of %0d weight beats taken", wgt_taken, n_wgt));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int job_cycles;
    int elapsed;
    elapsed = access_ack_cycle - start_cycle;

    // Compare the counters with the case
    expect_reg(ADDR_GEMV1_BEATS, expected_gemv1_beats, "GEMV1_BEATS");
    expect_reg(ADDR_GEMV2_BEATS, expected_gemv2_beats, "GEMV2_BEATS");
    expect_reg(ADDR_RECORDS, expected_records, "RECORDS");
    expect_reg(ADDR_ERROR, 32'h0, "ERROR");

    // Bound the cycle counters by what the bench saw
    reg_read(ADDR_CYCLES, value);
    job_cycles = int'(value);
    if (job_cycles < n_wgt || job_cycles > elapsed)
      fail($sformatf("CYCLES is %0d, outside %0d to %0d", job_cycles, n_wgt, elapsed));
    reg_read(ADDR_GEMV2_CYCLES, value);
    if (int'(value) < expected_gemv2_beats || int'(value) > job_cycles)
      fail($sformatf("GEMV2_CYCLES is %0d, outside %0d to %0d", value, expected_gemv2_beats, job_cycles));

    // Check the RMS loop latency (design review R2)
    reg_read(ADDR_RMS_LATENCY, value);
    if (value[31:16] != 0 || value[7:0] == 0 || int'(value[7:0]) > RMS_LIMIT_CYCLES ||
        value[15:8] == 0 || int'(value[15:8]) > RMS_LIMIT_CYCLES)
      fail($sformatf("RMS_LATENCY is 0x%08h, each loop must take 1 to %0d cycles", value, RMS_LIMIT_CYCLES));
    note($sformatf("CYCLES %0d, RMS loops %0d (KV) and %0d (query) cycles", job_cycles, value[7:0], value[15:8]));
    $display("FIGURE cycles %0d", job_cycles);
  endtask

  task automatic finish_job();
    wait_job_done();
    check_counters();

    // Offer more beats than the job has, then compare the output
    ready_pace = READY_STEADY;
    repeat (200) @(posedge clk);
    if (act_taken != n_act || wgt_taken != n_wgt || lat_taken != n_lat)
      fail($sformatf("after DONE: %0d activation, %0d weight and %0d latent beats, expected %0d, %0d and %0d",
                     act_taken, wgt_taken, lat_taken, n_act, n_wgt, n_lat));
    if (mismatches != 0) fail($sformatf("%0d of %0d latent beats differ from the model", mismatches, n_lat));
    else note($sformatf("all %0d latent beats match the model", n_lat));
  endtask

  task automatic run_job();
    write_settings();
    start_job();
    finish_job();
  endtask

  task automatic wait_mid_traffic();
    int target;
    target = cossin_beats + (n_act - cossin_beats) / 2;
    while (act_taken < target) @(posedge clk);
  endtask

  // Figures of the sustained workload
  task automatic measure_throughput();
    logic [31:0] beats;
    logic [31:0] cycles;
    int first;
    int last;
    real rate;

    // Span the GEMV1 tiles from the second row group to the last tile
    first = (gemv1_tiles - 1 - k_tiles >= 3) ? k_tiles : 0;
    last = gemv1_tiles - 1;
    if (last - first < 3) fatal("the case has too few GEMV1 tiles to measure throughput");
    for (int t = first; t <= last; t++)
      if (tile_start[t] < 0) fatal($sformatf("no start cycle recorded for GEMV1 tile %0d", t));
    for (int t = first; t < last; t++)
      if (tile_start[t + 1] - tile_start[t] != tile_beats)
        note($sformatf("GEMV1 tile %0d took %0d cycles for %0d beats", t, tile_start[t + 1] - tile_start[t], tile_beats));
    rate = 256.0 * real'((last - first) * tile_beats) / real'(tile_start[last] - tile_start[first]);
    note($sformatf("GEMV1 tiles %0d to %0d: %0d beats in %0d cycles", first, last,
                   (last - first) * tile_beats, tile_start[last] - tile_start[first]));
    $display("FIGURE macs_per_cycle %0.2f", rate);
    if (rate < 256.0) fail($sformatf("GEMV1 sustains %0.2f MACs per cycle, below 256", rate));

    // Rate of GEMV2 from its counters
    reg_read(ADDR_GEMV2_BEATS, beats);
    reg_read(ADDR_GEMV2_CYCLES, cycles);
    if (cycles == 0) fail("GEMV2_CYCLES is 0");
    else $display("FIGURE gemv2_macs_per_cycle %0.2f", 256.0 * real'(beats) / real'(cycles));

    reg_read(ADDR_RMS_LATENCY, cycles);
    $display("FIGURE rms_latency_cycles %0d", (cycles[7:0] > cycles[15:8]) ? cycles[7:0] : cycles[15:8]);
  endtask

  // Register reset values
  task automatic check_reset_values();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    expect_reg(ADDR_ERROR, 32'h0, "ERROR");
    expect_reg(ADDR_BATCH, 32'd8, "BATCH");
    expect_reg(ADDR_SEGMENTS, 32'd224, "SEGMENTS");
    expect_reg(ADDR_K_TILES, 32'd4, "K_TILES");
    expect_reg(ADDR_KV_GROUPS, 32'd16, "KV_GROUPS");
    expect_reg(ADDR_Q_GROUPS, 32'd48, "Q_GROUPS");
    expect_reg(ADDR_OUT_GROUPS, 32'd16, "OUT_GROUPS");
    expect_reg(ADDR_HEADS, 32'd1, "HEADS");
    expect_reg(ADDR_EPSILON, 32'h358637BD, "EPSILON");
    expect_reg(ADDR_INV_N_KV, 32'h3B000000, "INV_N_KV");
    expect_reg(ADDR_INV_N_Q, 32'h3A2AAAAB, "INV_N_Q");
    expect_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    expect_reg(ADDR_GEMV1_BEATS, 32'h0, "GEMV1_BEATS");
    expect_reg(ADDR_GEMV2_BEATS, 32'h0, "GEMV2_BEATS");
    expect_reg(ADDR_GEMV2_CYCLES, 32'h0, "GEMV2_CYCLES");
    expect_reg(ADDR_RMS_LATENCY, 32'h0, "RMS_LATENCY");
    expect_reg(ADDR_RECORDS, 32'h0, "RECORDS");
    note("registers read their reset values");
  endtask

  // Runs
  task automatic run_workload();
    run_job();
    measure_throughput();
  endtask

  task automatic run_backpressure();
    ready_pace = READY_BACKPRESSURE;
    write_settings();
    start_job();
    wait_job_done();
    note($sformatf("longest wait of a latent beat: %0d cycles", lat_longest_wait));
    if (lat_longest_wait < 200) fail("lat_ready never held a pending beat for 200 cycles");
    check_counters();
    ready_pace = READY_STEADY;
    repeat (200) @(posedge clk);
    if (mismatches != 0) fail($sformatf("%0d of %0d latent beats differ from the model", mismatches, n_lat));
    else note($sformatf("all %0d latent beats match the model", n_lat));
  endtask

  task automatic run_pauses();
    act_pace = PACE_PAUSES;
    wgt_pace = PACE_PAUSES;
    run_job();
    note($sformatf("pauses inside a tile: %0d activation, %0d weight", act_pauses_mid_tile, wgt_pauses_mid_tile));
    if (act_pauses_mid_tile == 0 || wgt_pauses_mid_tile == 0) fail("a stream never paused inside a tile");
  endtask

  // Wait until a latent's RMS loop has taken about half to all but three of its tokens
  // By the slice latencies, sum-of-squares beats start about 30 cycles after
  // the latent's last beat at the port and follow one every 4 cycles.
  task automatic wait_rms_loop(input int row_groups, input string latent);
    int target;
    int tokens;
    int offset;
    target = cossin_beats + row_groups * k_tiles * tile_beats;
    while (act_taken < target) @(posedge clk);
    act_random = next_random(act_random);
    tokens = batch / 2 + int'(act_random[15:0]) % ((batch > 5) ? batch / 2 - 2 : 1);
    offset = 22 + 4 * tokens + int'(act_random[17:16]);
    repeat (offset) @(posedge clk);
    note($sformatf("%0d cycles after the %s latent's last activation beat, about %0d of %0d tokens summed",
                   offset, latent, tokens, batch));
  endtask

  // Pull rst_n low just before a clk edge, which must already see the ports closed
  task automatic pull_core_reset(input string moment);
    @(posedge clk);
    #(clk_half * 1.8);
    rst_n = 1'b0;
    if (mismatches != 0) fail($sformatf("%0d latent beats differed from the model before the core reset", mismatches));
    job_armed = 1'b0;
    job_running = 1'b0;
    act_taken = 0;
    wgt_taken = 0;
    lat_taken = 0;
    note($sformatf("rst_n pulled low %s", moment));
  endtask

  // Release rst_n just before an mclk edge that takes a read or a write
  // A read must give the register's value, and a written value must read back.
  task automatic release_core_reset(input logic write, input logic [11:0] address, input logic [31:0] expected,
                                    input string name);
    logic [31:0] value;
    string access;
    access = write ? "write" : "read";
    @(posedge mclk);
    #1.8ns;
    rst_n = 1'b1;
    reg_raise(write, address, write ? expected : 32'h0);
    note($sformatf("rst_n released with a %s of %s raised", access, name));
    reg_complete($sformatf("%s of %s after the core reset", access, name), value);
    if (write) reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08h after a %s in the first mclk cycle after the core reset, expected 0x%08h",
                     name, value, access, expected));
  endtask

  // Pulse rst_n low 0.2 clk periods after an edge that moves all three streams
  // A length under one period reaches no edge, and one period covers one.
  task automatic pulse_core_reset(input real periods, input string moment);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!(act_valid && act_ready && wgt_valid && wgt_ready && lat_valid && lat_ready) &&
               edges < STALL_LIMIT_CYCLES);
    if (edges == STALL_LIMIT_CYCLES) fatal($sformatf("no edge moved all three streams before the pulse %s", moment));
    #(clk_half * 0.4);
    rst_n = 1'b0;
    if (mismatches != 0) fail($sformatf("%0d latent beats differed from the model before the core reset", mismatches));
    job_armed = 1'b0;
    job_running = 1'b0;
    act_taken = 0;
    wgt_taken = 0;
    lat_taken = 0;
    #(clk_half * 2.0 * periods);
    rst_n = 1'b1;
    note($sformatf("rst_n pulsed low for %0.1f clk periods %s, after an edge that moved all three streams", periods, moment));

    // Wait until the core has left reset, then read the registers
    while (core_settling) @(posedge clk);
    core_pulses_checked++;
    check_reset_values();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;

    // Reset the core while the KV latent's RMS loop runs
    write_settings();
    start_job();
    wait_rms_loop(kv_groups, "KV");
    pull_core_reset("in the KV latent's RMS loop, both streams valid");

    // Access the registers while the core is in reset
    repeat (3) @(posedge mclk);
    reg_read(ADDR_ID, value);
    if (value != 0) fail($sformatf("ID reads 0x%08h while the core is in reset, expected 0", value));
    if (access_ack_edges > IN_RESET_ACK_EDGES)
      fail($sformatf("read in core reset took %0d mclk cycles to acknowledge", access_ack_edges));
    reg_write(ADDR_K_TILES, 32'd1);
    if (access_ack_edges > IN_RESET_ACK_EDGES)
      fail($sformatf("write in core reset took %0d mclk cycles to acknowledge", access_ack_edges));

    // Release and access in the first mclk cycle after it
    release_core_reset(1'b0, ADDR_SEGMENTS, 32'd224, "SEGMENTS");
    check_reset_values();

    // Reset again, briefly, halfway through the second rotary tile, and write first after it
    write_settings();
    start_job();
    while (act_taken < cossin_beats + (kv_groups + 1) * k_tiles * tile_beats + tile_beats / 2) @(posedge clk);
    pull_core_reset("halfway through a tile");
    release_core_reset(1'b1, ADDR_BATCH, 32'd5, "BATCH");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after the second core reset");
    expect_reg(ADDR_RMS_LATENCY, 32'h0, "RMS_LATENCY after the second core reset");
    expect_reg(ADDR_SEGMENTS, 32'd224, "SEGMENTS after the second core reset");

    // Pulse it while the KV latent goes out, for less than a clk period between two edges
    write_settings();
    start_job();
    pulse_core_reset(0.4, "between two edges");

    // Pulse it again for one period over one edge
    write_settings();
    start_job();
    pulse_core_reset(1.0, "over one edge");

    // Run the whole job
    run_job();
    if (core_releases_checked != 4)
      fail($sformatf("%0d of 4 core reset releases were checked with both streams offered", core_releases_checked));
    if (core_pulses_checked != 2)
      fail($sformatf("%0d of 2 short core reset pulses were checked", core_pulses_checked));
  endtask

  // Wait for reg_ack of the raised request
  task automatic wait_reg_ack(input string label);
    for (int edges = 0; !reg_ack; edges++) begin
      if (edges == REG_TIMEOUT_EDGES) fatal($sformatf("%s: no reg_ack before the management reset", label));
      @(posedge mclk);
    end
  endtask

  // Release mrst_n with a read of ID raised in the same mclk cycle
  task automatic release_management_reset(input string moment);
    logic [31:0] value;
    mrst_n = 1'b1;
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_complete($sformatf("read of ID after the management reset %s", moment), value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h after the management reset %s", value, moment));
  endtask

  task automatic run_management_reset();
    logic [31:0] value;

    // A write that reached the core takes effect
    @(negedge mclk);
    reg_raise(1'b1, ADDR_HEADS, 32'd5);
    wait_reg_ack("write of HEADS");
    @(negedge mclk);
    mrst_n = 1'b0;
    note("mrst_n pulled low while the write's reg_ack is high");
    @(negedge mclk);
    reg_req = 1'b0;
    repeat (4) @(negedge mclk);
    release_management_reset("during a write");
    expect_reg(ADDR_HEADS, 32'd5, "HEADS written before the management reset");

    // Write in the first mclk cycle after a management reset
    @(negedge mclk);
    mrst_n = 1'b0;
    note("mrst_n pulled low with no access");
    repeat (3) @(negedge mclk);
    mrst_n = 1'b1;
    reg_raise(1'b1, ADDR_BATCH, 32'd3);
    reg_complete("write of BATCH after the management reset", value);
    expect_reg(ADDR_BATCH, 32'd3, "BATCH written in the first mclk cycle after the management reset");

    // Start a job and reset the management side while reg_ack is high
    write_settings();
    start_job();
    while (act_taken <= cossin_beats) @(posedge clk);
    @(negedge mclk);
    reg_raise(1'b0, ADDR_STATUS, 32'h0);
    wait_reg_ack("read of STATUS");
    @(negedge mclk);
    mrst_n = 1'b0;
    note("mrst_n pulled low while reg_ack is high");
    @(negedge mclk);
    reg_req = 1'b0;
    repeat (4) @(negedge mclk);
    mrst_n = 1'b1;
    repeat (4) @(negedge mclk);

    // Reset it again before the next access is acknowledged
    reg_raise(1'b0, ADDR_STATUS, 32'h0);
    @(negedge mclk);
    if (reg_ack) note("reg_ack already high when mrst_n falls");
    mrst_n = 1'b0;
    note("mrst_n pulled low during a read in flight");
    @(negedge mclk);
    reg_req = 1'b0;
    repeat (4) @(negedge mclk);
    release_management_reset("during a read");

    // Reset it just before the edge where reg_ack falls
    @(negedge mclk);
    reg_raise(1'b0, ADDR_GEMV1_BEATS, 32'h0);
    wait_reg_ack("read of GEMV1_BEATS");
    @(negedge mclk);
    reg_req = 1'b0;
    #1.8ns;
    mrst_n = 1'b0;
    note("mrst_n pulled low as reg_ack falls");
    repeat (3) @(negedge mclk);
    release_management_reset("as reg_ack falls");

    // Reset it just after that edge, while the bridge clears
    @(negedge mclk);
    reg_raise(1'b0, ADDR_GEMV1_BEATS, 32'h0);
    wait_reg_ack("read of GEMV1_BEATS");
    @(negedge mclk);
    reg_req = 1'b0;
    @(posedge mclk);
    #0.2ns;
    if (reg_ack) fail("reg_ack still high one mclk edge after reg_req fell");
    mrst_n = 1'b0;
    note("mrst_n pulled low after reg_ack fell");
    repeat (3) @(negedge mclk);
    release_management_reset("after reg_ack fell");

    // Pulse it for 0.4 mclk periods between two edges while reg_ack is high
    // The bench drops reg_req at the falling mclk edge inside the pulse, since
    // the interface leaves open whether a request held across the reset is
    // answered afresh.
    @(negedge mclk);
    reg_raise(1'b0, ADDR_STATUS, 32'h0);
    wait_reg_ack("read of STATUS");
    #0.8ns;
    mrst_n = 1'b0;
    #1.2ns;
    reg_req = 1'b0;
    #0.4ns;
    mrst_n = 1'b1;
    note("mrst_n pulsed low for 0.4 mclk periods with reg_ack high");
    while (manage_settling) @(posedge mclk);
    manage_pulses_checked++;
    @(negedge mclk);
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_complete("read of ID after the management reset pulse", value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h after the management reset pulse", value));

    // Let the job finish
    if (act_taken == n_act) fail("the activation stream ended before the management resets were done");
    finish_job();
    if (manage_pulses_checked != 1)
      fail($sformatf("%0d of 1 short management reset pulses were checked", manage_pulses_checked));
  endtask

  // Accesses as the job ends
  // The last latent beat is held while a read of RECORDS and a write of a
  // setting are raised, then let go while the write crosses to the core.
  // The write lands in the job (error 2, dropped) or after it (taken).
  task automatic access_as_job_ends();
    logic [31:0] value;
    logic [31:0] error;
    logic [31:0] status;
    logic [31:0] unused;
    int delay;
    lat_hold_last = 1'b1;
    while (!(lat_valid && lat_taken == n_lat - 1)) @(posedge clk);
    reg_read(ADDR_RECORDS, value);
    if (int'(value) != expected_records - 1)
      fail($sformatf("RECORDS reads %0d with the last beat held, expected %0d", value, expected_records - 1));
    wgt_random = next_random(wgt_random);
    delay = int'(wgt_random[3:0]) % 8;
    @(negedge mclk);
    reg_raise(1'b1, ADDR_HEADS, heads + 1);
    repeat (delay) @(negedge clk);
    lat_hold_last = 1'b0;
    note($sformatf("last latent beat let go %0d cycles after a write of HEADS was raised", delay));
    reg_complete("write of HEADS as the job ends", unused);

    // Both outcomes are allowed, each with its own traces
    reg_read(ADDR_ERROR, error);
    reg_read(ADDR_HEADS, value);
    reg_read(ADDR_STATUS, status);
    if (error == ERROR_WRITE_WHILE_BUSY) begin
      if (int'(value) != heads) fail($sformatf("HEADS reads %0d after a write dropped with error 2", value));
      if (status != (STATUS_DONE | STATUS_ERROR)) fail($sformatf("STATUS reads 0x%08h after the job, expected DONE and ERROR", status));
      note("the write met the job and was dropped");
    end else if (error == 0) begin
      if (int'(value) != heads + 1) fail($sformatf("HEADS reads %0d after a write taken with no error", value));
      if (status != STATUS_DONE) fail($sformatf("STATUS reads 0x%08h after the job, expected DONE", status));
      note("the write came after the job and was taken");
    end else begin
      fail($sformatf("ERROR reads %0d after a write of HEADS as the job ended", error));
    end
    reg_write(ADDR_ERROR, 32'h0);
  endtask

  // Numeric corner cases, one job each
  // The crafted cases put block sums at rounding ties, carries and
  // cancellations, values at the FP32 range limits, and an EPSILON that
  // cancels a mean square, so that one unit in the last place shows. The
  // sweep jobs then take the token scale through every seed table entry.
  task automatic run_numerics();
    string names [$];
    names = '{"lower_exponent", "block_sums_a", "block_sums_b", "square_sums"};
    for (int j = 0; j < SWEEP_JOBS; j++) names.push_back($sformatf("rsqrt_sweep_%02d", j));
    foreach (names[i]) begin
      case_name = names[i];
      if (i > 0) load_case();
      note($sformatf("numeric case %0d of %0d: %s", i + 1, names.size(), case_name));
      run_job();
    end
  endtask

  task automatic run_two_jobs();
    // First job, with accesses as it ends
    write_settings();
    start_job();
    access_as_job_ends();
    finish_job();

    // Second job with other settings, which START must apply afresh
    case_name = second_case_name;
    load_case();
    run_job();
  endtask

  task automatic try_bad_setting(input logic [11:0] address, input logic [31:0] bad, input logic [31:0] good, input string name);
    reg_write(address, bad);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_STATUS, STATUS_ERROR, $sformatf("STATUS after START with %s %0d", name, bad));
    expect_reg(ADDR_ERROR, ERROR_BAD_SETTING, $sformatf("ERROR after START with %s %0d", name, bad));
    reg_write(ADDR_ERROR, 32'h0);
    reg_write(address, good);
  endtask

  task automatic check_counter_bounds(input logic [31:0] value, input string name);
    if (int'(value) > access_ack_gemv1 || int'(value) + 16 < access_req_gemv1)
      fail($sformatf("%s reads %0d, the bench saw %0d to %0d GEMV1 beats during the read",
                     name, value, access_req_gemv1, access_ack_gemv1));
  endtask

  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;

    // Reset values and address decoding, with requests held past reg_ack
    reg_linger = 3;
    check_reset_values();
    expect_reg(12'h003, ID_VALUE, "ID at 0x003");
    expect_reg(12'h011, 32'd8, "BATCH at 0x011");
    reg_linger = 0;
    note("requests held 3 mclk cycles past reg_ack");

    // Write and read back every setting
    reg_write(ADDR_BATCH, 32'd12);
    reg_write(ADDR_SEGMENTS, 32'd4);
    reg_write(ADDR_K_TILES, 32'd3);
    reg_write(ADDR_KV_GROUPS, 32'd7);
    reg_write(ADDR_Q_GROUPS, 32'd33);
    reg_write(ADDR_OUT_GROUPS, 32'd9);
    reg_write(ADDR_HEADS, 32'd16);
    reg_write(ADDR_EPSILON, 32'h1234_5678);
    reg_write(ADDR_INV_N_KV, 32'h3C00_0001);
    reg_write(ADDR_INV_N_Q, 32'hBF80_0000);
    expect_reg(ADDR_BATCH, 32'd12, "BATCH");
    expect_reg(ADDR_SEGMENTS, 32'd4, "SEGMENTS");
    expect_reg(ADDR_K_TILES, 32'd3, "K_TILES");
    expect_reg(ADDR_KV_GROUPS, 32'd7, "KV_GROUPS");
    expect_reg(ADDR_Q_GROUPS, 32'd33, "Q_GROUPS");
    expect_reg(ADDR_OUT_GROUPS, 32'd9, "OUT_GROUPS");
    expect_reg(ADDR_HEADS, 32'd16, "HEADS");
    expect_reg(ADDR_EPSILON, 32'h1234_5678, "EPSILON");
    expect_reg(ADDR_INV_N_KV, 32'h3C00_0001, "INV_N_KV");
    expect_reg(ADDR_INV_N_Q, 32'hBF80_0000, "INV_N_Q");
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after writing settings");
    reg_write(ADDR_EPSILON, 32'h358637BD);
    reg_write(ADDR_INV_N_KV, 32'h3B000000);
    reg_write(ADDR_INV_N_Q, 32'h3A2AAAAB);
    note("settings read back");

    // Unnamed addresses, and only the first error kept
    expect_reg(12'h038, 32'h0, "unnamed address 0x038");
    expect_reg(ADDR_ERROR, ERROR_BAD_ADDRESS, "ERROR after reading 0x038");
    expect_reg(ADDR_STATUS, STATUS_ERROR, "STATUS after reading 0x038");
    reg_write(ADDR_BATCH, 32'd0);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_ERROR, ERROR_BAD_ADDRESS, "ERROR after a second error");
    expect_reg(ADDR_STATUS, STATUS_ERROR, "STATUS after START with BATCH 0");
    reg_write(ADDR_ERROR, 32'h0);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after it was written");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after ERROR was written");
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, ERROR_BAD_ADDRESS, "ERROR after writing 0xFFC");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after it was written");
    note("unnamed addresses give error 3");

    // Out-of-range settings refuse START
    try_bad_setting(ADDR_BATCH, 32'd0, 32'd8, "BATCH");
    try_bad_setting(ADDR_BATCH, 32'd13, 32'd8, "BATCH");
    try_bad_setting(ADDR_SEGMENTS, 32'd0, 32'd8, "SEGMENTS");
    try_bad_setting(ADDR_SEGMENTS, 32'd6, 32'd8, "SEGMENTS");
    try_bad_setting(ADDR_SEGMENTS, 32'd228, 32'd8, "SEGMENTS");
    try_bad_setting(ADDR_K_TILES, 32'd0, 32'd2, "K_TILES");
    try_bad_setting(ADDR_K_TILES, 32'd5, 32'd2, "K_TILES");
    try_bad_setting(ADDR_KV_GROUPS, 32'd0, 32'd1, "KV_GROUPS");
    try_bad_setting(ADDR_KV_GROUPS, 32'd17, 32'd1, "KV_GROUPS");
    try_bad_setting(ADDR_Q_GROUPS, 32'd0, 32'd1, "Q_GROUPS");
    try_bad_setting(ADDR_Q_GROUPS, 32'd49, 32'd1, "Q_GROUPS");
    try_bad_setting(ADDR_OUT_GROUPS, 32'd0, 32'd1, "OUT_GROUPS");
    try_bad_setting(ADDR_OUT_GROUPS, 32'd17, 32'd1, "OUT_GROUPS");
    try_bad_setting(ADDR_HEADS, 32'd0, 32'd1, "HEADS");
    try_bad_setting(ADDR_HEADS, 32'd17, 32'd1, "HEADS");
    note("out-of-range settings give error 4 and no job");

    // Start the case with the weight stream held back
    write_settings();
    wgt_hold = 1'b1;
    start_job();

    // Settings and START during a job
    reg_write(ADDR_BATCH, 32'd4);
    expect_reg(ADDR_ERROR, ERROR_WRITE_WHILE_BUSY, "ERROR after a setting written during a job");
    expect_reg(ADDR_BATCH, batch, "BATCH after a write during a job");
    reg_write(ADDR_ERROR, 32'h0);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_reg(ADDR_ERROR, ERROR_START_WHILE_BUSY, "ERROR after START during a job");
    expect_reg(ADDR_STATUS, STATUS_BUSY | STATUS_ERROR, "STATUS after START during a job");
    reg_write(ADDR_ERROR, 32'h0);
    expect_reg(ADDR_STATUS, STATUS_BUSY, "STATUS after ERROR was written");
    note("writes during a job give errors 2 and 1");

    // Counters read while they count
    reg_read(ADDR_CYCLES, first);
    reg_read(ADDR_CYCLES, second);
    if (second <= first) fail($sformatf("CYCLES read %0d then %0d during a job", first, second));
    if (int'(second) > access_ack_cycle - start_cycle) fail($sformatf("CYCLES reads %0d after %0d cycles", second, access_ack_cycle - start_cycle));
    reg_read(ADDR_GEMV1_BEATS, value);
    check_counter_bounds(value, "GEMV1_BEATS with weights held");
    wgt_hold = 1'b0;
    while (gemv1_taken() < 32) @(posedge clk);
    reg_read(ADDR_GEMV1_BEATS, first);
    check_counter_bounds(first, "GEMV1_BEATS");
    while (gemv1_taken() < int'(first) + 32 && gemv1_taken() < expected_gemv1_beats) @(posedge clk);
    if (gemv1_taken() >= expected_gemv1_beats) fail("GEMV1 ended before GEMV1_BEATS could be read a second time");
    reg_read(ADDR_GEMV1_BEATS, second);
    check_counter_bounds(second, "GEMV1_BEATS");
    if (second <= first) fail($sformatf("GEMV1_BEATS read %0d then %0d during GEMV1", first, second));
    note($sformatf("GEMV1_BEATS read %0d then %0d while counting", first, second));
    finish_job();

    // START clears DONE, the counters and RMS_LATENCY
    wgt_hold = 1'b1;
    start_job();
    reg_read(ADDR_GEMV1_BEATS, value);
    check_counter_bounds(value, "GEMV1_BEATS after a second START");
    expect_reg(ADDR_GEMV2_BEATS, 32'h0, "GEMV2_BEATS after a second START");
    expect_reg(ADDR_GEMV2_CYCLES, 32'h0, "GEMV2_CYCLES after a second START");
    expect_reg(ADDR_RMS_LATENCY, 32'h0, "RMS_LATENCY after a second START");
    reg_read(ADDR_RECORDS, value);
    if (int'(value) > lat_taken / (batch + 1)) fail($sformatf("RECORDS reads %0d right after a second START", value));
    reg_read(ADDR_CYCLES, value);
    if (int'(value) > access_ack_cycle - start_cycle) fail($sformatf("CYCLES reads %0d right after a second START", value));
    note("a second START cleared the counters");
    wgt_hold = 1'b0;
    finish_job();
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    mrst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 36'h0;
    act_valid = 1'b0;
    act_data = 64'h0;
    act_scale = 8'h0;
    wgt_valid = 1'b0;
    wgt_data = 256'h0;
    wgt_scale = 8'h0;
    lat_ready = 1'b0;
    errors = 0;
    mismatches = 0;
    cycle = 0;
    reset_applied = 1'b0;
    rst_n_before = 1'b0;
    core_releases_checked = 0;
    core_settling = 1'b0;
    core_settle_edges = 0;
    manage_settling = 1'b0;
    manage_settle_edges = 0;
    core_pulses_checked = 0;
    manage_pulses_checked = 0;
    job_armed = 1'b0;
    job_running = 1'b0;
    last_progress = 0;
    start_cycle = 0;
    act_taken = 0;
    wgt_taken = 0;
    lat_taken = 0;
    act_pace = PACE_STEADY;
    wgt_pace = PACE_STEADY;
    ready_pace = READY_STEADY;
    act_hold = 1'b0;
    wgt_hold = 1'b0;
    act_pause = 0;
    wgt_pause = 0;
    act_pauses_mid_tile = 0;
    wgt_pauses_mid_tile = 0;
    ready_phase = 0;
    ready_phase_left = 0;
    lat_wait = 0;
    lat_longest_wait = 0;
    lat_hold_last = 1'b0;
    lat_waiting = 1'b0;
    lat_held = 256'h0;
    reg_prev_req = 1'b0;
    reg_prev_ack = 1'b0;
    reg_acked = 1'b0;
    reg_held = 32'h0;
    reg_linger = 0;
    access_ack_cycle = 0;
    access_ack_edges = 0;
    access_req_gemv1 = 0;
    access_ack_gemv1 = 0;
    n_act = 0;
    n_wgt = 0;
    n_lat = 0;
    batch = 8;
    cossin_beats = 128;
    tile_beats = 1;

    // Choose the run
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": case_name = "workload_b8";
      "b1": case_name = "b1";
      "b12": case_name = "b12";
      "lower_exponent", "numerics": case_name = "lower_exponent";
      "backpressure", "pauses", "management_reset", "registers": case_name = "small_b8";
      "core_reset": case_name = "b12";
      "two_jobs": case_name = "b12";
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    second_case_name = "full_segments";
    void'($value$plusargs("second=%s", second_case_name));
    act_random = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    wgt_random = 32'h8765_4323 ^ (seed * 32'h85EB_CA6B);
    ready_random = 32'h0F1E_2D3D ^ (seed * 32'hC2B2_AE35);
    if (act_random == 0) act_random = 32'h1;
    if (wgt_random == 0) wgt_random = 32'h1;
    if (ready_random == 0) ready_random = 32'h1;
    $display("[cycle 0] test %s, case %s, seed %0d", test_name, case_name, seed);
    load_case();

    // Reset, then run
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "pauses": run_pauses();
      "core_reset": run_core_reset();
      "management_reset": run_management_reset();
      "registers": run_registers();
      "two_jobs": run_two_jobs();
      "numerics": run_numerics();
      default: run_job();
    endcase

    // Verdict
    if (errors == 0) begin
      note($sformatf("test %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
