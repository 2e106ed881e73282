# ------------------------------------------------------------------
# report_stage_paths.tcl  worst paths and slew of a global route
# ------------------------------------------------------------------

# Run inside the flow, for example
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run \
#     RUN_SCRIPT=$PWD/scripts/report_stage_paths.tcl RUN_LOG_NAME_STEM=stage_paths
# on the flow's 5_1_grt.odb, timed at both corners on global-route parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
