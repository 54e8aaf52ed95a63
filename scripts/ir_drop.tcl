# Static drop at the top, with each partition's current drawn along its supply pins

source scripts/check_common.tcl

# The sign-off's analysis draws a hardened block's current at one point on
# each of its supply pin shapes, at the block's mid-height. Our partition
# pins are M5 straps 0.12 um wide that run the block's full height, so all
# of a strap's current then flows through the short piece of strap between
# that point and the nearest via. The partition really draws it all along
# the strap, under every via, and its own analysis feeds the straps whole.
# Here the straps are cut into pieces of PIECE_UM before the analysis, and
# each piece takes its share of the current.
set layout [input_file [environment CHECK_ODB]]
set cell_power [input_file [environment CELL_POWER]]
set partition_report [input_file [environment PARTITION_REPORT]]
set sources_file [input_file [environment SOURCES]]
set piece_um [environment PIECE_UM 1.08]
set platform [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7
set rc_file [input_file $platform/setRC.tcl]

read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$layout holds no design" }
set tech [ord::get_db_tech]
puts "ir_drop: [$block getName] from $layout"

# Resistances: the platform's per-length figures at each layer's minimum
# width, and its via figures, in kohm. M8 and M9 have none there and take
# M7's sheet figure.
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
set sheet {}
foreach {-> layer kohm} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  dict set sheet $layer [expr {$kohm * 1000.0 * $width}]
}
foreach {-> via kohm} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
  dict set sheet $via [expr {$kohm * 1000.0}]
}
foreach layer {M8 M9} { dict set sheet $layer [dict get $sheet M7] }
if {[dict size $sheet] < 16} { error "$rc_file gives [dict size $sheet] of the 16 layer and via figures" }
dict for {layer ohms} $sheet { [$tech findLayer $layer] setResistance $ohms }

# power of each cell, and of each partition from its own sign-off run
set channel [open $cell_power]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "$cell_power: unexpected header '$header'"
}
set watts {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    error "$cell_power: unparsed line '$line'"
  }
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $channel
set channel [open $partition_report]
set report_text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report_text -> partition_mw]} {
  error "$partition_report has no power_mw figure"
}
note [format "each partition at %.1f mW" $partition_mw]

# Supply pins in pieces. A piece keeps its layer and width.
set partition_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set partition_master [$inst getMaster] }
}
if {$partition_master eq ""} { error "$layout holds no partition" }
set piece [ord::microns_to_dbu $piece_um]
set pieces 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
  }
  set mpin [lindex [$mterm getMPins] 0]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    for {set from $start} {$from < $end} {incr from $piece} {
      set to [expr {min($from + $piece, $end)}]
      if {$vertical} {
        odb::dbBox_create $mpin $layer $x0 $from $x1 $to
      } else {
        odb::dbBox_create $mpin $layer $from $y0 $to $y1
      }
      incr pieces
    }
  }
}
note "partition supply pins in $pieces pieces of at most $piece_um um"

# feed points: the bumps' points of the sign-off configuration
set channel [open $sources_file]
set sources_text [read $channel]
close $channel
set limit_pct $target(top_ir_drop_pct)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "$layout has no net $net_name" }
  if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $sources_text -> list_text]} {
    error "$sources_file gives no sources.$net_name"
  }
  set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $list_text]
  if {![llength $points]} { error "$sources_file: sources.$net_name lists no point" }
  dict set feeds $net_name $points
}

set_pdnsim_net_voltage -net VDD -voltage $target(supply_v)
set_pdnsim_net_voltage -net VSS -voltage 0
set unpowered {}
# The power report names instances without the database's escapes.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw / 1000.0}]
  } elseif {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr unpowered "[$master getName] [$master getType]"
  }
}
if {[dict size $unpowered]} { error "cells with no power in $cell_power: $unpowered" }

# The solver feeds a net over its block pins, so they turn into plain wires
# and the feed points become the pin.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ${net_name}_feed] }
  set bpin [odb::dbBPin_create $bterm]
  set half [ord::microns_to_dbu 0.8]
  foreach {-> layer x y} [dict get $feeds $net_name] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
}

# worst drop of each net, over the partitions and over the top's own cells
set reports [environment REPORTS]
file mkdir $reports
foreach net_name {VDD VSS} {
  set voltages $reports/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages
  set channel [open $voltages]
  gets $channel
  set worst [dict create partitions "" cells ""]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} { error "$voltages: unparsed line '$line'" }
    set drop [expr {$net_name eq "VDD" ? $target(supply_v) - $volts : $volts}]
    set kind [expr {[string match {*u_partition} [lindex $fields 0]] ? "partitions" : "cells"}]
    if {[dict get $worst $kind] eq "" || $drop > [dict get $worst $kind]} { dict set worst $kind $drop }
  }
  close $channel
  dict for {kind drop} $worst {
    if {$drop eq ""} { error "$voltages lists no $kind" }
    judge "$net_name drop at the $kind (%)" [expr {100.0 * $drop / $target(supply_v)}] <= $limit_pct
  }
}

finish ir_drop
