# Partition timing models: the input slew of their late arcs, and its limit on their pins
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

# Adds max_transition to each data input pin of a written model (the
# model also lists the supply pins as inputs). Fails unless every data
# input got it once.
proc limit_model_pins {lib clock_ports} {
  global model_input_slew
  set expected [lsort [lmap port [model_data_inputs $clock_ports] {get_name $port}]]
  set stream [open $lib]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set limited {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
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
  set stream [open $lib w]
  puts -nonewline $stream [join $out \n]
  close $stream
  return [llength $limited]
}
