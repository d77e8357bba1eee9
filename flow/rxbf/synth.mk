# rxbf synthesis

export DESIGN_NAME     = rxbf
export DESIGN_NICKNAME = rxbf
export PLATFORM        = asap7

RXBF_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RXBF_ROOT
export RXBF_LEVEL_DIR = $(RXBF_ROOT)/flow/rxbf
RXBF_TILE_RESULTS ?= $(RXBF_ROOT)/build/flow/rxbf_tile/results/asap7/rxbf_tile/base

# Sources: the tile comes in as a hardened block
export VERILOG_FILES        ?= $(sort $(wildcard $(RXBF_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS  = $(RXBF_ROOT)/rtl
export SDC_FILE              = $(RXBF_ROOT)/constraints/rxbf.sdc
export RXBF_SDC              = $(SDC_FILE)

# Macros
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(RXBF_TILE_RESULTS)/rxbf_tile.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_RESULTS)/rxbf_tile_slow.lib

# Libraries and corners; the SRAM views are typical only and serve both corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_RESULTS)/rxbf_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(RXBF_TILE_RESULTS)/rxbf_tile_fast.lib

# Synthesis
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_HIERARCHICAL  = 0
