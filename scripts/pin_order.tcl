# ------------------------------------------------------------------
# pin_order.tcl  pin order file and pin placement
# ------------------------------------------------------------------

# The flow sources this file (FOOTPRINT_TCL) inside a procedure, right
# after the floorplan is initialised; the procedures below share these
# through the global namespace.
global block tech dbu

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core  [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# West pins run from above the sample buffer SRAMs (42 um, halo and room
# for their wiring) to 2 um below the north-west corner. South pins start
# east of those SRAMs and end 2 um short of the south-east corner.
set west_y0  [expr {$core_y0 + 50.0}]
set west_y1  [expr {$core_y1 - 2.0}]
set south_x0 62.0
set south_x1 [expr {$die_x1 - 2.0}]

set pin_length 0.240

# ------------------------------------------------------------------
# Classify ports
# ------------------------------------------------------------------

# West interfaces in data-flow order; the rest go south.
set west_prefixes  {wb_ rot_ pri_ acq_ bin_ eq_rd_ eq_est_ rsmp_}
set south_prefixes {scan_ rst_core clk_core clk_cfg rst_cfg s_axil_ irq}

proc prefix_rank {name prefixes} {
  set rank 0
  foreach prefix $prefixes {
    if {[string match "${prefix}*" $name]} { return $rank }
    incr rank
  }
  return -1
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

# Handshakes ahead of the buses, buses by antenna (and stream), I before Q
proc order_key {name} {
  regsub {\[\d+\]$} $name {} base
  if {[regexp {^(.*)_([iq])(\d+)$} $base -> stem part antenna]} {
    return "1 $stem $antenna $part"
  }
  return "0 $base"
}

set west {}
set south {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[set rank [prefix_rank $name $west_prefixes]] >= 0} {
    lappend west [list [bit_index $name] $rank [order_key $name] $name]
  } elseif {[set rank [prefix_rank $name $south_prefixes]] >= 0} {
    lappend south [list $rank [order_key $name] [bit_index $name] $name]
  } else {
    error "port $name belongs to no pin group"
  }
}

# West: groups by bit index, north to south; inside a group by interface,
# bus and antenna. Group 0 is on M4, and the groups alternate M4 and M6.
set west [lsort -index 2 -dictionary $west]
set west [lsort -index 1 -integer $west]
set west [lsort -index 0 -integer $west]

# South: by interface west to east, buses LSB first.
set south [lsort -index 2 -integer $south]
set south [lsort -index 1 -dictionary $south]
set south [lsort -index 0 -integer $south]

# ------------------------------------------------------------------
# Track grids
# ------------------------------------------------------------------

proc track_grid {layer_name direction} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

proc on_track {value grid} {
  lassign $grid origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc layer_width {layer_name} {
  global tech dbu
  return [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
}

# ------------------------------------------------------------------
# Place west pins
# ------------------------------------------------------------------

# One empty slot between groups keeps the group boundaries visible.
set groups [llength [lsort -unique [lmap pin $west {lindex $pin 0}]]]
set slots  [expr {[llength $west] + $groups - 1}]
set pitch  [expr {($west_y1 - $west_y0) / ($slots - 1)}]

set grid(M4) [track_grid M4 y]
set grid(M6) [track_grid M6 y]

set order_lines {}
set slot 0
set group_count -1
set previous_bit ""
foreach pin $west {
  lassign $pin bit rank base name
  if {$bit ne $previous_bit} {
    if {$previous_bit ne ""} { incr slot }
    incr group_count
    set previous_bit $bit
  }
  set layer [expr {$group_count % 2 ? "M6" : "M4"}]
  set y [on_track [expr {$west_y1 - $slot * $pitch}] $grid($layer)]
  place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length [layer_width $layer]] -force_to_die_boundary
  lappend order_lines [format "%-6s %-3s %3d %-20s %9.3f" west $layer $bit $name $y]
  incr slot
}

# ------------------------------------------------------------------
# Place south pins
# ------------------------------------------------------------------

set grid(M5) [track_grid M5 x]
set pitch [expr {($south_x1 - $south_x0) / ([llength $south] - 1)}]

set slot 0
foreach pin $south {
  lassign $pin rank base bit name
  set x [on_track [expr {$south_x0 + $slot * $pitch}] $grid(M5)]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list [layer_width M5] $pin_length] -force_to_die_boundary
  lappend order_lines [format "%-6s %-3s %3d %-20s %9.3f" south M5 $bit $name $x]
  incr slot
}

# ------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------

set order_file [file join $::env(RESULTS_DIR) pin_order.txt]
set stream [open $order_file w]
puts $stream "# Generated by scripts/pin_order.tcl; do not edit."
puts $stream "# edge   layer  group  port  position_um (y on the west edge, x on the south edge)"
puts $stream [join $order_lines "\n"]
close $stream
puts "pin_order: [llength $west] west pins in [expr {$group_count + 1}] groups,\
  [llength $south] south pins, order in $order_file"
