# The mean clock arrival of a block's registers, for the top's spine trees.
# The block's port budgets are set against its registers' mean arrival
# (midway between the early and the late arrival at each clock pin, the
# SRAMs left out), so the spine registers that meet those ports are to be
# clocked at that mean after the tap. Written once for each views session,
# at its one corner, in ps.
proc write_clock_mean {file macro} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![llength $arrivals]} { error "no register clock pin to take the mean of" }
  set stream [open $file w]
  puts $stream [format "mean_register_clock_ps %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $stream "registers [llength $arrivals]"
  close $stream
}
