# ------------------------------------------------------------------
# cfg_stage.tcl  trim of the clk_cfg delay stage to the clk_core tree
# ------------------------------------------------------------------

# post_cts.tcl builds a stage of BUFx4 cells, clk_cfg_delay_*, between the
# clk_cfg pin buffer and its tree, sized on placement parasitics so that
# the mean register arrivals of the two clocks at SS, each counted from
# its pin buffer's input, are equal. Edges aligned at the pins then reach
# both domains together. The trees' delays change once their wires are
# routed (run F1: clk_core 442 ps at placement, 352 ps routed; clk_cfg
# 64 ps late). cfg_stage::trim measures both again on better parasitics
# and removes, adds or resizes stage buffers until the gap is as small as
# one buffer's size allows. The pin buffers themselves are never changed.
#
# The trim aims the SS gap at minus cfg_stage::shift, the change that the
# routed extraction is expected to bring to it (0 on the extraction).
#
# cfg_stage::trim ESTIMATE REPORT ?WHOLE? ?SIZES?
#   ESTIMATE  script that updates the parasitics after an edit
#   REPORT    file that gets the table of steps
#   WHOLE     1: remove or add whole buffers first; 0: keep the buffers
#   SIZES     1: BUFx3 to BUFx6f; 0: SLVT, LVT or RVT of the same cell,
#             which keeps the footprint and the routing
# The caller holds global routing in incremental mode where it has routes.

source /opt/signoff/sdc.tcl
source $::env(WS_FLOW_DIR)/clock_pins.tcl

namespace eval cfg_stage {
  variable masters {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  variable lines {}
  variable added 0
  variable changed_nets {}
  variable shift 0.0
}

# Net that the clk_cfg pin buffer drives
proc cfg_stage::pin_net {} {
  return [[[[ord::get_db_block] findInst clk_cfg_pin_buffer] findITerm Y] getNet]
}

# Stage buffers in order from the pin buffer.
proc cfg_stage::chain {} {
  set net [pin_net]
  set buffers {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clk_cfg_delay_* [$inst getName]] && [$iterm isInputSignal]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
  return $buffers
}

# Gap in ps at a corner, clk_cfg less clk_core, each from its pin; at SS
# counted from the aim.
proc cfg_stage::gap {corner} {
  variable shift
  set gap [expr {[clock_pins::insertion clk_cfg $corner] - [clock_pins::insertion clk_core $corner]}]
  if {$corner eq "slow"} {
    set gap [expr {$gap + $shift}]
  }
  return $gap
}

proc cfg_stage::log {text} {
  variable lines
  puts "cfg_stage: $text"
  lappend lines $text
}

proc cfg_stage::measure {estimate what} {
  variable shift
  uplevel #0 $estimate
  set core [clock_pins::insertion clk_core slow]
  set cfg  [clock_pins::insertion clk_cfg slow]
  set buffers [chain]
  set cells [lmap b $buffers {[$b getMaster] getName}]
  set sizes [lsort -unique $cells]
  log [format "%-28s %2d buffers  SS from the pins clk_core %6.1f  clk_cfg %6.1f  gap %+6.1f ps  aim %+6.1f ps  (%s)" \
    $what [llength $buffers] $core $cfg [expr {$cfg - $core}] [expr {-$shift}] [join $sizes ", "]]
  return [expr {$cfg - $core + $shift}]
}

# The buffer nearest the pin buffer leaves the chain: its output's loads
# move to the pin buffer's net.
proc cfg_stage::remove_first {} {
  set buffers [chain]
  if {[llength $buffers] < 2} {
    error "cfg_stage: the stage would lose its last buffer"
  }
  set buffer  [lindex $buffers 0]
  set in_net  [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  set name [$buffer getName]
  variable changed_nets
  lappend changed_nets [$in_net getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  return $name
}

# A buffer joins the chain next to the pin buffer, beside the first stage
# buffer. The pin buffer is dont_touch, which insert_buffer -net refuses
# on its output, so the new buffer is put in front of that net's loads.
proc cfg_stage::add_first {{prefix clk_cfg_delay_trim_}} {
  variable added
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set first  [lindex [chain] 0]
  if {$first eq ""} {
    set first [$block findInst clk_cfg_pin_buffer]
  }
  lassign [$first getLocation] x y
  set net   [pin_net]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set name  $prefix$added
  insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  variable changed_nets
  lappend changed_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend changed_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  incr added
  return [$inst getName]
}

proc cfg_stage::resize {gap sizes} {
  variable masters
  foreach buffer [lreverse [chain]] {
    if {abs($gap) < 1.5} break
    set kept [[$buffer getMaster] getName]
    set best_gap $gap
    if {$sizes} {
      set choices $masters
    } else {
      if {![regexp {^(.*_75t_)(L|R|SL)$} $kept -> base]} {
        error "cfg_stage: no threshold suffix on $kept"
      }
      set choices [list ${base}SL ${base}L ${base}R]
    }
    foreach name $choices {
      if {$name eq $kept} continue
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL" && [string match *_75t_SL $name]} continue
      if {$master eq "NULL"} { error "cfg_stage: no cell $name" }
      $buffer swapMaster $master
      set trial [gap slow]
      if {abs($trial) < abs($best_gap)} {
        set best_gap $trial
        set kept $name
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
    set gap [gap slow]
    log [format "%-28s gap from aim %+6.1f ps" "[$buffer getName] as $kept" $gap]
  }
  return $gap
}

proc cfg_stage::trim {estimate report {whole 1} {sizes 1}} {
  variable masters
  variable lines
  set lines {}
  clock_pins::check cfg_stage
  if {![llength [chain]]} {
    error "cfg_stage: no clk_cfg delay stage"
  }
  set gap [measure $estimate "start"]
  log [format "start at FF: gap %+6.1f ps" [gap fast]]

  # Whole buffers while the gap exceeds half a buffer's delay. The delay of
  # one buffer is learnt from the first move.
  set step 0.0
  for {set k 0} {$whole && $k < 12} {incr k} {
    if {$step > 0.0 && abs($gap) <= $step / 2.0} break
    if {abs($gap) < 3.0} break
    if {$gap > 0} {
      set what "removed [remove_first]"
    } else {
      set what "added [add_first]"
    }
    set before $gap
    set gap [measure $estimate $what]
    set step [expr {abs($before - $gap)}]
    if {$step < 1.0} {
      error "cfg_stage: one buffer moves the gap by [format %.1f $step] ps"
    }
  }

  # Then the stage buffers take the cells that leave the smallest gap, one
  # buffer at a time from the tree's end. A cell change keeps the nets, so
  # it is timed on the parasitics already read.
  set gap [resize $gap $sizes]
  log [format "end at FF: gap %+6.1f ps" [gap fast]]

  set out [open $report w]
  puts $out "# clk_cfg delay stage trim (flow/cfg_stage.tcl): mean register arrival at SS"
  puts $out [join $lines "\n"]
  close $out
  return $gap
}
