# kagera_pnt placement: timing-driven global placement, repair, legalization

source flow/kagera_pnt/settings.tcl
set process SS
source flow/kagera_pnt/views.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/reports.tcl
read_liberty $views/${partition_master}_[string tolower $process].lib
read_db $build/scan.odb
set block [ord::get_db_block]
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Every digital port has a buffer at its pin, as the sign-off asks: an input
# whose net reaches anything but a buffer gets one before placement
# (rst_core_n, which runs from its pin straight to the reset synchronizer,
# was the one such port on the fourth pass). The clock ports are left to
# their trees, which start with a buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_cfg}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
    -location "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]" -buffer_name port_buffer_$port_buffers
  # A buffer at a band's pin joins that band's fence. The new buffer is
  # the port net's one load.
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      [lindex [$region getGroups] 0] addInst $buffer
    }
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"

# global placement
global_placement -timing_driven -density $place_density

# The chain pins of the partitions sit on the left edge in the bands, and
# a straight wire to a partition would cross the partition beside it, where
# repair cannot place a buffer. A repeater at the foot of the spine keeps
# each such net in its band and in the spine.
set die [$block getDieArea]
set spine_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(?:in|out)\[(\d+)\]$} [$bterm getName] -> bit] || $bit >= 16} continue
  set pin_y [ord::dbu_to_microns [[$bterm getBBox] yMin]]
  if {$pin_y < [ord::dbu_to_microns [$die yMax]] / 2} {
    set y [expr {$edge_margin + $band_height / 2}]
  } else {
    set y [expr {[ord::dbu_to_microns [$die yMax]] - $edge_margin - $band_height / 2}]
  }
  insert_buffer -buffer_cell $repeater_cell -net [[$bterm getNet] getName] \
    -location "$spine_x $y" -buffer_name spine_repeater_$repeaters
  incr repeaters
}

# electrical repair
estimate_parasitics -placement

# The scan enable is held constant in the functional mode, which hides its
# net from repair, so it is released while the nets are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
into_spine

# Repair buffers join no group. Those that landed in a band belong to it,
# or legalization pushes them out of the fence.
join_bands

# Some nets still break the slew limit once their buffers are legal, so they
# are repaired once more.
detailed_placement -max_displacement $legalizer_displacement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
into_spine
join_bands
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $legalizer_displacement
optimize_mirroring
check_placement -verbose
global_connect

# placed timing at SS, ideal clocks
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/place_setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
interface_report $reports/place_interfaces.txt max

sta::redirect_file_begin $reports/place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

# Utilization of the spine and the two bands: cell area over row area in
# each, taps and end caps counted as cells.
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set left [tcl::mathfunc::min {*}[lmap box $partitions {$box xMax}]]
set right [tcl::mathfunc::max {*}[lmap box $partitions {$box xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
set core [$block getCoreArea]
set regions [dict create \
  spine [list $left $bottom $right $top] \
  "bottom band" [list [$core xMin] [$core yMin] [$core xMax] $bottom] \
  "top band" [list [$core xMin] $top [$core xMax] [$core yMax]]]

set summary [open $reports/place_summary.txt w]
puts $summary "setup WNS, SS (ps)     [format %.1f [worst_slack -max]]"
puts $summary "setup TNS, SS (ps)     [format %.1f [total_negative_slack -max]]"
puts $summary "hold WNS, SS (ps)      [format %.1f [worst_slack -min]]"
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set dx [expr {min([$bbox xMax], $x1) - max([$bbox xMin], $x0)}]
    set dy [expr {min([$bbox yMax], $y1) - max([$bbox yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + double($dx) * $dy}] }
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set cell_area [expr {$cell_area + double([$bbox getDX]) * [$bbox getDY]}]
    incr cells
  }
  set scale [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
  puts $summary [format "%-22s %6d cells %9.1f um2 of %9.1f um2 rows, %5.1f%%" $name $cells \
    [expr {$cell_area * $scale}] [expr {$row_area * $scale}] [expr {100 * $cell_area / $row_area}]]
}
close $summary

write_db $build/place.odb
