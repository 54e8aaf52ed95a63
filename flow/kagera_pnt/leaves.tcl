# kagera_pnt: far loads of the clock nets, moved to a nearer leaf net or buffered
#
# A load that stands beyond the reach of its net's driver counts as far,
# counting only the leaves: registers, clock gates and macros. The clock
# tree stage, once the cells between the partitions' rows have gone into
# the spine, first moves each far load to the nearest leaf net of the same
# branch (the same group root, clock gate or clock port), and buffers the
# rest; the eco buffers them on the routed block, after the later moves
# into the spine, since a moved load would leave its old wire behind.
# A buffer adds a stage: in release-11's first clock tree stage the one
# flop of a 70 um wide leaf net in the bottom band that stood 60 um from
# its driver took a buffer of its own and was clocked 46 ps after its
# group's mean.

# The far loads of a clock net with one driver: {iterm x y} each
proc far_clock_loads {net reach} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} { return {} }
  lassign [[lindex $drivers 0] getAvgXY] ok x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # The tree's own buffers and inverters stay where they are: a buffer
    # beside one of them only adds a stage.
    if {[clock_tree_cell [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $x0) + abs($y - $y0) > $reach} { lappend far [list $iterm $x $y] }
  }
  return $far
}

proc clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {*INV*} $master]}]
}

proc clock_tree_nets {block} {
  return [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]] ? $net : [continue]}
  }]
}

# The branch of a clock net: the first group root, clock gate or other
# cell that is not a buffer above it, or the port that drives the tree.
proc clock_branch {net} {
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set inst [$driver getInst]
    if {[regexp {^spine_group_\d+_\d+$} [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [$inst getName] }
  }
}

# Moves each far load to the leaf net of its branch whose driver stands
# nearest it, if that driver is within reach. Returns the loads moved.
proc regroup_far_clock_loads {block reach_um} {
  set reach [ord::microns_to_dbu $reach_um]
  set leaves {}
  foreach net [clock_tree_nets $block] {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![clock_tree_cell [$iterm getInst]]} { set leaf 1; break }
    }
    if {!$leaf} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend leaves [clock_branch $net] [list $net $x $y]
  }
  set moved 0
  foreach net [clock_tree_nets $block] {
    set far [far_clock_loads $net $reach]
    if {![llength $far]} continue
    set branch [clock_branch $net]
    foreach entry $far {
      lassign $entry iterm x y
      set best ""
      set best_distance $reach
      foreach leaf [expr {[dict exists $leaves $branch] ? [dict get $leaves $branch] : {}}] {
        lassign $leaf other x0 y0
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$other ne $net && $distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      puts "[[$iterm getInst] getName]: from [$net getName] to [$best getName],\
        [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
      incr moved
    }
  }
  return $moved
}

# A buffer at the centre of each net's far loads. Returns the buffers added.
proc buffer_far_clock_loads {block reach_um master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set reach [ord::microns_to_dbu $reach_um]
  set added 0
  foreach net [clock_tree_nets $block] {
    set far [far_clock_loads $net $reach]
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

# registers at the leaves of a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[tree_sinks $output] }
    } elseif {[string match ICG* $master]} {
      lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
