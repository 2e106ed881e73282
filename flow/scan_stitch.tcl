# ------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by placement
# ------------------------------------------------------------------

# Sixteen chains share the scan_in and scan_out ports. Each chain stays in
# one clock domain, and a domain gets chains in proportion to its flops.
# Inside a domain the flops are cut into strips of equal count by x, and
# each strip is walked up its west half and down its east half, so a
# chain starts and ends near the south edge, where its ports are.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  16
set port_buffer  [$db findMaster BUFx2_ASAP7_75t_R]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "scan_stitch: clock net [$net getName] has no driver"
      }
      return [[lindex $bterms 0] getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CLKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] driven by $master"
    }
  }
  error "scan_stitch: clock tree deeper than 64"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

array set root_of_net {}
array unset domain_flops
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists root_of_net($name)]} {
    set root_of_net($name) [clock_root $net]
  }
  lappend domain_flops($root_of_net($name)) $inst
}

# ------------------------------------------------------------------
# Synchronizer groups
# ------------------------------------------------------------------

# A reset synchronizer's stages stay together, in order, so that its first
# stage drives only its second stage, in shift as in function.
array set group_of {}
array set group_members {}
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)\.u_sync\.stage1\$} $name -> prefix]} continue
  set members [list $inst]
  foreach suffix {u_sync.q stage3_n} {
    set member [$block findInst "${prefix}.${suffix}\$_DFF_P_"]
    if {$member eq "NULL"} {
      error "scan_stitch: synchronizer $prefix has no $suffix"
    }
    lappend members $member
  }
  set group_members($prefix) $members
  foreach member $members {
    set group_of([$member getName]) $prefix
  }
}

# ------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------

set total [llength $flops]
set domains [lsort [array names domain_flops]]
set plan {}
set assigned 0
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set share [expr {max(1, int(round(double($chain_count) * $count / $total)))}]
  lappend plan $domain $share
  incr assigned $share
}

# Rounding can leave the sum off by one: the largest domain absorbs it.
set largest ""
foreach domain $domains {
  if {$largest eq "" || [llength $domain_flops($domain)] > [llength $domain_flops($largest)]} {
    set largest $domain
  }
}
set plan_dict [dict create {*}$plan]
dict incr plan_dict $largest [expr {$chain_count - $assigned}]

# ------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach domain $domains {
  set strips [dict get $plan_dict $domain]

  # Elements: a flop, or a synchronizer group placed at its first stage
  set elements {}
  foreach inst $domain_flops($domain) {
    set name [$inst getName]
    if {[info exists group_of($name)]} {
      set prefix $group_of($name)
      if {[lindex $group_members($prefix) 0] ne $inst} continue
      set members $group_members($prefix)
    } else {
      set members [list $inst]
    }
    lassign [inst_xy $inst] x y
    lappend elements [list $x $y $members]
  }
  set elements [lsort -integer -index 0 $elements]

  set flop_count [llength $domain_flops($domain)]
  set start 0
  set taken 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set goal [expr {int(round(double($flop_count) * ($strip + 1) / $strips))}]
    set piece {}
    while {$start < [llength $elements] && ($taken < $goal || $strip == $strips - 1)} {
      set element [lindex $elements $start]
      lappend piece $element
      incr taken [llength [lindex $element 2]]
      incr start
    }
    set x0 [lindex [lindex $piece 0] 0]
    set x1 [lindex [lindex $piece end] 0]
    set mid [expr {($x0 + $x1) / 2.0}]

    # The tree balances gated branches against each other only coarsely,
    # so a shift path between two branches needs hold buffers. Flops of
    # one clock net follow each other, and the walk repeats for each net.
    array unset branch
    foreach element $piece {
      set clock [[[lindex [lindex $element 2] 0] findITerm CLK] getNet]
      lappend branch([$clock getName]) $element
    }
    set chain {}
    foreach clock [lsort [array names branch]] {
      set up {}
      set down {}
      foreach element $branch($clock) {
        if {[lindex $element 0] < $mid} { lappend up $element } else { lappend down $element }
      }
      foreach element [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
        lappend chain {*}[lindex $element 2]
      }
    }
    lappend chains [list $domain [expr {($x0 + $x1) / 2}] $chain]
  }
}

if {[llength $chains] != $chain_count} {
  error "scan_stitch: [llength $chains] chains planned, $chain_count ports"
}

# ------------------------------------------------------------------
# Ports by index: clk_core chains west to east, then clk_cfg
# ------------------------------------------------------------------

# The port of each chain is fixed by its domain, so that the shift SDC can
# name the clk_cfg chain's ports (the highest indices).
proc port_x {bterm} {
  set pins [$bterm getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set ordered {}
foreach domain {clk_core clk_cfg} {
  foreach entry [lsort -integer -index 1 $chains] {
    if {[lindex $entry 0] eq $domain} { lappend ordered $entry }
  }
}
if {[llength $ordered] != [llength $chains]} {
  error "scan_stitch: flops clocked from outside clk_core and clk_cfg"
}
set chains $ordered
foreach side {scan_in scan_out} {
  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "${side}\[$index\]"]
    if {$bterm eq "NULL"} { error "scan_stitch: no port ${side}\[$index\]" }
    lappend ports [list $index $bterm]
  }
  set sorted($side) $ports
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Hooks are sourced inside a procedure, so the block and master are passed.
proc add_port_buffer {block master name x y} {
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set report_lines {}
set index 0
foreach entry $chains {
  lassign $entry domain centre chain
  set in_bterm  [lindex [lindex $sorted(scan_in) $index] 1]
  set out_bterm [lindex [lindex $sorted(scan_out) $index] 1]
  set in_net  [$in_bterm getNet]
  set out_net [$out_bterm getNet]

  # scan_in: port, buffer, first flop
  set first [lindex $chain 0]
  lassign [inst_xy $first] fx fy
  set in_buffer [add_port_buffer $block $port_buffer "scan_in_buf_$index" [port_x $in_bterm] [[$block getCoreArea] yMin]]
  [$in_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_in_link_$index"]
  [$in_buffer findITerm Y] connect $link
  [$first findITerm SI] connect $link

  # Flop to flop
  set previous $first
  foreach inst [lrange $chain 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }

  # scan_out: the tie cell goes, a buffer drives the port
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: [$out_bterm getName] driven by [[$tie getMaster] getName]"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set out_buffer [add_port_buffer $block $port_buffer "scan_out_buf_$index" [port_x $out_bterm] [[$block getCoreArea] yMin]]
  [$out_buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$out_buffer findITerm Y] connect $out_net

  lappend report_lines [format "%2d  %-8s %5d  %-10s %-11s %s  %s" $index $domain [llength $chain] \
    [$in_bterm getName] [$out_bterm getName] [$first getName] [$previous getName]]
  set chain_names($index) {}
  foreach inst $chain { lappend chain_names($index) [$inst getName] }
  incr index
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Port buffers, the placer's timing repair and the chain buffers above all
# add cells after the grid was built, with their supply pins open. They are
# tied here, so that the global placement that CI checks is complete.
global_connect

# ------------------------------------------------------------------
# Balance and report
# ------------------------------------------------------------------

set misses {}
foreach domain $domains {
  set lengths {}
  foreach entry $chains {
    if {[lindex $entry 0] eq $domain} { lappend lengths [llength [lindex $entry 2]] }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    lappend misses "$domain chains $shortest to $longest flops, over 10% apart"
  }
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "# Generated by flow/scan_stitch.tcl after global placement."
puts $report "# chain domain flops in_port out_port first_flop last_flop"
foreach line $report_lines { puts $report $line }
close $report

set listing [open [file join $::env(RESULTS_DIR) scan_chains.lst] w]
puts $listing "# Generated by flow/scan_stitch.tcl: chain index, then its flops from scan_in to scan_out."
for {set index 0} {$index < $chain_count} {incr index} {
  foreach name $chain_names($index) { puts $listing "$index $name" }
}
close $listing

puts [exec cat [file join $::env(REPORTS_DIR) scan_chains.txt]]
if {[llength $misses]} {
  error "scan_stitch: [join $misses {; }]"
}
