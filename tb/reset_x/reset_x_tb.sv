// Tile four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.8333;
  localparam real MCLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM = 3;
  localparam int TIMEOUT_NS = 400000;

  logic         clk;
  logic         mclk;
  logic         rst_n;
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    mclk = 1'b0;
    #0.37;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  // Cycle counts and check window
  int  clk_cycles;
  int  mclk_cycles;
  bit  checking;
  int  errors;
  int  checked;
  bit  reading;

  always @(posedge clk) clk_cycles++;
  always @(posedge mclk) mclk_cycles++;

  // Report one unknown output
  task automatic report_unknown(input string name, input string value, input string clock_name);
    errors++;
    if (errors <= 10) begin
      $display("reset_x: %s is %s at %0t ps, %s cycle %0d/%0d", name, value, $time, clock_name, clk_cycles, mclk_cycles);
    end
  endtask

  // Check the control outputs in the middle of a clock's cycle
  task automatic check_controls(input string clock_name);
    if (!checking) begin
      return;
    end
    checked++;
    if ($isunknown(wgt_ready)) report_unknown("wgt_ready", $sformatf("%b", wgt_ready), clock_name);
    if ($isunknown(act_ready)) report_unknown("act_ready", $sformatf("%b", act_ready), clock_name);
    if ($isunknown(lat_valid)) report_unknown("lat_valid", $sformatf("%b", lat_valid), clock_name);
    if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack), clock_name);
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%h", scan_out), clock_name);
    if (lat_valid === 1'b1 && $isunknown(lat_data)) report_unknown("lat_data while lat_valid", $sformatf("%h", lat_data), clock_name);
    if (reg_ack === 1'b1 && reading && $isunknown(reg_rdata)) report_unknown("reg_rdata while reg_ack", $sformatf("%h", reg_rdata), clock_name);
  endtask

  always @(negedge clk) check_controls("clk");
  always @(negedge mclk) check_controls("mclk");

  // Stream sources
  // Offer beats of known random data every cycle, and take every output beat.
  bit streams_on;
  int wgt_taken;
  int act_taken;
  int lat_taken;

  always @(posedge clk) begin
    if (streams_on && rst_n === 1'b1) begin
      if (wgt_valid && wgt_ready === 1'b1) wgt_taken++;
      if (act_valid && act_ready === 1'b1) act_taken++;
      if (lat_valid === 1'b1 && lat_ready) lat_taken++;
    end
    #0.1;
    for (int w = 0; w < 8; w++) begin
      wgt_data[32 * w +: 32] = $urandom;
    end
    wgt_scale = 8'd120 + 8'($urandom % 8);
    act_data = {$urandom, $urandom};
    act_scale = 8'd120 + 8'($urandom % 8);
    wgt_valid = streams_on;
    act_valid = streams_on;
    lat_ready = streams_on;
  end

  // Register access on mclk
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    @(posedge mclk);
    #0.2;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reading = !write;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 256) begin
      @(posedge mclk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("reset_x: no reg_ack within 256 mclk cycles for address %h", address);
    end
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 256) begin
      @(posedge mclk);
      waited++;
    end
    #0.2;
    reading = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    $display("reset_x: read %s = %h at mclk cycle %0d", name, value, mclk_cycles);
    if ($isunknown(value)) begin
      errors++;
      $display("reset_x: %s read back unknown", name);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // Hold one reset pin low for some cycles of its own clock
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_management_reset(input int cycles);
    @(posedge mclk);
    #0.3;
    mrst_n = 1'b0;
    repeat (cycles) @(posedge mclk);
    #0.3;
    mrst_n = 1'b1;
  endtask

  // Start a short job with known settings
  task automatic start_short_job();
    write_register(12'h010, 32'd1);
    write_register(12'h014, 32'd4);
    write_register(12'h018, 32'd1);
    write_register(12'h01C, 32'd1);
    write_register(12'h020, 32'd1);
    write_register(12'h024, 32'd1);
    write_register(12'h028, 32'd1);
    write_register(12'h004, 32'd1);
  endtask

  // Poll STATUS until DONE
  task automatic wait_for_done();
    logic [31:0] status;
    int polls;
    status = '0;
    polls = 0;
    while (status[1] !== 1'b1 && polls < 200) begin
      repeat (8) @(posedge mclk);
      register_access(1'b0, 12'h008, 32'd0, status);
      polls++;
    end
    if (status[1] !== 1'b1) begin
      errors++;
      $display("reset_x: job not done after %0d polls, STATUS %h", polls, status);
    end else begin
      $display("reset_x: job done at clk cycle %0d, %0d latent beats taken so far", clk_cycles, lat_taken);
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] value;

    $display("reset_x: tile mla_tile, every register starts unknown");
    rst_n = 1'b0;
    mrst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    streams_on = 1'b0;
    wgt_valid = 1'b0;
    act_valid = 1'b0;
    lat_ready = 1'b0;
    wgt_data = '0;
    wgt_scale = '0;
    act_data = '0;
    act_scale = '0;

    // Check from a few cycles into both resets
    repeat (CHECK_FROM) @(posedge mclk);
    checking = 1'b1;
    $display("reset_x: checking from clk cycle %0d, mclk cycle %0d", clk_cycles, mclk_cycles);
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge mclk);

    // Release both resets
    #0.1;
    rst_n = 1'b1;
    #1.3;
    mrst_n = 1'b1;
    $display("reset_x: both resets released at clk cycle %0d, mclk cycle %0d", clk_cycles, mclk_cycles);

    // Read in the first cycle after reset
    read_register(12'h000, "ID");
    read_register(12'h008, "STATUS");

    // Offer streams outside a job
    streams_on = 1'b1;
    repeat (64) @(posedge clk);
    $display("reset_x: idle streams, %0d weight and %0d activation beats taken", wgt_taken, act_taken);
    if (wgt_taken != 0 || act_taken != 0) begin
      errors++;
      $display("reset_x: beats taken outside a job");
    end

    // Run a short job with traffic on every port
    start_short_job();
    $display("reset_x: first job started at clk cycle %0d", clk_cycles);
    wait_for_done();

    // Reset the core alone mid-job, with an access during and right after it
    start_short_job();
    repeat (20) @(posedge mclk);
    read_register(12'h008, "STATUS before core reset");
    $display("reset_x: core reset alone at clk cycle %0d, %0d weight and %0d activation beats taken", clk_cycles, wgt_taken, act_taken);
    fork
      pulse_core_reset(40);
      begin
        repeat (2) @(posedge mclk);
        read_register(12'h010, "BATCH during core reset");
      end
    join
    read_register(12'h010, "BATCH after core reset");
    read_register(12'h008, "STATUS after core reset");

    // Run a whole job after the core reset
    start_short_job();
    $display("reset_x: third job started at clk cycle %0d", clk_cycles);
    wait_for_done();

    // Reset the management side alone mid-job and mid-access
    start_short_job();
    repeat (20) @(posedge mclk);
    $display("reset_x: management reset alone at mclk cycle %0d", mclk_cycles);
    fork
      begin
        repeat (2) @(posedge mclk);
        pulse_management_reset(6);
      end
      begin
        @(posedge mclk);
        #0.2;
        reg_we = 1'b0;
        reg_addr = 12'h040;
        reading = 1'b1;
        reg_req = 1'b1;
        repeat (4) @(posedge mclk);
        #0.2;
        reg_req = 1'b0;
        reading = 1'b0;
      end
    join
    read_register(12'h000, "ID after management reset");
    wait_for_done();
    $display("reset_x: %0d weight, %0d activation, %0d latent beats in all", wgt_taken, act_taken, lat_taken);

    // Report
    $display("reset_x: %0d checks of the control outputs", checked);
    if (errors == 0 && checked > 0) begin
      $display("reset_x: PASS");
      $finish(0);
    end
    $display("reset_x: FAIL %0d unknown control outputs or lost accesses", errors);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #(TIMEOUT_NS);
    $display("reset_x: FAIL watchdog at %0t ps", $time);
    $fatal(1);
  end

endmodule
