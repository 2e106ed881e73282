# ------------------------------------------------------------------
# macro_place.tcl  SRAM placement, keep-outs and channel blockages
# ------------------------------------------------------------------

# The flow sources this file inside a procedure, and to_dbu below reads dbu.
global dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Widths of the channels between SRAMs whose pins face each other, and of
# the gap between the two estimate pairs, which stand back to back.
set channel 22.0
set gap     4.0
set halo    2.0

# ------------------------------------------------------------------
# Find the SRAMs
# ------------------------------------------------------------------

# The estimate SRAM of antenna a and stream s sits under u_chest<a> as
# u_sram<s>. The sample buffer SRAM of antenna a sits under u_sbuf<a>.
set estimate {}
set sample {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_2048x39"} {
    if {![regexp {chest_?(\d)\D.*sram_?(\d)} $name -> antenna stream]} {
      error "SRAM $name does not name its antenna and stream (u_chest<a>/u_sram<s>)"
    }
    dict set estimate "$antenna,$stream" $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {sbuf_?(\d)} $name -> antenna]} {
      error "SRAM $name does not name its antenna (u_sbuf<a>)"
    }
    dict set sample $antenna $inst
  }
}
if {[lsort [dict keys $estimate]] ne {0,0 0,1 1,0 1,1} || [lsort [dict keys $sample]] ne {0 1}} {
  error "expected estimate SRAMs (0,0) to (1,1) and sample buffers 0 and 1,\
    found [dict keys $estimate] and [dict keys $sample]"
}

# ------------------------------------------------------------------
# Estimate SRAMs
# ------------------------------------------------------------------

# From east to west along the north edge: (1,1) flush with the east edge,
# the channel of antenna 1, (1,0) mirrored, the back-to-back gap, (0,1),
# the channel of antenna 0, (0,0) mirrored. The pins are on the west face
# of an unmirrored SRAM, so each pair's pins face its own channel.
set master_2048 [[dict get $estimate 0,0] getMaster]
set width_2048  [expr {[$master_2048 getWidth]  / double($dbu)}]
set height_2048 [expr {[$master_2048 getHeight] / double($dbu)}]
# place_macro moves each SRAM up to the next position with its pins on the
# M4 tracks. Asking one track lower keeps the top within the core.
set track 0.048
set top_y [expr {$core_y1 - $height_2048 - $track}]

set x_11 [expr {$core_x1 - $width_2048}]
set x_10 [expr {$x_11 - $channel - $width_2048}]
set x_01 [expr {$x_10 - $gap - $width_2048}]
set x_00 [expr {$x_01 - $channel - $width_2048}]

place_macro -macro_name [[dict get $estimate 1,1] getName] -location [list $x_11 $top_y] -orientation R0
place_macro -macro_name [[dict get $estimate 1,0] getName] -location [list $x_10 $top_y] -orientation MY
place_macro -macro_name [[dict get $estimate 0,1] getName] -location [list $x_01 $top_y] -orientation R0
place_macro -macro_name [[dict get $estimate 0,0] getName] -location [list $x_00 $top_y] -orientation MY

# ------------------------------------------------------------------
# Sample buffer SRAMs
# ------------------------------------------------------------------

# Flush with the south edge at the south end of the west band: buffer 0
# mirrored against the west edge, buffer 1 across a channel, pins facing.
set master_256 [[dict get $sample 0] getMaster]
set width_256  [expr {[$master_256 getWidth] / double($dbu)}]
set height_256 [expr {[$master_256 getHeight] / double($dbu)}]

set x_s0 $core_x0
set x_s1 [expr {$x_s0 + $width_256 + $channel}]

set bottom_y $core_y0
place_macro -macro_name [[dict get $sample 0] getName] -location [list $x_s0 $bottom_y] -orientation MY
place_macro -macro_name [[dict get $sample 1] getName] -location [list $x_s1 $bottom_y] -orientation R0

foreach inst [concat [dict values $estimate] [dict values $sample]] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Hard blockage over the back-to-back gap, so that nothing is stranded there
lassign [box_um [dict get $estimate 0,1]] - gap_y0 gap_x0
lassign [box_um [dict get $estimate 1,0]] gap_x1
odb::dbBlockage_create $block [to_dbu $gap_x0] [to_dbu $gap_y0] [to_dbu $gap_x1] [to_dbu $core_y1]

# Soft blockages over the south 10 um of each estimate channel, so that
# repair cells leave room for the wires that leave the channel there.
set mouth 10.0
foreach antenna {0 1} {
  lassign [box_um [dict get $estimate $antenna,0]] - y0 x0
  lassign [box_um [dict get $estimate $antenna,1]] x1
  set blockage [odb::dbBlockage_create $block [to_dbu [expr {$x0 + $halo}]] [to_dbu $y0] \
    [to_dbu [expr {$x1 - $halo}]] [to_dbu [expr {$y0 + $mouth}]]]
  $blockage setSoft
}

foreach inst [concat [dict values $estimate] [dict values $sample]] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
