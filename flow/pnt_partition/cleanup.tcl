# pnt_partition eco: the router's leftover violations, routed again in a session of their own

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/reports.tcl
source flow/scripts/eco_route.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# The eco's last route can leave a few violations at an SRAM corner or a
# strap's via stack (3 in run release-4). Each round takes out the wires of
# the nets that the router's report names, and of every net with a pin
# within its reach of one of its violations, and routes them again. Two
# rounds at a micron left one violation in release-4, which a third at two
# microns cleared.
# The stage reads the eco's report and writes its own, so that it can run
# again on the same inputs.
set report $reports/eco_drc.rpt
set channel [open $report]
set before [regexp -all -line {^violation type:} [read $channel]]
close $channel
set violations $before
set rerouted 0
set rounds 0
foreach reach {1.0 1.0 2.0} {
  if {$violations == 0} break
  incr rounds
  set nets [dict create]
  foreach net [concat [reported_nets $report] [nets_near $report $reach]] {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  set report $reports/cleanup_drc.rpt
  route_in_detail $build/logs/cleanup_$rounds.log $report
  set violations [drt::detailed_route_num_drvs]
}
write_db $build/cleanup.odb

# final files of the block: the netlist is the eco's
write_db $build/final.odb
write_def $build/final.def
extract_in_session $build/final.odb $build/final.spef $build/logs/cleanup_extract.log

# timing on the new extraction
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
stage_reports cleanup
set summary [open $reports/cleanup_summary.txt a]
puts $summary "router violations          $before after the eco, $violations after $rounds rounds, $rerouted nets routed again"
close $summary
if {$violations > 0} { error "$violations router violations are left" }
