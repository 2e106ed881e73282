# ------------------------------------------------------------------
# check_chains.tcl  scan chains of a stitched database
# ------------------------------------------------------------------

# Sourced with $block loaded and the procs miss and pass defined. The
# chains are traced in the database, not read from the listing.

namespace eval check_chains {

  set block       $::block
  set chain_count 16
  set balance     1.10
  set depth_limit 64

  # ------------------------------------------------------------------
  # Scan flops
  # ------------------------------------------------------------------

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    ::miss "scan: no SDFH scan flops in the database"
  }

  # ------------------------------------------------------------------
  # Forward trace through buffers and inverters
  # ------------------------------------------------------------------

  # Returns the SI pins and scan outputs that a net reaches, and the cells
  # passed on the way. Functional loads are left aside.
  proc reach {net} {
    variable depth_limit
    set scan_inputs {}
    set ports {}
    set passed {}
    set frontier [list $net]
    for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend scan_inputs $inst
          } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            lappend passed $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend next $output }
          }
        }
        foreach bterm [$current getBTerms] {
          if {[string match {scan_out*} [$bterm getName]]} { lappend ports [$bterm getName] }
        }
      }
      set frontier $next
    }
    return [list $scan_inputs $ports $passed]
  }

  # ------------------------------------------------------------------
  # Clock domain of a flop
  # ------------------------------------------------------------------

  variable root_of_net
  array set root_of_net {}

  proc clock_root {net} {
    variable root_of_net
    variable depth_limit
    set start [$net getName]
    if {[info exists root_of_net($start)]} { return $root_of_net($start) }
    set root ""
    for {set depth 0} {$depth < $depth_limit && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1} { set root [[lindex $bterms 0] getName] }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set root "$master [$inst getName]"
        break
      }
    }
    set root_of_net($start) $root
    return $root
  }

  set domain_flops [dict create]
  set domain_of [dict create]
  set strays {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    if {$root ni {clk_core clk_cfg}} {
      lappend strays "[$inst getName] from '$root'"
    }
    dict lappend domain_flops $root $inst
    dict set domain_of [$inst getName] $root
  }
  if {[llength $strays]} {
    ::miss "scan: [llength $strays] flops clocked from neither clk_core nor clk_cfg, e.g. [lindex $strays 0]"
  }

  # ------------------------------------------------------------------
  # Trace every chain
  # ------------------------------------------------------------------

  set chain_of [dict create]
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_name  "scan_in\[$index\]"
    set out_name "scan_out\[$index\]"
    set in_bterm [$block findBTerm $in_name]
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
      ::miss "scan: no port or net $in_name"
      continue
    }

    lassign [reach [$in_bterm getNet]] scan_inputs ports passed
    set buffers [lmap inst $passed { [$inst getMaster] getName }]
    if {[llength $scan_inputs] != 1 || [llength $ports]} {
      ::miss "scan: $in_name reaches [llength $scan_inputs] SI pins and [llength $ports] scan outputs, expected one SI pin"
      continue
    }
    if {![string match BUF* [lindex $buffers 0]]} {
      ::miss "scan: $in_name has no port buffer before its first flop (passes {$buffers})"
    }

    set chain {}
    set ending ""
    set current [lindex $scan_inputs 0]
    while {$ending eq ""} {
      set name [$current getName]
      if {[dict exists $chain_of $name]} {
        set ending "$name already on chain [dict get $chain_of $name]"
        break
      }
      dict set chain_of $name $index
      lappend chain $current

      set output [[$current findITerm QN] getNet]
      if {$output eq "NULL"} {
        set ending "$name has no QN net"
        break
      }
      lassign [reach $output] scan_inputs ports passed
      if {[llength $scan_inputs] == 1 && [llength $ports] == 0} {
        set current [lindex $scan_inputs 0]
      } elseif {[llength $scan_inputs] == 0 && $ports eq [list $out_name]} {
        set ending done
        set port_driver ""
        foreach iterm [[[$block findBTerm $out_name] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set port_driver [[[$iterm getInst] getMaster] getName] }
        }
        if {![string match BUF* $port_driver]} {
          ::miss "scan: $out_name is driven by '$port_driver', not a port buffer"
        }
      } else {
        set ending "$name drives [llength $scan_inputs] SI pins and scan outputs {[join $ports {, }]}"
      }
    }

    if {$ending ne "done"} {
      ::miss "scan: chain $index broken after [llength $chain] flops, $ending"
      continue
    }
    lappend chains [list $index $chain]
  }

  # ------------------------------------------------------------------
  # Domains, shares and balance
  # ------------------------------------------------------------------

  # A domain with F of the T scan flops gets its share 16 F / T of the
  # chains rounded up or down, and at least one chain.
  set chain_lengths [dict create]
  foreach entry $chains {
    lassign $entry index chain
    set domains [lsort -unique [lmap inst $chain { dict get $domain_of [$inst getName] }]]
    set line "scan: chain $index [llength $chain] flops on [join $domains {, }]"
    if {[llength $domains] != 1} {
      ::miss "$line, expected one clock domain"
    } else {
      ::pass $line
      dict lappend chain_lengths [lindex $domains 0] [llength $chain]
    }
  }

  set total [llength $flops]
  dict for {domain members} $domain_flops {
    set count [llength $members]
    set share [expr {$total ? double($chain_count) * $count / $total : 0.0}]
    set lengths [expr {[dict exists $chain_lengths $domain] ? [dict get $chain_lengths $domain] : {}}]
    set chains_here [llength $lengths]
    set line [format "scan: %s %d flops, %d chains, share %.2f" $domain $count $chains_here $share]
    if {$chains_here < max(1, floor($share)) || $chains_here > max(1, ceil($share))} {
      ::miss "$line, not the share rounded"
    } else {
      ::pass $line
    }
    if {$chains_here} {
      set shortest [tcl::mathfunc::min {*}$lengths]
      set longest  [tcl::mathfunc::max {*}$lengths]
      set line "scan: $domain chain lengths $shortest to $longest"
      if {$longest > $balance * $shortest} { ::miss "$line, over 10% apart" } else { ::pass $line }
    }
  }

  # ------------------------------------------------------------------
  # Coverage
  # ------------------------------------------------------------------

  set loose {}
  foreach inst $flops {
    if {![dict exists $chain_of [$inst getName]]} { lappend loose [$inst getName] }
  }
  set line "scan: [dict size $chain_of] of $total scan flops on the chains"
  if {[llength $loose]} { ::miss "$line, [llength $loose] on none, e.g. [lindex $loose 0]" } else { ::pass $line }

  # ------------------------------------------------------------------
  # Synchronizers
  # ------------------------------------------------------------------

  # A synchronizer's first stage can go metastable, so its only scan load
  # must be its own second stage, never another flop or a scan output.
  set synchronizers 0
  foreach inst $flops {
    set name [$inst getName]
    if {![string match {*.u_sync.stage1$_DFF_P_} $name]} continue
    incr synchronizers
    set second "[string range $name 0 end-[string length {stage1$_DFF_P_}]]q\$_DFF_P_"
    lassign [reach [[$inst findITerm QN] getNet]] scan_inputs ports passed
    set targets [lmap target $scan_inputs { $target getName }]
    set line "scan: $name drives SI of [join [concat $targets $ports] {, }]"
    if {$targets ne [list $second] || [llength $ports]} {
      ::miss "$line, expected $second alone"
    } else {
      ::pass "scan: $name drives only its second stage"
    }
  }
  if {$synchronizers == 0} {
    ::miss "scan: no synchronizer first stage (*.u_sync.stage1\$_DFF_P_) found"
  }

  # ------------------------------------------------------------------
  # Ports on the south edge
  # ------------------------------------------------------------------

  set die_bottom [[$block getDieArea] yMin]
  set off_edge {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    incr port_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != $die_bottom} { lappend off_edge [$bterm getName] }
      }
    }
  }
  set line "scan: $port_count scan ports, [llength [lsort -unique $off_edge]] off the south edge"
  if {$port_count != 2 * $chain_count + 2 || [llength $off_edge]} {
    ::miss "$line, expected [expr {2 * $chain_count + 2}] on the south edge [lrange $off_edge 0 3]"
  } else {
    ::pass $line
  }
}
