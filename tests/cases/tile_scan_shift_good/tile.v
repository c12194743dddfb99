// Small mla_tile for the tile scan cases

module mla_tile (clk,
    mclk,
    mrst_n,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input mclk;
 input mrst_n;
 input rst_n;
 input scan_en;
 input test_mode;
 input [35:0] scan_in;
 output [35:0] scan_out;

 wire scan_en_buffered;
 wire reset_high;
 wire reset_first;
 wire reset_second;
 wire core_reset;
 wire \scan_in_buffered[0] ;
 wire \scan_in_buffered[1] ;
 wire \scan_in_buffered[2] ;
 wire \scan_in_buffered[3] ;
 wire \scan_in_buffered[4] ;
 wire \scan_in_buffered[5] ;
 wire \scan_in_buffered[6] ;
 wire \scan_in_buffered[7] ;
 wire \scan_in_buffered[8] ;
 wire \scan_in_buffered[9] ;
 wire \scan_in_buffered[10] ;
 wire \scan_in_buffered[11] ;
 wire \scan_in_buffered[12] ;
 wire \scan_in_buffered[13] ;
 wire \scan_in_buffered[14] ;
 wire \scan_in_buffered[15] ;
 wire \scan_in_buffered[16] ;
 wire \scan_in_buffered[17] ;
 wire \scan_in_buffered[18] ;
 wire \scan_in_buffered[19] ;
 wire \scan_in_buffered[20] ;
 wire \scan_in_buffered[21] ;
 wire \scan_in_buffered[22] ;
 wire \scan_in_buffered[23] ;
 wire \scan_in_buffered[24] ;
 wire \scan_in_buffered[25] ;
 wire \scan_in_buffered[26] ;
 wire \scan_in_buffered[27] ;
 wire \scan_in_buffered[28] ;
 wire \scan_in_buffered[29] ;
 wire \scan_in_buffered[30] ;
 wire \scan_in_buffered[31] ;
 wire \scan_in_buffered[32] ;
 wire \scan_in_buffered[33] ;
 wire \scan_in_buffered[34] ;
 wire \scan_in_buffered[35] ;
 wire \slice_scan_out[0] ;
 wire \slice_scan_out[1] ;
 wire \slice_scan_out[2] ;
 wire \slice_scan_out[3] ;
 wire \slice_scan_out[4] ;
 wire \slice_scan_out[5] ;
 wire \slice_scan_out[6] ;
 wire \slice_scan_out[7] ;
 wire \slice_scan_out[8] ;
 wire \slice_scan_out[9] ;
 wire \slice_scan_out[10] ;
 wire \slice_scan_out[11] ;
 wire \slice_scan_out[12] ;
 wire \slice_scan_out[13] ;
 wire \slice_scan_out[14] ;
 wire \slice_scan_out[15] ;
 wire \slice_scan_out[16] ;
 wire \slice_scan_out[17] ;
 wire \slice_scan_out[18] ;
 wire \slice_scan_out[19] ;
 wire \slice_scan_out[20] ;
 wire \slice_scan_out[21] ;
 wire \slice_scan_out[22] ;
 wire \slice_scan_out[23] ;
 wire \slice_scan_out[24] ;
 wire \slice_scan_out[25] ;
 wire \slice_scan_out[26] ;
 wire \slice_scan_out[27] ;
 wire \slice_scan_out[28] ;
 wire \slice_scan_out[29] ;
 wire \slice_scan_out[30] ;
 wire \slice_scan_out[31] ;
 wire chain32_d0;
 wire chain32_q0;
 wire chain32_d1;
 wire chain32_q1;
 wire chain33_d0;
 wire chain33_q0;
 wire chain33_d1;
 wire chain33_q1;
 wire chain33_d2;
 wire chain33_q2;
 wire chain34_d0;
 wire chain34_q0;
 wire chain34_d1;
 wire chain34_q1;
 wire chain34_d2;
 wire chain34_q2;
 wire chain34_d3;
 wire chain34_q3;
 wire chain35_d0;
 wire chain35_q0;
 wire chain35_d1;
 wire chain35_q1;
 wire chain35_d2;
 wire chain35_q2;
 wire chain35_d3;
 wire chain35_q3;
 wire chain35_d4;
 wire chain35_q4;

 // Scan port buffers
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(\scan_in_buffered[0] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(\scan_in_buffered[1] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(\scan_in_buffered[2] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]),
    .Y(\scan_in_buffered[3] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]),
    .Y(\scan_in_buffered[4] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]),
    .Y(\scan_in_buffered[5] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]),
    .Y(\scan_in_buffered[6] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]),
    .Y(\scan_in_buffered[7] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_8 (.A(scan_in[8]),
    .Y(\scan_in_buffered[8] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_9 (.A(scan_in[9]),
    .Y(\scan_in_buffered[9] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_10 (.A(scan_in[10]),
    .Y(\scan_in_buffered[10] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_11 (.A(scan_in[11]),
    .Y(\scan_in_buffered[11] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_12 (.A(scan_in[12]),
    .Y(\scan_in_buffered[12] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_13 (.A(scan_in[13]),
    .Y(\scan_in_buffered[13] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_14 (.A(scan_in[14]),
    .Y(\scan_in_buffered[14] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_15 (.A(scan_in[15]),
    .Y(\scan_in_buffered[15] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_16 (.A(scan_in[16]),
    .Y(\scan_in_buffered[16] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_17 (.A(scan_in[17]),
    .Y(\scan_in_buffered[17] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_18 (.A(scan_in[18]),
    .Y(\scan_in_buffered[18] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_19 (.A(scan_in[19]),
    .Y(\scan_in_buffered[19] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_20 (.A(scan_in[20]),
    .Y(\scan_in_buffered[20] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_21 (.A(scan_in[21]),
    .Y(\scan_in_buffered[21] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_22 (.A(scan_in[22]),
    .Y(\scan_in_buffered[22] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_23 (.A(scan_in[23]),
    .Y(\scan_in_buffered[23] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_24 (.A(scan_in[24]),
    .Y(\scan_in_buffered[24] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_25 (.A(scan_in[25]),
    .Y(\scan_in_buffered[25] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_26 (.A(scan_in[26]),
    .Y(\scan_in_buffered[26] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_27 (.A(scan_in[27]),
    .Y(\scan_in_buffered[27] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_28 (.A(scan_in[28]),
    .Y(\scan_in_buffered[28] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_29 (.A(scan_in[29]),
    .Y(\scan_in_buffered[29] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_30 (.A(scan_in[30]),
    .Y(\scan_in_buffered[30] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_31 (.A(scan_in[31]),
    .Y(\scan_in_buffered[31] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_32 (.A(scan_in[32]),
    .Y(\scan_in_buffered[32] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_33 (.A(scan_in[33]),
    .Y(\scan_in_buffered[33] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_34 (.A(scan_in[34]),
    .Y(\scan_in_buffered[34] ));
 BUFx2_ASAP7_75t_L scan_in_buffer_35 (.A(scan_in[35]),
    .Y(\scan_in_buffered[35] ));

 // Core reset synchronizer, outside the chains
 TIEHIx1_ASAP7_75t_L reset_tie (.H(reset_high));
 DFFASRHQNx1_ASAP7_75t_L \u_sync_core_reset.stage_first_reg  (.CLK(clk),
    .D(reset_high),
    .QN(reset_first),
    .RESETN(rst_n),
    .SETN(reset_high));
 DFFASRHQNx1_ASAP7_75t_L \u_sync_core_reset.stage_second_reg  (.CLK(clk),
    .D(reset_first),
    .QN(reset_second),
    .RESETN(rst_n),
    .SETN(reset_high));
 INVx1_ASAP7_75t_R reset_inverter (.A(reset_second),
    .Y(core_reset));

 // Slice 0, tile chains 0 to 3
 mla_slice u_slice_0 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[3] ,
    \scan_in_buffered[2] ,
    \scan_in_buffered[1] ,
    \scan_in_buffered[0] }),
    .scan_out({\slice_scan_out[3] ,
    \slice_scan_out[2] ,
    \slice_scan_out[1] ,
    \slice_scan_out[0] }));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(scan_en_buffered),
    .B(\slice_scan_out[0] ),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(scan_en_buffered),
    .B(\slice_scan_out[1] ),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(scan_en_buffered),
    .B(\slice_scan_out[2] ),
    .Y(scan_out[2]));
 AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(scan_en_buffered),
    .B(\slice_scan_out[3] ),
    .Y(scan_out[3]));

 // Slice 1, tile chains 4 to 7
 mla_slice u_slice_1 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[7] ,
    \scan_in_buffered[6] ,
    \scan_in_buffered[5] ,
    \scan_in_buffered[4] }),
    .scan_out({\slice_scan_out[7] ,
    \slice_scan_out[6] ,
    \slice_scan_out[5] ,
    \slice_scan_out[4] }));
 AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(scan_en_buffered),
    .B(\slice_scan_out[4] ),
    .Y(scan_out[4]));
 AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(scan_en_buffered),
    .B(\slice_scan_out[5] ),
    .Y(scan_out[5]));
 AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(scan_en_buffered),
    .B(\slice_scan_out[6] ),
    .Y(scan_out[6]));
 AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(scan_en_buffered),
    .B(\slice_scan_out[7] ),
    .Y(scan_out[7]));

 // Slice 2, tile chains 8 to 11
 mla_slice u_slice_2 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[11] ,
    \scan_in_buffered[10] ,
    \scan_in_buffered[9] ,
    \scan_in_buffered[8] }),
    .scan_out({\slice_scan_out[11] ,
    \slice_scan_out[10] ,
    \slice_scan_out[9] ,
    \slice_scan_out[8] }));
 AND2x2_ASAP7_75t_R scan_out_gate_8 (.A(scan_en_buffered),
    .B(\slice_scan_out[8] ),
    .Y(scan_out[8]));
 AND2x2_ASAP7_75t_R scan_out_gate_9 (.A(scan_en_buffered),
    .B(\slice_scan_out[9] ),
    .Y(scan_out[9]));
 AND2x2_ASAP7_75t_R scan_out_gate_10 (.A(scan_en_buffered),
    .B(\slice_scan_out[10] ),
    .Y(scan_out[10]));
 AND2x2_ASAP7_75t_R scan_out_gate_11 (.A(scan_en_buffered),
    .B(\slice_scan_out[11] ),
    .Y(scan_out[11]));

 // Slice 3, tile chains 12 to 15
 mla_slice u_slice_3 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[15] ,
    \scan_in_buffered[14] ,
    \scan_in_buffered[13] ,
    \scan_in_buffered[12] }),
    .scan_out({\slice_scan_out[15] ,
    \slice_scan_out[14] ,
    \slice_scan_out[13] ,
    \slice_scan_out[12] }));
 AND2x2_ASAP7_75t_R scan_out_gate_12 (.A(scan_en_buffered),
    .B(\slice_scan_out[12] ),
    .Y(scan_out[12]));
 AND2x2_ASAP7_75t_R scan_out_gate_13 (.A(scan_en_buffered),
    .B(\slice_scan_out[13] ),
    .Y(scan_out[13]));
 AND2x2_ASAP7_75t_R scan_out_gate_14 (.A(scan_en_buffered),
    .B(\slice_scan_out[14] ),
    .Y(scan_out[14]));
 AND2x2_ASAP7_75t_R scan_out_gate_15 (.A(scan_en_buffered),
    .B(\slice_scan_out[15] ),
    .Y(scan_out[15]));

 // Slice 4, tile chains 16 to 19
 mla_slice u_slice_4 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[19] ,
    \scan_in_buffered[18] ,
    \scan_in_buffered[17] ,
    \scan_in_buffered[16] }),
    .scan_out({\slice_scan_out[19] ,
    \slice_scan_out[18] ,
    \slice_scan_out[17] ,
    \slice_scan_out[16] }));
 AND2x2_ASAP7_75t_R scan_out_gate_16 (.A(scan_en_buffered),
    .B(\slice_scan_out[16] ),
    .Y(scan_out[16]));
 AND2x2_ASAP7_75t_R scan_out_gate_17 (.A(scan_en_buffered),
    .B(\slice_scan_out[17] ),
    .Y(scan_out[17]));
 AND2x2_ASAP7_75t_R scan_out_gate_18 (.A(scan_en_buffered),
    .B(\slice_scan_out[18] ),
    .Y(scan_out[18]));
 AND2x2_ASAP7_75t_R scan_out_gate_19 (.A(scan_en_buffered),
    .B(\slice_scan_out[19] ),
    .Y(scan_out[19]));

 // Slice 5, tile chains 20 to 23
 mla_slice u_slice_5 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[23] ,
    \scan_in_buffered[22] ,
    \scan_in_buffered[21] ,
    \scan_in_buffered[20] }),
    .scan_out({\slice_scan_out[23] ,
    \slice_scan_out[22] ,
    \slice_scan_out[21] ,
    \slice_scan_out[20] }));
 AND2x2_ASAP7_75t_R scan_out_gate_20 (.A(scan_en_buffered),
    .B(\slice_scan_out[20] ),
    .Y(scan_out[20]));
 AND2x2_ASAP7_75t_R scan_out_gate_21 (.A(scan_en_buffered),
    .B(\slice_scan_out[21] ),
    .Y(scan_out[21]));
 AND2x2_ASAP7_75t_R scan_out_gate_22 (.A(scan_en_buffered),
    .B(\slice_scan_out[22] ),
    .Y(scan_out[22]));
 AND2x2_ASAP7_75t_R scan_out_gate_23 (.A(scan_en_buffered),
    .B(\slice_scan_out[23] ),
    .Y(scan_out[23]));

 // Slice 6, tile chains 24 to 27
 mla_slice u_slice_6 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[27] ,
    \scan_in_buffered[26] ,
    \scan_in_buffered[25] ,
    \scan_in_buffered[24] }),
    .scan_out({\slice_scan_out[27] ,
    \slice_scan_out[26] ,
    \slice_scan_out[25] ,
    \slice_scan_out[24] }));
 AND2x2_ASAP7_75t_R scan_out_gate_24 (.A(scan_en_buffered),
    .B(\slice_scan_out[24] ),
    .Y(scan_out[24]));
 AND2x2_ASAP7_75t_R scan_out_gate_25 (.A(scan_en_buffered),
    .B(\slice_scan_out[25] ),
    .Y(scan_out[25]));
 AND2x2_ASAP7_75t_R scan_out_gate_26 (.A(scan_en_buffered),
    .B(\slice_scan_out[26] ),
    .Y(scan_out[26]));
 AND2x2_ASAP7_75t_R scan_out_gate_27 (.A(scan_en_buffered),
    .B(\slice_scan_out[27] ),
    .Y(scan_out[27]));

 // Slice 7, tile chains 28 to 31
 mla_slice u_slice_7 (.clk(clk),
    .rst_n(core_reset),
    .scan_en(scan_en_buffered),
    .scan_in({\scan_in_buffered[31] ,
    \scan_in_buffered[30] ,
    \scan_in_buffered[29] ,
    \scan_in_buffered[28] }),
    .scan_out({\slice_scan_out[31] ,
    \slice_scan_out[30] ,
    \slice_scan_out[29] ,
    \slice_scan_out[28] }));
 AND2x2_ASAP7_75t_R scan_out_gate_28 (.A(scan_en_buffered),
    .B(\slice_scan_out[28] ),
    .Y(scan_out[28]));
 AND2x2_ASAP7_75t_R scan_out_gate_29 (.A(scan_en_buffered),
    .B(\slice_scan_out[29] ),
    .Y(scan_out[29]));
 AND2x2_ASAP7_75t_R scan_out_gate_30 (.A(scan_en_buffered),
    .B(\slice_scan_out[30] ),
    .Y(scan_out[30]));
 AND2x2_ASAP7_75t_R scan_out_gate_31 (.A(scan_en_buffered),
    .B(\slice_scan_out[31] ),
    .Y(scan_out[31]));

 // Chain 32 on mclk
 OR2x2_ASAP7_75t_R chain32_logic0 (.A(test_mode),
    .B(chain32_q0),
    .Y(chain32_d0));
 SDFHx1_ASAP7_75t_L \u_top.chain32.flop0_reg  (.CLK(mclk),
    .D(chain32_d0),
    .QN(chain32_q0),
    .SE(scan_en_buffered),
    .SI(\scan_in_buffered[32] ));
 OR2x2_ASAP7_75t_R chain32_logic1 (.A(test_mode),
    .B(chain32_q1),
    .Y(chain32_d1));
 SDFHx1_ASAP7_75t_L \u_top.chain32.flop1_reg  (.CLK(mclk),
    .D(chain32_d1),
    .QN(chain32_q1),
    .SE(scan_en_buffered),
    .SI(chain32_q0));
 assign scan_out[32] = chain32_q1;

 // Chain 33 on clk
 OR2x2_ASAP7_75t_R chain33_logic0 (.A(test_mode),
    .B(chain33_q0),
    .Y(chain33_d0));
 SDFHx1_ASAP7_75t_L \u_top.chain33.flop0_reg  (.CLK(clk),
    .D(chain33_d0),
    .QN(chain33_q0),
    .SE(scan_en_buffered),
    .SI(\scan_in_buffered[33] ));
 OR2x2_ASAP7_75t_R chain33_logic1 (.A(test_mode),
    .B(chain33_q1),
    .Y(chain33_d1));
 SDFHx1_ASAP7_75t_L \u_top.chain33.flop1_reg  (.CLK(clk),
    .D(chain33_d1),
    .QN(chain33_q1),
    .SE(scan_en_buffered),
    .SI(chain33_q0));
 OR2x2_ASAP7_75t_R chain33_logic2 (.A(test_mode),
    .B(chain33_q2),
    .Y(chain33_d2));
 SDFHx1_ASAP7_75t_L \u_top.chain33.flop2_reg  (.CLK(clk),
    .D(chain33_d2),
    .QN(chain33_q2),
    .SE(scan_en_buffered),
    .SI(chain33_q1));
 BUFx2_ASAP7_75t_R scan_out_buffer_33 (.A(chain33_q2),
    .Y(scan_out[33]));

 // Chain 34 on clk
 OR2x2_ASAP7_75t_R chain34_logic0 (.A(test_mode),
    .B(chain34_q0),
    .Y(chain34_d0));
 SDFHx1_ASAP7_75t_L \u_top.chain34.flop0_reg  (.CLK(clk),
    .D(chain34_d0),
    .QN(chain34_q0),
    .SE(scan_en_buffered),
    .SI(\scan_in_buffered[34] ));
 OR2x2_ASAP7_75t_R chain34_logic1 (.A(test_mode),
    .B(chain34_q1),
    .Y(chain34_d1));
 SDFHx1_ASAP7_75t_L \u_top.chain34.flop1_reg  (.CLK(clk),
    .D(chain34_d1),
    .QN(chain34_q1),
    .SE(scan_en_buffered),
    .SI(chain34_q0));
 OR2x2_ASAP7_75t_R chain34_logic2 (.A(test_mode),
    .B(chain34_q2),
    .Y(chain34_d2));
 SDFHx1_ASAP7_75t_L \u_top.chain34.flop2_reg  (.CLK(clk),
    .D(chain34_d2),
    .QN(chain34_q2),
    .SE(scan_en_buffered),
    .SI(chain34_q1));
 OR2x2_ASAP7_75t_R chain34_logic3 (.A(test_mode),
    .B(chain34_q3),
    .Y(chain34_d3));
 SDFHx1_ASAP7_75t_L \u_top.chain34.flop3_reg  (.CLK(clk),
    .D(chain34_d3),
    .QN(chain34_q3),
    .SE(scan_en_buffered),
    .SI(chain34_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer_34 (.A(chain34_q3),
    .Y(scan_out[34]));

 // Chain 35 on clk
 OR2x2_ASAP7_75t_R chain35_logic0 (.A(test_mode),
    .B(chain35_q0),
    .Y(chain35_d0));
 SDFHx1_ASAP7_75t_L \u_top.chain35.flop0_reg  (.CLK(clk),
    .D(chain35_d0),
    .QN(chain35_q0),
    .SE(scan_en_buffered),
    .SI(\scan_in_buffered[35] ));
 OR2x2_ASAP7_75t_R chain35_logic1 (.A(test_mode),
    .B(chain35_q1),
    .Y(chain35_d1));
 SDFHx1_ASAP7_75t_L \u_top.chain35.flop1_reg  (.CLK(clk),
    .D(chain35_d1),
    .QN(chain35_q1),
    .SE(scan_en_buffered),
    .SI(chain35_q0));
 OR2x2_ASAP7_75t_R chain35_logic2 (.A(test_mode),
    .B(chain35_q2),
    .Y(chain35_d2));
 SDFHx1_ASAP7_75t_L \u_top.chain35.flop2_reg  (.CLK(clk),
    .D(chain35_d2),
    .QN(chain35_q2),
    .SE(scan_en_buffered),
    .SI(chain35_q1));
 OR2x2_ASAP7_75t_R chain35_logic3 (.A(test_mode),
    .B(chain35_q3),
    .Y(chain35_d3));
 SDFHx1_ASAP7_75t_L \u_top.chain35.flop3_reg  (.CLK(clk),
    .D(chain35_d3),
    .QN(chain35_q3),
    .SE(scan_en_buffered),
    .SI(chain35_q2));
 OR2x2_ASAP7_75t_R chain35_logic4 (.A(test_mode),
    .B(chain35_q4),
    .Y(chain35_d4));
 SDFHx1_ASAP7_75t_L \u_top.chain35.flop4_reg  (.CLK(clk),
    .D(chain35_d4),
    .QN(chain35_q4),
    .SE(scan_en_buffered),
    .SI(chain35_q3));
 BUFx2_ASAP7_75t_R scan_out_buffer_35 (.A(chain35_q4),
    .Y(scan_out[35]));
endmodule
