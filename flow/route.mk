# ------------------------------------------------------------------
# route.mk  routing, fill and final reports of whipbird_sync
# ------------------------------------------------------------------

# Signal routing stays on M2 to M7 (floorplan.mk); M8 and M9 carry power.

# The platform gives M8 and M9 no resistance, which stops the final IR
# analysis. They get the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl

# After the flow's global route and repair, the clk_cfg delay stage is
# trimmed to the clk_core tree on global-route parasitics.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
