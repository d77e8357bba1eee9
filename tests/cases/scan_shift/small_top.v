// Small scan top with two tiles

module rxbf (clk,
    rst_n,
    scan_en,
    s_axis_tvalid,
    m_axis_tvalid,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input s_axis_tvalid;
 output m_axis_tvalid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire scan_enable;
 wire [1:0] tile0_scan_out;
 wire [1:0] tile1_scan_out;
 wire [1:0] tile_valid;
 wire [6:0] own_q;
 wire tile1_out1_inverted;

 BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 rxbf_tile tile0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_enable),
    .lane_data({s_axis_tvalid, 3'b000}),
    .psum_valid(tile_valid[0]),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({tile0_scan_out[1],
    tile0_scan_out[0]}));
 rxbf_tile tile1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_enable),
    .lane_data({own_q[0], s_axis_tvalid, 2'b01}),
    .psum_valid(tile_valid[1]),
    .scan_in(scan_in[3:2]),
    .scan_out(tile1_scan_out));
 OR2x2_ASAP7_75t_R _0_ (.A(tile_valid[0]),
    .B(tile_valid[1]),
    .Y(m_axis_tvalid));

 SDFHx1_ASAP7_75t_R \own0$_DFF_P_  (.CLK(clk),
    .D(tile_valid[0]),
    .QN(own_q[0]),
    .SE(scan_enable),
    .SI(tile0_scan_out[0]));
 SDFHx1_ASAP7_75t_R \own1$_DFF_P_  (.CLK(clk),
    .D(own_q[0]),
    .QN(own_q[1]),
    .SE(scan_enable),
    .SI(own_q[0]));
 SDFHx1_ASAP7_75t_R \own2$_DFF_P_  (.CLK(clk),
    .D(tile_valid[1]),
    .QN(own_q[2]),
    .SE(scan_enable),
    .SI(own_q[1]));
 SDFHx1_ASAP7_75t_R \own3$_DFF_P_  (.CLK(clk),
    .D(own_q[2]),
    .QN(own_q[3]),
    .SE(scan_enable),
    .SI(own_q[2]));
 SDFHx1_ASAP7_75t_R \own4$_DFF_P_  (.CLK(clk),
    .D(own_q[3]),
    .QN(own_q[4]),
    .SE(scan_enable),
    .SI(tile0_scan_out[1]));
 SDFHx1_ASAP7_75t_R \own5$_DFF_P_  (.CLK(clk),
    .D(own_q[4]),
    .QN(own_q[5]),
    .SE(scan_enable),
    .SI(tile1_scan_out[0]));
 INVx2_ASAP7_75t_R _1_ (.A(tile1_scan_out[1]),
    .Y(tile1_out1_inverted));
 SDFHx1_ASAP7_75t_R \own6$_DFF_P_  (.CLK(clk),
    .D(own_q[5]),
    .QN(own_q[6]),
    .SE(scan_enable),
    .SI(tile1_out1_inverted));
 assign scan_out[0] = own_q[3];
 assign scan_out[1] = own_q[4];
 assign scan_out[2] = own_q[5];
 assign scan_out[3] = own_q[6];
endmodule
