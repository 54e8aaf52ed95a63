# kagera_pnt: a buffer beside the far loads of each clock net
#
# Loads that stand beyond the reach of their net's driver take a buffer at
# their centre, counting only the leaves: registers, clock gates and
# macros. The clock tree stage calls it once the cells between the
# partitions' rows have gone into the spine, and the eco again on the
# routed block, after the later moves into the spine.
# Returns the number of buffers added.
proc buffer_far_clock_loads {block reach_um master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set reach [ord::microns_to_dbu $reach_um]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} continue
    lassign [[lindex $drivers 0] getAvgXY] ok x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # The tree's own buffers and inverters stay where they are: a buffer
      # beside one of them only adds a stage.
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {*INV*} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} { lappend far [list $iterm $x $y] }
    }
    if {![llength $far]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${added}_net]
    $output setSigType CLOCK
    foreach entry $far {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "[$buffer getName]: [llength $far] loads of [$net getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    incr added
  }
  return $added
}
