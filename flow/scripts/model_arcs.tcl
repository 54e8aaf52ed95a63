# Partition timing models: the input slew of their late arcs, its limit on
# their pins, and the block's derates in their setup and hold arcs
#
# write_timing_model gives each input's setup and hold arcs as scalars,
# taken at the slew that the SDC's driving cell gives the pin (some 20 ps
# at SS). The top's spine wires brought up to 279 ps to the partitions'
# data pins at SS (release-10), and flat timing read the state data into
# partitions 3 and 4 up to 42 ps worse than the top had on the views
# (flat-10): the first buffer inside took 59.6 ps at 105 ps of slew.
# So a model's late arcs are taken at a fixed slew, its data pins carry
# that slew as their limit, and the top's repair and sign-off hold the top
# to it. The early arcs keep the driving cell's slew, the smaller one,
# which gives the larger hold requirement.
#
# write_timing_model also leaves the block's derates out of its setup and
# hold arcs: a model written with the derates set to 1 came out the same
# to the last digit, and the arcs of sta_wdata[98] at SS stood 19.9 ps
# (setup) and 18.7 to 19.1 ps (hold) on the optimistic side of the
# block's own derated paths. The top derates a model's delay arcs but not
# its checks. So each check arc is raised to the block's derated figure,
# measured in the same session with the inputs launched at the clock
# port's edge and no clock uncertainty, which the top adds itself.

# Late input slew of the models, and the limit on their data pins (ps).
# At 100 ps the late setup arcs at SS came out 25 ps above those at the
# driving cell's slew, and 421 of the 1,936 data pins of release-10's top
# were over it; at 80 ps, 21 ps and 830 pins.
set model_input_slew 100

# The driving cell applies to the early paths alone, and the clock ports
# get none: write_timing_model counts the clock port's driving cell into
# every arc. Called in place of the SDC's set_driving_cell.
proc model_driving_cell {clock_ports driving_cell_args} {
  set ports [lmap port [get_ports [lindex $driving_cell_args end]] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
  }]
  set_driving_cell_all -min {*}[lrange $driving_cell_args 0 end-1] $ports
}

# Every input port but the clocks
proc model_data_inputs {clock_ports} {
  return [lmap port [get_ports -filter "direction == input" *] {
    expr {[get_name $port] in $clock_ports ? [continue] : $port}
  }]
}

# The late slew on the data inputs, after the SDC
proc model_late_slew {clock_ports} {
  global model_input_slew
  set inputs [model_data_inputs $clock_ports]
  if {![llength $inputs]} { error "the design has no data input" }
  set_input_transition -max $model_input_slew $inputs
  return [llength $inputs]
}

# The derated setup and hold arcs of each data input, as a dict from
# "pin setup|hold rise|fall" to ps. Changes the session's input delays
# and clock uncertainty, so it comes after everything else is written.
proc derated_check_arcs {clock_ports} {
  set inputs [model_data_inputs $clock_ports]
  unset_input_delay $inputs
  foreach clock [all_clocks] {
    set_input_delay -clock $clock 0 $inputs
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set periods [lsort -unique [lmap clock [all_clocks] {get_property $clock period}]]
  if {[llength $periods] != 1} { error "the model's clocks have periods $periods, not one" }
  set arcs {}
  foreach port $inputs {
    foreach rf {rise fall} {
      set setup_slack [get_property $port slack_max_$rf]
      set hold_slack [get_property $port slack_min_$rf]
      # An input that reaches no register keeps its arcs, if it has any.
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
        dict set arcs "[get_name $port] setup $rf" [expr {$periods - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
        dict set arcs "[get_name $port] hold $rf" [expr {-$hold_slack}]
      }
    }
  }
  return $arcs
}

# Rewrites a written model: each data input pin gets max_transition (the
# model also lists the supply pins as inputs), and each of its setup and
# hold values becomes the larger of the model's and the derated one.
# Fails unless every data input got its limit once and every derated arc
# of a pin with check arcs found its value in the model. Returns the pins limited, the arcs raised,
# and the largest rise (ps).
proc finish_model {lib clock_ports} {
  global model_input_slew
  set arcs [derated_check_arcs $clock_ports]
  set expected [lsort [lmap port [model_data_inputs $clock_ports] {get_name $port}]]
  set stream [open $lib]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set check ""
  set rf ""
  set limited {}
  set found {}
  set checked {}
  set raised 0
  set largest 0.0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
      set check $kind
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      set rf $edge
    } elseif {$check ne "" && $rf ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> before value after]} {
      set key "$pin $check $rf"
      lappend checked $pin
      if {[dict exists $arcs $key]} {
        lappend found $key
        set derated [dict get $arcs $key]
        if {$derated > $value} {
          set largest [expr {max($largest, $derated - $value)}]
          set line "$before[format %.5f $derated]$after"
          incr raised
        }
      }
      set rf ""
    }
    lappend out $line
    if {[string trim $line] eq "direction : input;" && $pin in $expected} {
      lappend out [string map [list "direction : input;" "max_transition : $model_input_slew;"] $line]
      lappend limited $pin
    }
  }
  if {[lsort $limited] ne $expected} {
    error "$lib: [llength $limited] input pins limited, against [llength $expected] data inputs"
  }
  # A pin without check arcs in the model (the scan ports of a model
  # written with the scan enable held) keeps none.
  set missing [lmap key [dict keys $arcs] {
    expr {$key in $found || [lindex $key 0] ni $checked ? [continue] : $key}
  }]
  if {[llength $missing] || [llength [lsort -unique $found]] != [llength $found]} {
    error "$lib: [llength $found] check values matched; not found: [lrange $missing 0 5]"
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $out \n]
  close $stream
  return [list [llength $limited] $raised $largest]
}
