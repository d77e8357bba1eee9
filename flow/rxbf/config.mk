# rxbf

include $(dir $(DESIGN_CONFIG))synth.mk

# Floorplan
export RXBF_CORE_UTIL     = 0.52
export RXBF_ROUTED_AREA   = 6838
export RXBF_CORE_WIDTH    = 0
export RXBF_WIDTH_TCL     = $(RXBF_LEVEL_DIR)/size.tcl
export RXBF_STRIP         = 10.0
export RXBF_TILE_GAP      = 11.8
export RXBF_CHANNEL       = 8.0
export RXBF_NORTH         = 90.0
export RXBF_LOGIC_GAP     = 28.0
export RXBF_MACRO_KEEPOUT = 1.0
export RXBF_ASPECT_MIN    = 2.8
export RXBF_ASPECT_MAX    = 3.2
export RXBF_PIN_ORDER     = $(RXBF_LEVEL_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL  = $(RXBF_LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(RXBF_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(RXBF_LEVEL_DIR)/pins.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export RXBF_PIN_LAYER_H    = $(IO_PLACER_H)
export RXBF_PIN_LAYER_V    = $(IO_PLACER_V)

# Placement
export PLACE_DENSITY          = 0.60
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(RXBF_LEVEL_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL  = $(RXBF_ROOT)/flow/lib/place_repair.tcl
export RXBF_SCAN_BUFFER       = BUFx2_ASAP7_75t_L

# Plan figures held by scripts/flow_checks
export RXBF_TOP_LAYER    = M7
export RXBF_SUPPLY_LAYER = M9
export RXBF_SCAN_CHAINS  = 16
export RXBF_CHAIN_BLOCKS = 1
export RXBF_PIN_SIDES    = south {clk rst_n s_axis_* m_axis_*} north {scan_*}

# Die and core, derived after synthesis
-include $(WORK_HOME)/core.mk
