# ------------------------------------------------------------------
# power_estimate.tcl  workload power of a placed or routed database
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/power_estimate.tcl, started by
# scripts/power_estimate.sh, which sets POWER_STEP to netlist or power.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir corner_libs.tcl]

require_env power_estimate {POWER_STEP POWER_DB PLATFORM_DIR}
require_files power_estimate [list $::env(POWER_DB)]

# ------------------------------------------------------------------
# Netlist for the gate-level bench
# ------------------------------------------------------------------

if {$::env(POWER_STEP) eq "netlist"} {
  require_env power_estimate {POWER_NETLIST}
  read_db $::env(POWER_DB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST)
  exit 0
}
if {$::env(POWER_STEP) ne "power"} {
  puts "power_estimate: POWER_STEP is netlist or power, not $::env(POWER_STEP)"
  exit 2
}

require_env power_estimate {POWER_ACTIVITY POWER_SCOPE POWER_PARASITICS POWER_TREE REPORT_DIR}
require_files power_estimate [list $::env(POWER_ACTIVITY)]
set min_annotated_pct [expr {[info exists ::env(POWER_MIN_ANNOTATED_PCT)] ? $::env(POWER_MIN_ANNOTATED_PCT) : 99.0}]

# Locked SRAM figures, added to what their Liberty views give
set limits [file join $script_dir .. signoff whipbird_sync.limits.toml]
require_files power_estimate [list $limits]
set stream [open $limits]
set text [read $stream]
close $stream
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
  puts "power_estimate: no power.macro_mw in $limits"
  exit 2
}
set macro_mw [dict create]
foreach {-> master milliwatts} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $entries] {
  dict set macro_mw $master $milliwatts
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

read_corner_libs $::env(PLATFORM_DIR) TT
read_db $::env(POWER_DB)

# A database with tree buffers has its clock tree built.
set tree $::env(POWER_TREE)
if {$tree eq "auto"} {
  set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0 ? "built" : "ideal"}]
}
if {$tree eq "built"} {
  set ::clock_tree_built 1
}
# Clock pins behind a gate keep the run's activity. Only ungated clock
# pins take the rate of their SDC clock, which the run gives them too.
read_sdc [file join $script_dir .. constraints func.sdc]
if {$tree eq "built"} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

switch $::env(POWER_PARASITICS) {
  spef {
    require_env power_estimate {POWER_SPEF}
    require_files power_estimate [list $::env(POWER_SPEF)]
    read_spef $::env(POWER_SPEF)
  }
  placement -
  global_routing {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    estimate_parasitics -$::env(POWER_PARASITICS)
  }
  default {
    puts "power_estimate: POWER_PARASITICS is placement, global_routing or spef"
    exit 2
  }
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# A file that names too few pins fails here, whatever read_saif printed.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
if {$annotated_pct < $min_annotated_pct} {
  puts "power_estimate: $annotated of $pins pins annotated from $::env(POWER_ACTIVITY) ([format %.2f $annotated_pct]%, at least $min_annotated_pct% needed)"
  exit 1
}

# ------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------

package require json
sta::redirect_string_begin
report_power -format json -digits 6
set groups [json::json2dict [sta::redirect_string_end]]
foreach group {Clock Sequential Combinational Macro Total} {
  if {![dict exists $groups $group total]} {
    puts "power_estimate: report_power gave no $group group"
    exit 1
  }
  set group_mw($group) [expr {1e3 * [dict get $groups $group total]}]
}

# ------------------------------------------------------------------
# Power by instance
# ------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Tree buffers are named after the clock net that they drive, and nets
# of a unit's gated clock start with the unit's name. Other cells of the
# clock network (delay buffers, for one) go by their clock.
proc tree_part {inst name} {
  if {[regexp {^clkbuf_(leaf_|regs_)?(?:[0-9]+_)+_?(?:f_)?(.+)$} $name -> level net]} {
    set clock $net
    regexp {^(clk_core|clk_cfg)} $net -> clock
    regexp {^(?:clonenet_[0-9]+_)?([^.]+)\.} $net -> unit
    if {[info exists unit]} {
      set clock "gated $unit"
    }
    return [expr {$level eq "leaf_" ? "$clock leaf" : "$clock upper"}]
  }
  set clocks [lsort -unique [lmap clock [clock_of $inst] {get_name $clock}]]
  set prefix other
  regexp {^(.*?)_?[0-9]} $name -> prefix
  return "[join $clocks +] $prefix"
}

# Clocks on the output pins, empty outside the clock network
proc clock_of {inst} {
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend clocks {*}[get_property $pin clocks]
    }
  }
  return $clocks
}

# A register whose clock pin is high half the time sees every edge.
proc free_running {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      return [expr {[lindex [get_property $pin activity] 1] >= 0.49}]
    }
  }
  return 0
}

# Instance count and mW of each kind, and of each kind and unit
set count [dict create]
set power [dict create]
proc tally {key milliwatts} {
  global count power
  dict incr count $key
  if {![dict exists $power $key]} {
    dict set power $key 0.0
  }
  dict set power $key [expr {[dict get $power $key] + $milliwatts}]
}

set gates {}
set table [open [file join $::env(REPORT_DIR) instances.tsv] w]
puts $table "instance\tcell\tkind\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set added_mw 0.0
set macros 0
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set unit none
  regexp {^(?:clone_[0-9]+_)?([^.]+)\.} $name -> unit
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set kind physical
  } elseif {[dict exists $macro_mw $cell]} {
    set kind macro
    set extra [dict get $macro_mw $cell]
    set added_mw [expr {$added_mw + $extra}]
    set total [expr {$total + 1e-3 * $extra}]
    incr macros
  } elseif {[string match ICG* $cell]} {
    set kind gate
    lappend gates $inst
  } elseif {[string match clkload* $name]} {
    set kind tree_load
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set kind flop
    if {[free_running $inst]} {
      tally free/$unit [expr {1e3 * $total}]
      tally free [expr {1e3 * $total}]
    }
  } elseif {[string match clkbuf_* $name] || [llength [clock_of $inst]]} {
    set kind tree
    set unit [tree_part $inst $name]
  } else {
    set kind cell
  }
  puts $table [join [list $name $cell $kind $unit $internal $switching $leakage $total] \t]
  tally $kind/$unit [expr {1e3 * $total}]
  tally $kind [expr {1e3 * $total}]
}
close $table

# Share of clk edges that each gate passes
set table [open [file join $::env(REPORT_DIR) gates.tsv] w]
puts $table "gate\tcell\topen_pct\ttotal_uw"
foreach inst $gates {
  foreach pin [get_pins -of_objects $inst] {
    set density([get_property $pin lib_pin_name]) [lindex [get_property $pin activity] 0]
  }
  set input $density(CLK)
  set output $density(GCLK)
  set open_pct [expr {$input > 0 ? 100.0 * $output / $input : 0.0}]
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $table [format "%s\t%s\t%.2f\t%.3f" [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $open_pct [expr {1e6 * $total}]]
}
close $table

if {$macros == 0} {
  puts "power_estimate: no SRAM macro of power.macro_mw in the database"
  exit 1
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc part {key} {
  global count power
  if {![dict exists $count $key]} {
    return {0 0.0}
  }
  return [list [dict get $count $key] [dict get $power $key]]
}

set macro_total [expr {$group_mw(Macro) + $added_mw}]
set cells_total [expr {$group_mw(Clock) + $group_mw(Sequential) + $group_mw(Combinational)}]
set report [open [file join $::env(REPORT_DIR) power.rpt] w]
puts $report "# Generated by scripts/power_estimate.tcl from [file tail $::env(POWER_DB)]"
puts $report "# TT corner, func constraints, clock tree $tree, parasitics $::env(POWER_PARASITICS)"
puts $report "# Activity [file tail $::env(POWER_ACTIVITY)], scope $::env(POWER_SCOPE)"
puts $report ""
puts $report "# 1 Parts (mW)"
puts $report [format "%-28s %9.3f" clock $group_mw(Clock)]
puts $report [format "%-28s %9.3f" sequential $group_mw(Sequential)]
puts $report [format "%-28s %9.3f" combinational $group_mw(Combinational)]
puts $report [format "%-28s %9.3f" standard_cells $cells_total]
puts $report [format "%-28s %9.3f" macro_liberty $group_mw(Macro)]
puts $report [format "%-28s %9.3f" macro_locked $added_mw]
puts $report [format "%-28s %9.3f" macro $macro_total]
puts $report [format "%-28s %9.3f" total [expr {$group_mw(Total) + $added_mw}]]
puts $report ""

puts $report "# 2 Units (mW, gates and tree apart, free = flops on an ungated clock)"
puts $report [format "%-24s %7s %9s %7s %9s %7s %9s %9s" unit flops flop_mw free free_mw cells cell_mw total_mw]
set units [lsort -unique [lmap key [dict keys $count] {
  if {![regexp {^(?:flop|cell)/(.+)$} $key -> unit]} continue
  set unit
}]]
foreach unit $units {
  lassign [part flop/$unit] flops flop_mw
  lassign [part free/$unit] free free_mw
  lassign [part cell/$unit] cells cell_mw
  puts $report [format "%-24s %7d %9.3f %7d %9.3f %7d %9.3f %9.3f" $unit $flops $flop_mw $free $free_mw $cells $cell_mw [expr {$flop_mw + $cell_mw}]]
}
lassign [part flop] flops flop_mw
lassign [part free] free free_mw
lassign [part cell] cells cell_mw
puts $report [format "%-24s %7d %9.3f %7d %9.3f %7d %9.3f %9.3f" all $flops $flop_mw $free $free_mw $cells $cell_mw [expr {$flop_mw + $cell_mw}]]
lassign [part physical] cells cell_mw
puts $report [format "%-24s %7s %9s %7s %9s %7d %9.3f %9.3f" "tap, filler, decap" - - - - $cells $cell_mw $cell_mw]
puts $report ""

puts $report "# 3 Clock tree (mW)"
puts $report [format "%-30s %7s %9s" part count mw]
foreach key [lsort [dict keys $count tree/*]] {
  lassign [part $key] number milliwatts
  puts $report [format "%-30s %7d %9.3f" "tree [string range $key 5 end]" $number $milliwatts]
}
foreach {label key} {"all tree cells" tree "tree loads clkload*" tree_load "clock gates ICG*" gate} {
  lassign [part $key] number milliwatts
  puts $report [format "%-30s %7d %9.3f" $label $number $milliwatts]
}
lassign [part tree] tree_count tree_mw
lassign [part gate] gate_count gate_mw
puts $report [format "%-30s %7d %9.3f" "tree cells and gates" [expr {$tree_count + $gate_count}] [expr {$tree_mw + $gate_mw}]]
foreach key [lsort [dict keys $count gate/*]] {
  lassign [part $key] number milliwatts
  puts $report [format "%-30s %7d %9.3f" "gates [string range $key 5 end]" $number $milliwatts]
}
puts $report ""

puts $report "# 4 Activity"
puts $report [format "%-28s %9d" pins $pins]
puts $report [format "%-28s %9d" annotated $annotated]
puts $report [format "%-28s %9.2f" annotated_pct $annotated_pct]
close $report
