# ------------------------------------------------------------------
# config.mk  ORFS settings of the whipbird_sync block
# ------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export PLATFORM    = asap7
export DESIGN_NAME = whipbird_sync

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/flow.sdc
export WS_CONSTRAINTS     = $(PROJECT_DIR)/constraints
export WS_FLOW_SDC        = $(SDC_FILE)
export WS_FLOW_DIR        = $(FLOW_DIR)

export SRAM_MASTERS    = fakeram7_2048x39 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

# LVT first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT

# Synthesis maps at SS; repair sees SS and FF together.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so it is overridden here. Yosys
# maps every flop to DFFHQx4, which has no scan twin, unless it is barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Flat, with the generic ABC pass off and no full-adder map, so adders
# reach the final mapping as Kogge-Stone carry trees, not FA/HA chains.
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
# ABC_AREA selects abc_area.script, which maps with the clock period as
# its delay target (map -B, then buffering and sizing). The speed script's
# structural passes rebuilt every adder as a ripple of MAJ cells, which
# left the placed block 250 to 320 ps short.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 941

# Register arrays become flops per element as soon as the RTL is read,
# so that each keeps the RTL's name (flow/canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl

# The largest inferred array is the 256 x 26 sine and cosine table, a
# constant that maps to logic. Register files above this stay an error.
export SYNTH_MEMORY_MAX_BITS = 8192

# Flops become scan flops straight after synthesis, so every later stage
# times and sizes the scan netlist.
export POST_SYNTH_TCL = $(FLOW_DIR)/post_synth.tcl

# ------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------

# One file a stage, so that a change reruns that stage and the later ones.
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
