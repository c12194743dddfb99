// Tile final netlist over the SLVT cap

module mla_tile (clk,
    scan_en,
    scan_in,
    scan_out,
    wgt_valid,
    wgt_ready,
    lat_valid);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input wgt_valid;
 output wgt_ready;
 output lat_valid;

 wire gated_clock;
 wire first_q;
 wire second_q;
 wire slice_scan;
 wire sum;
 wire carry;
 wire pick;
 wire drive;
 wire inverted;

 ICGx1_ASAP7_75t_L \u_weight_distributor.u_clock_gate  (.CLK(clk),
    .ENA(wgt_valid),
    .GCLK(gated_clock),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \u_weight_distributor.valid_reg$_DFF_P_  (.CLK(gated_clock),
    .D(sum),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_output_packer.valid_reg$_DFF_P_  (.CLK(clk),
    .D(carry),
    .QN(second_q),
    .SE(scan_en),
    .SI(slice_scan));
 mla_slice u_slice_0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(first_q),
    .scan_out(slice_scan));
 NAND2xp5_ASAP7_75t_R _201_ (.A(wgt_valid),
    .B(first_q),
    .Y(sum));
 NOR2xp33_ASAP7_75t_R _202_ (.A(wgt_valid),
    .B(second_q),
    .Y(carry));
 AND2x2_ASAP7_75t_R _203_ (.A(first_q),
    .B(second_q),
    .Y(pick));
 BUFx2_ASAP7_75t_L output3 (.A(second_q),
    .Y(scan_out));
 INVx1_ASAP7_75t_SL _204_ (.A(pick),
    .Y(inverted));
 BUFx2_ASAP7_75t_SL rebuffer4 (.A(inverted),
    .Y(drive));
 NAND2xp5_ASAP7_75t_SL _205_ (.A(drive),
    .B(first_q),
    .Y(lat_valid));
 TAPCELL_ASAP7_75t_L TAP_1 ();
 FILLERxp5_ASAP7_75t_SL FILLER_1 ();
 assign wgt_ready = 1'b1;
endmodule
