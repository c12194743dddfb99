// Small mla_slice for the tile scan cases

module mla_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire scan_en_buffered;
 wire gated_clk;
 wire gate_enable;
 wire chain0_d0;
 wire chain0_q0;
 wire chain0_d1;
 wire chain0_q1;
 wire chain0_d2;
 wire chain0_q2;
 wire chain1_d0;
 wire chain1_q0;
 wire chain1_d1;
 wire chain1_q1;
 wire chain1_d2;
 wire chain1_q2;
 wire chain1_d3;
 wire chain1_q3;
 wire chain2_d0;
 wire chain2_q0;
 wire chain2_d1;
 wire chain2_q1;
 wire chain2_d2;
 wire chain2_q2;
 wire chain3_d0;
 wire chain3_q0;
 wire chain3_d1;
 wire chain3_q1;
 wire chain3_d2;
 wire chain3_q2;
 wire chain3_d3;
 wire chain3_q3;

 // Scan enable and a clock gate open only in shift
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 TIELOx1_ASAP7_75t_L gate_enable_tie (.L(gate_enable));
 ICGx2_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en_buffered),
    .GCLK(gated_clk));

 // Chain 0
 AND2x2_ASAP7_75t_R chain0_logic0 (.A(rst_n),
    .B(chain0_q0),
    .Y(chain0_d0));
 SDFHx1_ASAP7_75t_R \chain0.flop0_reg  (.CLK(clk),
    .D(chain0_d0),
    .QN(chain0_q0),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 AND2x2_ASAP7_75t_R chain0_logic1 (.A(rst_n),
    .B(chain0_q1),
    .Y(chain0_d1));
 SDFHx1_ASAP7_75t_L \chain0.flop1_reg  (.CLK(clk),
    .D(chain0_d1),
    .QN(chain0_q1),
    .SE(scan_en_buffered),
    .SI(chain0_q0));
 AND2x2_ASAP7_75t_R chain0_logic2 (.A(rst_n),
    .B(chain0_q2),
    .Y(chain0_d2));
 SDFHx1_ASAP7_75t_SL \chain0.flop2_reg  (.CLK(clk),
    .D(chain0_d2),
    .QN(chain0_q2),
    .SE(scan_en_buffered),
    .SI(chain0_q1));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_q2),
    .Y(scan_out[0]));

 // Chain 1
 AND2x2_ASAP7_75t_R chain1_logic0 (.A(rst_n),
    .B(chain1_q0),
    .Y(chain1_d0));
 SDFHx1_ASAP7_75t_L \chain1.flop0_reg  (.CLK(clk),
    .D(chain1_d0),
    .QN(chain1_q0),
    .SE(scan_en_buffered),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_R chain1_logic1 (.A(rst_n),
    .B(chain1_q1),
    .Y(chain1_d1));
 SDFHx1_ASAP7_75t_SL \chain1.flop1_reg  (.CLK(clk),
    .D(chain1_d1),
    .QN(chain1_q1),
    .SE(scan_en_buffered),
    .SI(chain1_q0));
 AND2x2_ASAP7_75t_R chain1_logic2 (.A(rst_n),
    .B(chain1_q2),
    .Y(chain1_d2));
 SDFHx1_ASAP7_75t_R \chain1.flop2_reg  (.CLK(clk),
    .D(chain1_d2),
    .QN(chain1_q2),
    .SE(scan_en_buffered),
    .SI(chain1_q1));
 AND2x2_ASAP7_75t_R chain1_logic3 (.A(rst_n),
    .B(chain1_q3),
    .Y(chain1_d3));
 SDFHx1_ASAP7_75t_L \chain1.flop3_reg  (.CLK(clk),
    .D(chain1_d3),
    .QN(chain1_q3),
    .SE(scan_en_buffered),
    .SI(chain1_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_q3),
    .Y(scan_out[1]));

 // Chain 2
 AND2x2_ASAP7_75t_R chain2_logic0 (.A(rst_n),
    .B(chain2_q0),
    .Y(chain2_d0));
 SDFHx1_ASAP7_75t_SL \chain2.flop0_reg  (.CLK(clk),
    .D(chain2_d0),
    .QN(chain2_q0),
    .SE(scan_en_buffered),
    .SI(scan_in[2]));
 AND2x2_ASAP7_75t_R chain2_logic1 (.A(rst_n),
    .B(chain2_q1),
    .Y(chain2_d1));
 SDFHx1_ASAP7_75t_R \chain2.flop1_reg  (.CLK(clk),
    .D(chain2_d1),
    .QN(chain2_q1),
    .SE(scan_en_buffered),
    .SI(chain2_q0));
 AND2x2_ASAP7_75t_R chain2_logic2 (.A(rst_n),
    .B(chain2_q2),
    .Y(chain2_d2));
 SDFHx1_ASAP7_75t_L \chain2.flop2_reg  (.CLK(clk),
    .D(chain2_d2),
    .QN(chain2_q2),
    .SE(scan_en_buffered),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_q2),
    .Y(scan_out[2]));

 // Chain 3
 AND2x2_ASAP7_75t_R chain3_logic0 (.A(rst_n),
    .B(chain3_q0),
    .Y(chain3_d0));
 SDFHx1_ASAP7_75t_R \chain3.flop0_reg  (.CLK(gated_clk),
    .D(chain3_d0),
    .QN(chain3_q0),
    .SE(scan_en_buffered),
    .SI(scan_in[3]));
 AND2x2_ASAP7_75t_R chain3_logic1 (.A(rst_n),
    .B(chain3_q1),
    .Y(chain3_d1));
 SDFHx1_ASAP7_75t_L \chain3.flop1_reg  (.CLK(gated_clk),
    .D(chain3_d1),
    .QN(chain3_q1),
    .SE(scan_en_buffered),
    .SI(chain3_q0));
 AND2x2_ASAP7_75t_R chain3_logic2 (.A(rst_n),
    .B(chain3_q2),
    .Y(chain3_d2));
 SDFHx1_ASAP7_75t_SL \chain3.flop2_reg  (.CLK(gated_clk),
    .D(chain3_d2),
    .QN(chain3_q2),
    .SE(scan_en_buffered),
    .SI(chain3_q1));
 AND2x2_ASAP7_75t_R chain3_logic3 (.A(rst_n),
    .B(chain3_q3),
    .Y(chain3_d3));
 SDFHx1_ASAP7_75t_R \chain3.flop3_reg  (.CLK(gated_clk),
    .D(chain3_d3),
    .QN(chain3_q3),
    .SE(scan_en_buffered),
    .SI(chain3_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain3_q3),
    .Y(scan_out[3]));
endmodule
