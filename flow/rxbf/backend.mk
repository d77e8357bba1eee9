# rxbf: clock tree, routing and finishing
#
# The make stages from the clock tree on read this file, which adds to the placement settings and
# changes only the slew margin, so that a change here reruns only the stages after placement.

include $(dir $(DESIGN_CONFIG))config.mk

# The tile views from the routed tile replace the placement views from here on
RXBF_TILE_VIEWS = $(RXBF_ROOT)/build/flow/rxbf_tile/views
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_VIEWS)/rxbf_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_VIEWS)/rxbf_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_VIEWS)/rxbf_tile_fast.lib
export ADDITIONAL_GDS  = $(RXBF_TILE_VIEWS)/rxbf_tile.gds

# Clock tree and repair
export PRE_CTS_TCL            = $(RXBF_LEVEL_DIR)/clock.tcl
export RXBF_TILE_VIEW_SLOW    = $(RXBF_TILE_VIEWS)/rxbf_tile_slow.lib
export RXBF_CLOCK_TRUNK       = BUFx24_ASAP7_75t_L
export RXBF_CLOCK_REPEAT      = 100
export RXBF_CLOCK_PAD         = BUFx4_ASAP7_75t_L
export RXBF_CLOCK_PAD_DELAY   = 38
export RXBF_CLOCK_CLUSTER     = 180
export RXBF_SRAM_EARLY        = 50
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RXBF_LEVEL_DIR)/eco.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 10
# Setup repair at global routing took out a buffer of the scan enable's tree under lanes[7].feeder
# (RSZ-0059, "Removed 1 buffers"): its 24 loads joined the net above, 85 um long, whose slew was
# 334 ps on the global routes and 338.8 ps at sign-off, against 320 ps, and no later step repairs
# slew (top-route-3b). Timing repair here keeps the buffers that the design repair placed.
export SKIP_BUFFER_REMOVAL    = 1

# Global routing
#
# The clock is balanced again on global routes before the stage routes and after its repair
# (grt_balance.tcl), and clock pins over RXBF_CLOCK_SLEW_FIX ps at the slow corner are split off
# onto a buffer of their own.
export PRE_GLOBAL_ROUTE_TCL    = $(RXBF_LEVEL_DIR)/grt_balance.tcl
export POST_GLOBAL_ROUTE_TCL   = $(RXBF_LEVEL_DIR)/grt_balance.tcl
export RXBF_CLOCK_SLEW_FIX     = 55
export RXBF_CLOCK_SPLIT        = BUFx12f_ASAP7_75t_L
export RXBF_NORTH_LATE         = 15
#
# Slews read at most 240 ps on the estimates came out at up to 350 ps after extraction on the scan
# enable tree (top-route-2a), so the repair from the tree on keeps 40% below the limit.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN             = 40

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1

# Final report: M8 and M9 carry only the supply mesh
export PRE_FINAL_REPORT_TCL = $(RXBF_LEVEL_DIR)/final.tcl
