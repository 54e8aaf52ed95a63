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
# A round can leave more violations than the one before (in run release-6
# the third left 38 where the second had left 2), so the database is
# written only after a round that leaves fewer than any before it, and the
# rest of the stage runs on the best one.
set best $before
write_db $build/cleanup.odb
source flow/pnt_partition/patches.tcl
set patches 0
file copy -force $report $reports/cleanup_drc.rpt
foreach reach {1.0 1.0 2.0} {
  if {$best == 0} break
  incr rounds
  # An M2 wire that the router leaves too near an SRAM gets a thin keep-out
  # beside it before its net is routed again.
  incr patches [sram_m2_patches $block $report $sram_keepout_m2_width $reach]
  set nets [dict create]
  foreach net [concat [reported_nets $report] [nets_near $report $reach]] {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  set report $reports/cleanup_${rounds}_drc.rpt
  route_in_detail $build/logs/cleanup_$rounds.log $report
  set violations [drt::detailed_route_num_drvs]
  if {$violations < $best} {
    set best $violations
    write_db $build/cleanup.odb
    file copy -force $report $reports/cleanup_drc.rpt
  }
}

# the slew left by the eco and the final files, in a session of their own
# on the best database
set line "router violations          $before after the eco, $best after $rounds rounds (the best kept), $rerouted nets routed again, $patches M2 keep-outs beside SRAMs"
exec env CLEANUP_VIOLATIONS=$best CLEANUP_ROUNDS=$line openroad -exit -no_init -threads [ord::thread_count] \
  flow/pnt_partition/cleanup_final.tcl >& $build/logs/cleanup_final.log
