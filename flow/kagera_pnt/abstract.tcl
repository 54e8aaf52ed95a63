# Abstract views of the partition for the top: LEF, and Liberty at one corner

source flow/kagera_pnt/settings.tcl
set process $::env(CORNER)
set corner [string tolower $process]

read_db $::env(PARTITION_ODB)
source flow/kagera_pnt/views.tcl

# The SRAM has one typical view, which stands in at every corner.
read_liberty $lib_dir/fakeram_256x128.lib

# The SDC's driving cell serves the early paths alone, and the clock ports
# get none; the late paths take the models' fixed input slew
# (flow/scripts/model_arcs.tcl).
source flow/scripts/model_arcs.tcl
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_name $source]
    }
  }
  return $ports
}
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  model_driving_cell [clock_ports] $args
}
# A database with a built tree is timed with its clock propagated, so that
# the model carries the tree's insertion delay and the clock pin's load is
# that of the root buffers.
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set ::clock_tree_built 0 }
}
read_sdc $::env(PARTITION_SDC)
model_late_slew [clock_ports]

# write_timing_model leaves the block's derates out of every arc: the top
# derates the delay arcs, and the check arcs are raised to the block's
# derated figures at the end (flow/scripts/model_arcs.tcl).

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 5 > $views/${partition_master}_$corner.checks.txt
write_timing_model -library_name ${partition_master}_$corner -cell_name $partition_master \
  $views/${partition_master}_$corner.lib
source flow/scripts/clock_mean.tcl
write_clock_mean $views/${partition_master}_${corner}_clock.txt fakeram_256x128

if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition_master.lef
}

# last, since it changes the session's constraints
lassign [finish_model $views/${partition_master}_$corner.lib [clock_ports]] limited raised largest
puts [format "%d data pins limited, %d check arcs raised to the derated paths, by up to %.1f ps" \
  $limited $raised $largest]
