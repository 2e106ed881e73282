# ------------------------------------------------------------------
# port_clock.tcl  port registers near the mean clock arrival
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds each register on a port path (a data port, scan_in and
# scan_out included) within 5% of the period of that mean at every
# corner: 47.1 ps on clk_core. The tree builder balances the leaves only
# coarsely where sinks are few and far apart. In run K2 three ungated
# port registers hung on small leaves behind one level-2 buffer whose net
# spans 40 um (clkbuf_2_1_0_clk_core_regs, 157 ps of slew at the far
# leaf's input) and arrived 53 to 66 ps after the mean at SS; the same
# leaves read 42 to 60 ps late on placement parasitics right after the
# tree. port_clock::lift (below) takes such leaves one stage up the tree.
#
# port_clock::report CLOCKS CORNERS prints the worst port register of
# each clock at each corner. Times are in ps, the session's unit.

source /opt/signoff/sdc.tcl

namespace eval port_clock {
  # The size that port_clock::lift tries for a tree buffer it cannot lift.
  variable strong BUFx24_ASAP7_75t_L
}

# Instances of registers that start or end a timed path at a data port,
# as the keys of a dict.
proc port_clock::registers {clocks} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clocks} { lappend inputs $port }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -group_path_count 1000000 \
                 -endpoint_path_count 1 -path_delay max] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} { dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
  }
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
                 -endpoint_path_count 1000 -unique_paths_to_endpoint -path_delay max] {
    set pin [[[$end path] start_path] pin]
    if {![$pin is_top_level_port]} { dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
  }
  return $found
}

# Driver iterm of a net, or "" for a net driven from a port.
proc port_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# {clock {iterm seconds}} and {clock mean-seconds} at one corner, the
# iterms being the registers' clock pins in the database.
proc port_clock::arrivals {clocks corner} {
  set pins {}
  set means {}
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name latencies corners
    if {![dict exists $corners $corner]} {
      error "port_clock: no $corner arrival of $clock (is the tree built and propagated?)"
    }
    dict set means $clock [dict get $corners $corner]
    dict for {pin per_corner} $latencies {
      dict set pins $clock [sta::sta_to_db_pin $pin] [dict get $per_corner $corner]
    }
  }
  return [list $pins $means]
}

# Register clock pins (iterms) under a tree buffer, through buffers.
proc port_clock::subtree {inst} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend queue [[$sink findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Arrival of a clock at a pin at one corner, midway between early and
# late, in seconds.
proc port_clock::at_pin {name clock corner} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "port_clock: no $clock arrival at $name at the $corner corner"
  }
  return [dict get $times $clock $corner]
}

# Port register offsets from the mean at one corner, in ps:
# {iterm {clock ps}}.
proc port_clock::offsets {clocks corner registers} {
  lassign [arrivals $clocks $corner] pins means
  set found {}
  dict for {clock clock_pins} $pins {
    set mean [dict get $means $clock]
    dict for {iterm time} $clock_pins {
      if {![dict exists $registers [[$iterm getInst] getName]]} continue
      dict set found $iterm [list $clock [sta::time_sta_ui [expr {$time - $mean}]]]
    }
  }
  return $found
}

# Largest distance of a port register's offset from AIM, in ps, with the
# register and its offset: {distance iterm offset}.
proc port_clock::spread {offsets aim} {
  set found [list 0.0 "" 0.0]
  dict for {iterm entry} $offsets {
    set off [lindex $entry 1]
    if {abs($off - $aim) > [lindex $found 0]} { set found [list [expr {abs($off - $aim)}] $iterm $off] }
  }
  return $found
}

# port_clock::lift CLOCKS CORNER AIM LIMIT ESTIMATE
# Offsets are judged against AIM ps from the mean rather than the mean
# itself, since routing moves them (run K2 at SS: port registers 2 to
# 12 ps later against the mean once routed than on placement parasitics
# after the tree, early and late ones alike). A port register more than
# LIMIT ps later than that at the named corner lies under a chain of
# tree buffers. For P, its leaf buffer first and then up to two buffers
# above it, P is lifted where its input net is driven by a buffer Q of
# the tree: P takes Q's input net instead, which skips one stage for all
# registers under P. Where that is undone, P is given the strong size
# (port_clock::strong). Each change is timed again at once (ESTIMATE
# updates the parasitics) and undone unless the register came at least
# 2 ps earlier and the largest distance of any port register's offset
# from AIM, early or late, did not grow; the first change kept ends the
# search for that register, and a change undone is not tried again until
# another is kept. Q is removed only
# where it would clock nothing. Only buffers are skipped or sized, so no
# register changes its clock gate. Returns the number of changes kept.
proc port_clock::lift {clocks corner aim limit estimate} {
  variable strong
  set registers [registers $clocks]
  set given_up {}
  set failed {}
  set kept 0
  set freed {}
  while {1} {
    set offsets [offsets $clocks $corner $registers]
    set worst ""
    dict for {iterm entry} $offsets {
      set off [lindex $entry 1]
      if {$off - $aim <= $limit || [dict exists $given_up $iterm]} continue
      if {$worst eq "" || $off > [lindex [dict get $offsets $worst] 1]} { set worst $iterm }
    }
    if {$worst eq ""} break
    dict set given_up $worst 1
    lassign [dict get $offsets $worst] clock off
    set pin [$worst getName]
    set before [spread $offsets $aim]

    # The leaf buffer first, then the buffers above it, up to three: each
    # is lifted, or else given the strong size.
    set trials {}
    set net [$worst getNet]
    for {set level 0} {$level < 3} {incr level} {
      set p_drv [driver $net]
      if {$p_drv eq "" || ![string match BUF* [[[$p_drv getInst] getMaster] getName]]} break
      set p [$p_drv getInst]
      set net [[$p findITerm A] getNet]
      set q_drv [driver $net]
      if {$q_drv ne "" && [string match BUF* [[[$q_drv getInst] getMaster] getName]] && ![[$q_drv getInst] isDoNotTouch]} {
        lappend trials [list lift $p [$q_drv getInst]]
      }
      if {[[$p getMaster] getName] ne $strong} {
        lappend trials [list size $p ""]
      }
    }

    foreach trial $trials {
      lassign $trial kind p q
      set key "$kind [$p getName]"
      if {[dict exists $failed $key]} continue
      set input [$p findITerm A]
      set m [$input getNet]
      set old_master [$p getMaster]
      if {$kind eq "lift"} {
        $input disconnect
        $input connect [[$q findITerm A] getNet]
        set what "[$p getName] takes the input of [$q getName]"
      } else {
        $p swapMaster [[ord::get_db] findMaster $strong]
        set what "[$p getName] sized from [$old_master getName] to $strong"
      }
      eval $estimate
      set after [offsets $clocks $corner $registers]
      set now [spread $after $aim]
      set moved [expr {$off - [lindex [dict get $after $worst] 1]}]
      if {$moved < 2.0 || [lindex $now 0] > [lindex $before 0] + 0.05} {
        if {$kind eq "lift"} {
          $input disconnect
          $input connect $m
        } else {
          $p swapMaster $old_master
        }
        eval $estimate
        dict set failed $key 1
        puts [format "port_clock: %s at %+.1f ps: %s undone (it moved the register %.1f ps earlier; the worst port register would be %s at %+.1f ps, against %s at %+.1f ps)" \
          $pin $off $what $moved [[lindex $now 1] getName] [lindex $now 2] [[lindex $before 1] getName] [lindex $before 2]]
        continue
      }
      incr kept
      set failed {}
      if {$kind eq "lift"} { dict set freed [$q getName] 1 }
      puts [format "port_clock: %s at %+.1f ps from the %s mean, now %+.1f ps: %s, %d registers under it" \
        $pin $off $clock [lindex [dict get $after $worst] 1] $what [llength [subtree $p]]]
      break
    }
  }

  # A skipped buffer that no longer drives anything is removed.
  set block [ord::get_db_block]
  foreach name [dict keys $freed] {
    set q [$block findInst $name]
    set out [[$q findITerm Y] getNet]
    set loads 0
    foreach t [$out getITerms] { if {[$t isInputSignal]} { incr loads } }
    if {$loads == 0} {
      odb::dbInst_destroy $q
      odb::dbNet_destroy $out
      puts "port_clock: $name clocks nothing and is removed"
    }
  }
  puts "port_clock: $kept tree buffers lifted or sized"
  return $kept
}

# Worst port register offset from the mean of each clock at each corner.
proc port_clock::report {clocks corners} {
  set registers [registers $clocks]
  foreach corner $corners {
    lassign [arrivals $clocks $corner] pins means
    foreach clock $clocks {
      set mean [dict get $means $clock]
      set worst 0.0
      set worst_pin ""
      set n 0
      dict for {iterm time} [dict get $pins $clock] {
        if {![dict exists $registers [[$iterm getInst] getName]]} continue
        incr n
        set off [sta::time_sta_ui [expr {$time - $mean}]]
        if {abs($off) > abs($worst)} {
          set worst $off
          set worst_pin [$iterm getName]
        }
      }
      puts [format "port_clock: %s %s: %d port registers, worst %+.1f ps from the mean (%s)" \
        $corner $clock $n $worst $worst_pin]
    }
  }
}
