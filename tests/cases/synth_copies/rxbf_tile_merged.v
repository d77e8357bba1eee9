/* Band select copies merged into one register, hand-written in the form of the tile's 1_2_yosys.v */

(* top =  1  *)
module rxbf_tile(clk, next_phase);
  input clk;
  wire clk;
  input [2:0] next_phase;
  wire [2:0] next_phase;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;

  (* keep = 32'b00000000000000000000000000000001 *)
  (* src = "rtl/tile_band.v:40.5-41.41" *)
  DFFHQNx1_ASAP7_75t_L \band.band_select[0]$_DFF_P_  (
    .CLK(clk),
    .D(next_phase[1]),
    .QN(_000_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  (* src = "rtl/tile_band.v:40.5-41.41" *)
  DFFHQNx1_ASAP7_75t_L \band.band_select[1]$_DFF_P_  (
    .CLK(clk),
    .D(next_phase[2]),
    .QN(_001_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  (* src = "rtl/tile_band.v:40.5-41.41" *)
  DFFHQNx1_ASAP7_75t_L \band.band_select[2]$_DFF_P_  (
    .CLK(clk),
    .D(next_phase[0]),
    .QN(_002_)
  );
  (* keep = 32'b00000000000000000000000000000001 *)
  (* src = "rtl/tile_band.v:40.5-41.41" *)
  DFFHQNx1_ASAP7_75t_L \band.band_select[3]$_DFF_P_  (
    .CLK(clk),
    .D(next_phase[0]),
    .QN(_003_)
  );
endmodule
