// Small top netlist
module small_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_root;
 wire launch_qn;
 wire middle;
 wire block_out;
 wire capture_qn;

 BUFx4_ASAP7_75t_R clkbuf_top (.A(clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_root),
    .D(data_in),
    .QN(launch_qn));
 small_block u_block_0 (.clk(clk_root),
    .d(launch_qn),
    .q(middle));
 small_block u_block_1 (.clk(clk_root),
    .d(middle),
    .q(block_out));
 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_root),
    .D(block_out),
    .QN(capture_qn));
 BUFx2_ASAP7_75t_R output_buffer (.A(capture_qn),
    .Y(data_out));
endmodule
