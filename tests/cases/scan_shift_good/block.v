// Scan block on one clock gate

module scan_block (clk,
    scan_en,
    data,
    gate_enable,
    scan_in,
    scan_out,
    last_but_one);
 input clk;
 input scan_en;
 input data;
 input gate_enable;
 input scan_in;
 output scan_out;
 output last_but_one;

 wire gated_clk;
 wire q3;
 wire q4;

 // Chain behind a clock gate, four flops
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(gated_clk),
    .D(data),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(gated_clk),
    .D(data),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 SDFHx3_ASAP7_75t_R chain1_flop2 (.CLK(gated_clk),
    .D(q3),
    .QN(last_but_one),
    .SE(scan_en),
    .SI(q4));
 SDFHx4_ASAP7_75t_SL chain1_flop3 (.CLK(gated_clk),
    .D(q4),
    .QN(scan_out),
    .SE(scan_en),
    .SI(last_but_one));

endmodule
