# ------------------------------------------------------------------
# eco.tcl  timing repair on the routed database
# ------------------------------------------------------------------

# First session of the routed repair stage (make eco). Reads the filled,
# routed database, times it with extracted parasitics, trims the clk_cfg
# delay stage, puts port buffers back at their pins and adds hold buffers,
# and takes the wires off the nets whose pins changed. Writes
# 5_4_eco_edit.odb for flow/eco_route.tcl, which routes those nets and
# writes 5_4_eco.odb; the stock route stage's own copy stays as
# 5_3_fillcell.odb, so a second round starts from the same point.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $::env(WS_FLOW_DIR)/eco_common.tcl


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

set wired_before [wired_nets]

array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}

# ------------------------------------------------------------------
# clk_cfg delay stage
# ------------------------------------------------------------------

# The stage was sized on estimated parasitics with the shift that run F2
# measured (cts.mk), and is trimmed again on the extraction here
# (flow/cfg_stage.tcl) when the SS gap is over 5 ps. Threshold swaps keep
# the routing and go first, before incremental global routing starts:
# under it, the swapped buffers' nets were routed again globally and lost
# their wires (run K1: the stage's 8 buffers, 9 nets). Whole buffers and
# sizes follow only when the gap is still over 5 ps, at the cost of a
# detailed route. A removed buffer's input net is timed without wire until
# flow/eco_route.tcl routes it again.
source $::env(WS_FLOW_DIR)/cfg_stage.tcl
set gap [cfg_stage::gap slow]
puts [format "eco: clk_cfg gap on the routed extraction SS %+.1f ps, FF %+.1f ps" $gap [cfg_stage::gap fast]]
if {abs($gap) > 5.0} {
  set gap [cfg_stage::trim {} [file join $::env(REPORTS_DIR) cfg_stage_eco_vt.txt] 0 0]
}

remove_fillers
global_route -start_incremental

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

# Hold misses that no threshold swap can mend get delay buffers. In K1
# the four misses (-9.2 ps at SS) ran from scan_in ports through their
# RVT port buffers straight to the chain heads' SI pins, with no LVT cell
# to swap. Each endpoint under the margin gets one BUFx2_ASAP7_75t_R in
# front of it, placed at its register. One round only: the net that a
# buffer splits loses its extracted wire in the timer, so a second round
# reads no measurement (K1's first try of this stage: +0.6 ps before the
# buffer, -30.7 ps after it). Threshold swaps on the new extraction in
# flow/eco_route.tcl take what is left. An endpoint whose setup slack is
# under 50 ps gets none and stays in the log.
proc hold_buffers {margin limit rounds} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count $limit -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {![dict size $ends]} break
    if {[dict size $ends] >= $limit} {
      error "eco: [dict size $ends] hold endpoints under $margin ps, the limit is $limit"
    }
    dict for {name slack} $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts [format "eco: hold %-50s %+6.1f ps, a port, no buffer" $name $slack]
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 50.0} {
        puts [format "eco: hold %-50s %+6.1f ps, setup %s ps, no buffer" $name $slack $setup]
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set buffer eco_hold_$added
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      puts [format "eco: hold %-50s %+6.1f ps, round %d, buffer added" $name $slack $round]
      incr added
    }
  }
  return $added
}
set hold_added [hold_buffers 5.0 100 1]
puts "eco: $hold_added hold buffers added"
detailed_placement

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

# ------------------------------------------------------------------
# Hand-over to the route session
# ------------------------------------------------------------------

# The detailed route, the new extraction and the threshold swaps run in a
# session of their own (flow/eco_route.tcl), which holds no extraction
# while it routes: routing in this one, with the extraction loaded, took
# more memory than the machine has (run F3: killed at 49 GB in the first
# pass).
write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_guides $::env(RESULTS_DIR)/5_4_eco_edit.guide
write_sdc $::env(RESULTS_DIR)/5_4_eco_edit.sdc
set state [open [file join $::env(RESULTS_DIR) 5_4_eco_state.tcl] w]
puts $state "# Generated by flow/eco.tcl for flow/eco_route.tcl"
puts $state [list set eco_touched [dict size $touched]]
puts $state [list set eco_wired_before $wired_before]
puts $state [list set eco_before $before]
puts $state [list set eco_hold_added $hold_added]
close $state
puts "eco: wrote 5_4_eco_edit.odb"
