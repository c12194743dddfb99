// Slice final netlist over the SLVT cap

module mla_slice (clk,
    scan_en,
    scan_in,
    scan_out,
    ctl_enable,
    wt_data,
    res_data);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input ctl_enable;
 input [1:0] wt_data;
 output res_data;

 wire gated_clock;
 wire first_q;
 wire second_q;
 wire sum;
 wire carry;
 wire pick;
 wire drive;
 wire inverted;
 wire [63:0] read_data;

 ICGx1_ASAP7_75t_L \u_weight_buffer.u_clock_gate  (.CLK(clk),
    .ENA(ctl_enable),
    .GCLK(gated_clock),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \u_weight_buffer.first_reg$_DFF_P_  (.CLK(gated_clock),
    .D(sum),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_weight_buffer.second_reg$_DFF_P_  (.CLK(gated_clock),
    .D(carry),
    .QN(second_q),
    .SE(scan_en),
    .SI(first_q));
 NAND2xp5_ASAP7_75t_R _101_ (.A(wt_data[0]),
    .B(wt_data[1]),
    .Y(sum));
 NOR2xp33_ASAP7_75t_R _102_ (.A(wt_data[0]),
    .B(first_q),
    .Y(carry));
 AND2x2_ASAP7_75t_R _103_ (.A(first_q),
    .B(second_q),
    .Y(pick));
 BUFx2_ASAP7_75t_L output1 (.A(second_q),
    .Y(scan_out));
 INVx1_ASAP7_75t_SL _104_ (.A(pick),
    .Y(inverted));
 BUFx2_ASAP7_75t_SL rebuffer2 (.A(inverted),
    .Y(drive));
 NAND2xp5_ASAP7_75t_SL _105_ (.A(drive),
    .B(read_data[0]),
    .Y(res_data));
 fakeram_256x64 \u_latent_store.u_ram  (.clk(clk));
 TAPCELL_ASAP7_75t_L TAP_1 ();
 FILLERxp5_ASAP7_75t_SL FILLER_1 ();
 DECAPx1_ASAP7_75t_SL FILLER_2 ();
endmodule
