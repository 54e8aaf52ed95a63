# pnt_partition placement: timing-driven global placement, repair, legalization

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/regions.tcl
source flow/pnt_partition/fanout.tcl
read_db $build/scan.odb
set block [ord::get_db_block]
read_sdc constraints/$design.func.sdc
# The functional mode holds the scan enable low, but the flow must still
# buffer its tree and see its paths, so the case analysis is lifted here.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global placement
global_placement -timing_driven -density $place_density

# Electrical repair, with a buffer tree for each net of more than 48 loads
# and a buffer at the foot of each dead-end corridor that a net spans. The
# buffers that timing-driven placement kept ignore the corridors, and would
# string a net through one, so they go first and the repair buffers the
# split nets afresh.
set placement_buffers {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {(^|/)place\d+$} [get_full_name $cell]]} { lappend placement_buffers $cell }
}
if {[llength $placement_buffers]} { remove_buffers {*}$placement_buffers }
buffer_ports
fanout_trees 48
corridor_feet
estimate_parasitics -placement
repair_design
corridor_feet

# Port and repair buffers join the fence they landed in.
join_regions

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# placed timing at the slow corner, ideal clock, in the functional mode as
# signed off, after a look at the scan enable's own paths
estimate_parasitics -placement
set reports $build/reports
report_checks -corner slow -path_delay max -from [get_ports scan_en] -format end -group_path_count 5 \
  > $reports/place_scan_enable_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -corner slow -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_checks -corner slow -path_delay max -from [all_inputs] -format end -group_path_count 5 > $reports/place_port_paths.txt
report_checks -corner slow -path_delay max -to [all_outputs] -format end -group_path_count 5 >> $reports/place_port_paths.txt
set summary [open $reports/place_summary.txt w]
puts $summary "setup WNS, slow (ps)  [format %.1f [worst_slack -corner slow -max]]"
puts $summary "setup TNS, slow (ps)  [format %.1f [total_negative_slack -corner slow -max]]"
puts $summary "hold WNS, fast (ps)   [format %.1f [worst_slack -corner fast -min]]"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells                 [llength [$block getInsts]]"
puts $summary "cell area (um2)       [format %.1f $cell_area]"
puts $summary "SRAM area (um2)       [format %.1f $macro_area]"
puts $summary "core utilization      [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $summary "cell utilization      [format %.3f [expr {$cell_area / ($core_area - $macro_area)}]]"
set thresholds {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr thresholds $vt }
}
set total [tcl::mathop::+ {*}[dict values $thresholds]]
dict for {vt count} $thresholds {
  puts $summary [format "threshold %-11s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary
report_cell_usage -file $reports/place_cells.txt

write_db $build/place.odb

# The picture needs the GUI, which runs headless here.
set picture $reports/place.png
gui::show "source flow/pnt_partition/picture.tcl" false
