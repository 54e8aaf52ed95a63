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
source flow/kagera_pnt/leaves.tcl
set block [eco_open $build/eco.odb]

# The least setup slack at SS of the paths that a group's registers launch
# and of those that they capture (ps).
proc group_setup {root} {
  set launch 1e9
  set capture 1e9
  foreach inst [lsort -unique [lmap leaf [tree_sinks [[$root findITerm Y] getNet]] {$leaf getInst}]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack == "INF"} continue
      if {[$iterm isOutputSignal]} {
        set launch [expr {min($launch, $slack)}]
      } else {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  return [list $launch $capture]
}

# Useful skew at the spine groups. The clock tree pads each group of spine
# registers to within half a pad of the partitions' mean register clock.
# A group whose registers launch a path that misses setup on this
# extraction, and whose own inputs have a pad and the margin to spare,
# gives up its last pad: its registers are clocked one pad earlier (about
# 15 ps at SS). The hold repair below takes up what that costs the paths
# that it launches. On clean-251d5e7's eco route the state data into
# partition 3, from a group padded 13 times, went from -45.4 to -30.5 ps
# and the sizing after it to +2.4 ps (trim-33); on another build of that
# flow the sizing stalled at -19.4 ps (topfix-33). Returns the groups
# trimmed.
proc trim_spine_pads {block} {
  global spine_pad_step resize_setup_margin
  set trimmed {}
  foreach root [$block getInsts] {
    set name [$root getName]
    if {![regexp {^spine_group_\d+_\d+$} $name]} continue
    set pad [$block findInst ${name}_pad_0]
    if {$pad eq "NULL"} continue
    lassign [group_setup $root] launch capture
    if {$launch >= 0 || $capture < $spine_pad_step + $resize_setup_margin} continue
    set feed [[$pad findITerm A] getNet]
    set padded [[$pad findITerm Y] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
    puts [format "pad trimmed: %s, launch %.1f ps, capture %.1f ps" $name $launch $capture]
    lappend trimmed $name
  }
  return $trimmed
}
set reports $build/reports

eco_extracted resize
eco_repair_mode
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set placed_before [eco_snapshot $block]

remove_fillers
global_route -start_incremental
set trimmed [trim_spine_pads $block]
set setup_trimmed [worst_slack -corner slow -max]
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
puts $summary [format "  after pads trimmed at %d spine groups (%s): setup WNS slow %.1f" [llength $trimmed] \
  [expr {[llength $trimmed] ? [join $trimmed {, }] : {none}}] $setup_trimmed]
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
