# kagera_pnt fill and detailed route

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/scripts/finish.tcl
read_db $build/grt.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $htree_layers

place_fill

# Detailed route. The first two iterations take about ten minutes each on
# this die, and the last markers cleared by iteration 16, so the router stops
# after 20 and reports whatever is left.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $build/route.odb

set summary [open $reports/route_summary.txt w]
puts $summary "router violations             $violations"
tee -variable wire -quiet {report_wire_length -detailed_route -summary}
puts $summary [string trim $wire]
close $summary
