# Fence membership of cells added after placement

# Clock, scan and repair buffers join no group, and legalization pushes them
# out of the fences. Each one that lands in a band joins that band's group
# before it is legalized. Repair puts a buffer on an input port's net at
# the port, below the core's lowest row, and so outside the bottom band by
# its origin: the clock tree stage's hold repair left 178 such buffers, 148
# of them on in_data nets, and the legalizer took them up to 87.8 um away
# to the foot of the spine (release-12, 4,999 um in all), as the eco's did
# with 288 before its route stalled. So every movable cell outside the core
# first moves onto its edge. Returns the cells moved so and the cells that
# joined a band.
proc join_bands {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  return [list $moved $joined]
}

# Repair strings buffers along the straight line between a partition pin and
# a band, over the partitions, and legalization then drops them on the
# nearest row, up to a partition width away (slews of 590 ps). Each cell that
# stands over a partition or in a channel moves first to the spine edge of
# its column, at its own height.
proc into_spine {} {
  set block [ord::get_db_block]
  set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set left [tcl::mathfunc::max {*}[lmap box $partitions {expr {[$box xMin] == 0 ? [$box xMax] : [continue]}}]]
  set right [tcl::mathfunc::min {*}[lmap box $partitions {expr {[$box xMin] > 0 ? [$box xMin] : [continue]}}]]
  set lowest [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
  set highest [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
  set clearance [ord::microns_to_dbu 2.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $lowest || $y > $highest} continue
    if {$x < $left + $clearance} {
      set new_x [expr {$left + $clearance}]
    } elseif {$x > $right - $clearance} {
      set new_x [expr {$right - $clearance - [$box getDX]}]
    } else {
      continue
    }
    $inst setLocation $new_x [$box yMin]
    incr moved
  }
  return $moved
}
