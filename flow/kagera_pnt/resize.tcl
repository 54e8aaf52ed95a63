# kagera_pnt setup sizing on the extraction of the eco's route, routed again where it changed
#
# The eco repairs against the parasitics of the route from before its own
# reroute, which lengthens some nets beside its new cells: in run
# release-12b its repairs met a path into sta_wdata[4] of partition 3 at
# +0.004 ps on their extraction, and the final extraction read -8.4 ps at
# SS, from two of the path's nets that came back 2 fF longer. This stage
# extracts the eco's route and repairs setup on it, by threshold voltage
# swaps first, which keep the wires, and by sizing where they fall short.
# Only cells that change outline are legalized, and only their nets, those
# of the cells beside them and those of swapped cells are routed again.
# The steps are those of the eco (flow/kagera_pnt/eco_steps.tcl).

source flow/kagera_pnt/settings.tcl
source flow/kagera_pnt/corners.tcl
source flow/kagera_pnt/bands.tcl
source flow/kagera_pnt/reports.tcl
source flow/scripts/finish.tcl
source flow/scripts/eco_route.tcl
source flow/kagera_pnt/eco_steps.tcl
set block [eco_open $build/eco.odb]
set reports $build/reports

eco_extracted resize
eco_repair_mode
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set placed_before [eco_snapshot $block]

remove_fillers
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $resize_setup_margin -skip_last_gasp -verbose
set setup_swapped [worst_slack -corner slow -max]
set sized no
if {$setup_swapped < 0} {
  # Pin swaps keep the outline but not the wires, so they are left out.
  repair_timing -setup -setup_margin $resize_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_last_gasp -verbose
  set sized yes
}
set setup_after [worst_slack -corner slow -max]
set hold_repaired no
if {[worst_slack -corner fast -min] < $resize_hold_margin} {
  repair_timing -hold -hold_margin $resize_hold_margin -setup_margin $eco_setup_margin -verbose
  set hold_repaired yes
}
set hold_after [worst_slack -corner fast -min]
set_case_analysis 0 [get_ports scan_en]

# A threshold voltage swap keeps the cell's outline and pins, but the end
# of the incremental global route takes the wires off each net of a
# swapped cell (8 nets of 4 cells in release-13, which an earlier form of
# this stage left unrouted), so the detailed route runs whatever the
# repairs changed. The installed OpenROAD crashes on a swap made with the
# incremental route closed (in GRouteDbCbk::instItermsDirty).
lassign [eco_legalize $block $placed_before] changed swapped onto_core
set rerouted 0
set beside [eco_reroute $block $placed_before $reports/resize_congestion.rpt]
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unwired }
}
lassign [eco_route_and_write resize] attempt cleanup_summary violations

set summary [open $reports/resize_summary.txt w]
puts $summary "On the extracted eco route (ps):"
puts $summary [format "  before: setup WNS slow %.1f, hold WNS fast %.1f" $setup_before $hold_before]
puts $summary [format "  after threshold voltage swaps: setup WNS slow %.1f" $setup_swapped]
puts $summary [format "  after sizing (%s) and hold repair (%s): setup WNS slow %.1f, hold WNS fast %.1f" \
  $sized $hold_repaired $setup_after $hold_after]
puts $summary "cells added or resized         $changed"
puts $summary "cells swapped in voltage only  $swapped"
puts $summary "cells moved onto the core      $onto_core"
puts $summary "cells beside them              $beside"
puts $summary "nets routed again              $rerouted"
puts $summary "nets without wires to route    $unwired"
puts $summary "detailed route attempts        $attempt"
puts $summary "leftover violations           $cleanup_summary"
puts $summary "router violations              $violations"
close $summary
