# ------------------------------------------------------------------
# eco.tcl  timing repair on the routed database
# ------------------------------------------------------------------

# Run in the flow's environment (make eco). Reads the filled, routed
# database, times it with extracted parasitics, repairs setup and hold,
# and routes again only the nets whose pins changed. Writes 5_4_eco.odb,
# which leakage recovery reads; the stock route stage's own copy stays as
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

source $::env(WS_FLOW_DIR)/extract.tcl

extract_both_corners [file join $::env(RESULTS_DIR) 5_eco_before.spef]
set before [slack_summary routed]

# Every cell's master and place before any edit, so that the nets of new,
# resized and moved cells can be found afterwards. A threshold variant
# with the same footprint and pin shapes counts as the same cell. Global
# routing follows the edits from here on.
source $::env(WS_FLOW_DIR)/same_layout.tcl

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set wired_before [wired_nets]

array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# clk_cfg delay stage
# ------------------------------------------------------------------

# The stage was sized on estimated parasitics with the shift that run F2
# measured (cts.mk), and is trimmed again on the extraction here
# (flow/cfg_stage.tcl) when the SS gap is over 5 ps. Threshold swaps keep
# the routing and go first. Whole buffers and sizes follow only when the
# gap is still over 5 ps, at the cost of a detailed route. A removed buffer's input net is timed
# without wire until it is routed again below.
source $::env(WS_FLOW_DIR)/cfg_stage.tcl
set gap [cfg_stage::gap slow]
puts [format "eco: clk_cfg gap on the routed extraction SS %+.1f ps, FF %+.1f ps" $gap [cfg_stage::gap fast]]
if {abs($gap) > 5.0} {
  set gap [cfg_stage::trim {} [file join $::env(REPORTS_DIR) cfg_stage_eco_vt.txt] 0 0]
}
if {abs($gap) > 5.0} {
  cfg_stage::trim {} [file join $::env(REPORTS_DIR) cfg_stage_eco.txt] 1
}

# Port budgets count from the register nearest the mean arrival, chosen
# again on a trimmed tree. The SDC is read again only after a trim:
# reading it on top of the loaded one, whose reset-pin input delays count
# from reference pins, makes the flow SDC's unset_input_delay leave a
# reference to a deleted delay, and repair_design then stopped with a
# segmentation fault (run F3, twice, on 8 and on 4 threads).
if {abs($gap) > 5.0} {
  set ::clock_tree_built 1
  source $::env(WS_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Port buffers that repair moved away go back next to their pins.
source $::env(WS_FLOW_DIR)/port_buffers.tcl
set moved [port_buffers_to_pins 20]
puts "eco: $moved port buffers moved to their pins"
detailed_placement

# Setup and hold are repaired by threshold swaps of the same layout, which
# keep the routing. A repair that adds buffers needs a detailed route, and
# with the extraction loaded that took more memory than the machine has
# (run F3: killed at 49 GB in the first pass). A path under the margin
# gets the faster (setup) or slower (hold) twin of each logic cell on it,
# kept only while the other check at the cell's outputs stays over the
# margin.
proc pin_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && $value < $worst} { set worst $value }
  }
  return $worst
}

proc vt_fix {side margin} {
  set db [ord::get_db]
  if {$side eq "max"} {
    lassign {R L min} from to other
  } else {
    lassign {L R max} from to other
  }
  # Cells are collected first, since a swap invalidates the paths found.
  set cells {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
    }
  }
  set swaps 0
  foreach cell [dict values $cells] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    if {![regexp {^(.*_75t_)(L|R)$} [$master getName] -> base vt] || $vt ne $from} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set twin [$db findMaster "$base$to"]
    if {$twin eq "NULL" || ![same_layout $master $twin]} continue

    set outputs {}
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    $inst swapMaster $twin
    if {[pin_slack $outputs $other] < $margin} {
      $inst swapMaster $master
      continue
    }
    incr swaps
  }
  return $swaps
}


set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)]} {
    lassign $was($name) master location
    if {$location eq [$inst getLocation] && ($master eq [$inst getMaster] || [same_layout $master [$inst getMaster]])} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net_name $cfg_stage::changed_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} { dict set touched $net_name $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# The swaps come after incremental global routing has ended: under it, a
# swapped cell's nets were routed again globally and lost their wires
# (run F3, 6 nets).
foreach {side label} {max setup min hold} {
  set swaps [vt_fix $side 5.0]
  puts "eco: $swaps threshold swaps for $label"
}

# ------------------------------------------------------------------
# Detailed routing, fill, supplies
# ------------------------------------------------------------------

# The router walks the whole die even for a few nets (about an hour here),
# so it runs only when a net lost its wires, after a trim of the clk_cfg
# stage or a move of port buffers.

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Without a new route, every net must keep the wires it had.
if {[dict size $touched] > 0} {
  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }
} elseif {[wired_nets] != $wired_before} {
  error "eco: [wired_nets] nets with wires, $wired_before before the repair"
}

# Without a new route the first extraction still holds, but it is read
# again: once incremental global routing has ended, the timer's nets held
# estimated parasitics, and the slack read then was no measurement (run
# F3: -489.7 ps, against +4.6 ps from the next stage's fresh extraction).
if {[dict size $touched] > 0} {
  extract_both_corners [file join $::env(RESULTS_DIR) 5_eco_after.spef]
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_eco_before.spef]
  }
}
set after [slack_summary repaired]

# The chain's gap on the new extraction, at both corners
set cfg_stage::shift 0.0
set gap_line [format "eco: clk_cfg gap on the final extraction SS %+.1f ps, FF %+.1f ps" \
  [cfg_stage::gap slow] [cfg_stage::gap fast]]
puts $gap_line

set report [open [file join $::env(REPORTS_DIR) 5_eco.txt] w]
puts $report "# Generated by flow/eco.tcl: slack with extracted parasitics, worst over both corners."
puts $report $before
puts $report $after
puts $report "eco: [dict size $touched] nets routed again"
puts $report $gap_line
close $report

clock_pins::check eco
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: wrote 5_4_eco.odb"
