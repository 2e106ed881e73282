# ------------------------------------------------------------------
# check_floorplan.tcl  placed design against the floorplan rules
# ------------------------------------------------------------------

# Run in the flow's environment, so that the settings are the flow's own:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk run \
#     RUN_SCRIPT=scripts/check_floorplan.tcl [CHECK_DB=other.odb] [CHECK_STAGE=place_gp]
# Exits non-zero on any miss and when it cannot run.

# ------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------

# CHECK_STAGE names the database: place (detailed placement, the default)
# or place_gp (global placement with the chains stitched, in CI).
set stage place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {place place_gp}} {
  puts "check_floorplan: unknown CHECK_STAGE '$stage', expected place or place_gp"
  exit 2
}

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# Utilization of the placed database. The final figure is 53%, and the
# clock tree, hold buffers and repair still to come add 2 to 14% of the
# synthesized cell area, which is 0.5 to 3.5 points here.
set util_min 49.5
set util_max 52.5

set aspect        1.2
set aspect_tol    0.002
set halo          2.0
set channel       22.0
set channel_tol   0.5
set flush_tol     0.05
set density_max   60.0
set supply_layers {M1 M2 M5 M6 M7 M8 M9}

# ------------------------------------------------------------------
# Load
# ------------------------------------------------------------------

set failures 0
proc miss {message} {
  global failures
  incr failures
  puts "MISS  $message"
}
proc pass {message} {
  puts "ok    $message"
}

set default_db(place)    3_place.odb
set default_db(place_gp) 3_3_place_gp.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set db_file $::env(CHECK_DB)
} else {
  set db_file [file join $::env(RESULTS_DIR) $default_db($stage)]
}
if {![file exists $db_file]} {
  puts "check_floorplan: no database $db_file"
  exit 2
}
read_db $db_file
puts "check_floorplan: $db_file, stage $stage"

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MACRO_ROWS_HALO_X 2 MACRO_ROWS_HALO_Y 2} {
  if {![info exists ::env($name)]} {
    miss "setting $name is not set"
  } elseif {$::env($name) ne $expected} {
    miss "setting $name is $::env($name), expected $expected"
  } else {
    pass "setting $name = $expected"
  }
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_height / $die_width}]
set line [format "outline %.3f x %.3f um, west/north %.4f (rule %.1f)" $die_width $die_height $ratio $aspect]
if {abs($ratio - $aspect) > $aspect_tol} { miss $line } else { pass $line }

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list [$inst getName] {*}[box_um [$inst getBBox]]]
  }
  if {![$inst isPlaced]} {
    miss "instance [$inst getName] is not placed"
  }
}
set util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set line [format "utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f over core %.1f um2; band %.1f to %.1f%%)" \
  $util $cell_area $tap_area $macro_area $core_area $util_min $util_max]
if {$util < $util_min || $util > $util_max} { miss $line } else { pass $line }

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set estimate {}
set sample {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_2048x39" && [regexp {chest_?(\d)\D.*sram_?(\d)} $name -> antenna stream]} {
    dict set estimate $antenna,$stream $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {sbuf_?(\d)} $name -> antenna]} {
    dict set sample $antenna $inst
  } else {
    miss "macro $name ($master) is not one of the planned SRAMs"
  }
}
if {[lsort [dict keys $estimate]] ne {0,0 0,1 1,0 1,1} || [lsort [dict keys $sample]] ne {0 1}} {
  miss "expected estimate SRAMs (0,0) to (1,1) and sample buffers 0 and 1"
  puts "check_floorplan: $failures misses"
  exit 1
}

proc inst_box {inst} {
  return [box_um [$inst getBBox]]
}

# Orientation and status
foreach {key orient} {0,0 MY 0,1 R0 1,0 MY 1,1 R0} {
  set inst [dict get $estimate $key]
  set line "SRAM ($key) [$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  if {[$inst getOrient] ne $orient || ![$inst isFixed]} { miss "$line, expected $orient and fixed" } else { pass $line }
}
foreach {key orient} {0 MY 1 R0} {
  set inst [dict get $sample $key]
  set line "sample buffer $key [$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  if {[$inst getOrient] ne $orient || ![$inst isFixed]} { miss "$line, expected $orient and fixed" } else { pass $line }
}

# Inside the core, on the manufacturing grid, no overlaps
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    miss "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    lassign [inst_box $first] ax0 ay0 ax1 ay1
    lassign [inst_box $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      miss "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Estimate SRAMs flush with the north edge, (1,1) flush with the east edge
foreach key {0,0 0,1 1,0 1,1} {
  lassign [inst_box [dict get $estimate $key]] left($key) bottom($key) right($key) top($key)
  set line [format "SRAM (%s) top %.3f, core top %.3f" $key $top($key) $core_y1]
  if {$core_y1 - $top($key) > $flush_tol} { miss "$line, not flush" } else { pass $line }
}
set line [format "SRAM (1,1) east %.3f, core east %.3f" $right(1,1) $core_x1]
if {$core_x1 - $right(1,1) > $flush_tol} { miss "$line, not flush" } else { pass $line }

# Channels between the faces of each pair, back to back between the pairs
foreach antenna {0 1} {
  set width [expr {$left($antenna,1) - $right($antenna,0)}]
  set line [format "channel of antenna %d %.3f um (rule %.1f)" $antenna $width $channel]
  if {abs($width - $channel) > $channel_tol} { miss $line } else { pass $line }
}
set back_gap [expr {$left(1,0) - $right(0,1)}]
set line [format "back-to-back gap %.3f um" $back_gap]
if {$back_gap < 0 || $back_gap > 2 * $halo + $channel_tol} { miss $line } else { pass $line }

# Sample buffers flush with the south edge, in the west band
foreach key {0 1} {
  lassign [inst_box [dict get $sample $key]] sx0 sy0 sx1 sy1
  set line [format "sample buffer %d bottom %.3f, core bottom %.3f, east %.3f" $key $sy0 $core_y0 $sx1]
  if {$sy0 - $core_y0 > $flush_tol || $sx1 > $left(0,0)} { miss "$line, not flush or not in the west band" } else { pass $line }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# No standard cell within the halo of a macro or on a hard blockage
set keepouts {}
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend keepouts [list "halo of [$inst getName]" \
    [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft; continue }
  incr hard
  lappend keepouts [list "hard blockage" {*}[box_um [$blockage getBBox]]]
}
set line "blockages: $hard hard, $soft soft"
if {$hard < 1 || $soft < 2} { miss "$line, expected the back-to-back gap and both channel mouths" } else { pass $line }

# Legalization places cells only on rows, so no row may reach into a halo.
set row_hits 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] wx0 wy0 wx1 wy1
  foreach keepout $keepouts {
    lassign $keepout label kx0 ky0 kx1 ky1
    if {[string match "halo*" $label] && $wx0 < $kx1 - 1e-6 && $wx1 > $kx0 + 1e-6 && $wy0 < $ky1 - 1e-6 && $wy1 > $ky0 + 1e-6} {
      if {$row_hits < 10} { puts "      row [$row getName] reaches into the $label" }
      incr row_hits
    }
  }
}
set line "keep-outs: $row_hits rows reach into a halo"
if {$row_hits} { miss $line } else { pass $line }

set intruders 0
foreach cell $cells {
  lassign $cell name cx0 cy0 cx1 cy1
  foreach keepout $keepouts {
    lassign $keepout label kx0 ky0 kx1 ky1
    if {$cx0 < $kx1 - 1e-6 && $cx1 > $kx0 + 1e-6 && $cy0 < $ky1 - 1e-6 && $cy1 > $ky0 + 1e-6} {
      if {$intruders < 10 && $stage eq "place"} { puts "      $name lies in the $label" }
      incr intruders
    }
  }
}
set line "keep-outs: $intruders cells inside a halo or hard blockage"
if {$stage ne "place"} {
  puts "skip  $line, judged only on the detailed placement"
} elseif {$intruders} {
  miss $line
} else {
  pass $line
}

# Global placement leaves cells off the sites, overlapping and partly in
# the halos, so their legality is judged only on the detailed placement.
if {$stage eq "place"} {
  set placement_report [file join [file dirname $db_file] check_placement.rpt]
  set violations [check_placement -report_file_name $placement_report]
  if {$violations eq ""} { set violations 0 }
  set line "check_placement: $violations violations"
  if {$violations != 0} { miss "$line (see $placement_report)" } else { pass $line }
} else {
  puts "skip  check_placement: not judged on a global placement, only on the detailed placement"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] pin_rules.tcl]

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Every supply pin of every instance on its net, and only the planned
# layers in the grid's wires.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} { puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr unconnected
    }
  }
}
set line "supply pins: $unconnected not connected"
if {$unconnected} { miss $line } else { pass $line }

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Fill patches that pdngen adds on the layers inside via stacks
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set layers [lsort [dict keys $layers]]
  set line "$net_name grid wires on [join $layers {, }]"
  if {[llength [lsort -unique [concat $layers $supply_layers]]] != [llength $supply_layers]} {
    miss "$line, expected only [join $supply_layers {, }]"
  } else {
    pass $line
  }
}

# Straps, rails and vias of each net form one piece. The instance pins are
# covered by the two checks above and below, because the full
# check_power_grid takes minutes at this size.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} result]} {
    miss "check_power_grid $net_name: $result"
  } else {
    pass "check_power_grid -floorplanning $net_name"
  }
}

# Both edges of every row carry an M1 rail over the whole row, so every
# cell's supply pins touch the grid.
proc covered {spans x0 x1} {
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a > $reach} break
    set reach [expr {max($reach, $b)}]
  }
  return [expr {$reach >= $x1}]
}
set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      if {[[$box getTechLayer] getName] ne "M1"} continue
      dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    set spans [expr {[dict exists $rails $y] ? [dict get $rails $y] : {}}]
    if {![covered $spans [$box xMin] [$box xMax]]} {
      if {$bare < 10} { puts "      row [$row getName] lacks a rail at y [um $y]" }
      incr bare
    }
  }
}
set line "rails: [llength [$block getRows]] rows, $bare row edges without a full M1 rail"
if {$bare} { miss $line } else { pass $line }

# ------------------------------------------------------------------
# Cell density per region
# ------------------------------------------------------------------

# Free row area and cell area whose centre lies in each region. The west
# band runs west of SRAM (0,0) over the full height, each channel between
# the faces of its pair, and the south strip below the estimate SRAMs east
# of the band.
set sram_bottom [tcl::mathfunc::min $bottom(0,0) $bottom(0,1) $bottom(1,0) $bottom(1,1)]
set regions [list \
  "west band"         $core_x0 $core_y0 $left(0,0) $core_y1 \
  "channel 0"         $right(0,0) $sram_bottom $left(0,1) $core_y1 \
  "channel 1"         $right(1,0) $sram_bottom $left(1,1) $core_y1 \
  "south strip"       $left(0,0) $core_y0 $core_x1 $sram_bottom]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}
foreach {label rx0 ry0 rx1 ry1} $regions {
  set free 0.0
  foreach row $rows {
    lassign $row wx0 wy0 wx1 wy1
    set free [expr {$free + [overlap $rx0 $rx1 $wx0 $wx1] * [overlap $ry0 $ry1 $wy0 $wy1]}]
  }
  set used 0.0
  foreach cell $cells {
    lassign $cell name cx0 cy0 cx1 cy1
    set mx [expr {($cx0 + $cx1) / 2}]
    set my [expr {($cy0 + $cy1) / 2}]
    if {$mx >= $rx0 && $mx < $rx1 && $my >= $ry0 && $my < $ry1} {
      set used [expr {$used + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    }
  }
  set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  set line [format "density %-12s %5.1f%% (%.1f of %.1f um2 of rows; x %.1f to %.1f, y %.1f to %.1f)" \
    $label $density $used $free $rx0 $rx1 $ry0 $ry1]
  if {$density > $density_max} { miss "$line, over $density_max%" } else { pass $line }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] check_chains.tcl]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: FAIL, $failures misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
