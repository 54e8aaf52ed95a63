# Buffer trees for high-fanout nets

# Repair alone strings buffers along one Steiner tree, so a net with many
# loads is split four ways by location instead, again and again down to
# groups of 32 that one buffer drives. Each buffer sits at the centre of its
# loads. The buffers are named after the tree's prefix.
proc fanout_tree {input loads prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
  set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
  set leaf [expr {[llength $loads] <= 32}]
  set master [$db findMaster [expr {$leaf ? "BUFx4f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set index 0
  while {[$block findInst ${prefix}_buffer_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
  set output [odb::dbNet_create $block ${prefix}_$index]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  if {$leaf} {
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    return 1
  }
  set count 1
  set points [lsort -integer -index 1 [lmap load $loads x $xs y $ys {list $load $x $y}]]
  set half [expr {[llength $points] / 2}]
  foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set side [lsort -integer -index 2 $side]
    set quarter [expr {[llength $side] / 2}]
    foreach group [list [lrange $side 0 [expr {$quarter - 1}]] [lrange $side $quarter end]] {
      if {[llength $group]} { incr count [fanout_tree $output [lmap point $group {lindex $point 0}] $prefix] }
    }
  }
  return $count
}

# every signal net with more loads than the limit, clocks aside
proc fanout_trees {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk GCLK}} { set clocked 1 }
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$clocked || [llength $loads] <= $limit} continue
    incr count [fanout_tree $net $loads fanout]
  }
  return $count
}
