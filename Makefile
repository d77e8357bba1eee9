# Cianjur-RXBF physical flow

FLOW_HOME ?= /opt/orfs/flow
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build/flow
NUM_CORES := 4

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

# The platform's list is replaced on the command line, where ORFS lets it stand.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TILE_RTL ?= $(sort $(ROOT)/rtl/rxbf_tile.v $(wildcard $(ROOT)/rtl/tile_*.v) $(ROOT)/rtl/clock_gate.v)
TOP_RTL  ?= $(sort $(filter-out $(ROOT)/rtl/rxbf_tile.v $(ROOT)/rtl/tile_%.v,$(wildcard $(ROOT)/rtl/*.v)))

LIB := $(ROOT)/flow/lib

# Each step runs its ORFS targets in order, so that make -j2 can build the top's front end beside
# the tile's back end without two targets of one step running at once.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	RXBF_ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	VERILOG_FILES='$(2)'

ORFS_TILE = $(call orfs,rxbf_tile,$(TILE_RTL))
ORFS_TOP  = $(call orfs,rxbf,$(TOP_RTL))

# From the clock tree on, each level reads its backend.mk (placement settings plus its own) and runs
# on BACKEND_CORES threads (the top on TOP_BACKEND_CORES). Results repeat at a fixed thread count,
# so the count is a stage input.
BACKEND_CORES := 8
backend = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/backend.mk WORK_HOME=$(BUILD)/$(1) \
	RXBF_ROOT=$(ROOT) NUM_CORES=$(or $(3),$(BACKEND_CORES)) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	VERILOG_FILES='$(2)'
# The top's detailed route is the longest stage of the flow, so the top runs on more threads.
TOP_BACKEND_CORES := 12
BACKEND_TILE = $(call backend,rxbf_tile,$(TILE_RTL))
BACKEND_TOP  = $(call backend,rxbf,$(TOP_RTL),$(TOP_BACKEND_CORES))

# Hand-off views: Liberty for each corner in a session of its own, LEF, GDS, netlist, SPEF and SDC.
# Arguments: flow command, results folder, views folder, design name, typical-corner Liberty files.
# The typical view serves sign-off's power and logic checks at the level above. Its cell list is
# expanded inside the flow, where the platform defines TC_NLDM_LIB_FILES.
define handoff
	rm -rf $(3) && mkdir -p $(3)
	$(1) run RUN_SCRIPT=$(LIB)/views.tcl RUN_LOG_NAME_STEM=7_views_slow RXBF_VIEW_CORNER=slow RXBF_VIEW_DIR=$(3)
	$(1) run RUN_SCRIPT=$(LIB)/views.tcl RUN_LOG_NAME_STEM=7_views_fast RXBF_VIEW_CORNER=fast RXBF_VIEW_DIR=$(3)
	$(1) run RUN_SCRIPT=$(LIB)/views.tcl RUN_LOG_NAME_STEM=7_views_typical RXBF_VIEW_CORNER=typical RXBF_VIEW_DIR=$(3) \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(5)'
	cp $(2)/6_final.gds $(3)/$(4).gds
	cp $(2)/6_final.v $(3)/$(4).v
	cp $(2)/6_final.spef $(3)/$(4).spef
	cp $(2)/6_final.sdc $(3)/$(4).sdc
endef

# Content stamps
#
# A stage's .hash file holds a digest of its inputs, its settings and the previous stage's digest.
# Arguments: level, stage, input files, previous stage, settings, stamps that must exist first.
# The file is rewritten only when the digest changes, so a stage reruns on a change of content and
# never on a date alone.
define stage_hash
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $(if $(4),$(BUILD)/$(1)/stamps/$(4).hash) $(if $(6),| $(6))
	@mkdir -p $$(@D)
	@{ sha256sum $(3) /dev/null; echo '$(5)'; $(if $(4),cat $(BUILD)/$(1)/stamps/$(4).hash;) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "[stamp] $(1) $(2): inputs changed"; fi
endef

SETTINGS = $(NUM_CORES) $(DONT_USE_CELLS) $(FLOW_HOME)

# Tile stages
TILE_DIR    := $(ROOT)/flow/rxbf_tile
TILE_STAMPS := $(BUILD)/rxbf_tile/stamps

$(eval $(call stage_hash,rxbf_tile,synth,$(TILE_RTL) $(ROOT)/rtl/rxbf_params.vh $(TILE_DIR)/synth.mk $(ROOT)/constraints/rxbf_tile.sdc,,$(SETTINGS) $(TILE_RTL)))
$(eval $(call stage_hash,rxbf_tile,floorplan,$(TILE_DIR)/config.mk $(TILE_DIR)/floorplan.tcl $(LIB)/core_size.tcl $(LIB)/scan.tcl,synth,))
$(eval $(call stage_hash,rxbf_tile,grid,$(TILE_DIR)/config.mk $(TILE_DIR)/columns.tcl $(TILE_DIR)/pdn.tcl $(TILE_DIR)/pins.tcl $(LIB)/pins.tcl,floorplan,))
$(eval $(call stage_hash,rxbf_tile,global_place,$(TILE_DIR)/config.mk $(TILE_DIR)/scan.tcl $(LIB)/scan.tcl,grid,))
$(eval $(call stage_hash,rxbf_tile,place,$(TILE_DIR)/config.mk $(LIB)/place_repair.tcl $(LIB)/timing_report.tcl,global_place,))
$(eval $(call stage_hash,rxbf_tile,cts,$(TILE_DIR)/config.mk $(TILE_DIR)/backend.mk $(TILE_DIR)/clock.tcl $(TILE_DIR)/eco.tcl,place,$(BACKEND_CORES)))

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.hash
	@echo "[flow] rxbf_tile: synthesis"
	$(ORFS_TILE) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.hash $(TILE_STAMPS)/synth.done
	@echo "[flow] rxbf_tile: core size, floorplan and scan swap"
	$(ORFS_TILE) run RUN_SCRIPT=$(LIB)/core_size.tcl RUN_LOG_NAME_STEM=1_4_core_size
	$(ORFS_TILE) do-2_1_floorplan do-2_floorplan.sdc
	touch $@

$(TILE_STAMPS)/grid.done: $(TILE_STAMPS)/grid.hash $(TILE_STAMPS)/floorplan.done
	@echo "[flow] rxbf_tile: taps, register columns, power grid and pins"
	$(ORFS_TILE) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	touch $@

$(TILE_STAMPS)/global_place.done: $(TILE_STAMPS)/global_place.hash $(TILE_STAMPS)/grid.done
	@echo "[flow] rxbf_tile: global placement"
	$(ORFS_TILE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.hash $(TILE_STAMPS)/global_place.done
	@echo "[flow] rxbf_tile: resizing and detailed placement"
	$(ORFS_TILE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_TILE) run RUN_SCRIPT=$(LIB)/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
		RXBF_STAGE_DB=3_place.odb
	touch $@

$(eval $(call stage_hash,rxbf_tile,grt,$(TILE_DIR)/backend.mk,cts,))
$(eval $(call stage_hash,rxbf_tile,route,$(TILE_DIR)/backend.mk,grt,))
$(eval $(call stage_hash,rxbf_tile,final,$(TILE_DIR)/backend.mk,eco,))

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.hash $(TILE_STAMPS)/place.done
	@echo "[flow] rxbf_tile: clock tree and repair"
	$(BACKEND_TILE) do-cts
	touch $@

$(TILE_STAMPS)/grt.done: $(TILE_STAMPS)/grt.hash $(TILE_STAMPS)/cts.done
	@echo "[flow] rxbf_tile: global routing and repair"
	$(BACKEND_TILE) do-5_1_grt
	$(BACKEND_TILE) run RUN_SCRIPT=$(LIB)/timing_report.tcl RUN_LOG_NAME_STEM=5_1_timing \
		RXBF_STAGE_DB=5_1_grt.odb
	touch $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.hash $(TILE_STAMPS)/grt.done
	@echo "[flow] rxbf_tile: detailed routing and fill cells"
	$(BACKEND_TILE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.hash $(TILE_STAMPS)/eco.done
	@echo "[flow] rxbf_tile: final database, parasitics, report and GDS"
	$(BACKEND_TILE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BACKEND_TILE) do-gds
	touch $@

# Hand-off views of the routed tile, one corner per session
TILE_VIEW_DIR := $(BUILD)/rxbf_tile/views
$(eval $(call stage_hash,rxbf_tile,views,$(LIB)/views.tcl $(LIB)/early_arcs.tcl $(ROOT)/constraints/rxbf_tile.sdc,final,))

$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.hash $(TILE_STAMPS)/final.done
	@echo "[flow] rxbf_tile: hand-off views"
	$(call handoff,$(BACKEND_TILE),$(TILE_RESULTS),$(TILE_VIEW_DIR),rxbf_tile,)
	touch $@

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile views-tile
synth-tile: $(TILE_STAMPS)/synth.done
floorplan-tile: $(TILE_STAMPS)/grid.done
place-tile: $(TILE_STAMPS)/place.done
cts-tile: $(TILE_STAMPS)/cts.done
grt-tile: $(TILE_STAMPS)/grt.done
route-tile: $(TILE_STAMPS)/route.done
final-tile: $(TILE_STAMPS)/final.done
views-tile: $(TILE_STAMPS)/views.done

# Tile views for the top, one corner per session
TILE_RESULTS := $(BUILD)/rxbf_tile/results/asap7/rxbf_tile/base
TILE_VIEW_DB ?= 3_place.odb

$(eval $(call stage_hash,rxbf_tile,abstract,$(LIB)/abstract.tcl $(LIB)/early_arcs.tcl $(ROOT)/constraints/rxbf_tile.sdc,place,$(TILE_VIEW_DB)))

$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.hash $(TILE_STAMPS)/place.done
	@echo "[flow] rxbf_tile: LEF and Liberty views from $(TILE_VIEW_DB)"
	$(ORFS_TILE) run RUN_SCRIPT=$(LIB)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow \
		RXBF_STAGE_DB=$(TILE_VIEW_DB) RXBF_VIEW_CORNER=slow
	$(ORFS_TILE) run RUN_SCRIPT=$(LIB)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast \
		RXBF_STAGE_DB=$(TILE_VIEW_DB) RXBF_VIEW_CORNER=fast
	touch $@

.PHONY: abstract-tile
abstract-tile: $(TILE_STAMPS)/abstract.done

# Top stages
#
# The top's database takes the tile's outline from its LEF, so the floorplan stage reads the
# synthesised netlist into a new database whenever the tile's views change.
TOP_DIR    := $(ROOT)/flow/rxbf
TOP_STAMPS := $(BUILD)/rxbf/stamps
TILE_VIEWS := $(TILE_RESULTS)/rxbf_tile.lef $(TILE_RESULTS)/rxbf_tile_slow.lib $(TILE_RESULTS)/rxbf_tile_fast.lib

$(eval $(call stage_hash,rxbf,synth,$(TOP_RTL) $(ROOT)/rtl/rxbf_params.vh $(TOP_DIR)/synth.mk $(ROOT)/constraints/rxbf.sdc,,$(SETTINGS) $(TOP_RTL)))
$(eval $(call stage_hash,rxbf,floorplan,$(TOP_DIR)/synth.mk $(TOP_DIR)/config.mk $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/size.tcl $(TILE_VIEWS) $(LIB)/core_size.tcl $(LIB)/scan.tcl,synth,,$(TILE_STAMPS)/abstract.done))
$(eval $(call stage_hash,rxbf,grid,$(TOP_DIR)/config.mk $(TOP_DIR)/macros.tcl $(TOP_DIR)/pdn.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/pin_order.txt $(LIB)/pins.tcl,floorplan,))
$(eval $(call stage_hash,rxbf,global_place,$(TOP_DIR)/config.mk $(TOP_DIR)/scan.tcl $(TOP_DIR)/feeders.tcl $(LIB)/scan.tcl,grid,))
$(eval $(call stage_hash,rxbf,place,$(TOP_DIR)/config.mk $(LIB)/place_repair.tcl $(LIB)/timing_report.tcl $(TOP_DIR)/legalise.tcl,global_place,))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash | $(TILE_STAMPS)/abstract.done
	@echo "[flow] rxbf: synthesis"
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	@echo "[flow] rxbf: core size, floorplan and scan swap"
	$(ORFS_TOP) do-1_synth
	$(ORFS_TOP) run RUN_SCRIPT=$(LIB)/core_size.tcl RUN_LOG_NAME_STEM=1_4_core_size
	$(ORFS_TOP) do-2_1_floorplan do-2_floorplan.sdc
	touch $@

$(TOP_STAMPS)/grid.done: $(TOP_STAMPS)/grid.hash $(TOP_STAMPS)/floorplan.done
	@echo "[flow] rxbf: macros, taps, power grid and pins"
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_DIR)/macros.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS_TOP) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	touch $@

$(TOP_STAMPS)/global_place.done: $(TOP_STAMPS)/global_place.hash $(TOP_STAMPS)/grid.done
	@echo "[flow] rxbf: global placement"
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/global_place.done
	@echo "[flow] rxbf: resizing and detailed placement"
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		PRE_DETAIL_PLACE_TCL=$(TOP_DIR)/legalise.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(LIB)/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing \
		RXBF_STAGE_DB=3_place.odb
	touch $@

# Top stages from the clock tree on read the routed tile's views
TOP_RESULTS   := $(BUILD)/rxbf/results/asap7/rxbf/base
TOP_VIEW_DIR  := $(BUILD)/rxbf/views
TOP_TYPICAL_MACRO_LIBS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) \
	$(TILE_VIEW_DIR)/rxbf_tile_typical.lib
# The tile's GDS carries its write date, so it is an input of the final stage only, where it is merged
TILE_FINAL    := $(TILE_VIEW_DIR)/rxbf_tile_slow.lib $(TILE_VIEW_DIR)/rxbf_tile_fast.lib

$(eval $(call stage_hash,rxbf,cts,$(TOP_DIR)/backend.mk $(TOP_DIR)/clock.tcl $(TOP_DIR)/eco.tcl $(TOP_DIR)/balance.tcl $(TILE_FINAL),place,$(TOP_BACKEND_CORES),$(TILE_STAMPS)/views.done))
$(eval $(call stage_hash,rxbf,grt,$(TOP_DIR)/backend.mk $(TOP_DIR)/grt_balance.tcl $(TOP_DIR)/balance.tcl $(TOP_DIR)/legalise.tcl,cts,))
$(eval $(call stage_hash,rxbf,route,$(TOP_DIR)/backend.mk,grt,))
$(eval $(call stage_hash,rxbf,clock,$(TOP_DIR)/backend.mk $(TOP_DIR)/eco_clock.tcl $(TOP_DIR)/balance.tcl $(TOP_DIR)/neighbours.tcl,route,))
$(eval $(call stage_hash,rxbf,final,$(TOP_DIR)/backend.mk $(TOP_DIR)/final.tcl $(TILE_VIEW_DIR)/rxbf_tile.gds,eco2,))
$(eval $(call stage_hash,rxbf,views,$(LIB)/views.tcl $(LIB)/early_arcs.tcl $(ROOT)/constraints/rxbf.sdc,final,))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done $(TILE_STAMPS)/views.done
	@echo "[flow] rxbf: clock tree and repair"
	$(BACKEND_TOP) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	@echo "[flow] rxbf: global routing and repair"
	$(BACKEND_TOP) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	@echo "[flow] rxbf: detailed routing and fill cells"
	$(BACKEND_TOP) do-5_2_route do-5_3_fillcell
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_3_routed.odb
	touch $@

# Run a step that routes an edited database, and where the router stops on a pin without access
# (DRT-1231), record the pin and run the step again with its net routed afresh, up to seven times.
# Arguments: the step's command, its log stem, and the step's results folder where it is not the
# level's own.
define access_retry
	for attempt in 1 2 3 4 5 6 7 8; do \
		if $(1); then break; fi; \
		pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/$(2).log | tail -1); \
		if [ -z "$$pin" ] || [ $$attempt -eq 8 ]; then exit 1; fi; \
		echo "[flow] rxbf: $(2) stopped on $$pin without access, attempt $$((attempt + 1))"; \
		echo "$$pin" >> $(or $(3),$(TOP_RESULTS))/eco/access_pins.txt; \
	done
endef

# Start a routing step's list of pins without access, unless the list was made by a run of the
# same stage with the same inputs: the step repeats exactly, so a rerun after a stop then goes on
# from the pins already found. Arguments: the list's folder and the stage's hash file.
define access_list
	mkdir -p $(1)
	cmp -s $(1)/access_pins.hash $(2) || rm -f $(1)/access_pins.txt
	cp $(2) $(1)/access_pins.hash
endef
TOP_LOGS := $(BUILD)/rxbf/logs/asap7/rxbf/base

# Start a fresh list with pins that a build of the same inputs stopped on, in the order found.
# Arguments: the list's folder and the pins.
define access_seed
	[ -s $(1)/access_pins.txt ] || printf '%s\n' $(foreach pin,$(2),'$(pin)') > $(1)/access_pins.txt
endef

# The clock stage and both ECO rounds of release 1.2's inputs stop on DRT-1231 at this scan-enable
# pin (top-8), so each of them lists it from the start.
TOP_ECO_ACCESS_PINS := rls_engine.control\[6\]\[17\]$$_DFF_P_/SE

# The clock stage of release 1.0's inputs stops on DRT-1231 at these scan-enable pins, once each
# (clean-3 and a rebuild from an empty build folder), and that of release 1.2's second layout at
# the last pin, a data pin (clean-7b). Listed from the start, the stage routes as its last attempt
# did, without reroutes of a quarter of an hour each.
TOP_CLOCK_ACCESS_PINS := rls_engine.u_even_re\[2\]\[17\]$$_DFFE_PP_/SE \
	rls_engine.u_odd_re\[0\]\[4\]$$_DFFE_PP_/SE \
	capture.error_banks\[1\].entries\[94\]$$_DFF_P_/SE \
	$(TOP_ECO_ACCESS_PINS) \
	status.shadow_word3\[15\]$$_DFF_P_/D

# The balance writes its result over 5_3_fillcell.odb, so it starts from the router's copy
$(TOP_STAMPS)/clock.done: $(TOP_STAMPS)/clock.hash $(TOP_STAMPS)/route.done
	@echo "[flow] rxbf: clock balance on the routed wires"
	cp $(TOP_RESULTS)/5_3_routed.odb $(TOP_RESULTS)/5_3_fillcell.odb
	$(call access_list,$(TOP_RESULTS)/eco,$(TOP_STAMPS)/clock.hash)
	$(call access_seed,$(TOP_RESULTS)/eco,$(TOP_CLOCK_ACCESS_PINS))
	$(BACKEND_TOP) run RUN_SCRIPT=$(TOP_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=5_3_clock_extract RXBF_ECO_STEP=extract
	$(call access_retry,$(BACKEND_TOP) run RUN_SCRIPT=$(TOP_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=5_3_clock RXBF_ECO_STEP=balance,5_3_clock)
	$(BACKEND_TOP) do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/eco2.done
	@echo "[flow] rxbf: final database, parasitics, report and GDS"
	$(BACKEND_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BACKEND_TOP) do-gds
	touch $@

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.hash $(TOP_STAMPS)/final.done
	@echo "[flow] rxbf: hand-off views"
	$(call handoff,$(BACKEND_TOP),$(TOP_RESULTS),$(TOP_VIEW_DIR),rxbf,$(TOP_TYPICAL_MACRO_LIBS))
	touch $@

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top clock-top final-top views-top views
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/grid.done
place-top: $(TOP_STAMPS)/place.done
cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
clock-top: $(TOP_STAMPS)/clock.done
final-top: $(TOP_STAMPS)/final.done
views-top: $(TOP_STAMPS)/views.done
views: $(TILE_STAMPS)/views.done $(TOP_STAMPS)/views.done

# Timing ECO after detailed routing (the tile's final stage starts from it)
include $(ROOT)/flow/eco.mk

# Flow checks
.PHONY: ci-flow ci-tile-stages ci-tile-checks floorplan-check floorplan-check-top
ci-flow: ci-tile-stages
	@$(MAKE) --no-print-directory ci-tile-checks

ci-tile-stages: $(TILE_STAMPS)/global_place.done

# ci-tile-checks names no stage, so CI can run it beside the make that places the tile. Two makes
# must never rewrite the same stamps at once.
ci-tile-checks:
	@test -f $(TILE_STAMPS)/global_place.done || { echo "no global placement of rxbf_tile: run make ci-flow"; exit 1; }
	@echo "[flow] rxbf_tile: flow checks at global placement"
	$(ORFS_TILE) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_func \
		RXBF_STAGE_DB=3_3_place_gp.odb SIGNOFF_MODE=func
	$(ORFS_TILE) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_shift \
		RXBF_STAGE_DB=3_3_place_gp.odb SIGNOFF_MODE=shift
	$(ORFS_TILE) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		RXBF_STAGE_DB=3_3_place_gp.odb

floorplan-check: $(TILE_STAMPS)/place.done
	$(ORFS_TILE) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		RXBF_STAGE_DB=3_place.odb
	if [ -f $(TOP_STAMPS)/place.done ]; then \
		$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
			RXBF_STAGE_DB=3_place.odb; \
	fi

# Check the top once its die is set, ahead of the grid and placement
floorplan-check-top: $(TOP_STAMPS)/floorplan.done
	$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/scripts/flow_checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check_2_1 \
		RXBF_STAGE_DB=2_1_floorplan.odb

# Count the copies of the lane broadcast, the resets and the band select that synthesis kept.
# These targets name no stage, so CI can run them beside a make that builds.
.PHONY: copies-tile copies-top
copies-tile:
	@test -f $(TILE_STAMPS)/synth.done || { echo "no synthesis of rxbf_tile: run make synth-tile"; exit 1; }
	python3 $(ROOT)/scripts/synth_copies/count.py rxbf_tile

copies-top:
	@test -f $(TOP_STAMPS)/synth.done || { echo "no synthesis of rxbf: run make synth-top"; exit 1; }
	python3 $(ROOT)/scripts/synth_copies/count.py rxbf

# Continuous integration: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of both levels from a clean checkout, with the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
