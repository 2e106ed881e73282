# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, pin buffers, clk_cfg balance, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Each SRAM, or the gate in front of it, takes the leaf net of its clock's
# tree whose driver is nearest its clock pin. A leaf drives registers or
# clock gates, and gated branches are not entered.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set has_flop 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(SDFH|ICG)} $name]} {
        set has_flop 1
      } elseif {[regexp {^(BUF|CLKBUF)} $name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    if {$has_flop} { lappend leaves $current }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net]
  if {$property eq "NULL"} continue
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
  } else {
    set iterm [$inst findITerm CLK]
  }
  if {[$iterm getNet] ne "NULL"} continue
  set inst_name [$inst getName]
  set net_name  [$property getValue]
  set root  [$block findNet $net_name]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net of $net_name for $inst_name"
  }
  $iterm connect $best
  puts [format "post_cts: %s clock on %s, driver %.1f um away" $inst_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]

  # An SRAM's gate drives the macro's clock pin alone, outside the tree
  # builder's repair. ICGx1 gave it 390 ps of slew against the 320 ps
  # limit at global route, so the gate takes the x4 size of its flavour.
  set master [$inst getMaster]
  if {[regsub {^ICGx[0-9]+_} [$master getName] ICGx4_ strong_name]} {
    set strong [[ord::get_db] findMaster $strong_name]
    if {$strong eq "NULL"} {
      error "post_cts: no master $strong_name for $inst_name"
    }
    $inst swapMaster $strong
    puts "post_cts: $inst_name sized to $strong_name"
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    error "post_cts: [$inst getName] has no clock"
  }
}

# ------------------------------------------------------------------
# Clock pin buffers
# ------------------------------------------------------------------

# Each clock port gets one buffer at its pin, in front of its built tree
# (flow/clock_pins.tcl). Put in before the tree, the buffer left the tree
# builder cloning no clock gates and adding 160 delay buffers against 82,
# and the clk_core tree came out 130 ps slower. insert_buffer appends a
# number to the names that it is given, so the buffer and its net are
# renamed. It also refuses the parasitics that the SRAM connections above
# left stale (EST-0104), so they are estimated again first. Supply pins
# are connected before dont_touch, since global_connect skips such cells.
source $::env(WS_FLOW_DIR)/cfg_stage.tcl
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock $clock_pins::clocks {
  set port [$block findBTerm $clock]
  set pin  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$pin xMin])) / double($dbu)}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - 2 * $dbu, [$pin yMin])) / double($dbu)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_pins::cell \
    -location [list $x $y] -buffer_name ${clock}_pin_buffer -net_name ${clock}_buffered

  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  $buffer rename ${clock}_pin_buffer
  $output rename ${clock}_buffered
  $output setSigType CLOCK
  puts [format "post_cts: %s drives %s at (%.2f, %.2f) um" $clock ${clock}_pin_buffer $x $y]
}
global_connect

# Repair must neither size nor remove the pin buffers, nor buffer the
# wire from the pin.
foreach clock $clock_pins::clocks {
  [$block findInst ${clock}_pin_buffer] setDoNotTouch 1
  [[$block findBTerm $clock] getNet] setDoNotTouch 1
}
clock_pins::check post_cts

# ------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------

# Leaves whose port registers arrive far after the mean take their input
# one stage up the tree (flow/port_clock.tcl). The aim of -7 ps and the
# limit of 35 ps, at SS on placement parasitics, leave room for the 2 to
# 12 ps that routing added to port registers' offsets in run K2, within
# sign-off's 47.1 ps. The clk_cfg stage below is sized after this, on
# the final clk_core tree.
source $::env(WS_FLOW_DIR)/port_clock.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
port_clock::report $clock_pins::clocks {slow fast}
port_clock::lift $clock_pins::clocks slow -7.0 35.0 {estimate_parasitics -placement}
estimate_parasitics -placement
port_clock::report $clock_pins::clocks {slow fast}

# ------------------------------------------------------------------
# clk_cfg delay stage
# ------------------------------------------------------------------

# clk_cfg reaches a few hundred registers and so has a much shorter tree
# than clk_core. Buffers behind its pin buffer bring its insertion delay
# at the slow corner, counted from the pin, to that of clk_core, less the
# shift expected from routing (WS_CFG_ROUTED_SHIFT, cts.mk), so that
# edges aligned at the pins reach both domains together once routed.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cfg_stage::shift $::env(WS_CFG_ROUTED_SHIFT)

foreach clock $clock_pins::clocks {
  puts [format "post_cts: %s at SS: pin buffer input %.1f ps, mean register arrival %.1f ps" $clock \
    [clock_pins::delay $clock slow] [mean_clock_arrival $clock slow]]
}

# The delay of one buffer is learnt from the first. The stage is then
# filled to one buffer short of the aim and completed one at a time while
# the gap exceeds half a buffer's delay.
set gap    [cfg_stage::gap slow]
set stages 0
set step   0.0
while {-$gap > max($step, 4.0) / 2.0} {
  set before $gap
  set batch 1
  if {$step > 0.0} {
    set batch [expr {max(1, int(-$gap / $step) - 1)}]
  }
  for {set k 0} {$k < $batch} {incr k} {
    cfg_stage::add_first clk_cfg_delay_
    incr stages
  }
  estimate_parasitics -placement
  set gap  [cfg_stage::gap slow]
  set step [expr {($gap - $before) / $batch}]
  puts [format "post_cts: %d delay buffers, gap from the aim %+.1f ps" $stages $gap]
  if {$step <= 0.0 || $stages >= 40} {
    error "post_cts: clk_cfg delay stage does not converge ($stages buffers, step $step ps)"
  }
}
puts [format "post_cts: clk_cfg delay stage of %d buffers, SS from the pins clk_core %.1f ps, clk_cfg %.1f ps (aim %+.1f ps, gap from the aim %+.1f ps)" \
  $stages [clock_pins::insertion clk_core slow] [clock_pins::insertion clk_cfg slow] -$cfg_stage::shift $gap]

# ------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival, which needs the tree.
source $::env(WS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The functional case analysis holds scan_mode at 0, so the resizer takes
# each net behind a reset bypass mux for a constant and leaves it as
# synthesis drew it (run K1 at global route: an INVx1 with 30 loads of
# the core in-reset term, 1.5 ns of slew). In shift those nets carry the
# reset pins to the logic, so they are repaired with the case analysis
# lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
clock_pins::check post_cts
