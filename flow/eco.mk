# Timing ECO stages on the routed databases
#
# Each level's ECO reads the route stage's result (5_3_fillcell.odb, at the top after its clock
# balance, with 5_1_grt.sdc) and writes 5_route.odb and 5_route.sdc, the files that the final stage
# starts from. A rerun therefore always starts from the routed database, never from an earlier
# ECO's output. The top has a second round, which reads the first round's result from a folder of
# its own that only the first round writes. The tile's final stage chains its stamp on eco, the
# top's on eco2.

# The tile's ECO runs on eight threads beside the top's placement on four. The top's runs on the
# top's count, since each of its passes covers the whole top.
ECO_CORES := 8
ECO_TOP_CORES := $(TOP_BACKEND_CORES)
ECO_TILE = $(call backend,rxbf_tile,$(TILE_RTL),$(ECO_CORES))
ECO_TOP  = $(call backend,rxbf,$(TOP_RTL),$(ECO_TOP_CORES))

# Margins in ps, setup at the slow corner and hold at the fast one
ECO_TILE_MARGINS := RXBF_ECO_SETUP_MARGIN=2 RXBF_ECO_HOLD_MARGIN=5
ECO_TOP_MARGINS  := RXBF_ECO_SETUP_MARGIN=2 RXBF_ECO_HOLD_MARGIN=5

# Tile
$(eval $(call stage_hash,rxbf_tile,eco,$(TILE_DIR)/backend.mk $(LIB)/eco_route.tcl,route,$(ECO_TILE_MARGINS) $(ECO_CORES)))

$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.hash $(TILE_STAMPS)/route.done
	@echo "[flow] rxbf_tile: timing ECO on the routed database"
	$(ECO_TILE) run RUN_SCRIPT=$(LIB)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract RXBF_ECO_STEP=extract
	$(ECO_TILE) run RUN_SCRIPT=$(LIB)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco RXBF_ECO_STEP=repair $(ECO_TILE_MARGINS)
	touch $@

# Top
$(eval $(call stage_hash,rxbf,eco,$(TOP_DIR)/backend.mk $(TOP_DIR)/final.tcl $(TOP_DIR)/eco_top.tcl $(TOP_DIR)/balance.tcl $(TOP_DIR)/skew.tcl $(TOP_DIR)/strays.tcl $(TOP_DIR)/neighbours.tcl $(TOP_DIR)/legalise.tcl $(LIB)/eco_route.tcl,clock,$(ECO_TOP_MARGINS) $(ECO_TOP_CORES)))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/clock.done
	@echo "[flow] rxbf: timing ECO on the routed database"
	$(ECO_TOP) run RUN_SCRIPT=$(LIB)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract RXBF_ECO_STEP=extract
	rm -f $(TOP_RESULTS)/eco/eco.spef
	$(call access_list,$(TOP_RESULTS)/eco,$(TOP_STAMPS)/eco.hash)
	$(call access_seed,$(TOP_RESULTS)/eco,$(TOP_ECO_ACCESS_PINS))
	$(call access_retry,$(ECO_TOP) run RUN_SCRIPT=$(TOP_DIR)/eco_top.tcl RUN_LOG_NAME_STEM=5_4_eco RXBF_ECO_STEP=repair $(ECO_TOP_MARGINS),5_4_eco)
	$(call eco_second_inputs)
	touch $@

# The second round's folder: the first round's result, its constraints, and the extraction of its
# routed wires (of the round's input where the round changed nothing)
define eco_second_inputs
	rm -rf $(TOP_RESULTS)/eco2 && mkdir -p $(TOP_RESULTS)/eco2/eco
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/eco2/5_3_fillcell.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/eco2/5_1_grt.sdc
	cp $(TOP_RESULTS)/clock_period.txt $(TOP_RESULTS)/eco2/clock_period.txt
	if [ -f $(TOP_RESULTS)/eco/eco.spef ]; then spef=eco.spef; else spef=routed.spef; fi; \
		cp $(TOP_RESULTS)/eco/$$spef $(TOP_RESULTS)/eco2/eco/routed.spef
endef

# Second round at the top: hold and slew judged on the first round's extraction (eco_second.tcl).
# It runs in the folder eco2 and hands its result to the final stage as 5_route.odb.
$(eval $(call stage_hash,rxbf,eco2,$(TOP_DIR)/backend.mk $(TOP_DIR)/final.tcl $(TOP_DIR)/eco_second.tcl $(TOP_DIR)/eco_top.tcl $(TOP_DIR)/balance.tcl $(TOP_DIR)/skew.tcl $(TOP_DIR)/strays.tcl $(TOP_DIR)/neighbours.tcl $(TOP_DIR)/legalise.tcl $(LIB)/eco_route.tcl,eco,$(ECO_TOP_MARGINS) $(ECO_TOP_CORES)))

$(TOP_STAMPS)/eco2.done: $(TOP_STAMPS)/eco2.hash $(TOP_STAMPS)/eco.done
	@echo "[flow] rxbf: timing ECO, second round, on the first round's extraction"
	rm -f $(TOP_RESULTS)/eco2/5_route.odb
	$(call access_list,$(TOP_RESULTS)/eco2/eco,$(TOP_STAMPS)/eco2.hash)
	$(call access_seed,$(TOP_RESULTS)/eco2/eco,$(TOP_ECO_ACCESS_PINS))
	$(call access_retry,$(ECO_TOP) run RUN_SCRIPT=$(TOP_DIR)/eco_second.tcl RUN_LOG_NAME_STEM=5_4_eco2 RXBF_ECO_STEP=repair $(ECO_TOP_MARGINS) RESULTS_DIR=$(TOP_RESULTS)/eco2,5_4_eco2,$(TOP_RESULTS)/eco2)
	cp $(TOP_RESULTS)/eco2/5_route.odb $(TOP_RESULTS)/5_route.odb
	touch $@

.PHONY: eco-tile eco-top
eco-tile: $(TILE_STAMPS)/eco.done
eco-top: $(TOP_STAMPS)/eco2.done
