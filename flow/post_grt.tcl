# ------------------------------------------------------------------
# post_grt.tcl  clk_cfg delay stage trimmed on global-route parasitics
# ------------------------------------------------------------------

# The flow's global route and repair are done and the parasitics are the
# global route's. The stage's buffers swap between LVT and RVT of the same
# cell where that narrows the gap to clk_core (flow/cfg_stage.tcl). The
# footprint stays, so the routing guides already written still hold.
# Whole buffers are left to the routed repair stage.
source $::env(WS_FLOW_DIR)/cfg_stage.tcl
cfg_stage::trim {} $::env(REPORTS_DIR)/cfg_stage_grt.txt 0 0
