// North port strip

module mla_port_strip (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         rst_pin_n,

  // Weight port
  input  logic [255:0] wgt_data,
  input  logic [7:0]   wgt_scale,
  input  logic         wgt_valid,
  output logic         wgt_ready,

  // Activation port
  input  logic [63:0]  act_data,
  input  logic [7:0]   act_scale,
  input  logic         act_valid,
  output logic         act_ready,

  // Latent port
  output logic [255:0] lat_data,
  output logic         lat_valid,
  input  logic         lat_ready,

  // Credits granted by the sequencer
  input  logic         wgt_grant_valid,
  input  logic [10:0]  wgt_grant_beats,
  input  logic         act_grant_valid,
  input  logic [3:0]   act_grant_beats,

  // Beats taken, towards the spine
  output logic         wgt_beat_valid,
  output logic [255:0] wgt_beat_data,
  output logic [7:0]   wgt_beat_scale,
  output logic         act_beat_valid,
  output logic [63:0]  act_beat_data,
  output logic [7:0]   act_beat_scale,

  // Output queue head
  input  logic         lat_head_valid,
  input  logic [255:0] lat_head_data,
  input  logic         lat_head_last,
  output logic         lat_empty,
  output logic         lat_record_taken
);

  logic        wgt_ready_q;
  logic        act_ready_q;
  logic        lat_valid_q;
  logic        wgt_grant_q;
  logic [10:0] wgt_grant_beats_q;
  logic        act_grant_q;
  logic [3:0]  act_grant_beats_q;
  logic [11:0] wgt_credits;
  logic [11:0] wgt_credits_next;
  logic [3:0]  act_credits;
  logic [3:0]  act_credits_next;

  // Gate the handshakes with the reset pin and the synchronizer
  // A synchronous reset clears the ready flops only at the second edge after
  // the pin falls, so the pin closes the ports in the cycle it falls, and the
  // synchronizer's output, which asserts at once, keeps them closed after a
  // pulse shorter than that until the domain leaves reset.
  logic lat_valid_port_q;

  assign wgt_ready = wgt_ready_q & rst_pin_n & core_reset_n;
  assign act_ready = act_ready_q & rst_pin_n & core_reset_n;
  assign lat_valid = lat_valid_port_q & rst_pin_n & core_reset_n;

  // Register the grants near the ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_grant_q <= 1'b0;
      act_grant_q <= 1'b0;
    end else begin
      wgt_grant_q <= wgt_grant_valid;
      act_grant_q <= act_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    wgt_grant_beats_q <= wgt_grant_beats;
    act_grant_beats_q <= act_grant_beats;
  end

  // Register the input beats
  // Each valid pin reaches this flop and its port's ready flop. The credit
  // counters take the beats a cycle later from these flops.
  logic wgt_transfer;
  logic act_transfer;

  assign wgt_transfer = wgt_valid & wgt_ready_q;
  assign act_transfer = act_valid & act_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_beat_valid <= 1'b0;
      act_beat_valid <= 1'b0;
    end else begin
      wgt_beat_valid <= wgt_transfer;
      act_beat_valid <= act_transfer;
    end
  end

  always_ff @(posedge clk) begin
    wgt_beat_data <= wgt_data;
    wgt_beat_scale <= wgt_scale;
    act_beat_data <= act_data;
    act_beat_scale <= act_scale;
  end

  // Count credits from the registered beats
  // The counter still counts a beat taken in this cycle as a credit, so the
  // ready flag takes that beat off itself. At the last credit ready
  // therefore stays high until a beat is taken.
  assign wgt_credits_next = wgt_credits + (wgt_grant_q ? {1'b0, wgt_grant_beats_q} : 12'd0)
                          - {11'd0, wgt_beat_valid};
  assign act_credits_next = act_credits + (act_grant_q ? act_grant_beats_q : 4'd0)
                          - {3'd0, act_beat_valid};

  // Compare the credits before the beats are taken off
  // The next ready flag is high while credits + grant exceed the registered
  // beat plus this cycle's transfer. The comparisons of credits + grant with
  // 0, 1 and 2 come first, and the beat flop and the transfer, which come
  // from the pins across the strip, select among them last. The comparisons
  // are kept, so that synthesis does not fold the late flops and pins back
  // into the compare.
  logic [12:0] wgt_credits_granted;
  logic [4:0]  act_credits_granted;
  (* keep *) logic [2:0] wgt_above;
  (* keep *) logic [2:0] act_above;

  assign wgt_credits_granted = {1'b0, wgt_credits} + (wgt_grant_q ? {2'b00, wgt_grant_beats_q} : 13'd0);
  assign act_credits_granted = {1'b0, act_credits} + (act_grant_q ? {1'b0, act_grant_beats_q} : 5'd0);

  for (genvar i = 0; i < 3; i++) begin : g_above
    assign wgt_above[i] = wgt_credits_granted > 13'(i);
    assign act_above[i] = act_credits_granted > 5'(i);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_credits <= 12'd0;
      wgt_ready_q <= 1'b0;
      act_credits <= 4'd0;
      act_ready_q <= 1'b0;
    end else begin
      wgt_credits <= wgt_credits_next;
      wgt_ready_q <= wgt_above[{1'b0, wgt_transfer} + {1'b0, wgt_beat_valid}];
      act_credits <= act_credits_next;
      act_ready_q <= act_above[{1'b0, act_transfer} + {1'b0, act_beat_valid}];
    end
  end

  // Load the output register every cycle it is empty
  // lat_ready reaches only the valid flag and the record flag, and
  // lat_data comes straight from its register. The data flops take the
  // head whether it is valid or not, so their enable is the valid flop
  // alone and not the head's valid from the spine. After each transfer
  // the register is empty for one cycle, so the port offers at most one
  // beat every two cycles.
  logic lat_last_q;
  logic lat_transfer;

  assign lat_empty = ~lat_valid_q;
  assign lat_transfer = lat_valid_q & lat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lat_valid_q <= 1'b0;
    end else if (lat_valid_q) begin
      lat_valid_q <= ~lat_ready;
    end else begin
      lat_valid_q <= lat_head_valid;
    end
  end

  // Keep a copy of the valid beside its port
  // The valid flop also drives the packer in the spine and the data
  // enables, and the port's gate ended up on a leaf of that tree. The copy
  // holds on its own output, so that synthesis cannot merge it with the
  // valid flop, which keep alone did not prevent.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lat_valid_port_q <= 1'b0;
    end else if (lat_valid_port_q) begin
      lat_valid_port_q <= ~lat_ready;
    end else begin
      lat_valid_port_q <= lat_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!lat_valid_q) begin
      lat_data <= lat_head_data;
      lat_last_q <= lat_head_last;
    end
  end

  // Report taken records
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lat_record_taken <= 1'b0;
    end else begin
      lat_record_taken <= lat_transfer & lat_last_q;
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

  // Contract checks
  lat_valid_copy: assert property (@(posedge clk) disable iff (!reset_n || awaiting_reset)
    lat_valid_port_q == lat_valid_q);

  // Prove the constraints' cut from the synchronizer to the ports
  // Its output rises on a clk edge only as the core leaves reset, and the
  // ready flops are then still clear, since the registered reset lags it by
  // one edge. The rise therefore never shows at a port within the cycle.
  // Every release finds the registered reset low at two edges, which a
  // simulation started from random flop states does not fake at time 0.
  release_hidden: assert property (@(posedge clk) disable iff (awaiting_reset)
    $rose(core_reset_n) && !reset_n && $past(!reset_n)
      |-> !wgt_ready_q && !act_ready_q && !lat_valid_port_q);

endmodule
