# rxbf_tile

include $(dir $(DESIGN_CONFIG))synth.mk

# Floorplan
export RXBF_CORE_WIDTH   = 69.876
export RXBF_CORE_UTIL    = 0.58
export RXBF_ROUTED_AREA  = 4262
export POST_FLOORPLAN_TCL = $(RXBF_LEVEL_DIR)/floorplan.tcl
export PDN_TCL            = $(RXBF_LEVEL_DIR)/pdn.tcl
export POST_TAPCELL_TCL   = $(RXBF_LEVEL_DIR)/columns.tcl
export POST_PDN_TCL       = $(RXBF_LEVEL_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export RXBF_PIN_LAYER_H   = $(IO_PLACER_H)
export RXBF_PIN_LAYER_V   = $(IO_PLACER_V)

# Placement
export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RXBF_LEVEL_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(RXBF_ROOT)/flow/lib/place_repair.tcl
export RXBF_SCAN_BUFFER      = BUFx2_ASAP7_75t_L

# Clock tree and repair
export PRE_CTS_TCL            = $(RXBF_LEVEL_DIR)/clock.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RXBF_LEVEL_DIR)/eco.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Die and core, derived after synthesis
-include $(WORK_HOME)/core.mk

# Plan figures held by scripts/flow_checks
export RXBF_TOP_LAYER     = M5
export RXBF_SUPPLY_LAYER  = M5
export RXBF_MACRO_KEEPOUT = 0
export RXBF_SCAN_CHAINS   = 2
export RXBF_CHAIN_BLOCKS  = 0
export RXBF_PIN_SIDES     = south {clk rst_n lane_* psum_*} north {tile_id* coef_* cal_* scan_*} west {halo_west_*} east {halo_east_*}
