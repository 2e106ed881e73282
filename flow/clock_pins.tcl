# ------------------------------------------------------------------
# clock_pins.tcl  one buffer at each clock pin
# ------------------------------------------------------------------

# Each clock port drives one BUFx4 placed at its pin and nothing else.
# The chip's driver then sees the same small load on clk_core and
# clk_cfg, so its delay is the same on both pins whatever the driver is,
# and the balance of the two trees is set inside the block alone.

namespace eval clock_pins {
  variable cell   BUFx4_ASAP7_75t_L
  variable clocks {clk_core clk_cfg}
}

# Stops the stage unless each clock port's net has exactly one load,
# the pin buffer of its clock, of the planned cell and marked dont_touch
# once the tree is built.
proc clock_pins::check {stage {built 1}} {
  variable cell
  variable clocks
  set block [ord::get_db_block]
  foreach clock $clocks {
    set net   [[$block findBTerm $clock] getNet]
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {$loads ne [list ${clock}_pin_buffer]} {
      error "$stage: $clock pin drives [llength $loads] cells ([join [lrange $loads 0 2] {, }]), not ${clock}_pin_buffer alone"
    }
    set buffer [$block findInst ${clock}_pin_buffer]
    set master [[$buffer getMaster] getName]
    if {$master ne $cell} {
      error "$stage: ${clock}_pin_buffer is $master, not $cell"
    }
    if {$built && !([$buffer isDoNotTouch] && [$net isDoNotTouch])} {
      error "$stage: ${clock}_pin_buffer or its input net is not dont_touch"
    }
  }
}

# Clock arrival at a pin buffer's input at one corner, midway between
# early and late, in ps. It holds the delay of the constraints' driving
# cell and of the wire from the pin.
proc clock_pins::delay {clock corner} {
  # The vertex's paths are read as they stand, so timing is brought up to
  # date first. Right after set_propagated_clock or estimate_parasitics
  # there are none, and after an edit they are stale.
  sta::worst_slack_cmd max
  set pin [lindex [get_pins ${clock}_pin_buffer/A] 0]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    error "clock_pins: no $clock arrival at ${clock}_pin_buffer/A at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Mean register arrival counted from the pin, in ps
proc clock_pins::insertion {clock corner} {
  return [expr {[mean_clock_arrival $clock $corner] - [delay $clock $corner]}]
}
