# Clock arrival balancing after the tree is built
# The tree builder balances each clock gate's tree, and the tree of the
# ungated registers, on its own. Built from the spine edge, the far pipes'
# gates then come some 35 ps after the near ones, and the ungated registers
# of the far pipes 75 ps after those at the ports. Each clock gate, each
# leaf buffer of the ungated registers and each SRAM buffer is a balanced
# cell: late ones move to an earlier net of the trunk, and early ones get
# buffers in front of their clock input.

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc clock_sinks {net} {
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      if {[[$iterm getMTerm] getName] in {A CLK}} { lappend sinks {*}[clock_sinks [clock_output $inst]] }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The trunk: nets reached from the clock port through buffers only, which
# drive buffers, clock gates and SRAM buffers but no register. Leaf nets and
# the gated trees are left out. The balanced cells are the trunk's clock
# gates, the leaf buffers that hang on it, and the SRAM buffers.
proc clock_trunk {port_net} {
  set trunk {}
  set nodes {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_sram_* [$inst getName]] || [string match ICG* $master]} {
        lappend nodes $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend below $inst
      } else {
        incr registers
      }
    }
    if {$registers} continue
    lappend trunk $net
    foreach inst $below {
      set output [clock_output $inst]
      if {$output eq "NULL"} continue
      set leaf 0
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK clk} &&
            ![string match ICG* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
      }
      if {$leaf} { lappend nodes $inst } else { lappend nets $output }
    }
  }
  return [list $trunk [lsort -unique $nodes]]
}

# Arrival where a net passes a point: its nearest load's, and 0.3 ps a
# micron beyond it. A net with no load within reach is no candidate, so
# that no long wire slows the trunk above it. A load above the lane band in
# another corridor is out of reach too, since the wire between them would
# run down to the band and up again.
proc trunk_arrival {net x y reach} {
  set best ""
  set zone [corridor_of $x $y]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    set other [corridor_of $px $py]
    if {$zone >= 0 && $other >= 0 && $other != $zone} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance > $reach} continue
    set estimate [expr {[pin_arrival $iterm] + 0.3e-3 * $distance}]
    if {$best eq "" || $estimate < $best} { set best $estimate }
  }
  return $best
}

# The boundary registers of the spine inputs, which are clocked ahead of
# the rest, since those inputs change as little as 20 ps after the mean
# register clock. The scan enable and the scan inputs are left out.
# They are found from each port through at most four levels of logic.
proc find_input_registers {} {
  set ::input_registers {}
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rst_core_n|smp_|par_|sta_)} [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set ::input_registers [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict size $::input_registers]
}

# Target of a balanced cell: an SRAM buffer's, the input registers' where
# most of its sinks are boundary registers of an input port (listed in
# ::input_registers), or the registers'.
proc node_kind {node sinks} {
  if {[string match clkbuf_sram_* [$node getName]]} { return sram }
  if {![info exists ::input_registers]} { return register }
  set inputs 0
  foreach sink $sinks {
    if {[dict exists $::input_registers [string map {\\ {}} [[$sink getInst] getName]]]} { incr inputs }
  }
  return [expr {2 * $inputs > [llength $sinks] ? "input" : "register"}]
}

# mean sink arrival of each balanced cell, and its target
proc node_errors {port_net targets} {
  lassign [clock_trunk $port_net] trunk nodes
  set errors {}
  foreach node $nodes {
    set sinks [clock_sinks [clock_output $node]]
    if {![llength $sinks]} continue
    set arrivals [lmap sink $sinks {pin_arrival $sink}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend errors [list $node [expr {$mean - [dict get $targets [node_kind $node $sinks]]}]]
  }
  return [list $trunk $errors]
}

proc error_summary {errors} {
  set values [lsort -real [lmap entry $errors {lindex $entry 1}]]
  format "%d cells, %.1f to %.1f ps from their targets" [llength $values] [lindex $values 0] [lindex $values end]
}

# A late cell moves to the trunk net nearby that brings it nearest its
# target. Each net takes one such cell a round, since every load added to
# an early net delays the whole subtree below it.
proc advance_late {port_net targets tolerance} {
  lassign [node_errors $port_net $targets] trunk errors
  set reach [ord::microns_to_dbu 30]
  set moved 0
  set added {}
  foreach entry [lsort -real -decreasing -index 1 $errors] {
    lassign $entry node error
    if {$error <= $tolerance} continue
    set input [clock_input $node]
    set wanted [expr {[pin_arrival $input] - $error}]
    lassign [$node getLocation] x y
    set best ""
    foreach net $trunk {
      if {$net eq [$input getNet] || [dict exists $added $net]} continue
      set estimate [trunk_arrival $net $x $y $reach]
      if {$estimate eq "" || $estimate > [pin_arrival $input] - $tolerance} continue
      set miss [expr {abs($estimate - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    if {$best eq ""} continue
    $input disconnect
    $input connect [lindex $best 1]
    dict incr added [lindex $best 1]
    incr moved
  }
  return $moved
}

# Late cells close together that found no earlier net hang on a buffer of
# their own, driven from the trunk net within reach that brings them
# nearest their target. That adds one load to the early net, where moving
# each cell would add several.
proc branch_late {port_net targets tolerance master {branch_delay 20.0}} {
  set block [ord::get_db_block]
  lassign [node_errors $port_net $targets] trunk errors
  set reach [ord::microns_to_dbu 60]
  set radius [ord::microns_to_dbu 25]
  set late [lsort -real -decreasing -index 1 [lmap entry $errors {
    expr {[lindex $entry 1] > $tolerance && ![string match clkbuf_sram_* [[lindex $entry 0] getName]] ? $entry : [continue]}
  }]]
  set late_errors [concat {*}$late]
  set taken {}
  set branches 0
  foreach entry $late {
    set seed [lindex $entry 0]
    if {[dict exists $taken $seed]} continue
    lassign [$seed getLocation] sx sy
    set members {}
    foreach other $late {
      set node [lindex $other 0]
      if {[dict exists $taken $node]} continue
      lassign [$node getLocation] x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius} { lappend members $node }
    }
    set xs [lmap node $members {lindex [$node getLocation] 0}]
    set ys [lmap node $members {lindex [$node getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set wanted_inputs [lmap node $members {expr {[pin_arrival [clock_input $node]] - [dict get $late_errors $node]}}]
    set wanted [expr {[tcl::mathop::+ {*}$wanted_inputs] / [llength $members] - $branch_delay}]
    set best ""
    foreach net $trunk {
      set estimate [trunk_arrival $net $x $y $reach]
      if {$estimate eq ""} continue
      set miss [expr {abs($estimate - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $estimate] }
    }
    set seed_input [pin_arrival [clock_input $seed]]
    if {$best eq "" || [lindex $best 2] + $branch_delay > $seed_input - $tolerance} continue
    set name clkbranch_[incr ::clock_branches]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach node $members {
      set input [clock_input $node]
      $input disconnect
      $input connect $output
      dict set taken $node 1
    }
    incr branches
  }
  return $branches
}

# An early cell gets buffers in front of its clock input, one for each
# step of delay that it is early, and a late one gives back up to max_trim
# of those it has. On a routed block, fixed cells (the SRAM buffers) are
# left as they are.
proc pad_early {port_net targets tolerance master step {max_trim 1} {routed 0}} {
  set block [ord::get_db_block]
  lassign [node_errors $port_net $targets] trunk errors
  set added 0
  foreach entry $errors {
    lassign $entry node error
    if {$routed && [$node isFixed]} continue
    set input [clock_input $node]
    set net [$input getNet]
    if {$error > $tolerance} {
      set trim [expr {min($max_trim, max(1, int(round($error / $step))))}]
      while {$trim > 0 && [clock_pad $net] ne ""} {
        set pad [clock_pad $net]
        set upstream [[$pad findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        set net $upstream
        incr added -1
        incr trim -1
      }
      continue
    }
    set count [expr {int(round(-$error / $step))}]
    if {$error >= -$tolerance || $count < 1} continue
    lassign [$node getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      while {[$block findInst clkpad_[incr ::clock_pads]] ne "NULL"} {}
      set name clkpad_$::clock_pads
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # A pad beside a cell of the port strip's fence joins that fence.
      if {[$node getGroup] ne "NULL"} { [$node getGroup] addInst $buffer }
      set net $output
      incr added
    }
    $input disconnect
    $input connect $net
  }
  return $added
}

# the pad that drives a net and nothing else, if any
proc clock_pad {net} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "" || ![string match clkpad_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
    return ""
  }
  return [$driver getInst]
}

# Buffers left driving nothing go, the root buffers aside.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
      set net [clock_output $inst]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr count
    }
  }
  return $count
}

# A clock net with pins in two of the dead ends, or in one and in the band
# with its driver in another, gets a buffer at the foot of each dead end
# that its loads stand in, away from the driver's. Its wire runs down to the
# lane band and up again, which the placement estimate, a Steiner tree
# straight across the SRAMs, does not see: in release-16b the second pipe's
# SRAMs hung on a net from the middle of the first channel, and at global
# route their inputs missed hold by up to 86 ps.
proc clock_corridor_feet {master} {
  set block [ord::get_db_block]
  lassign $::corridor_state corridors lane_top
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set home ""
    set zones {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set zone [corridor_of $x $y]
      if {[$iterm isOutputSignal]} {
        set home $zone
      } elseif {$zone >= 0} {
        dict lappend zones $zone $iterm
      }
    }
    if {$home eq ""} continue
    set away [lsearch -all -inline -not -exact [dict keys $zones] $home]
    if {![llength $away] || ($home < 0 && [dict size $zones] < 2)} continue
    foreach zone $away {
      lassign [lindex $corridors $zone] left right
      set loads [dict get $zones $zone]
      set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
      set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $left), $right - 1000)}]
      while {[$block findInst clkfoot_[incr ::clock_feet]] ne "NULL"} {}
      set buffer [odb::dbInst_create $block $master clkfoot_$::clock_feet]
      set output [odb::dbNet_create $block clkfoot_${::clock_feet}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x [expr {$lane_top - 6 * $row_height}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# On routed parasitics the tree's cells come later than the placement
# estimate had them, and unevenly (release-16d: flops at 266 to 316 ps
# after the tree, 300 to 407 ps on the global route). Each balanced cell is
# set against the median of the register cells: a late one gives back up to
# max_trim of its pads, an early one takes more. Returns the pads added and
# the target.
proc rebalance_routed {max_trim} {
  global sram_lead input_lead clock_pad_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk_core] getNet]
  find_input_registers
  lassign [node_errors $port_net {register 0 sram 0 input 0}] trunk means
  set registers [lsort -real [lmap entry $means {
    expr {[node_kind [lindex $entry 0] [clock_sinks [clock_output [lindex $entry 0]]]] eq "register" ? [lindex $entry 1] : [continue]}
  }]]
  set target [lindex $registers [expr {[llength $registers] / 2}]]
  set ::clock_pads 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkpad_(\d+)$} [$inst getName] -> number]} { set ::clock_pads [expr {max($::clock_pads, $number)}] }
  }
  set pads [pad_early $port_net [dict create register $target sram [expr {$target - $sram_lead}] \
    input [expr {$target - $input_lead}]] 6.0 [[ord::get_db] findMaster $clock_pad_buffer] 14.0 $max_trim 1]
  return [list $pads $target]
}

# Clock cells to the straps. The M1 and M2 rails are 18 nm wide, and the
# port strip's left part lies up to 5.9 um from its nearest strap, where a
# pad chain in front of a leaf buffer at the pins read the block's largest
# static drop (1.24% on VSS, signoff-part-30), as the clock root's delay
# buffer beside the clock pin did before (1.18%, signoff-part-27). A clock
# buffer or gate whose centre lies further than half the strap pitch from both
# rails' M5 straps at its height moves across to the nearest such strap,
# at the same height; the legalizer then places it. Returns the count.
proc clock_cells_to_straps {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu [expr {$::strap_pitch / 2.0}]]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        lappend straps [list $net_name [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} { error "no M5 strap found for the clock cells" }
  set moved 0
  foreach inst [$block getInsts] {
    set net [clock_output $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set far 0
    foreach net_name {VDD VSS} {
      set best ""
      foreach strap $straps {
        lassign $strap name x y0 y1
        if {$name ne $net_name || $cy < $y0 || $cy > $y1} continue
        if {$best eq "" || abs($x - $cx) < abs($best - $cx)} { set best $x }
      }
      if {$best eq "" || abs($best - $cx) > $limit} { set far 1 }
      if {$best ne ""} { lappend nearest $best }
    }
    if {!$far || ![llength $nearest]} continue
    set target [expr {([tcl::mathfunc::min {*}$nearest] + [tcl::mathfunc::max {*}$nearest]) / 2}]
    if {abs($target - $cx) > 2 * $limit} continue
    $inst setLocation [expr {$target - [$box getDX] / 2}] [$box yMin]
    incr moved
  }
  return $moved
}

# Leaf nets split. The tree builder's clusters of 30 registers run along a
# pipe's fence, and a leaf net whose registers spanned 64 um (75 um of
# half perimeter) read 59.6 ps of clock slew at TT behind the largest
# buffer in rec30, its wire making most of it, and in rec31, with the nets
# of registers alone split, a net of 7 registers and an inverter over 51 um
# read 59.6 ps. A leaf net, one that drives no buffer or clock gate, whose
# loads span more than max_span um of half perimeter is split in two along its
# longer side, the second half taking a copy of its buffer on the same
# input net, and each buffer goes to its half's centre. Returns the count.
proc split_long_leaves {max_span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_span]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $sinks] < 4} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit} continue
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set name [$driver getName]_split
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach sink [lrange $sinks $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    if {[$driver getGroup] ne "NULL"} { [$driver getGroup] addInst $buffer }
    foreach {inst part} [list $driver [lrange $sinks 0 [expr {$half - 1}]] $buffer [lrange $sinks $half end]] {
      set cx [expr {round([tcl::mathfunc::double [expr [join [lmap sink $part {lindex $sink 1}] +]]] / [llength $part])}]
      set cy [expr {round([tcl::mathfunc::double [expr [join [lmap sink $part {lindex $sink 2}] +]]] / [llength $part])}]
      $inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  return $split
}
