# Fence membership of cells added after floorplanning

# Port, clock, repair and hold buffers join no group, and the placers keep
# them out of every fence. Each one that lands inside a fence joins that
# fence's group before legalization, or it is pushed out past the SRAMs.
# One that the repair left above the lane band outside a fence, over an SRAM
# or in its halo, first drops into the lane band below, since no horizontal
# layer crosses an SRAM; one beside the core joins the nearest fence. The
# rest stay in the lane band under the SRAMs.
# The dropped cells are spread over the band's top 40 rows: the hold buffers
# of an SRAM's inputs stand at its pin edge, and dropped onto one row some
# 900 of them failed legalization (release-16b). Joined to the channel's
# fence instead, they were moved 34 um on average, and setup fell to
# -39.7 ps (release-16c).
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list $box [lindex [$region getGroups] 0]] }
  }
  set core [$block getCoreArea]
  set lane_top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set lane_top [expr {min($lane_top, [[$inst getBBox] yMin])}] }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set joined 0
  set dropped 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set fenced 0
    foreach fence $fences {
      set box [lindex $fence 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set fenced 1 }
    }
    if {!$fenced && $y > $lane_top - 2 * $row_height} {
      set y [expr {$lane_top - (6 + $dropped % 40) * $row_height}]
      $inst setLocation $x $y
      incr dropped
    }
    set outside [expr {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]}]
    set nearest ""
    foreach fence $fences {
      lassign $fence box group
      set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax] + 1) + max([$box yMin] - $y, 0, $y - [$box yMax] + 1)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $group] }
    }
    if {[lindex $nearest 0] == 0 || $outside} {
      [lindex $nearest 1] addInst $inst
      incr joined
    }
  }
  return $joined
}

# The channels between the SRAM columns, and the port strip above the lane
# band, are dead ends: M2 and M4 are blocked over the SRAMs, so they meet
# only in the lane band. A net with pins in two of them gets a buffer at the
# foot of each, which keeps its Steiner tree out of the SRAMs. Without it
# the global router lays such a net straight across the SRAMs and then
# cannot find the detour.
proc corridor_feet {} {
  corridor_setup
  foreach net [[ord::get_db_block] getNets] { isolate_corridors $net }
  return [lindex $::corridor_state 4]
}

# the corridors beside and between the SRAMs, and the lane band's top
proc corridor_setup {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  set lane_top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set lane_top [expr {min($lane_top, [$box yMin])}]
  }
  set corridors {}
  set left [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span xmin xmax
    if {$xmin - $left > [ord::microns_to_dbu 1.0]} { lappend corridors [list $left $xmin] }
    set left [expr {max($left, $xmax)}]
  }
  if {[$core xMax] - $left > [ord::microns_to_dbu 1.0]} { lappend corridors [list $left [$core xMax]] }
  set ::corridor_state [list $corridors $lane_top [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] 0 0]
}

# zone of a point: the index of its corridor, or -1 in the lane band
proc corridor_of {x y} {
  lassign $::corridor_state corridors lane_top
  if {$y < $lane_top} { return -1 }
  set best 0
  set distance ""
  set index 0
  foreach corridor $corridors {
    lassign $corridor left right
    set d [expr {max($left - $x, 0, $x - $right)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

proc isolate_corridors {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} return
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} return
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set entry [list $iterm [corridor_of $x $y] $x]
    if {[$iterm isOutputSignal]} { set driver $entry } else { lappend loads $entry }
  }
  # Ports stay on the driver's net, with a port buffer beside each.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list $bterm [corridor_of [$box xMin] [$box yMin]] [$box xMin]]
  }
  if {$driver eq ""} return
  set zones [lsort -unique -integer [lmap load $loads {lindex $load 1}]]
  set corridors [lsearch -all -inline -not -exact [lsort -unique -integer [concat $zones [lindex $driver 1]]] -1]
  if {[llength $corridors] < 2} return

  # A driver inside a corridor reaches the rest through a foot of its own.
  set home [lindex $driver 1]
  if {$home >= 0} {
    set outside [lmap load $loads {expr {[lindex $load 1] != $home ? $load : [continue]}}]
    isolate_corridors [corridor_foot $net $home $outside]
    return
  }
  foreach zone $corridors {
    corridor_foot $net $zone [lmap load $loads {expr {[lindex $load 1] == $zone ? $load : [continue]}}]
  }
}

proc corridor_foot {net zone loads} {
  lassign $::corridor_state corridors lane_top master count
  set block [ord::get_db_block]
  lassign [lindex $corridors $zone] left right
  set x [expr {min(max(int([tcl::mathop::+ 0 {*}[lmap load $loads {lindex $load 2}]] / max([llength $loads], 1)), $left), $right - 1000)}]
  while {[$block findInst corridor_buffer_$count] ne "NULL" || [$block findNet corridor_net_$count] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master corridor_buffer_$count]
  set output [odb::dbNet_create $block corridor_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  $buffer setLocation $x [expr {$lane_top - 2000}]
  $buffer setPlacementStatus PLACED
  lset ::corridor_state 3 [expr {$count + 1}]
  lset ::corridor_state 4 [expr {[lindex $::corridor_state 4] + 1}]
  return $output
}
