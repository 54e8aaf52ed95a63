# kagera_pnt eco: the router's leftover violations, in a session of their own
#
# eco.tcl runs this on its database when its detailed route leaves
# violations. The nets that the router's report names lose their wires and
# are routed again, at most twice, but for the long nets between the bands
# and the partitions, which keep their routes. The database is written back
# in place, and eco_cleanup.txt gives the outcome.

source flow/kagera_pnt/settings.tcl
source flow/scripts/eco_route.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $htree_layers

set rerouted 0
set kept 0
set rounds 0
set violations -1
while {$rounds < 2 && $violations != 0} {
  incr rounds
  foreach net [reported_nets $reports/eco_drc.rpt] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[net_span $net] > $max_wire_length} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  route_in_detail $build/logs/eco_cleanup_$rounds.log
  set violations [drt::detailed_route_num_drvs]
}
write_db $build/eco.odb

set summary [open $reports/eco_cleanup.txt w]
puts $summary "nets routed again $rerouted, long nets kept $kept, rounds $rounds, router violations $violations"
close $summary
