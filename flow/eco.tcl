# ------------------------------------------------------------------
# eco.tcl  timing repair on the routed database
# ------------------------------------------------------------------

# Run in the flow's environment (make eco). Reads the filled, routed
# database, times it with extracted parasitics, repairs setup and hold,
# and routes again only the nets whose pins changed. Writes 5_route.odb,
# which the final stage reads; the stock route stage's own copy stays as
# 5_3_fillcell.odb, so a second round starts from the same point.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc slack_summary {label} {
  set line [format "eco: %-8s setup %8.1f ps (tns %10.1f), hold %8.1f ps (tns %10.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $line
  return $line
}

# ------------------------------------------------------------------
# Timing of the routed database
# ------------------------------------------------------------------

# One extraction serves both corners. Read back per corner, since the
# extracted values land on one corner only and the other would be timed
# without wires.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

extract_both_corners [file join $::env(RESULTS_DIR) 5_eco_before.spef]
set before [slack_summary routed]

set setup_ok [expr {[sta::worst_slack_cmd max] >= 0.0}]
set hold_ok  [expr {[sta::worst_slack_cmd min] >= 0.0}]
if {$setup_ok && $hold_ok} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_route.odb
  return
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Every cell's master and place before repair, so that the nets of new,
# resized and moved cells can be found afterwards.
array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Port buffers go next to their pins. Placement pulls a port's buffer
# towards its loads, which leaves the pin to drive a long wire that repair
# cannot buffer (pri_valid to u_acq.det_count).
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk_core clk_cfg}} continue
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$buffer getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($bx - $px) + abs($by - $py) < 20 * $dbu} continue
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min($px, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($py, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  incr moved
}
puts "eco: $moved port buffers moved to their pins"
detailed_placement

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup_margin 5 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists was($name)] && $was($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# ------------------------------------------------------------------
# Detailed routing, fill, supplies
# ------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

extract_both_corners [file join $::env(RESULTS_DIR) 5_eco_after.spef]
set after [slack_summary repaired]

set report [open [file join $::env(REPORTS_DIR) 5_eco.txt] w]
puts $report "# Generated by flow/eco.tcl: slack with extracted parasitics, worst over both corners."
puts $report $before
puts $report $after
puts $report "eco: [dict size $touched] nets routed again"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
