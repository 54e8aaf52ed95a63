# pnt_partition clock tree: LVT buffers from the spine-edge tap, balanced, chains stitched again, timing repair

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
# The tree goes without non-default rules: double-spaced clock wires crowd
# the channels, and the global router's fallback for them repeats its whole
# congestion loop once for each such net.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none

# The tree builder puts its roots at the centre of their sinks, which leaves
# the port's driving cell on the trunk wire. The roots go next to the pin,
# and from there across to the port strip's strap pair with the other
# clock cells (clock_cells_to_straps).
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

# The registers' median arrival with the tree as built is the first target,
# once no clock net runs between two dead ends.
source flow/pnt_partition/balance.tcl
# A leaf net whose registers span more than 50 um of half perimeter is split.
puts "leaf nets split: [split_long_leaves 50.0]"
corridor_setup
set ::clock_feet 0
puts "clock nets split at the corridors' feet: [clock_corridor_feet [$db findMaster $clock_branch_buffer]] buffers"
puts "clock cells moved to the straps: [clock_cells_to_straps]"
join_regions
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [lsort -real [lmap pin [all_registers -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]]
set register_target [lindex $latencies [expr {[llength $latencies] / 2}]]
set port_net [$clock_port getNet]
set trunk [lindex [clock_trunk $port_net] 0]

# Each SRAM takes a buffer of its own in its channel, beside its clock pin
# at the top of the pin edge. The SRAM clock is to come ahead of the
# registers', which eases the 50 ps hold of its inputs, and its outputs
# have the time to spare.
set sram_buffer [$db findMaster $clock_sram_buffer]
set halo [ord::microns_to_dbu [expr {$macro_halo + 0.3}]]
set index 0
foreach {sram net} $srams {
  set pin [[$sram findITerm clk] getBBox]
  set x [expr {[$sram getOrient] eq "MY" ? [$pin xMax] + $halo : [$pin xMin] - $halo - [$sram_buffer getWidth]}]
  set y [expr {min([$pin yMin], [[$block getCoreArea] yMax] - 2 * $row_height)}]
  set nearest ""
  set zone [corridor_of $x $y]
  foreach candidate $trunk {
    foreach iterm [$candidate getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      set other [corridor_of $px $py]
      if {$other >= 0 && $other != $zone} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $candidate] }
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set output [odb::dbNet_create $block clknet_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $nearest 1]
  [$buffer findITerm Y] connect $output
  [$sram findITerm clk] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

puts "input boundary registers: [find_input_registers]"

# balance: late cells first, then the early ones padded
set targets [dict create register $register_target sram [expr {$register_target - $sram_lead}] \
  input [expr {$register_target - $input_lead}]]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moved [advance_late $port_net $targets 20.0]
  estimate_parasitics -placement
  lassign [node_errors $port_net $targets] trunk errors
  puts "balance round $round: $moved late cells moved, [error_summary $errors]"
  if {$moved == 0} break
}
set ::clock_branches 0
estimate_parasitics -placement
set branches [branch_late $port_net $targets 10.0 [$db findMaster $clock_branch_buffer]]
join_regions
detailed_placement
estimate_parasitics -placement
lassign [node_errors $port_net $targets] trunk errors
puts "late cells branched: $branches buffers, [error_summary $errors]"

# The latest register cell left sets the target for the rest.
set late [tcl::mathfunc::max {*}[lmap entry $errors {
  set node [lindex $entry 0]
  expr {[node_kind $node [clock_sinks [clock_output $node]]] ne "register" ? [continue] : [lindex $entry 1]}
}]]
if {$late > 0} {
  foreach kind {register sram input} {
    dict set targets $kind [expr {[dict get $targets $kind] + $late}]
  }
}
puts [format "register target %.1f ps" [dict get $targets register]]
foreach entry [lrange [lsort -real -decreasing -index 1 $errors] 0 4] {
  lassign $entry node error
  puts [format "  late cell %s at %+.1f ps, %d sinks" [$node getName] $error [llength [clock_sinks [clock_output $node]]]]
}
set ::clock_pads 0
set pad_master [$db findMaster $clock_pad_buffer]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added [pad_early $port_net $targets 6.0 $pad_master 14.0]
  join_regions
  detailed_placement
  estimate_parasitics -placement
  lassign [node_errors $port_net $targets] trunk errors
  puts "pad round $round: $added buffers, [error_summary $errors]"
  if {$added == 0} break
}
puts "unloaded clock buffers removed: [remove_unloaded_clock_buffers]"
puts "clock cells moved to the straps: [clock_cells_to_straps]"
join_regions
detailed_placement

# The chains are stitched again now that the clock arrivals are known. From
# the scan input, each step goes to the flop that is nearest, counting 4 um
# for each picosecond by which its clock comes after the current flop's,
# since such a link needs hold buffers and one between flops clocked alike
# needs none. Stitched by place alone, the chains took 6,500 hold buffers.
estimate_parasitics -placement
set bin [ord::microns_to_dbu 10.0]
set bins {}
set positions {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict set positions $inst [list $x $y [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]]
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
lassign [list [$pin_box xMin] [$pin_box yMin] 0.0] x y arrival
set flops {}
set remaining [dict size $positions]
while {$remaining} {
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set best ""
  for {set ring 0} {$best eq "" || ($ring - 1) * $bin < [lindex $best 0]} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"]} continue
        foreach inst [dict get $bins "$i $j"] {
          lassign [dict get $positions $inst] px py pa
          set cost [expr {abs($px - $x) + abs($py - $y) + 4000 * max(0.0, $pa - $arrival)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst "$i $j"] }
        }
      }
    }
  }
  lassign $best cost inst key
  set members [dict get $bins $key]
  set index [lsearch -exact $members $inst]
  dict set bins $key [lreplace $members $index $index]
  lappend flops $inst
  lassign [dict get $positions $inst] x y arrival
  incr remaining -1
}

# two chains of equal length, the first from the scan input's corner
set chain_count 2
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set chain 0
foreach members $chains {
  set net [$block findNet scan_in_buffered_$chain]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set port_buffer_input [[$driver getInst] findITerm A]
  $port_buffer_input disconnect
  $port_buffer_input connect $net
  incr chain
}

# chain list, scan input first
set report [open $build/reports/chains.txt w]
puts $report "# chain position flop, as named in the netlist; SI of each flop is QN of the one before"
set chain 0
foreach members $chains {
  puts $report "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
  set position 0
  foreach flop $members {
    puts $report "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  incr chain
}
close $report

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

# The scan enable is held low in func and switches only at the shift
# period, so the repair, at the func period, leaves out its setup paths to
# every flop and clock gate. Their hold stays.
set_false_path -setup -from [get_ports scan_en]

# Hold is repaired with a margin for the top's flat timing, which reads
# hold inside a partition a few picoseconds worse than the partition alone.
# The spine inputs' port buffers take their delay first.
set hold_margin 8
source flow/pnt_partition/delays.tcl
puts "spine input port buffers: [input_delay_cells $hold_margin $input_setup_floor]"
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -verbose

join_regions
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_reports cts
write_db $build/cts.odb
