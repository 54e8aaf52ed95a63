# kagera_pnt slew, hold and setup repair on the extracted route, routed again where it changed
#
# The steps that this stage shares with the setup sizing after it are in
# flow/kagera_pnt/eco_steps.tcl.

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/reports.tcl
source flow/scripts/finish.tcl
source flow/scripts/eco_route.tcl
source flow/kagera_pnt/eco_steps.tcl
set block [eco_open $build/route.odb]
set reports $build/reports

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

eco_extracted eco
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set hold_before_slow [worst_slack -corner slow -min]

set placed_before [eco_snapshot $block]

remove_fillers
global_route -start_incremental
# Clock loads that stand beyond the leaf reach of their driver take a
# buffer beside them (flow/kagera_pnt/leaves.tcl).
source flow/kagera_pnt/leaves.tcl
set clock_leaves [buffer_far_clock_loads $block $clock_leaf_reach $clock_leaf_buffer clock_leaf_eco]
# repair
eco_repair_mode
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
# Setup first by threshold voltage swaps, which keep a cell's outline and
# pins, so that its wires stand. They aim above zero, since the reroute
# below takes slack off paths that no repair touched: in run release-12b
# the nets of two cells beside new ones came back longer and took a path
# into sta_wdata[4] of partition 3 from +0.004 ps on this stage's
# extraction to -8.4 ps.
repair_timing -setup -sequence vt_swap -setup_margin $eco_vt_swap_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
# A hold buffer that drives a long wire can leave its path short of setup:
# in run top-full-5 a BUFx2 on 27.9 fF after in_data[507] left it 56.5 ps
# short at SS. Sizing recovers such paths, and the cells that it resizes
# are routed again below. Pin swaps keep the outline but not the wires, so
# they are left out.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_last_gasp \
  -verbose
set_case_analysis 0 [get_ports scan_en]

lassign [eco_legalize $block $placed_before] changed swapped onto_core
set rerouted 0
set beside [eco_reroute $block $placed_before $reports/eco_congestion.rpt]
lassign [eco_route_and_write eco] attempt cleanup_summary violations

set summary [open $reports/eco_summary.txt w]
puts $summary [format "before, extracted: setup WNS slow %.1f, hold WNS fast %.1f, slow %.1f (ps)" \
  $setup_before $hold_before $hold_before_slow]
puts $summary "cells added or resized         $changed"
puts $summary "cells swapped in voltage only  $swapped"
puts $summary "cells moved onto the core      $onto_core"
puts $summary "clock leaf buffers added       $clock_leaves"
puts $summary "cells beside them              $beside"
puts $summary "nets routed again              $rerouted"
puts $summary "detailed route attempts        $attempt"
puts $summary "leftover violations           $cleanup_summary"
puts $summary "router violations              $violations"
puts $summary "nets renamed for SPEF          $renamed"
close $summary
