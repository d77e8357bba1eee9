// Small scan tile

module rxbf_tile (clk,
    rst_n,
    scan_en,
    lane_data,
    psum_valid,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] lane_data;
 output psum_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_enable;
 wire gated_clk;
 wire low;
 wire \chain0.q0 ;
 wire \chain0.q1 ;
 wire \chain0.q1_buffered ;
 wire \chain0.q2 ;
 wire \chain0.q3 ;
 wire \chain0.q4 ;
 wire [3:0] chain1_q;
 wire chain1_q0_inverted;
 wire _0_;
 wire _1_;
 wire _2_;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 ICGx1_ASAP7_75t_R \chain1_gate.icg  (.CLK(clk),
    .ENA(lane_data[3]),
    .GCLK(gated_clk),
    .SE(scan_enable));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();

 SDFHx1_ASAP7_75t_R \chain0.f0$_DFF_P_  (.CLK(clk),
    .D(lane_data[0]),
    .QN(\chain0.q0 ),
    .SE(scan_enable),
    .SI(scan_in[0]));
 AND2x2_ASAP7_75t_R _3_ (.A(\chain0.q0 ),
    .B(lane_data[1]),
    .Y(_0_));
 SDFHx1_ASAP7_75t_R \chain0.f1$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(\chain0.q1 ),
    .SE(scan_enable),
    .SI(\chain0.q0 ));
 BUFx2_ASAP7_75t_R hold1 (.A(\chain0.q1 ),
    .Y(\chain0.q1_buffered ));
 SDFHx2_ASAP7_75t_R \chain0.f2$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(\chain0.q2 ),
    .SE(scan_enable),
    .SI(\chain0.q1_buffered ));
 NOR2x1_ASAP7_75t_R _4_ (.A(\chain0.q2 ),
    .B(\chain0.q1 ),
    .Y(_1_));
 SDFHx1_ASAP7_75t_L \chain0.f3$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .QN(\chain0.q3 ),
    .SE(scan_enable),
    .SI(\chain0.q2 ));
 SDFHx1_ASAP7_75t_SL \chain0.f4$_DFF_P_  (.CLK(clk),
    .D(\chain0.q3 ),
    .QN(\chain0.q4 ),
    .SE(scan_enable),
    .SI(\chain0.q3 ));
 BUFx2_ASAP7_75t_R output1 (.A(\chain0.q2 ),
    .Y(psum_valid));

 SDFHx1_ASAP7_75t_R \chain1.g0$_DFF_P_  (.CLK(gated_clk),
    .D(lane_data[2]),
    .QN(chain1_q[0]),
    .SE(scan_enable),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R _5_ (.A(chain1_q[0]),
    .Y(chain1_q0_inverted));
 SDFHx1_ASAP7_75t_R \chain1.g1$_DFF_P_  (.CLK(gated_clk),
    .D(chain1_q0_inverted),
    .QN(chain1_q[1]),
    .SE(scan_enable),
    .SI(chain1_q0_inverted));
 XOR2xp5_ASAP7_75t_R _6_ (.A(chain1_q[1]),
    .B(chain1_q[0]),
    .Y(_2_));
 SDFHx1_ASAP7_75t_R \chain1.g2$_DFF_P_  (.CLK(gated_clk),
    .D(_2_),
    .QN(chain1_q[2]),
    .SE(scan_enable),
    .SI(chain1_q[1]));
 SDFHx1_ASAP7_75t_R \chain1.g3$_DFF_P_  (.CLK(gated_clk),
    .D(rst_n),
    .QN(chain1_q[3]),
    .SE(scan_enable),
    .SI(chain1_q[2]));
 BUFx2_ASAP7_75t_R output0 (.A(chain1_q[3]),
    .Y(scan_out[1]));
 assign scan_out[0] = \chain0.q4 ;
endmodule
