# ------------------------------------------------------------------
# eco_route.tcl  route, extraction and threshold swaps of the routed repair
# ------------------------------------------------------------------

# Second session of the routed repair stage (make eco). Reads the edited
# database that flow/eco.tcl wrote, routes the nets whose wires it took
# away, fills, extracts again, swaps thresholds on the extraction, and
# writes 5_4_eco.odb, which leakage recovery reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $::env(WS_FLOW_DIR)/eco_common.tcl
source $::env(WS_FLOW_DIR)/extract.tcl
source $::env(WS_FLOW_DIR)/same_layout.tcl
source $::env(WS_FLOW_DIR)/cfg_stage.tcl
source [file join $::env(RESULTS_DIR) 5_4_eco_state.tcl]

# Setup and hold left under the margin after the route are repaired by
# threshold swaps of the same layout, which keep the routing. A path under the margin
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


# ------------------------------------------------------------------
# Detailed routing, fill, supplies
# ------------------------------------------------------------------

# The route runs only when a net lost its wires: after a trim of the
# clk_cfg stage, a move of port buffers or a hold buffer. It then takes
# every signal wire off and routes the whole block again from the guides
# that the first session's incremental global route wrote. Routing only
# the changed nets on top of the kept wires walked the whole die as well,
# and on run K2 (13 hold buffers, 31 nets) it left 1,256 violations after
# its first pass and 1,227 halfway through the next, mostly M1 and M2
# spacing, where the block's own route had come down from 22,328 to
# 2,043 in the same passes.

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that no edit touched (run K1:
# u_regs.u_core.g_pilot[17].entry[3]'s SE pin, 20% into the first pass,
# over 70 um from the nearest new buffer). The nets so named, read from
# this session's log, are added to 5_4_eco_route_nets.txt and the session
# ends; the next one (Makefile, eco.done) takes their wires off before its
# first route. Run K2's routed repair came from such a second session, and
# routing again in the same session, after the error, is not used, so that
# a rebuild takes the same path.
set nets_file [file join $::env(RESULTS_DIR) 5_4_eco_route_nets.txt]

proc route_eco {route_args nets_file taken} {
  set block [ord::get_db_block]
  if {![catch {detailed_route {*}$route_args} message]} { return }
  if {![string match *DRT-1231* $message]} { error $message }

  set stream [open [file join $::env(LOG_DIR) 5_4_eco_route.log]]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} { error "eco: no pin in '$pin'" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && [$net getName] ni $taken && [$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
  if {![llength $names]} {
    error "eco: DRT-1231 again on nets whose wires were taken off ($taken)"
  }
  set stream [open $nets_file a]
  foreach name $names { puts $stream $name }
  close $stream
  error "eco: route stopped on DRT-1231, nets for the next session: [join $names { }]"
}

if {$eco_touched > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets taken off for the route"
  set taken {}
  if {[file exists $nets_file]} {
    set stream [open $nets_file]
    foreach name [split [string trim [read $stream]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name in $nets_file" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend taken $name
    }
    close $stream
    puts "eco: wires of [llength $taken] nets named by DRT-1231 in an earlier session taken off: [join $taken { }]"
  }
  read_guides $::env(RESULTS_DIR)/5_4_eco_edit.guide
  route_eco $route_args $nets_file $taken
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Without a new route, every net must keep the wires it had.
if {$eco_touched > 0} {
  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }
} elseif {[wired_nets] != $eco_wired_before} {
  error "eco: [wired_nets] nets with wires, $eco_wired_before before the repair"
}

# Without a new route the first session's extraction still holds and is
# read; after a route the block is extracted again.
if {$eco_touched > 0} {
  extract_both_corners [file join $::env(RESULTS_DIR) 5_eco_after.spef]
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_eco_before.spef]
  }
}

# The swaps come after incremental global routing, since under it a
# swapped cell's nets were routed again globally and lost their wires (run
# F3, 6 nets), and on the extraction, since the estimated parasitics of an
# ended global route gave no measurement (run F3: -489.7 ps of setup
# there, +4.6 ps on the extraction). A swap keeps the layout, so the
# extraction still holds after it.
foreach {side label} {max setup min hold} {
  set swaps [vt_fix $side 5.0]
  puts "eco: $swaps threshold swaps for $label"
}
set after [slack_summary repaired]

# The chain's gap on the new extraction, at both corners
set cfg_stage::shift 0.0
set gap_line [format "eco: clk_cfg gap on the final extraction SS %+.1f ps, FF %+.1f ps" \
  [cfg_stage::gap slow] [cfg_stage::gap fast]]
puts $gap_line

set report [open [file join $::env(REPORTS_DIR) 5_eco.txt] w]
puts $report "# Generated by flow/eco.tcl and flow/eco_route.tcl: slack with extracted parasitics, worst over both corners."
puts $report $eco_before
puts $report $after
puts $report "eco: $eco_hold_added hold buffers added, $eco_touched nets routed again"
puts $report $gap_line
close $report

clock_pins::check eco
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: wrote 5_4_eco.odb"
