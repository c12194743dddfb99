// Register bridge

module mla_register_bridge (
  // Management side
  input  logic        mclk,
  input  logic        manage_reset_n,
  input  logic        mrst_pin_n,
  input  logic        rst_pin_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT,
    RESPOND,
    CLEAR
  } manage_state_t;

  // Management side
  manage_state_t manage_state;
  logic          request_level;
  logic          request_write;
  logic [9:0]    request_address;
  logic [31:0]   request_wdata;
  logic          ack_seen;
  logic          core_running;
  logic          core_running_seen;
  logic          ack_q;
  logic [2:0]    hold_count;

  // Core side
  logic          request_seen;
  logic          ack_level;
  logic [31:0]   ack_rdata;

  // Gate the acknowledge with the reset pin and the synchronizer
  // The synchronizer's output asserts at once and holds the acknowledge low
  // after a pulse too short to reach an mclk edge, until the side leaves reset.
  assign reg_ack = ack_q & mrst_pin_n & manage_reset_n;

  // Synchronize the core's acknowledge
  sync_2ff u_sync_ack (
    .clk   (mclk),
    .rst_n (manage_reset_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Follow the core reset pin on mclk
  // Like the core's own synchronizer this asserts at once and releases
  // after two mclk edges. On a slow clk the core can still be in reset
  // then, and a request raised meanwhile is served when it leaves reset.
  sync_reset u_sync_core_reset (
    .clk       (mclk),
    .rst_in_n  (rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // Synchronize the core reset's assertion
  // core_running falls with the pin, between mclk edges. The state machine
  // takes it only through these two stages, so that every one of its flops
  // sees the fall at the same edge.
  sync_2ff u_sync_core_running (
    .clk   (mclk),
    .rst_n (manage_reset_n),
    .d     (core_running),
    .q     (core_running_seen)
  );

  // Run the four-phase handshake on mclk
  // A request that finds the core in reset waits up to five cycles for the
  // reset to end and is otherwise answered with 0. A core reset seen while
  // the access waits for its acknowledge gets two more cycles for it and
  // then abandons the access, because the reset reaches this machine two or
  // three cycles after the pin, when the core may already have served it.
  // The write flag, address and data stay steady while request_level is
  // high.
  always_ff @(posedge mclk) begin
    if (!manage_reset_n) begin
      manage_state <= IDLE;
      request_level <= 1'b0;
      hold_count <= 3'd0;
      ack_q <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (manage_state)
        IDLE: begin
          if (reg_req && !ack_seen) begin
            hold_count <= 3'd0;
            if (core_running_seen) begin
              request_level <= 1'b1;
              manage_state <= WAIT;
            end else begin
              manage_state <= HOLD;
            end
          end
        end
        HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (core_running_seen) begin
            hold_count <= 3'd0;
            request_level <= 1'b1;
            manage_state <= WAIT;
          end else if (hold_count == 3'd4) begin
            reg_rdata <= 32'd0;
            ack_q <= 1'b1;
            manage_state <= RESPOND;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            reg_rdata <= ack_rdata;
            ack_q <= 1'b1;
            manage_state <= RESPOND;
          end else if (!core_running_seen) begin
            hold_count <= hold_count + 3'd1;
            if (hold_count == 3'd2) begin
              request_level <= 1'b0;
              reg_rdata <= 32'd0;
              ack_q <= 1'b1;
              manage_state <= RESPOND;
            end
          end
        end
        RESPOND: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            manage_state <= CLEAR;
          end
        end
        CLEAR: begin
          if (!ack_seen) begin
            manage_state <= IDLE;
          end
        end
        default: begin
          manage_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge mclk) begin
    if (manage_state == IDLE && reg_req && !ack_seen) begin
      request_write <= reg_we;
      request_address <= reg_addr[11:2];
      request_wdata <= reg_wdata;
    end
  end

  // Synchronize the request
  // The management reset closes the request at once, because request_level
  // keeps its old value until an mclk edge in reset clears it. The
  // synchronizer has no reset of its own, so that it follows the request
  // through a core reset.
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_level & manage_reset_n),
    .q     (request_seen)
  );

  // Serve one access for each rising request on clk
  // The core reset does not clear the acknowledge. It falls only with the
  // request, in reset too, so that a request served before a core reset is
  // not served again after it, and one that rises during the reset is
  // served once the reset ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_level <= ack_level && request_seen;
    end else if (request_seen && !ack_level) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  assign access_valid = request_seen & ~ack_level;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule
