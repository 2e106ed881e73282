# ------------------------------------------------------------------
# view_timing.tcl  port timing of one view, mode and corner
# ------------------------------------------------------------------

# openroad or sta -no_init -exit scripts/view_timing.tcl, with
#   TIMING_KIND    block, netlist or liberty
#   TIMING_MODE    func or shift (liberty: func only)
#   TIMING_CORNER  SS, TT or FF
#   TIMING_OUT     figures file to write
#   VIEWS          folder of the hand-off views
#   VIEW_DB, VIEW_SPEF  final database and extraction (block only)
#   PLATFORM_DIR   the ASAP7 platform of the flow

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir corner_libs.tcl]
require_env view_timing {TIMING_KIND TIMING_MODE TIMING_CORNER TIMING_OUT VIEWS PLATFORM_DIR}

set kind   $::env(TIMING_KIND)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views  $::env(VIEWS)
set handoff_sdc [file join $views whipbird_sync_${mode}_${corner}.sdc]

# ------------------------------------------------------------------
# Load the view
# ------------------------------------------------------------------

read_corner_libs $::env(PLATFORM_DIR) $corner

switch $kind {
  block {
    # Block as signed off, in openroad
    require_env view_timing {VIEW_DB VIEW_SPEF}
    set block_sdc [file join $script_dir .. constraints $mode.sdc]
    require_files view_timing [list $::env(VIEW_DB) $::env(VIEW_SPEF) $block_sdc]
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $block_sdc
    set_propagated_clock [all_clocks]
  }
  netlist {
    # Netlist, SPEF and hand-off SDC views
    set netlist [file join $views whipbird_sync.v]
    set spef    [file join $views whipbird_sync_$corner.spef]
    require_files view_timing [list $netlist $spef $handoff_sdc]
    read_verilog $netlist
    link_design whipbird_sync
    read_spef $spef
    read_sdc $handoff_sdc
  }
  liberty {
    # Liberty view inside the wrapper, hand-off SDC on the wrapper's ports
    if {$mode ne "func"} {
      puts "view_timing: the Liberty views are written in func only"
      exit 2
    }
    # Late view for setup, early view for hold
    set liberty [file join $views whipbird_sync_$corner.lib]
    set early   [file join $views whipbird_sync_${corner}_early.lib]
    set wrapper [file join $script_dir .. tests cases views whipbird_sync_wrapper.v]
    require_files view_timing [list $liberty $early $wrapper $handoff_sdc]
    read_liberty -max $liberty
    read_liberty -min $early
    read_verilog $wrapper
    link_design whipbird_sync_wrapper

    # The derates stay, as in the chip's own constraints, except on the
    # view's cell, whose arcs hold the block's derates already
    # (doc/integration.rst).
    read_sdc $handoff_sdc
    set model_cells [get_lib_cells -quiet */whipbird_sync]
    if {[llength $model_cells] == 0} {
      puts "view_timing: no lib cell whipbird_sync"
      exit 1
    }
    set_timing_derate -early 1.0 -cell_delay $model_cells
    set_timing_derate -late  1.0 -cell_delay $model_cells
  }
  default {
    puts "view_timing: kind $kind is not block, netlist or liberty"
    exit 2
  }
}

# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------

# Worst slack of the port paths of each clock: inputs by the clock that
# captures them, outputs by the clock of their output delay. Each input
# path also gives the setup time at the pin (data delay, setup and
# uncertainty less the capture clock's latency), and each output path
# its clock-to-output time at the pin. Both clocks rise at time 0 and no
# port path is multicycle, so a path is captured one period of its
# capture clock after time 0.
set figures {}

proc keep_worst {name clock value pick} {
  upvar figures figures
  set key "$name/$clock"
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } else {
    dict set figures $key [tcl::mathfunc::$pick [dict get $figures $key] $value]
  }
}

proc port_paths {direction side} {
  if {$direction eq "input"} {
    return [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1]
  }
  return [find_timing_paths -to [all_outputs] -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1]
}

foreach direction {input output} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach path_end [port_paths $direction $side] {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
      set clock [sta::get_name [$path_end target_clk]]
      set slack [sta::time_sta_ui [$path_end slack]]
      keep_worst ${direction}_${check}_slack $clock $slack min
      if {$direction eq "input" && $side eq "max"} {
        set edge [$path_end target_clk_edge]
        if {[$edge time] != 0.0} {
          puts "view_timing: capture edge of $clock not at time 0"
          exit 1
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set capture [expr {[[$path_end target_clk] period] - [$path_end data_required_time]}]
        keep_worst input_setup_time $clock [sta::time_sta_ui [expr {$data + $capture}]] max
      }
      if {$direction eq "output"} {
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        keep_worst output_clock_to_output_$side $clock $arrival $side
      }
    }
  }
}

# ------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------

# Mean insertion delay of each clock at the registers, midway between
# the early and the late arrival at each clock pin. The block's figure is
# sign-off's own (mean_clock_arrival), and the netlist's is counted here
# from the same rule, so that each checks the other. The Liberty view
# holds the latency inside its arcs and has none of its own.
if {$kind eq "block"} {
  foreach clock {clk_core clk_cfg} {
    dict set figures clock_latency_mean/$clock [mean_clock_arrival $clock]
  }
}
if {$kind eq "netlist"} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach clock {clk_core clk_cfg} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early eq "NULL" || $late eq "NULL"} continue
      set total [expr {$total + ([$early arrival] + [$late arrival]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      puts "view_timing: $clock reaches no register"
      exit 1
    }
    dict set figures clock_latency_mean/$clock [sta::time_sta_ui [expr {$total / $count}]]
  }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set stream [open $::env(TIMING_OUT) w]
dict for {key value} $figures {
  puts $stream [format "%s %s %s %s %.2f" $kind $mode $corner $key $value]
}
close $stream
puts "view_timing: [dict size $figures] figures of $kind $mode $corner in $::env(TIMING_OUT)"
