# pnt_partition global route on M2 to M5, congestion, and repair with routed parasitics

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/regions.tcl
source flow/pnt_partition/reports.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# The scan enable is held low in func and switches only at the shift
# period, so the repair, at the func period, leaves out its setup paths to
# every flop and clock gate. Their hold stays.
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The platform's reserve of 25% on every layer. Release-15, with every cell
# in the lane band and 419 pins in its 33.5 um of the edge, needed 10% on
# the vertical layers and 15% on M4 to route without overflow.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_layer_adjustment $layer 0.25
}

# The incremental routes report no table, so their overflow is summed
# from the congested cells that they write out.
proc total_overflow {text file} {
  if {[regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} { return $overflow }
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $channel]] { incr overflow $count }
    close $channel
  }
  return $overflow
}

# The block legalized on the placement estimate and routed whole again with
# the first route's congestion passes, after cell changes that leave the
# routed parasitics in a state that the repairs refuse (EST-0104). Repair
# on a congested route is wasted, so overflow stops the stage.
proc route_again {name changes} {
  global reports build
  estimate_parasitics -placement
  join_regions
  detailed_placement
  set file $reports/grt_congestion_$name.rpt
  tee -variable congestion [list global_route -congestion_report_file $file \
    -congestion_iterations 30 -allow_congestion -verbose]
  set overflow [total_overflow $congestion $file]
  if {$overflow > 0} {
    write_db $build/grt_congested.odb
    error "global route after $changes leaves $overflow overflow"
  }
}

# The fences, lifted for a repair and set again after it. The repair in
# global-routing mode legalizes its new cells as it goes, before
# join_regions can make the buffers inside a channel members of the
# channel's fence, and the legalizer keeps a cell out of every fence that
# it is not a member of. A hold buffer at a pipe's pin edge then has no
# site within reach, since SRAMs flank the channel and the lane band lies
# 38 um below: seven hold buffers in pipe 2's channel stopped the stage
# with DPL-0036 (run rec29a).
proc lift_fences {} {
  set block [ord::get_db_block]
  set record {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set groups {}
    foreach group [$region getGroups] {
      lappend groups [list [$group getName] [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    lappend record [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  if {![llength $record]} { error "no fence to lift" }
  return $record
}

# The fences again, in their first order, with their members; the cells
# that the repair added join them by join_regions.
proc set_fences {record} {
  set block [ord::get_db_block]
  foreach entry [lreverse $record] {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    foreach pair $groups {
      lassign $pair group_name insts
      set group [odb::dbGroup_create $region $group_name]
      foreach inst $insts { $group addInst $inst }
    }
  }
}

# The tree and the repairs add nets across the corridors again.
corridor_feet
join_regions
detailed_placement

# global route, its extra passes bounded to about half an hour
pin_access
tee -variable congestion [list global_route -congestion_report_file $reports/grt_congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose]
set initial_overflow [total_overflow $congestion $reports/grt_congestion.rpt]
set report [open $reports/grt_overflow.txt w]
puts $report $congestion
close $report
set picture $reports/grt_congestion.png
set picture_congestion 1
gui::show "source flow/pnt_partition/picture.tcl" false

# Repair on a congested route is wasted, and detailed routing starts only
# from a route without overflow, so a congested route stops the stage here
# with its reports.
if {$initial_overflow > 0} {
  estimate_parasitics -global_routing
  stage_reports grt
  set summary [open $reports/grt_summary.txt a]
  puts $summary "global route overflow      $initial_overflow"
  close $summary
  write_db $build/grt_congested.odb
  error "global route leaves $initial_overflow overflow"
}

# The clock tree again, balanced on the routed parasitics, and the block
# routed afresh before the repairs. The pads that the rebalance takes out
# leave the routed parasitics in a state that repair_design refuses
# (EST-0104, release-16d).
source flow/pnt_partition/balance.tcl
estimate_parasitics -global_routing
lassign [rebalance_routed 8] clock_pads clock_target
puts [format "clock pads %+d against the register cells' median of %.1f ps" $clock_pads $clock_target]
route_again rebalanced "the clock rebalance"

# The spine inputs' port buffers are chosen again on this route, which
# clocks the input registers later than the placement estimate did, so
# that the hold repair puts as few cells as it can beside the pins. Only a
# whole route reads their paths as the detailed route will: after the
# incremental route of the electrical repair, their hold read some 18 ps
# better.
set hold_margin 8
estimate_parasitics -global_routing
source flow/pnt_partition/delays.tcl
puts "spine input port buffers: [input_delay_cells $hold_margin $input_setup_floor]"
route_again input_delays "the input delay cells"

# electrical and timing repair with routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
set fences [lift_fences]
repair_timing -setup -hold -hold_margin $hold_margin -verbose
set_fences $fences
global_route -start_incremental
join_regions
detailed_placement
# The incremental route takes the hold buffers, and then the whole block is
# routed again with the first route's congestion passes, so that the route
# after the repairs does not rest on how the incremental route left each
# net. That full route can move clock trunk nets onto M2 and M3
# (release-15: the clock root), which the list below reports.
file delete $reports/grt_congestion_repair_timing.rpt
tee -variable congestion [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_repair_timing.rpt]
set repair_overflow [total_overflow $congestion $reports/grt_congestion_repair_timing.rpt]
file delete $reports/grt_congestion_full.rpt
tee -variable congestion [list global_route -congestion_report_file $reports/grt_congestion_full.rpt \
  -congestion_iterations 30 -allow_congestion -verbose]
set overflow [total_overflow $congestion $reports/grt_congestion_full.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
stage_reports grt
set summary [open $reports/grt_summary.txt a]
puts $summary "global route overflow      $initial_overflow first, $repair_overflow after the repairs, $overflow after the block's route again"

# Clock nets that drive only clock buffers keep to the clock layers. Each
# pin is allowed 3 um of guides below them for its access.
set clock_levels [lmap layer [split $clock_layers -] {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
  }
  if {$leaf} continue
  set lengths {}
  set below 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
    set name [$layer getName]
    if {![dict exists $lengths $name]} { dict set lengths $name 0.0 }
    dict set lengths $name [expr {[dict get $lengths $name] + $length}]
    if {[$layer getRoutingLevel] < [lindex $clock_levels 0]} { set below [expr {$below + $length}] }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $summary [format "clock net %-28s %s" [$net getName] [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]]
  if {$below > 3.0 * $pins} { lappend strays "[$net getName] ([format %.1f $below] um)" }
}
puts $summary [format "clock pads, rebalanced       %+d against the register cells' median of %.1f ps" $clock_pads $clock_target]
# The router still lays some clock trunk nets partly on M2 and M3 despite
# the clock layer range (release-16d: 117 um of one net). They are listed,
# and the repairs see their delay; the stage goes on.
puts $summary "clock nets below $clock_layers beyond their pin access: [expr {[llength $strays] ? [join $strays {, }] : {none}}]"
close $summary

if {$overflow > 0} {
  write_db $build/grt_congested.odb
  error "global route leaves $overflow overflow"
}
write_db $build/grt.odb
