# ------------------------------------------------------------------
# pin_rules.tcl  port sides, layers and order on the die edge
# ------------------------------------------------------------------

# Sourced after the database is loaded. Needs block, die_x0, die_y0 and
# the procs miss, pass and box_um of the sourcing script.

set signal_layers {M2 M3 M4 M5 M6 M7}
set west_layers   {M4 M6}
set south_layer   M5
set west_prefixes {wb_ rot_ pri_ acq_ bin_ eq_rd_ eq_est_ rsmp_}

proc west_port {name} {
  global west_prefixes
  foreach prefix $west_prefixes {
    if {[string match "${prefix}*" $name]} { return 1 }
  }
  return 0
}

set west_pins {}
set pin_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net_type [[$bterm getNet] getSigType]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] px0 py0 px1 py1
      if {$net_type in {POWER GROUND}} {
        if {$layer ne "M9"} { miss "supply pin $name on $layer, expected M9"; incr pin_misses }
        continue
      }
      if {$layer ni $signal_layers} { miss "pin $name on $layer, above or below the signal layers"; incr pin_misses }
      if {[west_port $name]} {
        if {abs($px0 - $die_x0) > 1e-6 || $layer ni $west_layers} {
          miss [format "pin %s at (%.3f, %.3f) on %s, expected the west edge on M4 or M6" $name $px0 $py0 $layer]
          incr pin_misses
        }
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend west_pins [list $bit $layer [expr {($py0 + $py1) / 2}] $name]
      } else {
        if {abs($py0 - $die_y0) > 1e-6 || $layer ne $south_layer} {
          miss [format "pin %s at (%.3f, %.3f) on %s, expected the south edge on M5" $name $px0 $py0 $layer]
          incr pin_misses
        }
      }
    }
  }
}

# Groups by bit index north to south, alternating M4 and M6 from M4
set bits [lsort -integer -unique [lmap pin $west_pins {lindex $pin 0}]]
set ordinal 0
set previous_low ""
foreach bit $bits {
  set group [lsearch -all -inline -index 0 -integer $west_pins $bit]
  set ys [lmap pin $group {lindex $pin 2}]
  set high [tcl::mathfunc::max {*}$ys]
  set low  [tcl::mathfunc::min {*}$ys]
  set expected_layer [expr {$ordinal % 2 ? "M6" : "M4"}]
  foreach pin $group {
    if {[lindex $pin 1] ne $expected_layer} {
      miss "pin [lindex $pin 3] of group $bit on [lindex $pin 1], expected $expected_layer"
      incr pin_misses
    }
  }
  if {$previous_low ne "" && $high >= $previous_low} {
    miss [format "group %d reaches %.3f, above the group north of it (%.3f)" $bit $high $previous_low]
    incr pin_misses
  }
  set previous_low $low
  incr ordinal
}
foreach pin $west_pins {
  lassign $pin bit layer y name
  if {![string match {*\[*} $name] && $bit != 0} {
    miss "handshake $name outside group 0"
    incr pin_misses
  }
}
set line "pins: [llength $west_pins] west in [llength $bits] groups, order and layers by the rule"
if {$pin_misses} { miss "pins: $pin_misses misses" } else { pass $line }
