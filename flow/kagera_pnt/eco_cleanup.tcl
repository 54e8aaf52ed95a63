# kagera_pnt repair stages: the router's leftover violations, in a session of their own
#
# The eco and the setup sizing (eco_route_and_write in
# flow/kagera_pnt/eco_steps.tcl) run this on their database, named by
# KAGERA_PNT_ECO, when their detailed route leaves violations. The nets that
# the router's report names lose their wires and are routed again, at most
# twice, but for the long nets between the bands and the partitions, which
# keep their routes. The database is written back in place, and the
# stage's _cleanup.txt report gives the outcome.

source flow/kagera_pnt/settings.tcl
source flow/scripts/eco_route.tcl
set name $::env(KAGERA_PNT_ECO)
read_db $build/$name.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $htree_layers

set rerouted 0
set kept 0
set rounds 0
set violations -1
while {$rounds < 2 && $violations != 0} {
  incr rounds
  foreach net [reported_nets $reports/${name}_drc.rpt] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[net_span $net] > $max_wire_length} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  route_in_detail $build/logs/${name}_cleanup_$rounds.log $reports/${name}_drc.rpt
  set violations [drt::detailed_route_num_drvs]
}
write_db $build/$name.odb

set summary [open $reports/${name}_cleanup.txt w]
puts $summary "nets routed again $rerouted, long nets kept $kept, rounds $rounds, router violations $violations"
close $summary
