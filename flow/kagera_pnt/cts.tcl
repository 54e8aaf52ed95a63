# kagera_pnt spine clock trees below the row nodes, the clk_cfg tree, and timing repair on the built trees

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/paths.tcl
source flow/kagera_pnt/reports.tcl
source flow/kagera_pnt/leaves.tcl
read_db $build/htree.odb
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $htree_layers
set_wire_rc -clock -resistance $htree_wire_resistance -capacitance $htree_wire_capacitance
set_dont_use $dont_use

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {late_arrival $iterm}]]
}

proc new_buffer {name master_name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc chain {input inst output_name} {
  global block
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Regions of the die, as the partitions' outer edges bound the bands
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set lowest [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set highest [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
proc region {y} {
  global lowest highest
  return [expr {$y < $lowest ? "bottom" : ($y >= $highest ? "top" : "spine")}]
}

# The input registers, reached from the in_* ports through at most four
# levels of logic, form groups of their own, padded to the common target
# less the input lead. Grouped with the other registers of the bottom band, the
# input registers at the band's middle kept the common target (a group of
# 622 registers, top-abstract-16).
set input_registers {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match in_* [$bterm getName]]} { lappend nets [$bterm getNet] }
}
for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set input_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets [lsort -unique $next]
}

# Each row node's registers lie in up to three places (the bottom band, the
# spine, the top band), hundreds of microns apart. The tree builder would
# string repeaters on the long branches and leave them unbalanced, so each
# group gets a feeder of its own from the spine buffer: a head beside the
# buffer, repeaters along the spine centre and then across the band, and a
# group root at the group's centre. Each clock gate is a group of its own,
# so that its branch can be timed on its own too.
# A band's registers of one row node span the die's width, and the spine's
# the height of a partition row, so they form a group for each stretch,
# each with a tree of its own.
set band_group_step [ord::microns_to_dbu $band_group_width]
set spine_group_step [ord::microns_to_dbu $spine_group_height]
set feeder_step [ord::microns_to_dbu $spine_feeder_segment]
set feeder_column [ord::microns_to_dbu $spine_feeder_column]
set feeder_pitch [ord::microns_to_dbu $spine_feeder_pitch]
set feeders 0
set groups {}
foreach index {0 1 2 3} {
  set spine_net [$block findNet htree_spine_$index]
  set spine_buffer [$block findInst htree_spine_$index]
  lassign [[$spine_buffer findITerm Y] getAvgXY] ok start_x start_y
  set members {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set inst [$iterm getInst]
    set key [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [region $y]}]
    if {$key eq "bottom" && [dict exists $input_registers [$inst getName]]} { set key input }
    if {$key in {bottom top input}} { append key " [expr {$x / $band_group_step}]" }
    if {$key eq "spine"} { append key " [expr {$y / $spine_group_step}]" }
    dict lappend members $key [list $iterm $x $y]
  }
  set count 0
  dict for {key entries} $members {
    set centre_x [expr {round([mean [lmap entry $entries {lindex $entry 1}]])}]
    set centre_y [expr {round([mean [lmap entry $entries {lindex $entry 2}]])}]
    set name ${index}_$count
    set head [new_buffer spine_feeder_${name}_head $spine_feeder_buffer $start_x $start_y]
    set net [chain $spine_net $head spine_feeder_${name}_0]

    # Each feeder runs up or down the spine in a column of its own, clear of
    # the H-tree's columns, on the H-tree's wide M7 rule.
    set line_x [expr {$start_x + $feeder_column + $feeders * $feeder_pitch}]
    incr feeders
    set corners [list $line_x $start_y $line_x $centre_y $centre_x $centre_y]
    set step 0
    foreach {x y} [points_along $corners $feeder_step] {
      incr step
      set repeater [new_buffer spine_feeder_${name}_$step $spine_feeder_buffer $x $y]
      assign_ndr -ndr htree -net [$net getName]
      set net [chain $net $repeater spine_feeder_${name}_$step]
    }
    set root [new_buffer spine_group_$name $spine_feeder_buffer $centre_x $centre_y]
    assign_ndr -ndr htree -net [$net getName]
    set group_net [chain $net $root spine_group_$name]
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    set first [[lindex $entries 0 0] getInst]
    set gate [expr {[string match ICG* [[$first getMaster] getName]] ? $first : ""}]
    lappend groups [dict create row $index name $key root $root net $group_net gate $gate]
    incr count
  }
}

# trees below the group roots and the clock gates, and the clk_cfg tree
set tree_nets {clk_cfg}
foreach group $groups {
  set gate [dict get $group gate]
  if {$gate ne ""} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  } else {
    lappend tree_nets [[dict get $group net] getName]
  }
}

# The tree builder splits -clk_nets at spaces and looks each name up as it
# stands, so the names are joined rather than passed as a Tcl list, which
# would quote their escaped brackets once more.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -apply_ndr none -clk_nets [join $tree_nets]

# The tree builder leaves a few nets across a group's whole stretch of the
# spine (up to 146 um, and 209 ps of clock slew at TT at the far flops), so
# the far loads of each net that it built move to a nearer leaf net of
# their branch, or take a buffer beside them (flow/kagera_pnt/leaves.tcl).
# They are measured once the cells left between the partitions' rows have
# gone into the spine: measured before, a clk_cfg leaf buffer that then
# moved 110 um from its loads left them at 116 ps of slew at TT
# (release-10).
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
set regrouped [regroup_far_clock_loads $block $clock_leaf_reach]
set leaf_buffers [buffer_far_clock_loads $block $clock_leaf_reach $clock_leaf_buffer clock_leaf]

into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay padding. Every group is slowed at its root until its registers are
# clocked with those of the partitions, at the mean arrival that the
# partitions' port budgets are set against, but no later than the insertion
# cap less a margin. The partition's model gives its earliest and latest
# clock paths, for the report; its views give the mean. Aligned halfway
# between the earliest path (an SRAM's) and the latest, the spine registers
# came early: most flops are padded up to near the latest.
proc clock_tree_paths {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set paths {}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "$lib has no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  return $paths
}
lassign [clock_tree_paths $views/${partition_master}_ss.lib] partition_earliest partition_latest
set stream [open $views/${partition_master}_ss_clock.txt]
if {![regexp {mean_register_clock_ps ([-0-9.]+)} [read $stream] -> partition_mean]} {
  error "$views/${partition_master}_ss_clock.txt gives no mean register clock"
}
close $stream
set taps [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise] : [continue]}
}]
set aligned [expr {[mean $taps] + 1.05 * $partition_mean}]
set target [expr {min($aligned, $insertion_cap - $spine_cap_margin)}]

# The tree builder may clone a group root and move some registers to the
# clone, so the padding goes ahead of every load of the feeder's last net.
set padding {}
foreach group $groups {
  set root [dict get $group root]
  set feed [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  set sinks [tree_sinks $feed]
  set group_name [dict get $group name]
  set group_target $target
  if {[string match input* $group_name]} { set group_target [expr {$target - $input_lead}] }
  if {[string match u_output/* $group_name]} { set group_target [expr {$target + $output_lag}] }
  set count 0
  while {[mean_arrival $sinks] < $group_target - $spine_pad_step / 2} {
    set loads [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set pad [new_buffer [$root getName]_pad_$count $spine_pad_buffer $x $y]
    set output [odb::dbNet_create $block [$root getName]_padded_$count]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $output
    incr count
    estimate_parasitics -placement
    if {$count > 40} { error "[$root getName] does not reach [format %.0f $group_target] ps with padding" }
  }
  set arrivals [lmap iterm $sinks {late_arrival $iterm}]
  lappend padding [list [dict get $group row] [dict get $group name] [$root getName] [llength $sinks] $count \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
check_placement -verbose
global_connect

set reports $build/reports
set report [open $reports/cts_tree.txt w]
puts $report [format "partition clock tree paths, SS (ps)        %.1f to %.1f" $partition_earliest $partition_latest]
puts $report [format "partition register mean, SS (ps)          %.1f" $partition_mean]
puts $report [format "aligned with the partitions (ps)          %.1f, SS late" $aligned]
puts $report [format "spine register target, SS late (ps)       %.1f, insertion cap %.0f less %.0f" $target \
  $insertion_cap $spine_cap_margin]
puts $report "far loads moved to a nearer leaf net      $regrouped"
puts $report "far-load buffers on the built trees       $leaf_buffers"
puts $report ""
puts $report [format "%-4s %-46s %-20s %6s %4s %8s %8s %8s" row group root sinks pads min mean max]
foreach entry $padding {
  puts $report [format "%-4s %-46s %-20s %6d %4d %8.1f %8.1f %8.1f" {*}$entry]
}
close $report

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
estimate_parasitics -placement
stage_reports cts_built

# Setup at the slow corner, and hold at both with a margin for the routed
# parasitics. The scan flops' SI is timed in the functional mode too, so
# the shift paths get their hold repair here without freeing the enable.
repair_timing -setup -hold -hold_margin $hold_margin -verbose
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports cts
write_db $build/cts.odb
