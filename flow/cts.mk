# ------------------------------------------------------------------
# cts.mk  scan chains, clock trees and repair of whipbird_sync
# ------------------------------------------------------------------

# The SRAM clock pins are taken off the net before the tree. After it, the
# SRAMs join the register tree, each clock pin gets its buffer, clk_cfg is
# balanced to clk_core from the pins, and the SDC is read again so that
# port budgets follow the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Margins over the sign-off corners for the flow's placement parasitics.
# SRAM inputs need about 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10

# The clk_cfg delay stage is sized on estimated parasitics, which do not
# see what routing does to the two trees. Run F2's routed extraction put
# clk_cfg 55.6 ps later against clk_core at SS than the estimate (34.0 ps
# at FF). The stage aims that much early plus 10 ps, so that the routed
# repair ends the trim with threshold swaps that keep the routing.
export WS_CFG_ROUTED_SHIFT = 65
