// Small block netlist
module small_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_leaf;
 wire d_buffered;
 wire first_qn;
 wire \u_stage.inverted[0] ;
 wire spare_high;

 BUFx4_ASAP7_75t_R clkbuf_block (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R input_buffer (.A(d),
    .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R \u_stage.first_reg  (.CLK(clk_leaf),
    .D(d_buffered),
    .QN(first_qn));
 INVx1_ASAP7_75t_R \u_stage.inverter  (.A(first_qn),
    .Y(\u_stage.inverted[0] ));
 DFFHQNx1_ASAP7_75t_R \u_stage.second_reg  (.CLK(clk_leaf),
    .D(\u_stage.inverted[0] ),
    .QN(q));
 TIEHIx1_ASAP7_75t_R spare_tie (.H(spare_high));
endmodule
