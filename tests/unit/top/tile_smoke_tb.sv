// Tile smoke test

`timescale 1ns/1ps

module tile_smoke_tb;

  localparam int MAX_ACT = 40000;
  localparam int MAX_WGT = 80000;
  localparam int MAX_LAT = 2000;

  logic         clk = 1'b0;
  logic         mclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mrst_n = 1'b0;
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
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  always #0.4167 clk = ~clk;

  // Run mclk, or hold it low from the start when a power-up run asks
  // Its first rising edge comes 2 ns after mclk_held clears.
  bit      mclk_held;
  realtime mclk_rise = 0.0;

  initial begin
    mclk_held = $test$plusargs("power_up_stopped");
    forever begin
      wait (!mclk_held);
      #2.0 mclk = ~mclk;
    end
  end

  always @(posedge mclk) begin
    mclk_rise = $realtime;
  end

  logic [43:0]  settings [64];
  logic [71:0]  act_beats [MAX_ACT];
  logic [263:0] wgt_beats [MAX_WGT];
  logic [255:0] lat_beats [MAX_LAT];
  logic [31:0]  counts [7];
  string        folder;
  int           stall_percent;
  int           seed;
  int           act_index = 0;
  int           wgt_index = 0;
  int           lat_index = 0;
  int           errors = 0;
  longint       cycle = 0;

  // End the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  // Access a register over the four-phase handshake
  // A port that never answers ends the run, since nothing after it can be checked.
  int access_edges;

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge mclk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    access_edges = 0;
    do begin
      @(posedge mclk);
      access_edges++;
    end while (!reg_ack && access_edges < 256);
    if (!reg_ack) begin
      $display("no reg_ack within 256 mclk cycles for the access to %03x", address);
      errors++;
      finish_run();
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge mclk); while (reg_ack);
  endtask

  // Read a register and compare it
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    register_access(1'b0, address, 32'd0, read_data);
    if (read_data !== expected) begin
      $display("%s reads %08x, expected %08x", name, read_data, expected);
      errors++;
    end
  endtask

  // Write the case's settings
  task automatic write_settings();
    logic [31:0] unused;
    for (int i = 0; i < counts[0]; i++) begin
      register_access(1'b1, settings[i][43:32], settings[i][31:0], unused);
      if (settings[i][43:32] == 12'h010) begin
        settings_batch = settings[i][31:0];
      end
      if (settings[i][43:32] == 12'h014) begin
        settings_segments = settings[i][31:0];
      end
    end
  endtask

  // Drive the streams with optional random pauses
  logic restart = 1'b0;

  longint last_transfer = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (act_valid && act_ready || wgt_valid && wgt_ready || lat_valid && lat_ready) begin
      last_transfer <= cycle;
    end
    if (restart) begin
      act_index <= 0;
      wgt_index <= 0;
    end else begin
      if (act_valid && act_ready) begin
        act_index <= act_index + 1;
      end
      if (wgt_valid && wgt_ready) begin
        wgt_index <= wgt_index + 1;
      end
    end
  end

  always_comb begin
    act_data = act_beats[act_index][63:0];
    act_scale = act_beats[act_index][71:64];
    wgt_data = wgt_beats[wgt_index][255:0];
    wgt_scale = wgt_beats[wgt_index][263:256];
  end

  logic act_offer;
  logic wgt_offer;
  logic lat_accept;
  bit   act_alternate;
  bit   wgt_alternate;
  bit   streams_quiet;

  // Offer each beat at random, or in every other cycle when asked
  // An alternating source keeps its pattern whether or not a beat is taken.
  always @(posedge clk) begin
    act_offer <= act_alternate ? !act_offer : $urandom_range(99) >= stall_percent;
    wgt_offer <= wgt_alternate ? !wgt_offer : $urandom_range(99) >= stall_percent;
    lat_accept <= $urandom_range(99) >= stall_percent;
  end

  assign act_valid = rst_n && !streams_quiet && act_index < counts[1] && act_offer;
  assign wgt_valid = rst_n && !streams_quiet && wgt_index < counts[2] && wgt_offer;
  assign lat_ready = !streams_quiet && lat_accept;

  // Time the GEMV1 beats taken at the port
  longint beat_cycle [MAX_ACT];

  always @(posedge clk) begin
    if (act_valid && act_ready) begin
      beat_cycle[act_index] <= cycle;
    end
  end

  // Compare the latent beats
  always @(posedge clk) begin
    if (restart) begin
      lat_index <= 0;
    end else if (lat_valid && lat_ready) begin
      if (lat_index >= counts[3]) begin
        $display("extra latent beat %0d: %064x", lat_index, lat_data);
        errors++;
      end else if (lat_data !== lat_beats[lat_index]) begin
        $display("beat %0d (record %0d, beat %0d): tile %064x, model %064x", lat_index,
                 lat_index / (settings_batch + 1), lat_index % (settings_batch + 1), lat_data, lat_beats[lat_index]);
        errors++;
      end
      lat_index <= lat_index + 1;
      if ((lat_index + 1) % 50 == 0) begin
        $display("%0d of %0d latent beats at cycle %0d", lat_index + 1, counts[3], cycle);
      end
    end
  end

  // Trace commands, queue writes and stalls on request
  always @(posedge clk) begin
    if ($test$plusargs("trace")) begin
      if (dut.command_valid) $display("%0d cmd op %0d tok %0d blk %0d arg %07x", cycle, dut.command_op, dut.command_token, dut.command_block, dut.command_arg);
      if (dut.u_output_packer.append_valid) $display("%0d append raw %0d last %0d data %064x", cycle, dut.u_output_packer.append_raw, dut.u_output_packer.append_last, dut.u_output_packer.append_data);
      if (dut.head_pop) $display("%0d pop", cycle);
      if (dut.exp_valid) $display("%0d exp %0d", cycle, dut.exp_max);
      if (dut.scale_valid) $display("%0d scale tok %0d m %06x", cycle, dut.scale_token, dut.scale_m);
      if (dut.u_sequencer.beat_reserve || dut.u_sequencer.readback_reserve) $display("%0d reserve credits %0d", cycle, dut.u_sequencer.credits);
      if (dut.res_data_valid[0]) $display("%0d res_data0 %016x", cycle, dut.res_data[0]);
      if (dut.ctl_valid[0]) $display("%0d slice port op %0d", cycle, dut.ctl_op[0]);
      if (dut.res_norm_valid[0]) $display("%0d slice res_norm %0d", cycle, dut.res_norm[0]);
      if (dut.u_sequencer.phase == 3 && !dut.u_sequencer.issue_gemv1 && !dut.u_sequencer.issue_scale)
        $display("%0d no beat: avail %0d ready %0d boundary %0d reserve %0d spacing %0d seg %0d tok %0d",
                 cycle, dut.u_sequencer.act_available, dut.u_sequencer.word_ready, dut.u_sequencer.boundary_clear,
                 dut.u_sequencer.reserve_ok, dut.u_sequencer.read_spacing_ok,
                 dut.u_sequencer.segment, dut.u_sequencer.token);
    end
  end

  // Read every register and compare it with its reset value
  task automatic expect_reset_values(input string moment);
    expect_register(12'h000, 32'h4D4C4131, {"ID ", moment});
    expect_register(12'h008, 32'd0, {"STATUS ", moment});
    expect_register(12'h00C, 32'd0, {"ERROR ", moment});
    expect_register(12'h010, 32'd8, {"BATCH ", moment});
    expect_register(12'h014, 32'd224, {"SEGMENTS ", moment});
    expect_register(12'h018, 32'd4, {"K_TILES ", moment});
    expect_register(12'h01C, 32'd16, {"KV_GROUPS ", moment});
    expect_register(12'h020, 32'd48, {"Q_GROUPS ", moment});
    expect_register(12'h024, 32'd16, {"OUT_GROUPS ", moment});
    expect_register(12'h028, 32'd1, {"HEADS ", moment});
    expect_register(12'h02C, 32'h358637BD, {"EPSILON ", moment});
    expect_register(12'h030, 32'h3B000000, {"INV_N_KV ", moment});
    expect_register(12'h034, 32'h3A2AAAAB, {"INV_N_Q ", moment});
    expect_register(12'h040, 32'd0, {"CYCLES ", moment});
    expect_register(12'h044, 32'd0, {"GEMV1_BEATS ", moment});
    expect_register(12'h048, 32'd0, {"GEMV2_BEATS ", moment});
    expect_register(12'h04C, 32'd0, {"GEMV2_CYCLES ", moment});
    expect_register(12'h050, 32'd0, {"RMS_LATENCY ", moment});
    expect_register(12'h054, 32'd0, {"RECORDS ", moment});
  endtask

  // Pulse both resets at power-up, with no register request
  // In the late case the pulse starts 10 to 200 ps after an mclk edge and
  // lasts 50 to 600 ps. In the stopped case mclk is held low through a pulse
  // of 4 to 8 ns and starts 3.4 to 4 ns after it. Either way the core leaves
  // reset, 2.5 to 3.4 ns after the pins rise, before the management side
  // has seen an mclk edge in reset.
  bit power_up_late;
  bit power_up_stopped;

  task automatic power_up_pulse();
    real fall;
    real width;
    real start;
    rst_n = 1'b1;
    mrst_n = 1'b1;
    if (power_up_stopped) begin
      width = 4.0 + 4.0 * real'($urandom_range(1000)) / 1000.0;
      start = 3.4 + 0.6 * real'($urandom_range(1000)) / 1000.0;
      #3.0;
      rst_n = 1'b0;
      mrst_n = 1'b0;
      fork
        #(width) begin
          rst_n = 1'b1;
          mrst_n = 1'b1;
        end
        #(width + start - 2.0) mclk_held = 1'b0;
      join
      $display("resets pulsed for %0.3f ns with mclk stopped, mclk started %0.3f ns after the release", width, start);
    end else begin
      fall = 0.010 + 0.190 * real'($urandom_range(1000)) / 1000.0;
      width = 0.050 + 0.550 * real'($urandom_range(1000)) / 1000.0;
      @(posedge mclk);
      #(fall);
      rst_n = 1'b0;
      mrst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      mrst_n = 1'b1;
      $display("resets pulsed for %0.3f ns from %0.3f ns after an mclk edge", width, fall);
    end

    // Read the registers once both sides have left reset
    repeat (4) @(posedge mclk);
    $display("reading every register after the power-up pulse");
    expect_reset_values("after the power-up pulse");
  endtask

  // Describe the bridge's management flops
  function automatic string bridge_flops();
    return $sformatf("manage_state %0d, request_level %b, ack_q %b, reg_rdata %08x",
                     dut.u_register_bridge.manage_state, dut.u_register_bridge.request_level,
                     dut.u_register_bridge.ack_q, dut.u_register_bridge.reg_rdata);
  endfunction

  // Report the first mclk edge after rst_n fell 20 ps before it
  // The pin falls asynchronously to mclk, so the bridge's management flops
  // may follow only a synchronized copy of it. At this edge they must
  // therefore take the values that a running core gives them.
  task automatic report_first_edge(input bit wrong, input string moment);
    if (wrong) begin
      $display("first mclk edge after rst_n fell %s took the pin as data: %s", moment, bridge_flops());
      errors++;
    end else begin
      $display("first mclk edge after rst_n fell %s: %s", moment, bridge_flops());
    end
  endtask

  bit access_done;

  // Check the answer, accesses during the reset, and the registers after it
  // The access must be answered within 8 mclk cycles of the fall, counting
  // the first edge, and never served after the core leaves reset.
  task automatic finish_core_reset(input string name);
    int edges;
    logic [31:0] read_data;
    edges = 1;
    while (!reg_ack && edges < 8) begin
      @(posedge mclk);
      #0.1;
      edges++;
    end
    if (!reg_ack) begin
      $display("access to %s not answered within 8 mclk cycles of the core reset", name);
      errors++;
    end else begin
      $display("access to %s answered at mclk edge %0d after rst_n fell", name, edges);
    end
    wait (access_done);

    // Access the registers while the core is in reset
    register_access(1'b0, 12'h000, 32'd0, read_data);
    if (read_data !== 32'd0 || access_edges > 8) begin
      $display("ID reads %08x after %0d mclk cycles while the core is in reset", read_data, access_edges);
      errors++;
    end
    register_access(1'b1, 12'h010, 32'd11, read_data);
    if (access_edges > 8) begin
      $display("write of BATCH answered after %0d mclk cycles while the core is in reset", access_edges);
      errors++;
    end

    // Release the core, then look for the access served again
    restart = 1'b0;
    rst_n = 1'b1;
    repeat (8) @(posedge mclk);
    expect_reset_values({"after the core reset during the access to ", name});
    if (act_index != 0 || wgt_index != 0) begin
      $display("%0d activation and %0d weight beats taken after the core reset", act_index, wgt_index);
      errors++;
    end
  endtask

  // Pull rst_n low while a write waits for its acknowledge
  // The core has served the write, and rst_n falls 20 ps before the mclk
  // edge where the acknowledge enters the bridge's synchronizer.
  task automatic core_reset_in_wait(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    string expected;
    int waited;
    $display("core reset while a write of %s waits for its acknowledge", name);
    access_done = 1'b0;
    fork
      begin
        register_access(1'b1, address, data, unused);
        access_done = 1'b1;
      end
    join_none

    // Wait until the core has served it
    waited = 0;
    do begin
      @(posedge clk);
      #0.01;
      waited++;
    end while (!dut.u_register_bridge.ack_level && waited < 100);

    // Pull the pin 20 ps before the next mclk edge
    #(mclk_rise + 4.0 - 0.02 - $realtime);
    if (!dut.u_register_bridge.ack_level || !dut.u_register_bridge.request_level ||
        dut.u_register_bridge.ack_q || dut.u_register_bridge.ack_seen) begin
      $display("the write of %s was not waiting for its acknowledge when rst_n fell: %s", name, bridge_flops());
      errors++;
    end
    expected = bridge_flops();
    rst_n = 1'b0;
    restart = 1'b1;

    // Expect the flops unchanged, since the acknowledge has not crossed yet
    @(posedge mclk);
    #0.1;
    report_first_edge(bridge_flops() != expected, {"during the write of ", name});
    finish_core_reset(name);
  endtask

  // Pull rst_n low just before the mclk edge that takes a write's request
  task automatic core_reset_at_request(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    $display("core reset as a write of %s is raised", name);
    access_done = 1'b0;
    fork
      begin
        register_access(1'b1, address, data, unused);
        access_done = 1'b1;
      end
    join_none

    // Pull the pin 20 ps before the edge after the one that raises reg_req
    @(posedge mclk);
    #(4.0 - 0.02);
    if (!reg_req || dut.u_register_bridge.request_level || dut.u_register_bridge.ack_q ||
        dut.u_register_bridge.ack_seen) begin
      $display("the write of %s was not waiting to be taken when rst_n fell: %s", name, bridge_flops());
      errors++;
    end
    rst_n = 1'b0;
    restart = 1'b1;

    // Expect the request passed on to the core and not yet answered
    @(posedge mclk);
    #0.1;
    report_first_edge(dut.u_register_bridge.request_level !== 1'b1 || dut.u_register_bridge.ack_q !== 1'b0,
                      {"as the write of ", name, " was raised"});
    finish_core_reset(name);
  endtask

  int settings_batch = 8;
  int settings_segments = 224;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/small_b8";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("running %s with %0d%% stalls", folder, stall_percent);
    act_alternate = $test$plusargs("alternate_activations");
    wgt_alternate = $test$plusargs("alternate_weights");
    if (act_alternate) $display("act_valid alternates 1, 0, 1, 0 from the first cycle");
    if (wgt_alternate) $display("wgt_valid alternates 1, 0, 1, 0 from the first cycle");
    power_up_late = $test$plusargs("power_up_late");
    power_up_stopped = $test$plusargs("power_up_stopped");
    streams_quiet = power_up_late || power_up_stopped;
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/act.hex"}, act_beats);
    $readmemh({folder, "/wgt.hex"}, wgt_beats);
    $readmemh({folder, "/lat.hex"}, lat_beats);
    $display("%0d settings, %0d activation, %0d weight and %0d latent beats", counts[0], counts[1], counts[2], counts[3]);

    // Pulse the resets at power-up and check the registers alone
    if (power_up_late || power_up_stopped) begin
      power_up_pulse();
      finish_run();
    end

    // Release the resets
    repeat (5) @(posedge mclk);
    rst_n = 1'b1;
    mrst_n = 1'b1;
    repeat (5) @(posedge mclk);

    // Write the settings and start
    register_access(1'b0, 12'h000, 32'd0, value);
    if (value != 32'h4D4C4131) begin
      $display("ID reads %08x", value);
      errors++;
    end

    // Reset the core during register accesses
    if ($test$plusargs("core_reset_wait")) begin
      core_reset_in_wait(12'h004, 32'd1, "CONTROL");
      core_reset_in_wait(12'h010, 32'd5, "BATCH");
      core_reset_at_request(12'h010, 32'd6, "BATCH");
    end
    write_settings();
    if ($test$plusargs("errors")) begin
      $display("checking error codes");
      register_access(1'b0, 12'h038, 32'd0, value);
      expect_register(12'h00C, 32'd3, "ERROR after a bad address");
      register_access(1'b1, 12'h010, 32'd13, value);
      expect_register(12'h00C, 32'd3, "ERROR kept while set");
      register_access(1'b1, 12'h00C, 32'd0, value);
      register_access(1'b1, 12'h004, 32'd1, value);
      expect_register(12'h00C, 32'd4, "ERROR after a bad setting");
      expect_register(12'h008, 32'd4, "STATUS after a bad setting");
      register_access(1'b1, 12'h00C, 32'd0, value);
      write_settings();
    end
    register_access(1'b1, 12'h004, 32'd1, value);
    $display("job started");
    if ($test$plusargs("errors")) begin
      register_access(1'b1, 12'h010, 32'd2, value);
      expect_register(12'h00C, 32'd2, "ERROR after a write during the job");
      expect_register(12'h010, settings_batch, "BATCH after a dropped write");
      register_access(1'b1, 12'h00C, 32'd0, value);
      register_access(1'b1, 12'h004, 32'd1, value);
      expect_register(12'h00C, 32'd1, "ERROR after START during the job");
      register_access(1'b1, 12'h00C, 32'd0, value);
    end

    // Reset the core in mid-traffic, then run the job again
    if ($test$plusargs("core_reset")) begin
      wait (lat_index >= 3);
      #0.13;
      rst_n = 1'b0;
      $display("core reset at cycle %0d", cycle);
      register_access(1'b0, 12'h000, 32'd0, value);
      if (value !== 32'd0) begin
        $display("ID reads %08x while the core is in reset", value);
        errors++;
      end
      restart = 1'b1;
      repeat (20) @(posedge clk);
      restart = 1'b0;
      rst_n = 1'b1;
      expect_register(12'h010, 32'd8, "BATCH after a core reset");
      expect_register(12'h008, 32'd0, "STATUS after a core reset");
      write_settings();
      register_access(1'b1, 12'h004, 32'd1, value);
      $display("job started again");
    end

    // Reset the management side in mid-traffic
    if ($test$plusargs("manage_reset")) begin
      wait (lat_index >= 3);
      fork
        register_access(1'b0, 12'h040, 32'd0, value);
      join_none
      repeat (2) @(posedge mclk);
      #1.1;
      mrst_n = 1'b0;
      $display("management reset at cycle %0d", cycle);
      repeat (3) @(posedge mclk);
      disable fork;
      reg_req <= 1'b0;
      mrst_n = 1'b1;
      expect_register(12'h000, 32'h4D4C4131, "ID after a management reset");
    end

    // Wait for DONE, or until no stream has moved for 20,000 cycles
    do begin
      repeat (50) @(posedge mclk);
      register_access(1'b0, 12'h008, 32'd0, value);
    end while (!value[1] && cycle < 2000000 && cycle - last_transfer < 20000);
    if (!value[1]) begin
      $display("job did not finish: %0d of %0d latent beats, %0d activation, %0d weight beats taken, none in the last %0d cycles",
               lat_index, counts[3], act_index, wgt_index, cycle - last_transfer);
      errors++;
    end

    // Check the counters
    register_access(1'b0, 12'h044, 32'd0, value);
    if (value != counts[4]) begin
      $display("GEMV1_BEATS %0d, expected %0d", value, counts[4]);
      errors++;
    end
    register_access(1'b0, 12'h048, 32'd0, value);
    if (value != counts[5]) begin
      $display("GEMV2_BEATS %0d, expected %0d", value, counts[5]);
      errors++;
    end
    register_access(1'b0, 12'h054, 32'd0, value);
    if (value != counts[6]) begin
      $display("RECORDS %0d, expected %0d", value, counts[6]);
      errors++;
    end
    register_access(1'b0, 12'h050, 32'd0, value);
    $display("RMS_LATENCY KV %0d, query %0d", value[7:0], value[15:8]);
    if (value[7:0] == 8'd0 || value[7:0] > 8'd24 || value[15:8] == 8'd0 || value[15:8] > 8'd24) begin
      $display("RMS_LATENCY out of 1 to 24 cycles");
      errors++;
    end
    register_access(1'b0, 12'h040, 32'd0, value);
    $display("CYCLES %0d", value);
    register_access(1'b0, 12'h04C, 32'd0, value);
    $display("GEMV2_CYCLES %0d", value);
    // Report the slowest run of three tiles of GEMV1 beats
    begin
      int window;
      int first;
      longint slowest;
      window = 3 * settings_segments * settings_batch;
      first = 16 * settings_batch;
      slowest = 0;
      for (int i = first; i + window <= counts[1]; i++) begin
        if (beat_cycle[i + window - 1] - beat_cycle[i] + 1 > slowest) begin
          slowest = beat_cycle[i + window - 1] - beat_cycle[i] + 1;
        end
      end
      for (int i = first + 1; i < counts[1]; i++) begin
        if (beat_cycle[i] - beat_cycle[i - 1] > 1 && $test$plusargs("gaps")) begin
          $display("gap of %0d cycles before GEMV1 beat %0d", beat_cycle[i] - beat_cycle[i - 1] - 1, i - first);
        end
      end
      if (slowest > 0) begin
        $display("slowest three tiles: %0d beats in %0d cycles, %0d MACs per cycle",
                 window, slowest, 256 * window / slowest);
      end
    end
    if (lat_index != counts[3]) begin
      $display("%0d latent beats, expected %0d", lat_index, counts[3]);
      errors++;
    end
    finish_run();
  end

endmodule
