# kagera_pnt slew and hold repair on the extracted route, routed again where it changed

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/reports.tcl
source flow/scripts/finish.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $htree_layers
set_dont_use $dont_use
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The H-tree, the spine trees and the scan links name each net after the
# buffer that drives it. SPEF writes a net's inner nodes as NET:N, and the
# timer reads such a node as a pin of the instance of that name, so it drops
# the net's parasitics. Those nets take a suffix before the first extraction.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename [$net getName]_net
  incr renamed
}

# Extraction rewrites the wires that it reads and drops the router's
# patches, and the detailed router then finds broken connections on nets
# that no edit touched. So the block is extracted in a session of its own.
write_db $build/eco_input.odb
set script [open $build/eco_extract.tcl w]
puts $script "read_db $build/eco_input.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $build/eco_input.spef"
close $script
exec openroad -exit -no_init -threads [ord::thread_count] $build/eco_extract.tcl >& $build/logs/eco_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_input.spef
}
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set hold_before_slow [worst_slack -corner slow -min]

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Every digital port has a buffer at its pin, as the sign-off asks: an input
# whose net reaches anything but a buffer gets one (rst_core_n, which runs
# from its pin straight to the reset synchronizer, was the one such port on
# the fourth pass). The clock ports start their trees with a buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
    -location "[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]" \
    -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
# Clock loads that stand beyond the leaf reach of their driver take a
# buffer beside them (flow/kagera_pnt/leaves.tcl).
source flow/kagera_pnt/leaves.tcl
set clock_leaves [buffer_far_clock_loads $block $clock_leaf_reach $clock_leaf_buffer clock_leaf_eco]
# repair
# The scan enable is released so that the shift paths into SI get hold
# repair too. Its own setup is left out, since it is static in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
# The setup repairs leave out the scan ports, whose func budget misstates
# the requirements (signoff/pending) and which no repair meets: with them
# in, the sizing pass below resized one cell and left 25 partition pins up
# to 8.4 ps short at SS (release-12), and without them, on the same
# database, it resized 20 and met them all. The hold repair keeps them, so
# that it does not lengthen their paths unseen.
proc scan_ports_setup {action} {
  $action -setup -from [get_ports scan_in*]
  $action -setup -to [get_ports scan_out*]
}
# Setup first by threshold voltage swaps, which keep a cell's outline and
# pins, so that its wires stand.
scan_ports_setup set_false_path
repair_timing -setup -sequence vt_swap -skip_last_gasp -verbose
scan_ports_setup unset_path_exceptions
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
# A hold buffer that drives a long wire can leave its path short of setup:
# in run top-full-5 a BUFx2 on 27.9 fF after in_data[507] left it 56.5 ps
# short at SS. Sizing recovers such paths, and the cells that it resizes
# are routed again below. Pin swaps keep the outline but not the wires, so
# they are left out.
scan_ports_setup set_false_path
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_last_gasp \
  -verbose
scan_ports_setup unset_path_exceptions
set_case_analysis 0 [get_ports scan_en]

# A cell counts as changed if it is new or its outline changed; a cell that
# only took another threshold voltage keeps its place and its wires.
proc outline {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $placed_before $name] || [outline [lindex [dict get $placed_before $name] 0]] ne [outline $master]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $placed_before $name] 0] ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Repair puts a buffer on an input port's net at the port, below the
# core's lowest row and so outside the bottom band's fence, which
# join_bands tests by the cell's origin. The legalizer then took 288 such
# hold buffers on in_data nets to the foot of the spine, up to 120 um from
# their pins, and the eco's detailed route of release-12 stalled at some
# 7,300 violations. New and resized cells outside the core move onto its
# edge first.
set core [$block getCoreArea]
set onto_core 0
foreach inst $changed {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr onto_core
  }
}
into_spine
join_bands
detailed_placement -max_displacement $legalizer_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells placed anew, and the cells beside them in their rows, whose pins
# the new ones may have taken the access points of. Their nets are routed
# again, globally and in detail.
set touched [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $placed_before $name]} {
    dict set touched $name 1
  } else {
    lassign [dict get $placed_before $name] master x y
    if {[outline $master] ne [outline [[$inst getMaster] getName]] || [list $x $y] ne [$inst getLocation]} {
      dict set touched $name 1
    }
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}
set gap [ord::microns_to_dbu 0.3]
set beside [dict create]
dict for {y cells} $rows {
  set edges [lmap cell $cells {expr {[dict exists $touched [lindex $cell 2]] ? [lrange $cell 0 1] : [continue]}}]
  if {![llength $edges]} continue
  foreach cell $cells {
    lassign $cell x0 x1 name
    foreach edge $edges {
      if {$x0 <= [lindex $edge 1] + $gap && $x1 >= [lindex $edge 0] - $gap} {
        dict set beside $name 1
        break
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $touched $name] || [dict exists $beside $name]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      break
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# fill and detailed route
source flow/scripts/eco_route.tcl
place_fill
set attempt [route_in_detail $build/logs/eco_route.log]
set violations [drt::detailed_route_num_drvs]
write_db $build/eco.odb

# Violations that the router leaves after its passes stand where new wires
# met kept ones. They are routed again in a session of their own
# (eco_cleanup.tcl), which rewrites the database: routed again in this
# session, after the router's own passes, the 38 of the third pass came
# back as 38, and from a fresh session they went to none.
set cleanup_summary "none needed"
if {$violations > 0} {
  exec openroad -exit -no_init -threads [ord::thread_count] flow/kagera_pnt/eco_cleanup.tcl \
    >& $build/logs/eco_cleanup.log
  set channel [open $reports/eco_cleanup.txt]
  set cleanup_summary [string trim [read $channel]]
  close $channel
  if {![regexp {router violations (\d+)} $cleanup_summary -> violations]} {
    error "eco_cleanup.tcl reported no violation count"
  }
}

set summary [open $reports/eco_summary.txt w]
puts $summary [format "before, extracted: setup WNS slow %.1f, hold WNS fast %.1f, slow %.1f (ps)" \
  $setup_before $hold_before $hold_before_slow]
puts $summary "cells added or resized         [llength $changed]"
puts $summary "cells swapped in voltage only  $swapped"
puts $summary "cells moved onto the core      $onto_core"
puts $summary "port buffers added             $port_buffers"
puts $summary "clock leaf buffers added       $clock_leaves"
puts $summary "cells beside them              [dict size $beside]"
puts $summary "nets routed again              $rerouted"
puts $summary "detailed route attempts        $attempt"
puts $summary "leftover violations           $cleanup_summary"
puts $summary "router violations              $violations"
puts $summary "nets renamed for SPEF          $renamed"
close $summary
