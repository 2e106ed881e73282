# ------------------------------------------------------------------
# eco_common.tcl  procedures of the routed repair stage's two sessions
# ------------------------------------------------------------------

# Sourced by flow/eco.tcl and flow/eco_route.tcl.

proc slack_summary {label} {
  set line [format "eco: %-8s setup %8.1f ps (tns %10.1f), hold %8.1f ps (tns %10.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $line
  return $line
}

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
