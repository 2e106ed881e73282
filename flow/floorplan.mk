# ------------------------------------------------------------------
# floorplan.mk  outline, pins, SRAMs and power grid of whipbird_sync
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Derived in the floorplan document from the placed cell area. West edge
# 1.2 times the north edge, the width a multiple of 1.35 um so that the
# core lands on whole sites and rows.
DIE_WIDTH   ?= 226.80
DIE_HEIGHT  := $(shell awk 'BEGIN { printf "%.3f", 1.2 * $(DIE_WIDTH) }')
CORE_INSET   = 1.62
CORE_RIGHT  := $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) - $(CORE_INSET) }')
CORE_TOP    := $(shell awk 'BEGIN { printf "%.3f", $(DIE_HEIGHT) - $(CORE_INSET) }')

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(CORE_RIGHT) $(CORE_TOP)

# ------------------------------------------------------------------
# Pins, SRAMs, taps and grid
# ------------------------------------------------------------------

# Pins are placed by the project's pin order, which also stops the flow's
# own pin placer.
export FOOTPRINT_TCL = $(PROJECT_DIR)/scripts/pin_order.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# M8 and M9 carry only power.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The flow's sizing pass at the floorplan times ideal clocks without wires.
# At 110,000 cells it took 12 minutes and moved WNS from -283 to -277 ps,
# so it is replaced by the plain buffer removal; setup is repaired after
# the clock tree.
export REMOVE_ABC_BUFFERS = 1
