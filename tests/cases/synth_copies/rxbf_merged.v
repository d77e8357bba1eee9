/* Lane copies merged into lane 7, hand-written in the form of the top's 1_2_yosys.v */

(* top =  1  *)
module rxbf(clk, rst_n, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tdata);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input s_axis_tvalid;
  wire s_axis_tvalid;
  input s_axis_tlast;
  wire s_axis_tlast;
  input [1:0] s_axis_tuser;
  wire [1:0] s_axis_tuser;
  input [1:0] s_axis_tdata;
  wire [1:0] s_axis_tdata;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire [19:0] \tone_reference.reference ;
  wire \reset_distribution.synchronised_reset_n ;

  (* src = "rtl/top_lane_feeder.v:24.5-26.8" *)
  DFFHQNx1_ASAP7_75t_R \lanes[0].feeder.pin_data[0]$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tdata[0]),
    .QN(_000_)
  );
  (* src = "rtl/top_lane_feeder.v:24.5-26.8" *)
  DFFHQNx1_ASAP7_75t_R \lanes[0].feeder.pin_data[1]$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tdata[1]),
    .QN(_001_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  (* src = "rtl/top_lane_feeder.v:31.5-38.8" *)
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.lane_kind[0]$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tuser[0]),
    .QN(_002_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.lane_kind[1]$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tuser[1]),
    .QN(_003_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.lane_last$_DFF_P_  (
    .CLK(clk),
    .D(s_axis_tlast),
    .QN(_004_)
  );
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[0]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [0]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[1]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [1]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[2]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [2]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[3]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [3]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[4]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [4]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[5]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [5]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[6]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [6]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[7]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [7]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[8]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [8]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[9]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [9]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[10]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [10]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[11]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [11]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[12]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [12]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[13]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [13]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[14]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [14]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[15]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [15]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[16]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [16]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[17]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [17]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[18]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [18]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.cal_reference[19]$_DFF_P_  (.CLK(clk), .D(\tone_reference.reference [19]), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.tile_reset_n$_DFF_P_  (.CLK(clk), .D(\reset_distribution.synchronised_reset_n ), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.lane_valid$_SDFF_PN0_  (.CLK(clk), .D(s_axis_tvalid), .QN());
  DFFHQNx1_ASAP7_75t_R \lanes[7].feeder.lane_commit$_SDFF_PN0_  (.CLK(clk), .D(s_axis_tvalid), .QN());
  INVx1_ASAP7_75t_R _006_ (
    .A(_000_),
    .Y(_005_)
  );
endmodule
