// Slice latent store

module slice_latent_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [63:0] request_data,
  input  logic        readback_valid,
  input  logic [8:0]  readback_address,
  output logic [63:0] read_data
);

  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_address;
  logic [63:0] access_data;

  logic        enable;
  logic        write;
  logic [8:0]  address;
  logic        high_macro;
  logic [63:0] macro_data [2];

  // Register the command and cos/sin accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      access_write <= request_write;
      access_address <= request_address;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_write) begin
      access_data <= request_data;
    end
  end

  // Let GEMV2 read-back take the macros straight from its input register
  assign enable = readback_valid || access_valid;
  assign write = !readback_valid && access_valid && access_write;
  assign address = readback_valid ? readback_address : access_address;

  sram_256x64 u_sram_0 (
    .clk        (clk),
    .enable     (enable && !address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (access_data),
    .read_data  (macro_data[0])
  );

  sram_256x64 u_sram_1 (
    .clk        (clk),
    .enable     (enable && address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (access_data),
    .read_data  (macro_data[1])
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      high_macro <= address[8];
    end
  end

  assign read_data = high_macro ? macro_data[1] : macro_data[0];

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
  readback_alone: assert property (@(posedge clk) disable iff (!rst_n || awaiting_reset)
    !(readback_valid && access_valid));

endmodule
