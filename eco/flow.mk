# Functional ECO of the top on the released layout

ECO_SRC      ?= $(ROOT)/build/eco/src
ECO_TOOLS    := $(ROOT)/eco
ECO_WORK     := $(BUILD)/rxbf_eco
ECO_STAMPS   := $(ECO_WORK)/stamps
ECO_RESULTS  := $(ECO_WORK)/results/asap7/rxbf/base
ECO_LOGS     := $(ECO_WORK)/logs/asap7/rxbf/base
ECO_VIEW_DIR := $(ECO_WORK)/views

# The patched sources come from eco-source. Set ECO_SOURCE_TARGET empty to use a copy of your own
# in ECO_SRC.
ECO_SOURCE_TARGET ?= eco-source

# The file rule of TOP_RTL on the patched copy. The list is expanded when a recipe runs, after
# eco-source has written the copy.
ECO_TOP_RTL = $(sort $(filter-out $(ECO_SRC)/rtl/rxbf_tile.v $(ECO_SRC)/rtl/tile_%.v,$(wildcard $(ECO_SRC)/rtl/*.v)))

# The ECO's router covers the whole top, so its sessions run on the top's count of threads, and
# results repeat at a fixed count. The sessions after it check, extract and time, and gain little
# from more threads (the final report took 6 minutes on three, 5 on twelve), so they run on three.
FUNCTION_ECO_CORES := $(TOP_BACKEND_CORES)
ECO_CHECK_CORES := 3
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(ECO_WORK) \
	RXBF_ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	VERILOG_FILES='$(ECO_TOP_RTL)' VERILOG_INCLUDE_DIRS=$(ECO_SRC)/rtl
backend_eco = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_DIR)/backend.mk WORK_HOME=$(ECO_WORK) \
	RXBF_ROOT=$(ROOT) NUM_CORES=$(1) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	VERILOG_FILES='$(ECO_TOP_RTL)'
BACKEND_ECO = $(call backend_eco,$(FUNCTION_ECO_CORES))
CHECK_ECO   = $(call backend_eco,$(ECO_CHECK_CORES))

# Synthesis of the patched top
$(eval $(call stage_hash,rxbf_eco,synth,$$(ECO_TOP_RTL) $(ECO_SRC)/rtl/rxbf_params.vh $(TOP_DIR)/synth.mk $(ROOT)/constraints/rxbf.sdc,,$(SETTINGS) $$(ECO_TOP_RTL),$(ECO_SOURCE_TARGET)))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	@echo "[flow] rxbf_eco: synthesis of the patched top"
	$(ORFS_ECO) do-yosys-canonicalize do-yosys
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

# Cones of the registers whose next state changes
#
# The patch changes the next state of these registers only, and the stage fails if the two
# netlists differ anywhere else.
ECO_REGISTERS := pass_control.pass_active
ECO_LEFS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) \
	$(TILE_RESULTS)/rxbf_tile.lef
ECO_LIBERTY   := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
ECO_CONES     := $(ECO_RESULTS)/eco/cones.txt

$(eval $(call stage_hash,rxbf_eco,cone,$(TOP_RESULTS)/1_2_yosys.v $(ECO_TOOLS)/cone.py $(ECO_LEFS) $(ECO_LIBERTY),synth,$(ECO_REGISTERS)))

$(ECO_STAMPS)/cone.done: $(ECO_STAMPS)/cone.hash $(ECO_STAMPS)/synth.done
	@echo "[flow] rxbf_eco: registers whose next state changes, and their new cones"
	mkdir -p $(dir $(ECO_CONES))
	$(PYTHON_EXE) $(ECO_TOOLS)/cone.py --release $(TOP_RESULTS)/1_2_yosys.v --patched $(ECO_RESULTS)/1_2_yosys.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --expect $(ECO_REGISTERS) --output $(ECO_CONES)
	touch $@

# Cones copied into the released database, placed and routed
#
# The stage starts from the release's final database and its extraction, and writes 6_1_fill.odb
# with the release's constraints as 5_route.sdc, which the final stage copies.
ECO_MARGINS := RXBF_ECO_SETUP_MARGIN=10 RXBF_ECO_HOLD_MARGIN=10
ECO_START   := $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef
ECO_SCRIPT   = run RUN_SCRIPT=$(ECO_TOOLS)/function.tcl RXBF_ECO_CONES=$(ECO_CONES) \
	RXBF_ECO_SPEF=$(TOP_RESULTS)/6_final.spef $(ECO_MARGINS)
ECO_RUN      = $(BACKEND_ECO) $(ECO_SCRIPT)

$(eval $(call stage_hash,rxbf_eco,edit,$(ECO_START) $(BUILD)/rxbf/core.mk $(ECO_TOOLS)/function.tcl $(TOP_DIR)/backend.mk $(TOP_DIR)/final.tcl $(TOP_DIR)/neighbours.tcl,cone,$(ECO_MARGINS) $(FUNCTION_ECO_CORES)))

# Run the routing session again where the router stops on a pin without access (DRT-1231), with
# that pin's net routed afresh, as the release's routing steps do (access_retry). Arguments: the
# session's command and its log stem.
define eco_access_retry
	for attempt in 1 2 3 4 5 6 7 8; do \
		if $(1); then break; fi; \
		pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/$(2).log | tail -1); \
		if [ -z "$$pin" ] || [ $$attempt -eq 8 ]; then exit 1; fi; \
		echo "[flow] rxbf_eco: $(2) stopped on $$pin without access, attempt $$((attempt + 1))"; \
		echo "$$pin" >> $(ECO_RESULTS)/eco/access_pins.txt; \
	done
endef

# The release's clock stage and timing ECO each stopped first on this pin, which keeps its access
# points through the edits, so its net is routed afresh from the start.
ECO_ACCESS_PINS := rls_engine.u_even_re\[2\]\[17\]$$_DFFE_PP_/SE

$(ECO_STAMPS)/edit.done: $(ECO_STAMPS)/edit.hash $(ECO_STAMPS)/cone.done
	@echo "[flow] rxbf_eco: cones copied into the released database, placed and routed"
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(BUILD)/rxbf/core.mk $(ECO_WORK)/core.mk
	ln -sf $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/release.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call access_list,$(ECO_RESULTS)/eco,$(ECO_STAMPS)/edit.hash)
	$(call access_seed,$(ECO_RESULTS)/eco,$(ECO_ACCESS_PINS))
	$(call eco_access_retry,$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_function RXBF_ECO_STEP=edit,5_4_function)
	rm -f $(ECO_RESULTS)/eco/routed.odb
	touch $@

# Released wires on the nets that the ECO leaves unchanged
#
# The router reworks pin connections of nets that no edit touched. The stage gives each such net
# its released wires back, keeps the router's where those would cross the ECO's routes, and checks
# the result in a session of its own. It starts from the router's result, kept as eco/routed.odb.
ECO_WIRES = $(CHECK_ECO) run RUN_SCRIPT=$(ECO_TOOLS)/wires.tcl RXBF_ECO_RELEASE_DB=$(TOP_RESULTS)/6_final.odb

$(eval $(call stage_hash,rxbf_eco,wires,$(ECO_TOOLS)/wires.tcl,edit,))

$(ECO_STAMPS)/wires.done: $(ECO_STAMPS)/wires.hash $(ECO_STAMPS)/edit.done
	@echo "[flow] rxbf_eco: released wires on the nets that the ECO leaves unchanged"
	[ -f $(ECO_RESULTS)/eco/routed.odb ] || cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco/routed.odb
	$(ECO_WIRES) RUN_LOG_NAME_STEM=5_5_wires RXBF_ECO_STEP=restore
	$(ECO_WIRES) RUN_LOG_NAME_STEM=5_5_wires_check RXBF_ECO_STEP=check
	touch $@

# Final database, parasitics, report and GDS of the ECO, and the new paths timed on its extraction
$(eval $(call stage_hash,rxbf_eco,final,$(TOP_DIR)/backend.mk $(TOP_DIR)/final.tcl $(TILE_VIEW_DIR)/rxbf_tile.gds,wires,))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash $(ECO_STAMPS)/wires.done
	@echo "[flow] rxbf_eco: final database, parasitics, report and GDS"
	$(CHECK_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(CHECK_ECO) do-gds
	$(CHECK_ECO) $(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_function_timing RXBF_ECO_STEP=timing
	touch $@

# Hand-off views of the ECO top
$(eval $(call stage_hash,rxbf_eco,views,$(LIB)/views.tcl $(ROOT)/constraints/rxbf.sdc,final,))

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.hash $(ECO_STAMPS)/final.done
	@echo "[flow] rxbf_eco: hand-off views"
	$(call handoff,$(CHECK_ECO),$(ECO_RESULTS),$(ECO_VIEW_DIR),rxbf,$(TOP_TYPICAL_MACRO_LIBS))
	touch $@

# eco-top is the release's timing ECO of the top (flow/eco.mk)
.PHONY: eco-cone eco-final eco-views
eco-cone: $(ECO_STAMPS)/cone.done
eco-final: $(ECO_STAMPS)/final.done
eco-views: $(ECO_STAMPS)/views.done
