# pnt_partition clock tree: LVT buffers from the spine-edge tap, SRAMs hung on the tree, timing repair

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/regions.tcl
source flow/pnt_partition/reports.tcl
read_db $build/chains.odb
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on
# M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from the registers, so their clock pins wait until the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend srams $inst [$iterm getNet]
  $iterm disconnect
}

# tree
set root_buffer BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The tree goes without non-default rules: double-spaced clock wires crowd
# the channels, and the global router's fallback for them repeats its whole
# congestion loop once for each such net.
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none

# The tree builder puts its roots at the centre of their sinks, which leaves
# the port's driving cell on the trunk wire. The roots go next to the pin.
set clock_port [$block findBTerm clk_core]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach iterm [[$clock_port getNet] getITerms] {
  [$iterm getInst] setLocation [expr {[$pin_box xMax] + 500}] [expr {[$pin_box yMin] + $offset}]
  incr offset $row_height
}

join_regions
detailed_placement

# Each SRAM takes a buffer of its own, driven from the ungated tree on the
# nearest net that is early enough, so that its clock comes about 60 ps
# before the registers' mean. That eases the 50 ps hold of its inputs, and
# its outputs have the time to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]]
set sram_lead 60
set sram_target [expr {[lindex $latencies [expr {[llength $latencies] / 2}]] - $sram_lead}]
proc ungated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} { lappend found {*}[ungated_nets [$output getNet]] }
    }
  }
  return $found
}

# A buffer and its wire to the pin take about 30 ps.
set early_nets {}
foreach net [ungated_nets [lindex $srams 1]] {
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  if {$arrival <= $sram_target - 30} { lappend early_nets [list $net [$inst getBBox]] }
}
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach {sram net} $srams {
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  foreach entry $early_nets {
    lassign $entry net box
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set output [odb::dbNet_create $block clknet_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $output
  [$sram findITerm clk] connect $output
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr index
}

join_regions
detailed_placement
global_connect

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
stage_reports cts_built
unset_case_analysis [get_ports scan_en]

# The scan enable is static in both signed-off modes, so the repair leaves
# out its setup paths to every flop and clock gate. Their hold stays.
set_false_path -setup -from [get_ports scan_en]

# Hold is repaired with a margin for the top's flat timing, which reads
# hold inside a partition a few picoseconds worse than the partition alone.
set hold_margin 8
repair_timing -setup -hold -hold_margin $hold_margin -verbose

join_regions
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports cts
write_db $build/cts.odb
