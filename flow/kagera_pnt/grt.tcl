# kagera_pnt global route on M2 to M7, repair with routed parasitics, and congestion

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/reports.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $htree_layers
set_dont_use $dont_use

# M8 and M9 carry the supply mesh only.
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router gives up a net's non-default rule between rounds of its
# congestion iterations, and with the default 50 a round here took over ten
# minutes, so a round is kept to 10.
proc route_congestion {file} {
  tee -variable text [list global_route -congestion_report_file $file -allow_congestion -congestion_iterations 10 \
    -verbose]
  return $text
}
proc total_overflow {text} {
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} { error "no congestion table in the router's report" }
  return $overflow
}

# global route
pin_access
set congestion [route_congestion $reports/grt_congestion.rpt]
set first_overflow [total_overflow $congestion]

# electrical and timing repair with routed parasitics, the scan enable
# released as in placement
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $grt_setup_margin -hold_margin $grt_hold_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt
check_placement -verbose
global_connect

# congestion after the repairs
set congestion [route_congestion $reports/grt_congestion.rpt]
set overflow [total_overflow $congestion]
set report [open $reports/grt_overflow.txt w]
puts $report $congestion
close $report

# H-tree nets by level and layer, to show that each level's branches stay equal
tee -file $reports/grt_htree.txt -quiet \
  [list report_wire_length -net [lmap net [$block getNets] {
    expr {[string match htree_* [$net getName]] || [string match spine_feeder_* [$net getName]] ? [$net getName] : [continue]}
  }] -global_route -verbose]

estimate_parasitics -global_routing
stage_reports grt
set summary [open $reports/grt_summary.txt a]
puts $summary "global route overflow         $overflow (first pass $first_overflow)"
close $summary

# congestion map over the placed die, without the supply grid
save_image -width 1400 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Heat Maps/Routing Congestion" true} -display_option {"Misc/Scale bar" true} \
  $reports/grt_congestion.png

# Detailed routing starts only from a route without overflow.
if {$overflow > 0} {
  write_db $build/grt_congested.odb
  error "global route leaves $overflow overflow"
}
write_db $build/grt.odb
