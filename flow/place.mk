# ------------------------------------------------------------------
# place.mk  placement settings of whipbird_sync
# ------------------------------------------------------------------

export PLACE_DENSITY = 0.50

# Supply pins of added cells and a short timing report. The flow's own
# reports time every stage at both corners, minutes each at this size.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export SKIP_REPORT_METRICS   = 1
