# Routing keep-outs along the SRAMs' pin edges and bottom edges.
#
# The SRAM's obstruction covers the whole macro on M1 to M4. On M4 any
# shape wider than 25 nm needs 72 nm to any other metal (the technology's
# spacing table), so no wire of another net may end within 72 nm of the
# macro. The detailed router left such wires at the bottom corners of the
# pin edges, where the lane band meets a channel, on the tracks of unused
# SRAM pins and between pins (runs release-6 and cleanup-6), and an M2 wire
# 15 nm from the macro. The M4 keep-outs are wide themselves, so the router
# holds every other wire 72 nm off them: they cover the pin edge and the
# bottom edge, with an opening on each connected pin's track that keeps
# 72 nm to the pin's wire. On M2, where 18 nm is the spacing, thin ones
# cover both edges whole, since the SRAM has no pin there.

proc keepout_intervals {lo hi openings} {
  # [lo, hi] less the openings, as a list of {from to}
  set pieces {}
  set from $lo
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening open_lo open_hi
    if {$open_hi <= $from || $open_lo >= $hi} continue
    if {$open_lo > $from} { lappend pieces [list $from $open_lo] }
    set from [expr {max($from, $open_hi)}]
  }
  if {$from < $hi} { lappend pieces [list $from $hi] }
  return $pieces
}

proc sram_edge_keepouts {block master_name report_file} {
  global sram_keepout_width sram_keepout_m2_width sram_keepout_clearance sram_keepout_corner
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m4 [$tech findLayer M4]
  set width [ord::microns_to_dbu $sram_keepout_width]
  set m2_width [ord::microns_to_dbu $sram_keepout_m2_width]
  set clearance [ord::microns_to_dbu $sram_keepout_clearance]
  set corner [ord::microns_to_dbu $sram_keepout_corner]
  set report [open $report_file w]
  set total 0
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr srams
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # The pins stand on the macro's left edge, which MY mirrors to the right.
    switch [$inst getOrient] {
      R0 {
        set out_lo [expr {$x0 - $width}]
        set out_hi $x0
        set near_lo $x0
        set near_hi [expr {$x0 + $corner}]
        set far_lo [expr {$x0 + $corner}]
        set far_hi $x1
      }
      MY {
        set out_lo $x1
        set out_hi [expr {$x1 + $width}]
        set near_lo [expr {$x1 - $corner}]
        set near_hi $x1
        set far_lo $x0
        set far_hi [expr {$x1 - $corner}]
      }
      default { error "SRAM [$inst getName] stands in [$inst getOrient], not R0 or MY" }
    }
    set openings {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend openings [list [expr {[$pin yMin] - $clearance}] [expr {[$pin yMax] + $clearance}]]
    }
    set shapes {}
    foreach piece [keepout_intervals [expr {$y0 - $width}] $y1 $openings] {
      lappend shapes [list $m4 $out_lo [lindex $piece 0] $out_hi [lindex $piece 1]]
    }
    foreach piece [keepout_intervals [expr {$y0 - $width}] $y0 $openings] {
      lappend shapes [list $m4 $near_lo [lindex $piece 0] $near_hi [lindex $piece 1]]
    }
    lappend shapes [list $m4 $far_lo [expr {$y0 - $width}] $far_hi $y0]
    if {[$inst getOrient] eq "R0"} {
      set m2_lo [expr {$x0 - $m2_width}]
      set m2_hi $x0
    } else {
      set m2_lo $x1
      set m2_hi [expr {$x1 + $m2_width}]
    }
    lappend shapes [list $m2 $m2_lo [expr {$y0 - $m2_width}] $m2_hi $y1]
    lappend shapes [list $m2 [expr {min($x0, $m2_lo)}] [expr {$y0 - $m2_width}] [expr {max($x1, $m2_hi)}] $y0]
    foreach shape $shapes {
      lassign $shape layer xa ya xb yb
      odb::dbObstruction_create $block $layer $xa $ya $xb $yb
    }
    puts $report [format "%-44s %-3s %3d connected pins, %3d keep-outs" [$inst getName] [$inst getOrient] \
      [llength $openings] [llength $shapes]]
    incr total [llength $shapes]
  }
  if {$srams == 0} { error "no $master_name in the block" }
  puts $report "keep-outs                                    $total"
  close $report
}
