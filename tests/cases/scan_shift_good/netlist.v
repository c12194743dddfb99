// Two-clock scan netlist

module scan_pair (clk,
    mclk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input mclk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gate_enable;
 wire scan_in_0_buffered;
 wire scan_in_1_buffered;
 wire d0;
 wire d1;
 wire q0;
 wire q1;
 wire q2;
 wire q5;
 wire q6;

 // Input buffers
 BUFx2_ASAP7_75t_R input_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 BUFx2_ASAP7_75t_L input_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_1_buffered));

 // Functional logic
 NAND2xp5_ASAP7_75t_R logic_0 (.A(data_in[0]),
    .B(q1),
    .Y(d0));
 AND2x2_ASAP7_75t_SL logic_1 (.A(data_in[1]),
    .B(rst_n),
    .Y(d1));
 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));

 // Chain 0 on clk, three flops
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in_0_buffered));
 SDFHx2_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(d1),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_SL chain0_flop2 (.CLK(clk),
    .D(q0),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));

 // Chain 1 in a block on mclk
 scan_block block (.clk(mclk),
    .scan_en(scan_en),
    .data(d1),
    .gate_enable(gate_enable),
    .scan_in(scan_in_1_buffered),
    .scan_out(q6),
    .last_but_one(q5));

 // Output buffers
 BUFx2_ASAP7_75t_R output_buffer_0 (.A(q2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_buffer_1 (.A(q6),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_buffer (.A(q5),
    .Y(data_out));
endmodule
