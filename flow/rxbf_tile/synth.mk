# rxbf_tile synthesis

export DESIGN_NAME     = rxbf_tile
export DESIGN_NICKNAME = rxbf_tile
export PLATFORM        = asap7

RXBF_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RXBF_ROOT
export RXBF_LEVEL_DIR = $(RXBF_ROOT)/flow/rxbf_tile

# Sources
export VERILOG_FILES        ?= $(sort $(wildcard $(RXBF_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS  = $(RXBF_ROOT)/rtl
export SDC_FILE              = $(RXBF_ROOT)/constraints/rxbf_tile.sdc
export RXBF_SDC              = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_HIERARCHICAL  = 0

