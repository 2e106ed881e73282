# ------------------------------------------------------------------
# fold_derates.tcl  block derates folded into a Liberty timing model
# ------------------------------------------------------------------

# write_timing_model sets the derates of the SDC aside while it builds
# the arcs, so its arcs are nominal at the corner. Setup and hold arcs are
# timing checks, which the chip's derates do not scale, and the view then
# read up to 41.2 ps of port slack more than the block (run F3, views
# check). It also counts the delay of the clock port's driving cell into
# every arc, and that of each input's driving cell into the input's
# arcs, which the chip's timing adds again at the model's pins.
# Each arc here gets the difference that the block's derates make at its
# pin, measured in the writing session itself (the port timing with the
# SDC's derates, less the same timing with none), and loses the derated
# delays of the driving cells:
#
#   setup arcs             minus the change of the input pin's setup
#                          slack, plus the early clock port delay, minus
#                          the input's late drive delay
#   hold arcs              minus the change of the input pin's hold
#                          slack, minus the late clock port delay, plus
#                          the input's early drive delay
#   clock-to-output arcs   plus the change of the output pin's late
#                          arrival, minus the late clock port delay (late
#                          view); the early derated arrival less the
#                          nominal late one, minus the early clock port
#                          delay (early view); per output edge, on every
#                          load of the table
#   clock tree path arcs   scaled by the ratio of derated to nominal clock
#                          arrival at the registers, less the clock port
#                          delay (early and late)
#
# The clock's driving cell stays in the writing session, so that the
# block's tree sees the clock slew that the SDC gives; without it the
# arcs were timed from a sharp clock edge, and the views were off by up
# to 25 ps at the ports (run F3). The chip must not derate the model's
# arcs again: its constraints give the model's cell a derate of 1.0
# (doc/integration.rst).

namespace eval fold_derates {
  variable unparsed {}
}

# Figures of every port pin, in ps: slack of inputs, arrival of outputs.
proc fold_derates::port_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    foreach prop {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set figures [get_full_name $port] $prop [get_property $pin $prop]
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach prop {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      dict set figures [get_full_name $port] $prop [get_property $pin $prop]
    }
  }
  return $figures
}

# Pins that a port drives; an unread input drives none, and has no arc
proc fold_derates::port_loads {port} {
  set pin [sta::get_port_pin $port]
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    set net [sta::find_net [get_full_name $port]]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "fold_derates: no net on port [get_full_name $port]"
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Earliest arrival of one kind at the given pins, or "" if none has one
proc fold_derates::nearest_arrival {pins prop} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $prop]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

# Clock arrival at the nearest load of each clock port's net, early and
# late, in ps: the delay of the port's driving cell. The port's own pin
# reads 0 as the clock's source, and the wire to a farther first buffer
# is the block's own (12.8 ps to one of the two on run F3).
proc fold_derates::clock_port_arrivals {} {
  set arrivals {}
  foreach clock {clk_core clk_cfg} {
    set loads [port_loads [get_ports $clock]]
    if {[llength $loads] == 0} {
      error "fold_derates: clock port $clock drives no pin"
    }
    foreach side {min max} {
      set value [nearest_arrival $loads arrival_${side}_rise]
      if {$value eq ""} {
        error "fold_derates: no $side arrival at the loads of clock port $clock"
      }
      dict set arrivals $clock $side $value
    }
  }
  return $arrivals
}

# Delay of each input port's driving cell, early and late, per edge, in
# ps: the arrival at the port's nearest load less the port's external
# delay, read from the hand-off SDC (the port's own pin reads the external
# delay alone). write_timing_model counts it into the port's setup and hold arcs,
# and the chip's timing counts the chip's own drive again.
proc fold_derates::input_drive {sdc_file} {
  set external {}
  set stream [open $sdc_file r]
  foreach line [split [read $stream] "\n"] {
    if {![string match "set_input_delay *" $line]} continue
    set pattern {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{\S+\}\] (-min |-max )?-add_delay \[get_ports \{(\S+)\}\]$}
    if {![regexp $pattern $line -> value side port]} {
      close $stream
      error "fold_derates: unparsed line of $sdc_file: $line"
    }
    set side [string trim $side]
    foreach {key pick} {max max min min} {
      if {$side ne "" && $side ne "-$key"} continue
      if {[dict exists $external $port $key]} {
        set value [tcl::mathfunc::$pick [dict get $external $port $key] $value]
      }
      dict set external $port $key $value
    }
  }
  close $stream

  set drive {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![dict exists $external $name]} continue
    set loads [port_loads $port]
    if {[llength $loads] == 0} continue
    foreach side {min max} {
      if {![dict exists $external $name $side]} {
        error "fold_derates: input $name has no $side external delay"
      }
      foreach edge {rise fall} {
        set arrival [nearest_arrival $loads arrival_${side}_$edge]
        if {$arrival eq ""} continue
        set delay [expr {$arrival - [dict get $external $name $side]}]
        if {$delay < 0.1 || $delay > 300.0} {
          error "fold_derates: drive delay of input $name $side $edge is $delay ps"
        }
        dict set drive $name $side $edge $delay
      }
    }
  }
  return $drive
}

# Mean clock arrival at the registers of each clock, early and late, in ps
proc fold_derates::clock_arrivals {} {
  set arrivals {}
  foreach clock {clk_core clk_cfg} {
    foreach side {min max} {
      set total 0.0
      set count 0
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set value [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $value]} continue
        set total [expr {$total + $value}]
        incr count
      }
      if {$count == 0} {
        error "fold_derates: no clock arrival at the registers of $clock"
      }
      dict set arrivals $clock $side [expr {$total / $count}]
    }
  }
  return $arrivals
}

# A figure is a number, or the pin has no constrained path of that kind.
proc fold_derates::value {figures port prop} {
  if {![dict exists $figures $port $prop]} {
    return ""
  }
  set value [dict get $figures $port $prop]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Offsets of each arc, keyed by "pin timing_type table": the late view's
# and the early view's.
proc fold_derates::offsets {derated nominal} {
  set late {}
  set early {}
  dict for {port props} $derated {
    foreach edge {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        set d [value $derated $port slack_${side}_$edge]
        set n [value $nominal $port slack_${side}_$edge]
        if {$d eq "" || $n eq ""} continue
        dict set late  "$port $type ${edge}_constraint" [expr {$n - $d}]
        dict set early "$port $type ${edge}_constraint" [expr {$n - $d}]
      }
      set late_d  [value $derated $port arrival_max_$edge]
      set early_d [value $derated $port arrival_min_$edge]
      set late_n  [value $nominal $port arrival_max_$edge]
      if {$late_n eq ""} continue
      if {$late_d ne ""} {
        dict set late "$port rising_edge cell_$edge" [expr {$late_d - $late_n}]
      }
      if {$early_d ne ""} {
        dict set early "$port rising_edge cell_$edge" [expr {$early_d - $late_n}]
      }
    }
  }
  return [list $late $early]
}

# Copy of the model with each arc shifted by its offset. An arc that a
# model table holds but no figure explains stops the script, as does a
# line of a kind this reader does not know inside a timing group.
proc fold_derates::rewrite {source target library offsets ratios drive inputs early} {
  set in [open $source r]
  set lines [split [read $in] "\n"]
  close $in

  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set shifted 0
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      lappend out "library ($library) \{"
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{$} $line -> table]} {
    } elseif {$type ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set offset ""
      set factor ""
      set port_delay 0.0
      switch $type {
        setup_rising - hold_rising {
          if {$table in {rise_constraint fall_constraint}} {
            set key "$pin $type $table"
            if {![dict exists $offsets $key] || ![dict exists $drive $related]} {
              error "fold_derates: no figure for $key (related to $related)"
            }
            set edge [string map {_constraint ""} $table]
            if {$type eq "setup_rising"} {
              set input_side max
              set port_delay [dict get $drive $related min]
            } else {
              set input_side min
              set port_delay [expr {-[dict get $drive $related max]}]
            }
            if {![dict exists $inputs $pin $input_side $edge]} {
              error "fold_derates: no drive delay of input $pin ($input_side $edge)"
            }
            set input_delay [dict get $inputs $pin $input_side $edge]
            if {$type eq "setup_rising"} {
              set port_delay [expr {$port_delay - $input_delay}]
            } else {
              set port_delay [expr {$port_delay + $input_delay}]
            }
            set offset [expr {[dict get $offsets $key] + $port_delay}]
          }
        }
        rising_edge {
          if {$table in {cell_rise cell_fall}} {
            set key "$pin $type $table"
            if {![dict exists $offsets $key] || ![dict exists $drive $related]} {
              error "fold_derates: no figure for $key (related to $related)"
            }
            set side [expr {$early ? "min" : "max"}]
            set offset [expr {[dict get $offsets $key] - [dict get $drive $related $side]}]
          }
        }
        min_clock_tree_path - max_clock_tree_path {
          if {$table in {cell_rise cell_fall}} {
            set factor [dict get $ratios $pin $type]
            set side [string range $type 0 2]
            set offset [expr {-[dict get $drive $pin $side]}]
          }
        }
        default {
          error "fold_derates: timing type $type of pin $pin is not handled"
        }
      }
      if {$offset ne ""} {
        set values {}
        foreach number [split $numbers ","] {
          set number [string trim $number]
          if {![string is double -strict $number]} {
            error "fold_derates: unparsed value '$number' of $pin $type $table"
          }
          if {$factor ne ""} {
            set number [expr {$number * $factor}]
          }
          lappend values [format %.5f [expr {$number + $offset}]]
        }
        set line "$head[join $values ,]$tail"
        incr shifted
      }
    }
    lappend out $line
  }
  set stream [open $target w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  return $shifted
}

# Fold the session's derates into the model written to MODEL: the late
# view goes to LATE, the early view to EARLY. The SDC's derates are
# loaded when this is called and are removed on return.
proc fold_derates::fold {model late early corner sdc_file} {
  set derated [port_figures]
  set clocks_d [clock_arrivals]
  set drive [clock_port_arrivals]
  set inputs [input_drive $sdc_file]
  unset_timing_derate
  set nominal [port_figures]
  set clocks_n [clock_arrivals]

  set ratios {}
  foreach clock {clk_core clk_cfg} {
    foreach {side type} {min min_clock_tree_path max max_clock_tree_path} {
      dict set ratios $clock $type \
        [expr {[dict get $clocks_d $clock $side] / [dict get $clocks_n $clock $side]}]
    }
  }
  lassign [offsets $derated $nominal] late_offsets early_offsets
  set shifted_late  [rewrite $model $late  whipbird_sync_$corner $late_offsets $ratios $drive $inputs 0]
  set shifted_early [rewrite $model $early whipbird_sync_${corner}_early $early_offsets $ratios $drive $inputs 1]

  # Largest offset of each kind, for the log
  foreach {label offsets} [list late $late_offsets early $early_offsets] {
    set worst {}
    dict for {key value} $offsets {
      set kind [lindex $key 1]/[lindex $key 2]
      if {![dict exists $worst $kind] || abs($value) > abs([dict get $worst $kind])} {
        dict set worst $kind $value
      }
    }
    dict for {kind value} $worst {
      puts [format "fold_derates: %-5s %-34s largest offset %+8.2f ps" $label $kind $value]
    }
  }
  dict for {clock sides} $drive {
    puts [format "fold_derates: %-8s clock port delay early %.2f ps, late %.2f ps" $clock \
      [dict get $sides min] [dict get $sides max]]
  }
  dict for {clock types} $ratios {
    dict for {type ratio} $types {
      puts [format "fold_derates: %-8s %-20s ratio %.4f" $clock $type $ratio]
    }
  }
  puts "fold_derates: $shifted_late tables shifted in the late view, $shifted_early in the early view"
}
